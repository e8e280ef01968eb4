// Netlist with one barred inverter, for make test-check-barred
module barred_cells (a, y);
  input a;
  output y;
  wire gated;
  wire inverted;

  ICGx1_ASAP7_75t_L u_icg (.CLK(a), .ENA(a), .SE(a), .GCLK(gated));
  INVxp33_ASAP7_75t_L u_small (.A(gated), .Y(inverted));
  INVx1_ASAP7_75t_L u_inverter (.A(inverted), .Y(y));
endmodule
