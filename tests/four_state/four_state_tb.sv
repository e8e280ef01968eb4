// Reset check from an unknown start

`timescale 1ns / 1ps

module four_state_tb;

  localparam real FABRIC_HALF = 0.581285;
  localparam real CFG_HALF = 1.0;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 48;
  localparam int REPORTS = 8;

  logic fabric_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  wire        s_axis_tready;
  wire        reg_ack;
  wire        reg_err;
  wire [31:0] reg_rdata;
  wire [95:0] user_out;
  wire [15:0] scan_out;

  // Device under test, with every input but the clocks and resets held at 0
  efpga_fabric dut (
    .fabric_clk   (fabric_clk),
    .cfg_clk      (cfg_clk),
    .fabric_rst_n (fabric_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata (128'b0),
    .s_axis_tdest (8'b0),
    .s_axis_tuser (32'b0),
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     (8'b0),
    .reg_wdata    (32'b0),
    .reg_ack      (reg_ack),
    .reg_err      (reg_err),
    .reg_rdata    (reg_rdata),
    .user_in      (96'b0),
    .user_out     (user_out),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'b0),
    .scan_out     (scan_out)
  );

  always #(FABRIC_HALF) fabric_clk = ~fabric_clk;
  always #(CFG_HALF) cfg_clk = ~cfg_clk;

  bit checking = 0;
  int samples = 0;
  int failures = 0;

  // Hold an output to a known value, or to 0 where the reset fixes it. The
  // value comes zero-extended, so its upper bits never count.
  task automatic expect_output(string name, logic [127:0] value, int width, bit zero);
    string bits;
    string problem = "";
    if ($isunknown(value))
      problem = "unknown";
    else if (zero && value != '0)
      problem = "not 0";
    if (problem == "")
      return;
    if (failures < REPORTS) begin
      bits = $sformatf("%b", value);
      $display("four_state: %s is %s at %0.3f ns: %s", name, problem, $realtime, bits.substr(128 - width, 127));
    end
    failures++;
  endtask

  task automatic sample();
    samples++;
    expect_output("s_axis_tready", 128'(s_axis_tready), 1, 0);
    expect_output("reg_ack", 128'(reg_ack), 1, 1);
    expect_output("reg_err", 128'(reg_err), 1, 1);
    expect_output("reg_rdata", 128'(reg_rdata), 32, 1);
    expect_output("user_out", 128'(user_out), 96, 1);
    expect_output("scan_out", 128'(scan_out), 16, 1);
  endtask

  // Sample just before each rising edge, once the resets are released
  always @(negedge fabric_clk)
    if (checking) begin
      #(FABRIC_HALF - 0.01);
      sample();
    end

  always @(negedge cfg_clk)
    if (checking) begin
      #(CFG_HALF - 0.01);
      sample();
    end

  initial begin
    $display("four_state: both resets asserted from an unknown start for %0d cfg_clk cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    #0.3;
    fabric_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    checking = 1;
    $display("four_state: resets released at %0.3f ns", $realtime);

    repeat (RUN_CYCLES) @(posedge cfg_clk);
    checking = 0;
    $display("four_state: %0d samples over %0d cfg_clk cycles, s_axis_tready = %b",
             samples, RUN_CYCLES, s_axis_tready);
    if (failures > 0)
      $error("four_state: FAIL  %0d unknown or wrong output values after the reset", failures);
    else
      $display("four_state: every output known, reg_ack, reg_err, reg_rdata, user_out and scan_out at 0");
    $finish;
  end

endmodule
