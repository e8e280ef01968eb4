# ECO 2 RTL: STATUS[2] reads FIRST_DROP[31]
--- a/rtl/efpga_register_port.sv
+++ b/rtl/efpga_register_port.sv
@@ -80,7 +80,7 @@
   logic        masked_drop;
 
   assign params = {19'b0, 5'(NSLOTS), 8'(CHANNEL_WIDTH)};
-  assign status = {16'b0, drop_flags, 6'b0, swap_request | swap_acknowledge, fabric_in_reset};
+  assign status = {16'b0, drop_flags, 5'b0, first_drop[31], swap_request | swap_acknowledge, fabric_in_reset};
 
   // Decode the address
   always_comb begin
