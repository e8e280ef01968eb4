// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;
  import scan_chains::*;

  localparam real HALF_PERIOD = 5.0;
  localparam int WINDOW = 128;

  logic fabric_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Device under test, in test mode with every other input quiet
`ifdef SCAN_FABRIC
  efpga_fabric dut (
    .fabric_clk   (fabric_clk),
    .cfg_clk      (cfg_clk),
    .fabric_rst_n (1'b1),
    .cfg_rst_n    (1'b1),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(),
    .s_axis_tdata (128'b0),
    .s_axis_tdest (8'b0),
    .s_axis_tuser (32'b0),
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     (8'b0),
    .reg_wdata    (32'b0),
    .reg_ack      (),
    .reg_err      (),
    .reg_rdata    (),
    .user_in      (96'b0),
    .user_out     (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  efpga_tile dut (
    .fabric_clk  (fabric_clk),
    .cfg_clk     (cfg_clk),
    .fabric_rst_n(1'b1),
    .cfg_rst_n   (1'b1),
    .frame_valid (1'b0),
    .frame_index (5'b0),
    .frame_data  (128'b0),
    .iso_clamp   (1'b0),
    .swap_load   (1'b0),
    .flop_init   (1'b0),
    .region_id   (),
    .link_in_n   (8'b0),
    .link_out_n  (),
    .link_in_e   (8'b0),
    .link_out_e  (),
    .link_in_s   (8'b0),
    .link_out_s  (),
    .link_in_w   (8'b0),
    .link_out_w  (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // Alternating bits, flipped at each power of two and at the chain's own
  // place in every sixteen steps. A chain of another length, or one fed from
  // its neighbour, then returns different bits.
  function automatic logic pattern(int chain, int step);
    logic marker = step > 0 && (step & (step - 1)) == 0;
    return logic'(step % 2) ^ marker ^ (step % 16 == chain % 16);
  endfunction

  int passed = 0;
  int failed = 0;

  // Shift every chain of one clock while the other clock stands still
  task automatic shift(input bit on_cfg);
    int steps = 0;
    int mismatches [CHAINS];
    string clock_name = on_cfg ? "cfg_clk" : "fabric_clk";

    foreach (LENGTH[chain])
      if (ON_CFG[chain] == on_cfg && LENGTH[chain] + WINDOW > steps)
        steps = LENGTH[chain] + WINDOW;
    $display("scan_shift: shifting the %s chains, %0d steps", clock_name, steps);

    foreach (mismatches[chain])
      mismatches[chain] = 0;
    for (int step = 0; step < steps; step++) begin
      foreach (LENGTH[chain])
        if (ON_CFG[chain] == on_cfg)
          scan_in[chain] = pattern(chain, step);
      #(HALF_PERIOD);

      // Compare what left each chain in its window
      foreach (LENGTH[chain]) begin
        int sent = step - LENGTH[chain];
        logic expected;
        if (ON_CFG[chain] != on_cfg || sent < 0 || sent >= WINDOW)
          continue;
        expected = pattern(chain, sent) ^ INVERTS[chain];
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < 4)
            $display("scan_shift: chain %0d, bit sent at step %0d: expected %b, scan_out %b",
                     chain, sent, expected, scan_out[chain]);
          mismatches[chain]++;
        end
      end

      if (on_cfg)
        cfg_clk = 1'b1;
      else
        fabric_clk = 1'b1;
      #(HALF_PERIOD);
      cfg_clk = 1'b0;
      fabric_clk = 1'b0;
      if ((step + 1) % 256 == 0)
        $display("scan_shift: %s step %0d of %0d", clock_name, step + 1, steps);
    end

    // Report each chain
    foreach (LENGTH[chain]) begin
      if (ON_CFG[chain] != on_cfg)
        continue;
      if (mismatches[chain] == 0) begin
        $display("scan_shift: pass  chain %0d on %s: %0d flops, %s, %0d bits as sent",
                 chain, clock_name, LENGTH[chain], INVERTS[chain] ? "inverting" : "not inverting", WINDOW);
        passed++;
      end else begin
        $display("scan_shift: FAIL  chain %0d on %s: %0d of %0d bits differ after %0d flops",
                 chain, clock_name, mismatches[chain], WINDOW, LENGTH[chain]);
        failed++;
      end
    end
  endtask

  initial begin
    $display("scan_shift: %s, %0d chains", LEVEL, CHAINS);
    #(HALF_PERIOD);
    shift(1'b0);
    shift(1'b1);
    if (failed > 0)
      $error("scan_shift: FAIL  %0d of %0d chains", failed, CHAINS);
    else
      $display("scan_shift: all %0d chains passed", passed);
    $finish;
  end

endmodule
