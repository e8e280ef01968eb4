# ECO 1 bench: first-drop register runs, and a schedule that holds at the 983.04 MHz grade
--- a/tb/efpga_tb.sv
+++ b/tb/efpga_tb.sv
@@ -11,7 +11,9 @@
   localparam int XB = crossbar_bits(W);
   localparam int SWITCH_BASE = column_switch_base(W);
   localparam int LINK_BASE = column_link_base(W);
-  localparam int HISTORY = 32768;
+  // Every edge of a run is kept, and first_drop_count takes about 154,000
+  // fabric edges
+  localparam int HISTORY = 1 << 18;
   localparam int MAX_FRAMES = 1024;
   localparam int MAX_RECORDS = 32768;
 
@@ -41,10 +43,17 @@
   localparam int FABRIC_RESET_WAIT_SWAP = 120;
   localparam int FABRIC_RESET_ACK_FIRST = 3;
   localparam int FABRIC_RESET_ACK_LAST = 8;
+  localparam int FABRIC_RESET_FILLERS = 12;
   localparam int WORKLOAD_FRAMES = 1000;
   localparam int WORKLOAD_END = 1950;
   localparam int COUNTERS_DROPS = 16400;
   localparam int COUNTERS_END = 30000;
+  localparam int FIRST_DROP_RESETS_END = 2000;
+  localparam int FIRST_DROP_COUNT_END = 2000;
+
+  // Fabric period of model/efpga_model/runs.py, for which the wait times
+  // above were set
+  localparam real MODEL_PERIOD = 1.16257;
 
   // Register map
   localparam logic [7:0] PARAMS = 8'h00;
@@ -54,6 +63,7 @@
   localparam logic [7:0] CRC_ERRORS = 8'h10;
   localparam logic [7:0] ADDR_ERRORS = 8'h14;
   localparam logic [7:0] FRAMES = 8'h18;
+  localparam logic [7:0] FIRST_DROP = 8'h1C;
   localparam logic [7:0] REGION_ID0 = 8'h20;
 
   localparam int SWAP_ACK_LIMIT = 24;
@@ -105,7 +115,7 @@
   int load_total;
   int reset_offset_last = FABRIC_RESET_ACK_LAST;
   int unmapped_total = 14;
-  int read_only_total = 4;
+  int read_only_total = 5;
   int register_span = 64;
   int address_bits = 8;
   int step_total;
@@ -163,6 +173,7 @@
   bit c_ack [HISTORY];
   bit c_err [HISTORY];
   logic [31:0] c_rdata [HISTORY];
+  logic [7:0] c_dest [HISTORY];
 
   // Samples are taken one picosecond before each rising edge, which is
   // what the edge itself samples in a zero-delay simulation.
@@ -355,11 +366,14 @@
   int cfg_port_rise_edge = -1;
   bit cfg_recovering = 1'b0;
   int held_answers = 0;
+  int held_answer_edge = -1;
   int fabric_port_rise_edge = -1;
 
   // Counter and drop-flag bookkeeping, per edge
   int counter_clear [3] = '{0, 0, 0};
   int flag_clear [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
+  int first_drop_clear = 0;
+  logic [31:0] first_drop_read [int];
 
   function automatic bit is_region_id(logic [7:0] address);
     return address >= REGION_ID0 && address <= REGION_ID0 + 8'h1C && address[1:0] == 2'b00;
@@ -377,6 +391,7 @@
     c_ack[e] = bit_is(reg_ack);
     c_err[e] = bit_is(reg_err);
     c_rdata[e] = reg_rdata;
+    c_dest[e] = s_axis_tdest;
     frame_kind[e] = -1;
     if (c_valid[e] && c_ready[e] && stream_queue.size() > 0)
       frame_kind[e] = stream_queue[0].kind;
@@ -492,6 +507,7 @@
     access_open = 1'b0;
     if (access_held) begin
       held_answers++;
+      held_answer_edge = e;
       if (!c_err[e])
         fail($sformatf("reg_req held through a configuration reset answered without reg_err (cfg edge %0d)", e));
       access_held = 1'b0;
@@ -512,8 +528,13 @@
     end
   endfunction
 
-  // Counter clears and drop-flag clears take effect on the access edge
+  // Counter clears, drop-flag clears and FIRST_DROP reads take effect on
+  // the access edge
   function automatic void note_register_effects(int e);
+    if (!c_we[e] && c_addr[e] == FIRST_DROP) begin
+      first_drop_read[e] = expected_first_drop(e);
+      first_drop_clear = e;
+    end
     if (!c_we[e])
       return;
     case (c_addr[e])
@@ -545,13 +566,38 @@
     return flags;
   endfunction
 
-  // A configuration reset clears counters and flags; frames accepted
-  // before it no longer count.
+  // FIRST_DROP as read on edge e. Frames accepted from the edge before
+  // the last clear up to edge e - 2 count, each taking the next position.
+  function automatic logic [31:0] expected_first_drop(int e);
+    logic [31:0] value = '0;
+    int position = 0;
+    for (int a = first_drop_clear - 1; a <= e - 2; a++) begin
+      if (a < 0 || frame_kind[a] < 0)
+        continue;
+      if (frame_kind[a] != GOOD) begin
+        if (value[31])
+          value[30] = 1'b1;
+        else
+          value = drop_value(1'b0, frame_kind[a], c_dest[a], position);
+      end
+      position++;
+    end
+    return value;
+  endfunction
+
+  function automatic logic [31:0] drop_value(bit later, int kind, logic [7:0] dest, int position);
+    logic [15:0] saturated = position > 16'hFFFF ? 16'hFFFF : 16'(position);
+    return {1'b1, later, 4'b0, kind == BAD_SLOT, kind == BAD_CRC, dest, saturated};
+  endfunction
+
+  // A configuration reset clears counters, flags and FIRST_DROP; frames
+  // accepted before it no longer count.
   function automatic void forget_counts(int e);
     for (int k = 0; k < 3; k++)
       counter_clear[k] = e;
     for (int b = 0; b < 8; b++)
       flag_clear[b] = e;
+    first_drop_clear = e;
   endfunction
 
   // -------------------------------------------------------------------
@@ -633,7 +679,7 @@
   endtask
 
   function automatic bit mapped(logic [7:0] address);
-    return address[1:0] == 2'b00 && (address <= FRAMES || is_region_id(address));
+    return address[1:0] == 2'b00 && (address <= FIRST_DROP || is_region_id(address));
   endfunction
 
   function automatic bit writable(logic [7:0] address);
@@ -658,6 +704,7 @@
       ADDR_ERRORS: value = expected_count(1, e);
       FRAMES: value = expected_count(2, e);
       SWAP: value = '0;
+      FIRST_DROP: value = first_drop_read[e];
       default: begin
         int r = (address - REGION_ID0) / 4;
         value[15:0] = region_id[r];
@@ -1180,6 +1227,13 @@
       fail($sformatf("%0.3f cfg cycles per frame over an uninterrupted stream", ratio));
   endtask
 
+  // Filler traffic must end at the same point of the fabric schedule at
+  // any period. It streams in cfg cycles, so a faster fabric clock takes
+  // fewer configurations of it.
+  function automatic int filler_sets(int sets);
+    return $rtoi(sets * fabric_period / MODEL_PERIOD + 0.001);
+  endfunction
+
   function automatic int push_fillers(int index, int sets);
     int tag = -1;
     for (int k = 0; k < sets; k++)
@@ -1232,6 +1286,7 @@
     reg_expect(CRC_ERRORS, 32'h0);
     reg_expect(ADDR_ERRORS, 32'h0);
     reg_expect(FRAMES, 32'h0);
+    reg_expect(FIRST_DROP, 32'h0);
   endtask
 
   task automatic run_load();
@@ -1433,9 +1488,9 @@
   endtask
 
   task automatic run_registers();
-    logic [7:0] unmapped [14] = '{8'h1C, 8'h40, 8'h44, 8'h80, 8'hFC, 8'h01, 8'h02, 8'h03, 8'h05, 8'h0E,
+    logic [7:0] unmapped [14] = '{8'h1D, 8'h40, 8'h44, 8'h80, 8'hFC, 8'h01, 8'h02, 8'h03, 8'h05, 8'h0E,
                                    8'h13, 8'h1A, 8'h21, 8'h3E};
-    logic [7:0] read_only [4] = '{PARAMS, STATUS, REGION_ID0, REGION_ID0 + 8'h1C};
+    logic [7:0] read_only [5] = '{PARAMS, STATUS, FIRST_DROP, REGION_ID0, REGION_ID0 + 8'h1C};
     logic [31:0] status;
     int start_a;
     int start_b;
@@ -1688,6 +1743,7 @@
 
     $display("swapping the shadow planes kept through the resets");
     wait_fabric(anchor + CFG_RESET_WAIT_AFTER, "after the resets");
+    wait_pair_phase();
     pending_other_id[6] = frame_id(id_frames[1]);
     pending_other[6] = 1'b1;
     swap(8'hC0, 1'b0, "regions 6 and 7 after the resets");
@@ -1741,26 +1797,67 @@
 
   // A request raised on edge X + 3 reaches the sequencers' mask sample on
   // the fourth fabric edge after it. A configuration reset that falls
-  // after X + 2 resets the request side on X + 5. Wait, one cfg edge at a
-  // time, until a write raised now puts that sample at least MASK_MARGIN
-  // after X + 5, so that the mask is read after the reset.
+  // after X + 2 resets the request side on X + 5. This is how long after
+  // that reset the mask is sampled for a write raised just after the cfg
+  // edge at `moment`.
+  function automatic real mask_sample_margin(realtime moment);
+    realtime rise = moment + 4 * cfg_period;
+    return next_fabric_edge(rise) + 3 * fabric_period - rise - 2 * cfg_period;
+  endfunction
+
+  // First fabric edge after a moment, counted on from the latest edge
+  function automatic realtime next_fabric_edge(realtime moment);
+    realtime edge_time = fabric_time[fabric_now()];
+    while (edge_time <= moment)
+      edge_time += fabric_period;
+    return edge_time;
+  endfunction
+
+  // Wait, one cfg edge at a time, until a write raised now puts the mask
+  // sample at least MASK_MARGIN after the reset of the request side
   task automatic wait_late_mask_sample();
-    realtime rise;
-    realtime sample;
+    real margin;
     int tries = 0;
     do begin
       @(posedge cfg_clk);
       #(SKEW);
-      rise = cfg_time[cfg_now()] + 4 * cfg_period;
-      sample = fabric_time[fabric_now()];
-      while (sample <= rise)
-        sample += fabric_period;
-      sample += 3 * fabric_period;
+      margin = mask_sample_margin(cfg_time[cfg_now()]);
       tries++;
-    end while (sample < rise + 2 * cfg_period + MASK_MARGIN && tries < 8);
+    end while (margin < MASK_MARGIN && tries < 8);
     if (tries >= 8)
       fail("no clock phase found that samples the swap mask after the request side is reset");
-    $display("the sequencers sample the mask %0.3f ns after the request side is reset", sample - rise - 2 * cfg_period);
+    $display("the sequencers sample the mask %0.3f ns after the request side is reset", margin);
+  endtask
+
+  // Edge after which the X + 2 pair raises its write, for a swap raised
+  // just after the cfg edge at `moment`
+  function automatic realtime pair_write_edge(realtime moment);
+    realtime f1 = next_fabric_edge(moment + 4 * cfg_period) + 4 * fabric_period;
+    realtime edge_time = moment;
+    while (edge_time <= f1 + CFG_RESET_WAIT_PAIR * fabric_period)
+      edge_time += cfg_period;
+    return edge_time;
+  endfunction
+
+  // The model's span leaves the X + 2 pair only a few cfg edges to find a
+  // late mask sample, and at 983.04 MHz that phase is under 20 ps wide.
+  // Hold back the swap before it instead, whose span is wide, until its F1
+  // puts the pair on that phase. The search covers the clocks slipping
+  // three fabric periods against each other.
+  task automatic wait_pair_phase();
+    real slip = cfg_period - fabric_period * $floor(cfg_period / fabric_period + 0.5);
+    int limit = slip * slip > 1.0e-6 ? $rtoi($ceil(3.0 * fabric_period / (slip < 0.0 ? -slip : slip))) : 1;
+    real margin;
+    int tries = 0;
+    do begin
+      @(posedge cfg_clk);
+      #(SKEW);
+      margin = mask_sample_margin(pair_write_edge(cfg_time[cfg_now()] + cfg_period));
+      tries++;
+    end while (margin < MASK_MARGIN && tries < limit);
+    if (margin < MASK_MARGIN)
+      fail($sformatf("no swap edge within %0d cfg edges puts the X + 2 pair on a late mask sample", limit));
+    $display("swap held back %0d cfg edges for the phase of the X + 2 pair", tries - 1);
   endtask
 
   // Regions 0 and 7 swapped with a reset after X + edges, which follows
@@ -1792,7 +1889,7 @@
     swap(8'hFF, 1'b0, "base");
     void'(push_config(8));
     shadow_id(2, 8);
-    void'(push_fillers(0, 12));
+    void'(push_fillers(0, filler_sets(FABRIC_RESET_FILLERS)));
 
     $display("fabric reset in mid-traffic");
     fabric_reset_after(anchor + FABRIC_RESET_WAIT_FIRST, first_edge);
@@ -2075,6 +2172,383 @@
   endtask
 
   // -------------------------------------------------------------------
+  // First dropped frame
+
+  int good_next = 0;
+
+  // Good frames taken from the configurations in turn
+  function automatic int push_good(int count);
+    int tag = -1;
+    for (int k = 0; k < count; k++) begin
+      int index = good_next % (config_count * NSLOTS);
+      tag = push_frame(config_frame(index / NSLOTS, index % NSLOTS), GOOD);
+      good_next++;
+    end
+    return tag;
+  endfunction
+
+  function automatic logic [167:0] crc_broken(logic [167:0] word);
+    return word ^ {32'h0000_4000, 136'b0};
+  endfunction
+
+  // A frame whose tdest was changed on the way, so that its CRC fails
+  function automatic logic [167:0] redirected(logic [167:0] word, logic [7:0] dest);
+    return {word[167:136], dest, word[127:0]};
+  endfunction
+
+  // A frame with a good CRC for any tdest, such as a slot out of range
+  function automatic logic [167:0] sealed(logic [7:0] dest, logic [127:0] data);
+    return {frame_crc(dest, data), dest, data};
+  endfunction
+
+  // Access on the edge `lead` edges after the edge that accepts a frame
+  task automatic access_after(int tag, int lead, bit we, logic [7:0] address, logic [31:0] data, string label);
+    wait_presented(tag);
+    cfg_edges(lead);
+    #(SKEW);
+    reg_access(we, address, data, 1'b1);
+    if (accepted_edge[tag] != job_start - lead)
+      fail($sformatf("%s: frame accepted on cfg edge %0d, access on %0d", label, accepted_edge[tag], job_start));
+  endtask
+
+  task automatic first_drop_after(int tag, int lead, logic [31:0] value, string label);
+    access_after(tag, lead, 1'b0, FIRST_DROP, '0, label);
+    if (job_rdata !== value)
+      fail($sformatf("%s: FIRST_DROP read %h, expected %h", label, job_rdata, value));
+  endtask
+
+  // Read FIRST_DROP, then read it again to see it cleared
+  task automatic first_drop_expect(logic [31:0] value, string label);
+    logic [31:0] rdata;
+    reg_read(FIRST_DROP, rdata);
+    if (rdata !== value)
+      fail($sformatf("%s: FIRST_DROP read %h, expected %h", label, rdata, value));
+    reg_read(FIRST_DROP, rdata);
+    if (rdata !== 32'h0)
+      fail($sformatf("%s: FIRST_DROP read %h after the clearing read, expected 0", label, rdata));
+  endtask
+
+  task automatic first_drop_write(logic [31:0] data);
+    reg_write(FIRST_DROP, data);
+    if (!job_err)
+      fail($sformatf("write of %h to FIRST_DROP completed without reg_err", data));
+  endtask
+
+  task automatic wait_port_ready();
+    do begin
+      @(posedge cfg_clk);
+      #(SKEW);
+    end while (s_axis_tready !== 1'b1);
+  endtask
+
+  // Frames accepted after a given edge, up to a frame
+  function automatic int accepted_since(int edge_index, int first_tag, int last_tag);
+    int count = 0;
+    for (int t = first_tag; t < last_tag; t++)
+      if (accepted_edge.exists(t) && accepted_edge[t] > edge_index)
+        count++;
+    return count;
+  endfunction
+
+  task automatic run_first_drop();
+    int bad;
+    int early;
+    int good;
+    int position;
+    logic [7:0] dest;
+    logic [127:0] data = config_frame(4, 0)[127:0];
+    logic [31:0] value;
+    logic [31:0] expected;
+    logic [167:0] intended [$];
+    reset_both();
+    reg_expect(FIRST_DROP, 32'h0);
+
+    $display("a CRC drop and a slot drop at known positions");
+    void'(push_good(341));
+    void'(push_frame(crc_broken(config_frame(2, 4)), BAD_CRC));
+    void'(push_good(20));
+    wait_stream_idle();
+    first_drop_expect(drop_value(1'b0, BAD_CRC, 8'h44, 341), "CRC drop at position 341");
+    reg_expect(CRC_ERRORS, 1);
+    dest = {3'd5, 5'(NSLOTS)};
+    void'(push_good(682));
+    void'(push_frame(sealed(dest, data), BAD_SLOT));
+    void'(push_good(9));
+    wait_stream_idle();
+    first_drop_expect(drop_value(1'b0, BAD_SLOT, dest, 682), "slot drop at position 682");
+    reg_expect(ADDR_ERRORS, 1);
+
+    $display("bursts of drops");
+    void'(push_good(3));
+    void'(push_frame(sealed(8'hFF, data), BAD_SLOT));
+    void'(push_frame(crc_broken(config_frame(0, 0)), BAD_CRC));
+    void'(push_frame(sealed(8'h1F, data), BAD_SLOT));
+    void'(push_frame(crc_broken(config_frame(3, 1)), BAD_CRC));
+    void'(push_good(2));
+    void'(push_frame(crc_broken(config_frame(1, 1)), BAD_CRC));
+    wait_stream_idle();
+    first_drop_expect(drop_value(1'b1, BAD_SLOT, 8'hFF, 3), "burst led by a slot drop");
+    void'(push_frame(crc_broken(sealed(8'h7E, data)), BAD_CRC));
+    void'(push_good(40));
+    void'(push_frame(sealed(8'h3D, data), BAD_SLOT));
+    wait_stream_idle();
+    first_drop_expect(drop_value(1'b1, BAD_CRC, 8'h7E, 0), "CRC mismatch and slot out of range, then a slot drop");
+
+    // CRC_ERRORS cannot be driven to 0xFFFFFFFF in a run, since that takes
+    // 2^32 drops and any write clears it. A capture on the edge of a clear
+    // and increment shows instead that it does not follow the counters.
+    $display("drops checked on the edge of a counter or flag clear");
+    good = push_good(1);
+    access_after(good, 1, 1'b1, FRAMES, 32'h0, "FRAMES cleared as a good frame is checked");
+    good = push_good(1);
+    access_after(good, 1, 1'b0, FRAMES, '0, "FRAMES read as a good frame is checked");
+    bad = push_frame(crc_broken(config_frame(4, 5)), BAD_CRC);
+    access_after(bad, 1, 1'b1, CRC_ERRORS, 32'h0, "CRC_ERRORS cleared as a CRC drop is checked");
+    reg_expect(CRC_ERRORS, 1);
+    bad = push_frame(sealed(8'h9E, data), BAD_SLOT);
+    access_after(bad, 1, 1'b1, ADDR_ERRORS, 32'h0, "ADDR_ERRORS cleared as a slot drop is checked");
+    reg_expect(ADDR_ERRORS, 1);
+    bad = push_frame(crc_broken(config_frame(6, 0)), BAD_CRC);
+    access_after(bad, 1, 1'b1, DROP, 32'hFF, "drop flags cleared as a drop is checked");
+    reg_expect(DROP, 32'hFF);
+    first_drop_expect(drop_value(1'b1, BAD_CRC, 8'h85, 2), "CRC drop on the edge of a counter clear");
+
+    $display("FIRST_DROP read and a drop checked on one edge");
+    void'(push_good(5));
+    bad = push_frame(crc_broken(config_frame(6, 3)), BAD_CRC);
+    void'(push_good(3));
+    first_drop_after(bad, 1, 32'h0, "read with a drop checked on its edge");
+    wait_stream_idle();
+    first_drop_expect(drop_value(1'b0, BAD_CRC, 8'hC3, 0), "drop checked on the edge of the read");
+
+    $display("the same with an earlier drop standing");
+    void'(push_good(2));
+    void'(push_frame(sealed(8'h5C, data), BAD_SLOT));
+    void'(push_good(3));
+    bad = push_frame(crc_broken(config_frame(7, 2)), BAD_CRC);
+    void'(push_frame(sealed(8'hBF, data), BAD_SLOT));
+    void'(push_good(2));
+    first_drop_after(bad, 1, drop_value(1'b0, BAD_SLOT, 8'h5C, 2), "read with an earlier drop standing");
+    wait_stream_idle();
+    first_drop_expect(drop_value(1'b1, BAD_CRC, 8'hE2, 0), "drop checked on the edge of the read, and one after");
+
+    $display("FIRST_DROP read and a good frame checked on one edge");
+    void'(push_good(3));
+    good = push_good(1);
+    void'(push_frame(crc_broken(config_frame(1, 7)), BAD_CRC));
+    void'(push_good(2));
+    first_drop_after(good, 1, 32'h0, "read with a good frame checked on its edge");
+    wait_stream_idle();
+    first_drop_expect(drop_value(1'b0, BAD_CRC, 8'h27, 1), "drop after the good frame of the read's edge");
+
+    $display("frames accepted two edges and one edge before a FIRST_DROP read");
+    void'(push_good(2));
+    early = push_frame(sealed(8'h3E, data), BAD_SLOT);
+    bad = push_frame(crc_broken(config_frame(5, 6)), BAD_CRC);
+    void'(push_good(1));
+    void'(push_frame(crc_broken(config_frame(0, 9)), BAD_CRC));
+    void'(push_good(2));
+    first_drop_after(early, 2, drop_value(1'b0, BAD_SLOT, 8'h3E, 2), "drop accepted two edges before the read");
+    if (accepted_edge[bad] != job_start - 1)
+      fail($sformatf("frame after the early drop accepted on cfg edge %0d, read on %0d", accepted_edge[bad],
+                     job_start));
+    wait_stream_idle();
+    first_drop_expect(drop_value(1'b1, BAD_CRC, 8'hA6, 0), "drop accepted on the edge before the read");
+
+    $display("writes to FIRST_DROP and accesses around it");
+    void'(push_good(7));
+    wait_stream_idle();
+    first_drop_write(32'hFFFF_FFFF);
+    void'(push_good(4));
+    void'(push_frame(crc_broken(config_frame(3, 2)), BAD_CRC));
+    wait_stream_idle();
+    first_drop_write(32'h0);
+    first_drop_write(32'h8000_0000);
+    reg_check(8'h1D);
+    reg_check(8'h1E);
+    reg_check(8'h1F);
+    reg_check(8'h5C);
+    reg_check(8'h9C);
+    reg_check(8'hDC);
+    reg_write(8'h1D, 32'hFFFF_FFFF);
+    reg_write(8'h9C, 32'hFFFF_FFFF);
+    reg_check(FRAMES);
+    reg_check(STATUS);
+    reg_check(REGION_ID0 + 8'h1C);
+    first_drop_expect(drop_value(1'b0, BAD_CRC, 8'h62, 11), "drop after writes to FIRST_DROP");
+
+    // Region 5 slot 2 arrives with the tdest of region 1 slot 2, which was
+    // already loaded; a write there would survive the resend
+    $display("a frame with a corrupted tdest, resent from its position");
+    for (int r = 0; r < region_total; r++)
+      for (int slot = 0; slot < slot_total; slot++) begin
+        logic [167:0] word = config_frame(r, slot);
+        if (r == 5 && slot == 2)
+          void'(push_frame(redirected(word, {3'd1, 5'd2}), BAD_CRC));
+        else if (r == 6 && slot == NSLOTS - 1)
+          void'(push_frame(crc_broken(word), BAD_CRC));
+        else
+          void'(push_frame(word, GOOD));
+        intended.push_back(word);
+      end
+    wait_stream_idle();
+    expected = drop_value(1'b1, BAD_CRC, 8'h22, 5 * NSLOTS + 2);
+    reg_read(FIRST_DROP, value);
+    if (value !== expected)
+      fail($sformatf("corrupted tdest: FIRST_DROP read %h, expected %h", value, expected));
+    position = value[31] ? int'(value[15:0]) : 0;
+    $display("resending %0d frames from position %0d", intended.size() - position, position);
+    for (int k = position; k < intended.size(); k++)
+      void'(push_frame(intended[k], GOOD));
+    for (int r = 0; r < region_total; r++)
+      shadow_id(r, r);
+    wait_stream_idle();
+    reg_expect(FIRST_DROP, 32'h0);
+    reg_write(DROP, 32'hFF);
+    reg_expect(DROP, 32'h0);
+    swap(8'hFF, 1'b1, "all regions after the resend");
+    read_ids();
+    finish_run(anchor + TAIL);
+  endtask
+
+  task automatic run_first_drop_resets();
+    int bad;
+    int early;
+    int fall;
+    int answers;
+    int first_edge;
+    int start;
+    logic [127:0] data = config_frame(0, 0)[127:0];
+    logic [31:0] expected;
+    reset_both();
+    reg_expect(FIRST_DROP, 32'h0);
+
+    $display("configuration reset in mid-stream with a drop recorded");
+    void'(push_good(6));
+    bad = push_frame(crc_broken(config_frame(0, 3)), BAD_CRC);
+    void'(push_good(40));
+    wait_presented(bad + 8);
+    cfg_reset_at(0.4);
+    cfg_release(4);
+    wait_port_ready();
+    $display("FIRST_DROP read in the first cycle after the configuration reset");
+    reg_access(1'b0, FIRST_DROP, '0, 1'b1);
+    start = job_start;
+    if (job_err || job_rdata !== 32'h0)
+      fail($sformatf("FIRST_DROP read after a configuration reset: reg_err %0b, %h, expected 0", job_err, job_rdata));
+    if (!(c_valid[start] && c_ready[start]))
+      fail("no frame accepted in the first cycle after the configuration reset");
+    wait_stream_idle();
+    first_drop_expect(32'h0, "no drop after the configuration reset");
+
+    $display("drop checked while cfg_rst_n is low");
+    void'(push_good(3));
+    bad = push_frame(crc_broken(config_frame(0, 5)), BAD_CRC);
+    void'(push_good(20));
+    early = push_frame(sealed(8'h9D, data), BAD_SLOT);
+    void'(push_good(5));
+    wait_presented(bad);
+    @(posedge cfg_clk);
+    #(0.3 * cfg_period);
+    cfg_rst_n = 1'b0;
+    fall = cfg_now();
+    if (accepted_edge[bad] != fall)
+      fail($sformatf("bad frame accepted on cfg edge %0d, cfg_rst_n fell after edge %0d", accepted_edge[bad], fall));
+    cfg_release(4);
+    wait_port_ready();
+    $display("FIRST_DROP written in the first cycle after the configuration reset");
+    reg_access(1'b1, FIRST_DROP, 32'hFFFF_FFFF, 1'b1);
+    if (!job_err)
+      fail("write to FIRST_DROP after a configuration reset completed without reg_err");
+    wait_stream_idle();
+    first_drop_expect(drop_value(1'b0, BAD_SLOT, 8'h9D, accepted_since(fall, bad + 1, early)),
+                      "first drop after a configuration reset, counted from the reset");
+    reg_expect(CRC_ERRORS, 0);
+    reg_expect(ADDR_ERRORS, 1);
+
+    // The held request may be answered on the edge on which the port leaves
+    // reset, before any frame is checked, and then a clear by it would not
+    // show; the drop after it must stand in any case.
+    $display("FIRST_DROP read held through the end of a configuration reset");
+    answers = held_answers;
+    cfg_reset_at(0.3);
+    cfg_release(4);
+    @(posedge cfg_clk);
+    #(SKEW);
+    reg_we = 1'b0;
+    reg_addr = FIRST_DROP;
+    reg_req = 1'b1;
+    bad = push_frame(sealed(8'h5F, data), BAD_SLOT);
+    void'(push_good(30));
+    held_through_reset(answers);
+    $display("held request answered on cfg edge %0d, the first frame after the reset accepted on %0d",
+             held_answer_edge, accepted_edge[bad]);
+    wait_stream_idle();
+    first_drop_expect(drop_value(1'b0, BAD_SLOT, 8'h5F, 0), "drop before the answer to a held request");
+
+    $display("fabric reset in mid-stream with a drop recorded");
+    void'(push_good(5));
+    early = push_frame(sealed(8'hDE, data), BAD_SLOT);
+    void'(push_good(9));
+    bad = push_frame(crc_broken(config_frame(0, 1)), BAD_CRC);
+    void'(push_good(60));
+    void'(push_frame(crc_broken(config_frame(0, 2)), BAD_CRC));
+    void'(push_good(3));
+    wait_presented(early + 4);
+    fabric_reset_after(fabric_now(), first_edge);
+    fabric_release(first_edge);
+    @(posedge cfg_clk);
+    #(SKEW);
+    $display("FIRST_DROP read in the first cycle after the fabric reset");
+    reg_access(1'b0, FIRST_DROP, '0, 1'b1);
+    if (!accepted_edge.exists(bad) || accepted_edge[bad] > job_start - 2)
+      fail("the drop meant for the fabric reset was not checked before the read");
+    expected = drop_value(1'b1, BAD_SLOT, 8'hDE, 5);
+    if (job_rdata !== expected)
+      fail($sformatf("FIRST_DROP read after a fabric reset %h, expected %h", job_rdata, expected));
+    wait_fabric_ready();
+    wait_stream_idle();
+    reg_check(FIRST_DROP);
+    reg_expect(FIRST_DROP, 32'h0);
+    reg_expect(CRC_ERRORS, 2);
+    finish_run(FIRST_DROP_RESETS_END);
+  endtask
+
+  // No region runs, so user_out is checked only up to FIRST_DROP_COUNT_END,
+  // long before the streams end
+  task automatic run_first_drop_count();
+    int mixed = 'h5C5A;
+    int past = 'h10004;
+    logic [127:0] data = config_frame(0, 0)[127:0];
+    reset_both();
+    reg_expect(FIRST_DROP, 32'h0);
+
+    $display("slot drop after %0d good frames", mixed);
+    void'(push_good(mixed));
+    void'(push_frame(sealed(8'hBE, data), BAD_SLOT));
+    void'(push_good(2));
+    wait_stream_idle();
+    first_drop_expect(drop_value(1'b0, BAD_SLOT, 8'hBE, mixed), "slot drop at position 0x5C5A");
+
+    $display("CRC drop after %0d good frames, then a slot drop", past);
+    void'(push_good(past));
+    void'(push_frame(crc_broken(sealed(8'hD9, data)), BAD_CRC));
+    void'(push_good(2));
+    void'(push_frame(sealed(8'h3F, data), BAD_SLOT));
+    wait_stream_idle();
+    first_drop_expect({1'b1, 1'b1, 4'b0, 1'b0, 1'b1, 8'hD9, 16'hFFFF}, "CRC drop past the saturation at 0xFFFF");
+
+    $display("CRC drop after the saturated count is cleared");
+    void'(push_good(3));
+    void'(push_frame(crc_broken(config_frame(0, 6)), BAD_CRC));
+    wait_stream_idle();
+    first_drop_expect(drop_value(1'b0, BAD_CRC, 8'h06, 3), "CRC drop at position 3 after the saturation");
+    reg_expect(CRC_ERRORS, 2);
+    reg_expect(ADDR_ERRORS, 2);
+    finish_run(FIRST_DROP_COUNT_END);
+  endtask
+
+  // -------------------------------------------------------------------
   // Main
 
   initial begin : main
@@ -2116,6 +2590,9 @@
       "workload": run_workload();
       "sweep": run_sweep();
       "counters": run_counters();
+      "first_drop": run_first_drop();
+      "first_drop_resets": run_first_drop_resets();
+      "first_drop_count": run_first_drop_count();
       default: fail($sformatf("unknown run %s", test));
     endcase
 
@@ -2129,12 +2606,13 @@
     $finish;
   end
 
-  // The sweep streams a configuration of every region at each step, and
-  // the counters run 2^14 frames
+  // The sweep streams a configuration of every region at each step, the
+  // counters run 2^14 frames, and first_drop_count about 89,000
   initial begin : watchdog
     real limit_ns;
     wait (clocks_ready);
-    limit_ns = test == "sweep" ? 60000.0 : test == "counters" ? 45000.0 : 30000.0;
+    limit_ns = test == "sweep" ? 60000.0 : test == "counters" ? 45000.0 : test == "first_drop_count" ? 200000.0
+               : 30000.0;
     #(limit_ns);
     $error("BENCH FAIL watchdog: run %s still going after %0.0f us", test, limit_ns / 1000.0);
     $finish;
