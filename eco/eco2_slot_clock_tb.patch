# ECO 2 bench: the load run ends in test mode, where the live plane follows the shadow plane on the rising fabric edge
--- a/tb/efpga_tb.sv
+++ b/tb/efpga_tb.sv
@@ -1337,6 +1337,192 @@
     finish_run(anchor + TAIL);
   endtask
 
+  // -------------------------------------------------------------------
+  // Test mode
+
+  // Toggles of one frame bit in test mode, four cfg edges apart. Only a
+  // shadow write in the high phase of fabric_clk shows a live plane that
+  // loads on the falling edge, and at either fabric period about half of
+  // the writes fall there.
+  localparam int CAPTURE_TOGGLES = 24;
+  localparam int CAPTURE_SPACING = 4;
+  localparam int CAPTURE_HIGH_LEAST = 4;
+
+  logic [127:0] capture_word;
+  logic [127:0] capture_fixed;
+  int capture_bit;
+  int capture_link;
+  int capture_edge [CAPTURE_TOGGLES];
+
+  // Set a field of a column in the word that every slot carries
+  function automatic bit capture_field(int column, int position, int width, int value);
+    for (int k = 0; k < width; k++) begin
+      int b = 32 * column + (position + k) % 32;
+      if (capture_fixed[b] && capture_word[b] != value[k])
+        return 1'b0;
+      capture_fixed[b] = 1'b1;
+      capture_word[b] = value[k];
+    end
+    return 1'b1;
+  endfunction
+
+  // Select of one LUT input, with the frame bit at a given level
+  function automatic int capture_select(int column, int lut, int lut_input, bit level);
+    logic [127:0] word = capture_word;
+    int value = 0;
+    word[capture_bit] = level;
+    for (int k = XB - 1; k >= 0; k--)
+      value = 2 * value + int'(word[32 * column + (17 * LUTS + (4 * lut + lut_input) * XB + k) % 32]);
+    return value;
+  endfunction
+
+  // Try one path: a north link, its select, the three switch selects, and
+  // the LUT flop that they reach. The LUT must have every input at 0 and
+  // entry 0 of its truth table in slot 2, and that entry's frame bit must
+  // change no field on the path.
+  function automatic bit capture_try(int candidate);
+    int quarter = W / 4;
+    int stride = stage1_stride(W);
+    int k0 = candidate % 4;
+    int k1 = candidate / 4 % 4;
+    int k2 = candidate / 16 % 4;
+    int select = candidate / 64 % 16;
+    int link = candidate / 1024 % 8;
+    int wire2 = (link + stride * select) % W;
+    int wire1 = (wire2 + k2) % W;
+    int wire0 = (wire1 + stride * k1) % W;
+    int source = (wire0 + 16 * k0) % SOURCES;
+    int column = source / LUTS;
+    int lut = source % LUTS;
+    bit fits;
+    if (source >= LUTS * CLUSTERS || 17 * lut / 32 != 2)
+      return 1'b0;
+    capture_word = '1;
+    capture_fixed = '0;
+    fits = capture_field(0, LINK_BASE + 5 * link, 4, select)
+           && capture_field(wire2 / quarter, SWITCH_BASE + 2 * (2 * quarter + wire2 % quarter), 2, k2)
+           && capture_field(wire1 / quarter, SWITCH_BASE + 2 * (quarter + wire1 % quarter), 2, k1)
+           && capture_field(wire0 / quarter, SWITCH_BASE + 2 * (wire0 % quarter), 2, k0);
+    capture_bit = 32 * column + 17 * lut % 32;
+    if (!fits || capture_fixed[capture_bit])
+      return 1'b0;
+    for (int lut_input = 0; lut_input < 4; lut_input++)
+      if (capture_select(column, lut, lut_input, 1'b0) < W + LUTS
+          || capture_select(column, lut, lut_input, 1'b1) < W + LUTS)
+        return 1'b0;
+    capture_link = link;
+    return 1'b1;
+  endfunction
+
+  int capture_candidates = 8 * 16 * 64;
+
+  function automatic bit capture_search();
+    for (int candidate = 0; candidate < capture_candidates; candidate++)
+      if (capture_try(candidate))
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic bit capture_seen(int edge_index, int region);
+    return seen[edge_index][32 * (region / 4) + 8 * (region % 4) + capture_link];
+  endfunction
+
+  // With test_mode at 1 every clock gate is open, so the word on
+  // s_axis_tdata passes the ingest, the spine and the tile's frame register
+  // and is written to every shadow slot on the fourth cfg edge. The live
+  // plane takes it on the next fabric edge, the LUT flop one edge later and
+  // user_out one more.
+  task automatic run_test_mode();
+    bit err;
+    int start;
+    int checked = 0;
+    int high = 0;
+    int last;
+    // Read the load run's vectors again from their start, whose first
+    // record is the reset's user_in record
+    record_next = 0;
+    reset_both();
+    if (!capture_search()) begin
+      fail($sformatf("no word routes a LUT flop to a north link at W=%0d", W));
+      checks_done = 1'b1;
+      return;
+    end
+    $display("test mode: word %h, frame bit %0d on north link %0d of every region", capture_word, capture_bit,
+             capture_link);
+
+    $display("loading the word into every slot and swapping all regions");
+    for (int r = 0; r < region_total; r++)
+      for (int slot = 0; slot < slot_total; slot++)
+        void'(push_frame(sealed({3'(r), 5'(slot)}, capture_word), GOOD));
+    wait_stream_idle();
+    swap_write(8'hFF, 1'b0, err, start);
+    if (err)
+      fail("swap of every region answered with reg_err");
+    cfg_edges(8);
+    for (int r = 0; r < region_total; r++)
+      if (capture_seen(fabric_now() - 1, r) !== capture_word[capture_bit])
+        fail($sformatf("test mode: region %0d shows %b on north link %0d after the swap, its LUT flop holds %b", r,
+                       capture_seen(fabric_now() - 1, r), capture_link, capture_word[capture_bit]));
+
+    // Stop the port monitor, since a stitched netlist drives scan_out in test mode
+    $display("test mode with scan_en at 0, toggling frame bit %0d every %0d cfg edges", capture_bit,
+             CAPTURE_SPACING);
+    monitor_on = 1'b0;
+    @(posedge cfg_clk);
+    #(SKEW);
+    s_axis_tdata = capture_word;
+    test_mode = 1'b1;
+    cfg_edges(8);
+    for (int t = 0; t < CAPTURE_TOGGLES; t++) begin
+      @(posedge cfg_clk);
+      capture_edge[t] = cfg_now();
+      #(SKEW);
+      s_axis_tdata[capture_bit] = ~s_axis_tdata[capture_bit];
+      cfg_edges(CAPTURE_SPACING - 1);
+    end
+    cfg_edges(8);
+    last = fabric_now();
+    wait (rows > last);
+
+    // Check each toggle at user_out, skipping shadow writes within 50 ps of a fabric edge
+    for (int t = 0; t < CAPTURE_TOGGLES; t++) begin
+      realtime written = cfg_time[capture_edge[t] + 4];
+      int live = fabric_now();
+      int stop;
+      bit previous = capture_word[capture_bit] ^ t[0];
+      while (live > 0 && fabric_time[live - 1] > written)
+        live--;
+      stop = live + 1 + $rtoi(CAPTURE_SPACING * cfg_period / fabric_period);
+      if (fabric_time[live] - written < MASK_MARGIN || written - fabric_time[live - 1] < MASK_MARGIN)
+        continue;
+      checked++;
+      if (fabric_time[live] - written > fabric_period / 2.0 + MASK_MARGIN)
+        high++;
+      for (int r = 0; r < region_total; r++) begin
+        if (capture_seen(live + 1, r) !== previous || capture_seen(live + 2, r) !== !previous) begin
+          int changed = live - 1;
+          while (changed <= live + 4 && capture_seen(changed, r) !== !previous)
+            changed++;
+          fail($sformatf("test mode: region %0d shows frame bit %0d at user_out from fabric edge %0d, expected %0d, two edges after the live plane takes the shadow write of %0.3f ns",
+                         r, capture_bit, changed, live + 2, written));
+        end
+        for (int n = live + 3; n <= stop; n++)
+          if (capture_seen(n, r) !== !previous)
+            fail($sformatf("test mode: region %0d user_out changed on fabric edge %0d between toggles", r, n));
+      end
+    end
+    $display("test mode: %0d of %0d toggles checked, %0d of them written in the high phase of fabric_clk",
+             checked, CAPTURE_TOGGLES, high);
+    if (high < CAPTURE_HIGH_LEAST)
+      fail($sformatf("test mode: only %0d toggles written in the high phase of fabric_clk", high));
+
+    test_mode = 1'b0;
+    cfg_edges(4);
+    monitor_on = 1'b1;
+    wait (checks.size() == 0);
+    checks_done = 1'b1;
+  endtask
+
   task automatic run_traffic();
     int ack;
     int last;
@@ -2658,7 +2844,10 @@
     clocks_ready = 1'b1;
 
     case (test)
-      "load": run_load();
+      "load": begin
+        run_load();
+        run_test_mode();
+      end
       "traffic": run_traffic();
       "all": run_all();
       "registers": run_registers();
