// Probe: a configuration reset during a swap, followed by a new swap.
//
// A run record's probe, not a bench run. On each scenario a SWAP write of
// 0xFF is sampled on edge X; cfg_rst_n falls at X + 3 + a (a from -3.9 to
// +4.0 ns) and rises 0.1 ns or 3.0 ns later; a SWAP write of 0x0F is then
// first sampled on the 19th or the 20th cfg_clk edge after cfg_rst_n rises.
// The second swap fails when it completes with reg_err = 0 and no start of
// the fabric side's sequence since its own request rose. The first swap
// fails when cfg_rst_n falls after edge X + 2, the request rises on edge
// X + 3, and not every region of the mask loads its shadow plane before the
// second write; it is split when some regions load and others do not.
// cfg_clk runs at 2.0 ns, fabric_clk at +T (ns) from +phase (ns); +n
// scenarios, +seed. The last line is PROBE DONE with the counts.
`timescale 1ns/1ps
module cfg_reset_swap;
  logic fabric_clk = 0, cfg_clk = 0, fabric_rst_n = 0, cfg_rst_n = 0;
  logic reg_req = 0, reg_we = 0;
  logic [7:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  wire s_axis_tready, reg_ack, reg_err;
  wire [31:0] reg_rdata;
  wire [95:0] user_out;
  wire [15:0] scan_out;
  real T = 5.0, phase = 0.0;
  integer nscen = 200, seed = 1;

  efpga_fabric dut (
    .fabric_clk, .cfg_clk, .fabric_rst_n, .cfg_rst_n,
    .s_axis_tvalid(1'b0), .s_axis_tready, .s_axis_tdata(128'h0),
    .s_axis_tdest(8'h0), .s_axis_tuser(32'h0),
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_err, .reg_rdata,
    .user_in(96'h0), .user_out, .scan_en(1'b0), .test_mode(1'b0),
    .scan_in(16'h0), .scan_out);

  initial begin
    #(phase);
    forever begin fabric_clk = 1; #(T / 2.0); fabric_clk = 0; #(T / 2.0); end
  end
  initial forever begin #1.0 cfg_clk = 1; #1.0 cfg_clk = 0; end

  // Starts of the fabric side's sequence
  integer starts = 0;
  always @(posedge dut.u_swap_control.start_q) starts++;

  // Shadow plane loads of each region, and the request's rise
  integer loads[8];
  for (genvar r = 0; r < 8; r++) begin : g_loads
    initial loads[r] = 0;
    always @(posedge dut.swap_load[r]) loads[r]++;
  end
  real t_request = -1.0;
  always @(posedge dut.u_swap_control.request_q) t_request = $realtime;

  integer s, k, ai, gap, mode, fails = 0, starts_r2, fails_mode[19:20];
  integer applies = 0, fails_first = 0, splits = 0, loaded, loads_x[8];
  real a, p, r2, t_x;
  bit err;
  initial begin
    void'($value$plusargs("T=%f", T));
    void'($value$plusargs("phase=%f", phase));
    void'($value$plusargs("n=%d", nscen));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    fails_mode[19] = 0;
    fails_mode[20] = 0;
    #20 fabric_rst_n = 1; cfg_rst_n = 1;
    repeat (60) @(posedge cfg_clk);
    for (s = 0; s < nscen; s++) begin
      gap = $urandom_range(1, 23);
      ai = $urandom_range(0, 79);
      a = (ai - 39) * 0.1;
      p = ($urandom_range(0, 1) == 0) ? 0.1 : 3.0;
      mode = 19 + $urandom_range(0, 1);
      repeat (gap) @(posedge cfg_clk);
      #0.1;
      reg_req = 1; reg_we = 1; reg_addr = 8'h08; reg_wdata = 32'hFF;
      @(posedge cfg_clk);                      // edge X samples the write
      t_x = $realtime;
      for (k = 0; k < 8; k++) loads_x[k] = loads[k];
      #(6.0 + a);                              // X + 3 + a
      cfg_rst_n = 0; reg_req = 0;
      #(p);
      cfg_rst_n = 1;
      for (k = 1; k < mode; k++) @(posedge cfg_clk);
      #0.1;                                    // after edge mode - 1
      loaded = 0;
      for (k = 0; k < 8; k++) if (loads[k] != loads_x[k]) loaded++;
      if (loaded != 0 && loaded != 8) begin
        splits++;
        if (splits <= 3)
          $display("SPLIT T=%0.3f phase=%0.3f a=%0.1f pulse=%0.1f: %0d of 8 regions loaded",
                   T, phase, a, p, loaded);
      end
      // The rule: cfg_rst_n falls after edge X + 2 and the request rises on X + 3
      if (ai > 19 && t_request > t_x + 5.5 && t_request < t_x + 6.5) begin
        applies++;
        if (loaded != 8) begin
          fails_first++;
          if (fails_first <= 3)
            $display("MISS T=%0.3f phase=%0.3f a=%0.1f pulse=%0.1f: %0d of 8 regions loaded",
                     T, phase, a, p, loaded);
        end
      end
      reg_req = 1; reg_we = 1; reg_addr = 8'h08; reg_wdata = 32'h0F;
      r2 = -1;
      fork
        begin @(posedge dut.u_swap_control.request_q); r2 = $realtime; starts_r2 = starts; end
      join_none
      @(posedge cfg_clk iff reg_ack);
      err = reg_err;
      #0.1 reg_req = 0;
      @(posedge cfg_clk iff !reg_ack);
      if (!err && (r2 < 0 || starts == starts_r2)) begin
        fails++;
        fails_mode[mode]++;
        if (fails <= 3)
          $display("FAIL T=%0.3f phase=%0.3f a=%0.1f pulse=%0.1f edge=%0d: reg_err 0 with no sequence of its own",
                   T, phase, a, p, mode);
      end
      disable fork;
      repeat (40) @(posedge cfg_clk);
    end
    $display("PROBE DONE T=%0.3f phase=%0.3f scenarios=%0d fails=%0d edge19=%0d edge20=%0d applies=%0d misses=%0d splits=%0d",
             T, phase, nscen, fails, fails_mode[19], fails_mode[20], applies, fails_first, splits);
    $finish;
  end
endmodule
