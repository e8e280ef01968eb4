# ECO 2 bench: STATUS[2] checked against FIRST_DROP[31], with drop, read and reset cases around it
--- a/tb/efpga_tb.sv
+++ b/tb/efpga_tb.sv
@@ -697,6 +697,7 @@
       PARAMS: value = {19'b0, 5'(NSLOTS), 8'(W)};
       STATUS: begin
         value[15:8] = expected_flags(e);
+        value[2] = expected_first_drop(e)[31];
         known[1:0] = 2'b00;
       end
       DROP: value[7:0] = expected_flags(e);
@@ -1316,7 +1317,7 @@
     reg_expect(ADDR_ERRORS, 2);
     reg_expect(FRAMES, 8 * NSLOTS);
     reg_expect(DROP, 32'hFF);
-    reg_expect(STATUS, 32'hFF00);
+    reg_expect(STATUS, 32'hFF04);
 
     swap_rejected(8'hFF, 1'b0, "swap with the drop flags set");
     reg_write(DROP, 32'h0F);
@@ -1539,10 +1540,10 @@
     reg_write(8'h0D, 32'hFFFF_FFFF);
     reg_expect(DROP, 32'hFF);
     reg_write(DROP, 32'h0F);
-    reg_expect(STATUS, 32'hF000);
+    reg_expect(STATUS, 32'hF004);
     reg_write(DROP, 32'hF0);
     reg_expect(DROP, 32'h0);
-    reg_expect(STATUS, 32'h0);
+    reg_expect(STATUS, 32'h4);
 
     $display("back-to-back swaps with identifier reads right after reg_ack");
     void'(push_config(8));
@@ -2034,7 +2035,7 @@
     reg_expect(CRC_ERRORS, drop_total);
     reg_expect(ADDR_ERRORS, 0);
     reg_expect(FRAMES, NSLOTS);
-    reg_expect(STATUS, 32'hFF00);
+    reg_expect(STATUS, 32'hFF04);
 
     $display("clearing the counter and the flags");
     reg_write(CRC_ERRORS, 32'h0);
@@ -2228,6 +2229,19 @@
       fail($sformatf("%s: FIRST_DROP read %h after the clearing read, expected 0", label, rdata));
   endtask
 
+  task automatic status_drop_expect(bit value, string label);
+    logic [31:0] rdata;
+    reg_read(STATUS, rdata);
+    if (rdata[2] !== value)
+      fail($sformatf("%s: STATUS[2] read %0b, expected %0b", label, rdata[2], value));
+  endtask
+
+  task automatic status_drop_after(int tag, int lead, bit value, string label);
+    access_after(tag, lead, 1'b0, STATUS, '0, label);
+    if (job_rdata[2] !== value)
+      fail($sformatf("%s: STATUS[2] read %0b, expected %0b", label, job_rdata[2], value));
+  endtask
+
   task automatic first_drop_write(logic [31:0] data);
     reg_write(FIRST_DROP, data);
     if (!job_err)
@@ -2265,10 +2279,14 @@
 
     $display("a CRC drop and a slot drop at known positions");
     void'(push_good(341));
+    status_drop_expect(1'b0, "good frames only");
     void'(push_frame(crc_broken(config_frame(2, 4)), BAD_CRC));
     void'(push_good(20));
     wait_stream_idle();
-    first_drop_expect(drop_value(1'b0, BAD_CRC, 8'h44, 341), "CRC drop at position 341");
+    status_drop_expect(1'b1, "CRC drop at position 341");
+    status_drop_expect(1'b1, "CRC drop at position 341, STATUS read again");
+    first_drop_expect(drop_value(1'b0, BAD_CRC, 8'h44, 341), "CRC drop at position 341 after two STATUS reads");
+    status_drop_expect(1'b0, "FIRST_DROP read after a CRC drop");
     reg_expect(CRC_ERRORS, 1);
     dest = {3'd5, 5'(NSLOTS)};
     void'(push_good(682));
@@ -2318,8 +2336,10 @@
     bad = push_frame(crc_broken(config_frame(6, 3)), BAD_CRC);
     void'(push_good(3));
     first_drop_after(bad, 1, 32'h0, "read with a drop checked on its edge");
+    status_drop_expect(1'b1, "drop checked on the edge of a FIRST_DROP read");
     wait_stream_idle();
     first_drop_expect(drop_value(1'b0, BAD_CRC, 8'hC3, 0), "drop checked on the edge of the read");
+    status_drop_expect(1'b0, "FIRST_DROP read after the drop of a read's edge");
 
     $display("the same with an earlier drop standing");
     void'(push_good(2));
@@ -2329,9 +2349,27 @@
     void'(push_frame(sealed(8'hBF, data), BAD_SLOT));
     void'(push_good(2));
     first_drop_after(bad, 1, drop_value(1'b0, BAD_SLOT, 8'h5C, 2), "read with an earlier drop standing");
+    status_drop_expect(1'b1, "drop checked on the edge of a FIRST_DROP read, earlier drop standing");
     wait_stream_idle();
     first_drop_expect(drop_value(1'b1, BAD_CRC, 8'hE2, 0), "drop checked on the edge of the read, and one after");
 
+    $display("STATUS read and a drop checked on one edge");
+    void'(push_good(4));
+    bad = push_frame(crc_broken(config_frame(2, 6)), BAD_CRC);
+    void'(push_good(3));
+    status_drop_after(bad, 1, 1'b0, "STATUS read with a drop checked on its edge");
+    status_drop_expect(1'b1, "STATUS read after the edge of the drop");
+    wait_stream_idle();
+    first_drop_expect(drop_value(1'b0, BAD_CRC, 8'h46, 4), "drop checked on the edge of a STATUS read");
+
+    $display("STATUS read on the edge after a drop is checked");
+    void'(push_good(2));
+    bad = push_frame(sealed(8'h9F, data), BAD_SLOT);
+    void'(push_good(3));
+    status_drop_after(bad, 2, 1'b1, "STATUS read on the edge after a drop is checked");
+    wait_stream_idle();
+    first_drop_expect(drop_value(1'b0, BAD_SLOT, 8'h9F, 2), "drop checked on the edge before a STATUS read");
+
     $display("FIRST_DROP read and a good frame checked on one edge");
     void'(push_good(3));
     good = push_good(1);
@@ -2420,6 +2458,7 @@
     int start;
     logic [127:0] data = config_frame(0, 0)[127:0];
     logic [31:0] expected;
+    logic [31:0] status;
     reset_both();
     reg_expect(FIRST_DROP, 32'h0);
 
@@ -2460,12 +2499,33 @@
     reg_access(1'b1, FIRST_DROP, 32'hFFFF_FFFF, 1'b1);
     if (!job_err)
       fail("write to FIRST_DROP after a configuration reset completed without reg_err");
+    status_drop_expect(1'b0, "drop checked while cfg_rst_n was low");
     wait_stream_idle();
     first_drop_expect(drop_value(1'b0, BAD_SLOT, 8'h9D, accepted_since(fall, bad + 1, early)),
                       "first drop after a configuration reset, counted from the reset");
     reg_expect(CRC_ERRORS, 0);
     reg_expect(ADDR_ERRORS, 1);
 
+    $display("STATUS read held through a configuration reset with a drop standing");
+    void'(push_good(2));
+    void'(push_frame(crc_broken(config_frame(0, 7)), BAD_CRC));
+    wait_stream_idle();
+    status_drop_expect(1'b1, "drop standing before a configuration reset");
+    answers = held_answers;
+    cfg_reset_at(0.6);
+    cfg_release(4);
+    @(posedge cfg_clk);
+    #(SKEW);
+    reg_we = 1'b0;
+    reg_addr = STATUS;
+    reg_req = 1'b1;
+    held_through_reset(answers);
+    if (c_rdata[held_answer_edge] !== 32'h0)
+      fail($sformatf("STATUS read held through a configuration reset returned %h with reg_err, expected 0",
+                     c_rdata[held_answer_edge]));
+    status_drop_expect(1'b0, "first STATUS read after a configuration reset with a drop standing");
+    first_drop_expect(32'h0, "configuration reset with a drop standing");
+
     // The held request may be answered on the edge on which the port leaves
     // reset, before any frame is checked, and then a clear by it would not
     // show; the drop after it must stand in any case.
@@ -2484,6 +2544,7 @@
     $display("held request answered on cfg edge %0d, the first frame after the reset accepted on %0d",
              held_answer_edge, accepted_edge[bad]);
     wait_stream_idle();
+    status_drop_expect(1'b1, "drop after a held FIRST_DROP read");
     first_drop_expect(drop_value(1'b0, BAD_SLOT, 8'h5F, 0), "drop before the answer to a held request");
 
     $display("fabric reset in mid-stream with a drop recorded");
@@ -2511,6 +2572,22 @@
     reg_check(FIRST_DROP);
     reg_expect(FIRST_DROP, 32'h0);
     reg_expect(CRC_ERRORS, 2);
+
+    $display("fabric reset with a drop standing");
+    void'(push_good(3));
+    void'(push_frame(sealed(8'h7D, data), BAD_SLOT));
+    wait_stream_idle();
+    status_drop_expect(1'b1, "drop standing before a fabric reset");
+    fabric_reset_after(fabric_now(), first_edge);
+    cfg_edges(3);
+    reg_read(STATUS, status);
+    if (status[2:0] !== 3'b101)
+      fail($sformatf("STATUS %h during a fabric reset with a drop standing, expected bits 0 and 2 set", status));
+    fabric_release(first_edge);
+    wait_fabric_ready();
+    status_drop_expect(1'b1, "drop standing after a fabric reset");
+    first_drop_expect(drop_value(1'b0, BAD_SLOT, 8'h7D, 3), "drop standing through a fabric reset");
+    status_drop_expect(1'b0, "FIRST_DROP read after a fabric reset");
     finish_run(FIRST_DROP_RESETS_END);
   endtask
 
