// Register port and the eight identifier copies, joined as in the top

module id_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sync_n,
  input  logic         test_mode,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [7:0]   reg_wdata,
  output logic         reg_ack,
  output logic         reg_err,
  output logic [31:0]  reg_rdata,
  output logic         frame_ready,
  input  logic [7:0]   drop_flags,
  output logic [7:0]   drop_clear,
  input  logic [31:0]  crc_errors,
  input  logic [31:0]  addr_errors,
  input  logic [31:0]  frames,
  output logic [2:0]   count_clear,
  input  logic [31:0]  first_drop,
  output logic         first_drop_clear,
  input  logic         swap_request,
  input  logic         swap_acknowledge,
  input  logic         fabric_in_reset,
  output logic         swap_raise,
  output logic         swap_drop,
  input  logic [127:0] region_ids
);

  localparam int ORDER [8] = '{3, 7, 2, 6, 1, 5, 0, 4};

  logic        id_load;
  logic [7:0]  id_select;
  logic [15:0] id_bus [9];

  assign id_bus[0] = 16'b0;

  for (genvar k = 0; k < 8; k++) begin : g_copy
    efpga_region_id u_region_id (
      .clk      (clk),
      .test_mode(test_mode),
      .load     (id_load),
      .select   (id_select[ORDER[k]]),
      .region_id(region_ids[16 * ORDER[k] +: 16]),
      .bus_in   (id_bus[k]),
      .bus_out  (id_bus[k + 1])
    );
  end

  efpga_register_port u_register_port (
    .id_data(id_bus[8]),
    .*
  );

endmodule
