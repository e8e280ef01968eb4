# ECO 1 RTL: first-drop capture register at 0x1C
--- a/rtl/efpga_fabric.sv
+++ b/rtl/efpga_fabric.sv
@@ -50,6 +50,10 @@
   logic [2:0]   count_clear;
   logic [7:0]   drop_flags;
   logic [7:0]   drop_clear;
+  logic         crc_drop;
+  logic         slot_drop;
+  logic [31:0]  first_drop;
+  logic         first_drop_clear;
   logic         swap_raise;
   logic         swap_drop;
   logic         swap_request;
@@ -128,7 +132,21 @@
     .crc_errors  (crc_errors),
     .addr_errors (addr_errors),
     .frames      (frames),
-    .drop_flags  (drop_flags)
+    .drop_flags  (drop_flags),
+    .frame_crc_drop (crc_drop),
+    .frame_slot_drop(slot_drop)
+  );
+
+  efpga_first_drop u_first_drop (
+    .clk        (cfg_clk),
+    .rst_n      (cfg_reset_n),
+    .test_mode  (test_mode),
+    .frame_valid(ingest_valid),
+    .frame_dest (ingest_dest),
+    .crc_drop   (crc_drop),
+    .slot_drop  (slot_drop),
+    .clear      (first_drop_clear),
+    .value      (first_drop)
   );
 
   efpga_frame_head u_head (
@@ -162,6 +180,8 @@
     .addr_errors     (addr_errors),
     .frames          (frames),
     .count_clear     (count_clear),
+    .first_drop      (first_drop),
+    .first_drop_clear(first_drop_clear),
     .swap_request    (swap_request),
     .swap_acknowledge(swap_acknowledge),
     .fabric_in_reset (fabric_in_reset),
--- a/rtl/efpga_first_drop.sv
+++ b/rtl/efpga_first_drop.sv
@@ -0,0 +1,65 @@
+// First dropped frame capture
+
+module efpga_first_drop (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        test_mode,
+  input  logic        frame_valid,
+  input  logic [7:0]  frame_dest,
+  input  logic        crc_drop,
+  input  logic        slot_drop,
+  input  logic        clear,
+  output logic [31:0] value
+);
+
+  logic        capture_clk;
+  logic        drop;
+  logic        first;
+  logic        seen_q;
+  logic        later_q;
+  logic        crc_q;
+  logic        slot_q;
+  logic [7:0]  dest_q;
+  logic [15:0] position_q;
+
+  // A drop on the clearing edge is the first of the new count
+  assign drop = crc_drop | slot_drop;
+  assign first = drop & (clear | ~seen_q);
+
+  efpga_clock_gate u_capture_gate (
+    .clk      (clk),
+    .enable   (frame_valid | clear | ~rst_n),
+    .test_mode(test_mode),
+    .gated_clk(capture_clk)
+  );
+
+  // Count checked frames until the first drop, saturating
+  always_ff @(posedge capture_clk) begin
+    if (!rst_n) begin
+      seen_q <= 1'b0;
+      later_q <= 1'b0;
+      position_q <= '0;
+    end else if (clear) begin
+      seen_q <= drop;
+      later_q <= 1'b0;
+      position_q <= {15'b0, frame_valid & ~drop};
+    end else if (drop) begin
+      seen_q <= 1'b1;
+      later_q <= seen_q;
+    end else if (frame_valid && !seen_q && position_q != '1) begin
+      position_q <= position_q + 16'd1;
+    end
+  end
+
+  // Hold the first drop's destination and cause
+  always_ff @(posedge capture_clk) begin
+    if (first) begin
+      dest_q <= frame_dest;
+      crc_q <= crc_drop;
+      slot_q <= ~crc_drop;
+    end
+  end
+
+  assign value = {seen_q, later_q, 4'b0, slot_q, crc_q, dest_q, position_q} & {32{seen_q}};
+
+endmodule
--- a/rtl/efpga_frame_decode.sv
+++ b/rtl/efpga_frame_decode.sv
@@ -14,7 +14,9 @@
   output logic [31:0]  crc_errors,
   output logic [31:0]  addr_errors,
   output logic [31:0]  frames,
-  output logic [7:0]   drop_flags
+  output logic [7:0]   drop_flags,
+  output logic         frame_crc_drop,
+  output logic         frame_slot_drop
 );
 
   import efpga_pkg::*;
@@ -95,5 +97,7 @@
   end
 
   assign drop_flags = drop_q;
+  assign frame_crc_drop = crc_drop;
+  assign frame_slot_drop = slot_drop;
 
 endmodule
--- a/rtl/efpga_register_port.sv
+++ b/rtl/efpga_register_port.sv
@@ -19,6 +19,8 @@
   input  logic [31:0] addr_errors,
   input  logic [31:0] frames,
   output logic [2:0]  count_clear,
+  input  logic [31:0] first_drop,
+  output logic        first_drop_clear,
   input  logic        swap_request,
   input  logic        swap_acknowledge,
   input  logic        fabric_in_reset,
@@ -40,6 +42,7 @@
   localparam logic [7:0] ADDR_CRC_ERRORS = 8'h10;
   localparam logic [7:0] ADDR_ADDR_ERRORS = 8'h14;
   localparam logic [7:0] ADDR_FRAMES = 8'h18;
+  localparam logic [7:0] ADDR_FIRST_DROP = 8'h1C;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -105,6 +108,7 @@
         read_value = frames;
         writable = 1'b1;
       end
+      ADDR_FIRST_DROP: read_value = first_drop;
       8'h20, 8'h24, 8'h28, 8'h2C, 8'h30, 8'h34, 8'h38, 8'h3C: id_access = 1'b1;
       default: known = 1'b0;
     endcase
@@ -123,6 +127,9 @@
   assign count_clear[2] = accepted & reg_we & (reg_addr == ADDR_FRAMES);
   assign drop_clear = {8{accepted & reg_we & (reg_addr == ADDR_DROP)}} & reg_wdata;
 
+  // Clear the first-drop capture on the edge that reads it
+  assign first_drop_clear = accepted & ~reg_we & (reg_addr == ADDR_FIRST_DROP);
+
   // Refuse a swap of a region with a dropped frame
   assign masked_drop = |(drop_flags & reg_wdata);
 
