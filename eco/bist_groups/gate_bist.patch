--- a/sim/gate/gate_bist.svh
+++ b/sim/gate/gate_bist.svh
@@ -2,9 +2,12 @@
   localparam logic [31:0] IDCODE_VALUE = 32'h10E4E001;
   localparam int MACROS = 10;
   localparam int WORDS [MACROS] = '{256, 256, 256, 256, 256, 256, 128, 128, 128, 128};
-  localparam int GROUP [MACROS] = '{0, 0, 0, 0, 1, 1, 1, 1, 1, 1};
   localparam int WALK_CYCLES = 10 * 256;
 
+  // schedule, bit m for macro m: its walk, and the half of the walk in which a 128-word macro works
+  localparam logic [MACROS-1:0] MACRO_WALK = 10'b11_0011_0010;
+  localparam logic [MACROS-1:0] MACRO_HALF = 10'b10_1000_0000;
+
   // a read data bit of one macro model held at 0, for the run that must fail
   localparam int FAULT_BIT = 17;
 
@@ -35,6 +38,7 @@
   longint macro_first [MACROS];
   longint macro_last [MACROS];
   int     macro_operations [MACROS];
+  longint macro_cycles [MACROS][$];
   bit     owned [longint];
   bit     ready [longint];
 
@@ -44,10 +48,22 @@
       if (macro_operations[m] == 0) macro_first[m] = macro_edges[m] - 1;
       macro_last[m] = macro_edges[m] - 1;
       macro_operations[m]++;
+      macro_cycles[m].push_back(macro_edges[m] - 1);
       owned[macro_edges[m] - 1] = 1'b1;
     end
   endfunction
 
+  // walk address of a cycle of the walk: element 0 writes, elements 1 to 4 read and write each address, 3 and 4
+  // downwards, and element 5 reads
+  function automatic int walk_address(input longint offset);
+    if (offset < 256) return int'(offset);
+    if (offset < 768) return int'((offset - 256) / 2);
+    if (offset < 1280) return int'((offset - 768) / 2);
+    if (offset < 1792) return 255 - int'((offset - 1280) / 2);
+    if (offset < 2304) return 255 - int'((offset - 1792) / 2);
+    return int'(offset - 2304);
+  endfunction
+
   initial foreach (macro_edges[m]) macro_edges[m] = 0;
 
   always @(posedge dut.\u_template_store.g_bank[0].u_ram.u_macro .clk)
@@ -134,6 +150,8 @@
     longint started;
     longint finished;
     int ready_while_owned = 0;
+    longint walk_start;
+    longint walk_end;
 
     void'($value$plusargs("fault=%d", fault));
     if (fault >= MACROS) begin
@@ -166,7 +184,10 @@
     end
 
     // start
-    foreach (macro_operations[m]) macro_operations[m] = 0;
+    foreach (macro_operations[m]) begin
+      macro_operations[m] = 0;
+      macro_cycles[m].delete();
+    end
     owned.delete();
     ready.delete();
     bist_watch = 1'b1;
@@ -196,29 +217,51 @@
     require(!status[11], "busy with done");
     require(status[10:1] == '0, $sformatf("fail bits%s", fail_bits(status[10:1])));
 
-    // the groups, from the macro pins
+    // the walks, from the macro pins
+    // The first operation of any macro opens walk 1, and walk 2 follows it at once. Each macro must work only
+    // inside its own walk, and a 128-word macro only at walk addresses of its half.
+    walk_start = -1;
+    walk_end = -1;
     for (int m = 0; m < MACROS; m++) begin
-      $display("bist: macro %0d group %0d: %0d operations, clk cycles %0d to %0d after the start bit",
-               m, GROUP[m] + 1, macro_operations[m], macro_first[m] - started, macro_last[m] - started);
+      if (macro_operations[m] == 0) continue;
+      if (walk_start < 0 || macro_first[m] < walk_start) walk_start = macro_first[m];
+      if (macro_last[m] > walk_end) walk_end = macro_last[m];
+    end
+    require(walk_start >= 0, "no macro worked in the run");
+    require(walk_end - walk_start + 1 == 2 * WALK_CYCLES,
+            $sformatf("the macros worked over %0d clk cycles, two walks take %0d", walk_end - walk_start + 1, 2 * WALK_CYCLES));
+    for (int m = 0; m < MACROS; m++) begin
+      int walk = int'(MACRO_WALK[m]);
+      longint first = walk_start + walk * WALK_CYCLES;
+      longint last = first + WALK_CYCLES - 1;
+      int outside = 0;
+      string half = WORDS[m] == 256 ? "" : (MACRO_HALF[m] ? ", upper half" : ", lower half");
+      $display("bist: macro %0d walk %0d%s: %0d operations, clk cycles %0d to %0d after the start bit",
+               m, walk + 1, half, macro_operations[m], macro_first[m] - started, macro_last[m] - started);
       require(macro_operations[m] == 10 * WORDS[m],
               $sformatf("macro %0d saw %0d operations, March C- needs %0d", m, macro_operations[m], 10 * WORDS[m]));
+      require(macro_operations[m] == 0 || (macro_first[m] >= first && macro_last[m] <= last),
+              $sformatf("macro %0d works in clk cycles %0d to %0d, outside walk %0d (%0d to %0d)", m,
+                        macro_first[m] - started, macro_last[m] - started, walk + 1, first - started, last - started));
+      if (WORDS[m] == 128) begin
+        foreach (macro_cycles[m][k]) begin
+          longint offset = macro_cycles[m][k] - first;
+          if (offset >= 0 && offset < WALK_CYCLES && walk_address(offset) / 128 != int'(MACRO_HALF[m])) begin
+            if (outside == 0) begin
+              fail($sformatf("macro %0d works in clk cycle %0d after the start bit, at walk address %0d, outside the %s half",
+                             m, macro_cycles[m][k] - started, walk_address(offset), MACRO_HALF[m] ? "upper" : "lower"));
+            end
+            outside++;
+          end
+        end
+        require(outside == 0, $sformatf("macro %0d works in %0d cycles outside its half", m, outside));
+      end
     end
-    for (int m = 1; m < 4; m++) begin
-      require(macro_first[m] == macro_first[0] && macro_last[m] == macro_last[0], $sformatf("macro %0d out of step with group 1", m));
-    end
-    require(macro_last[0] - macro_first[0] + 1 == WALK_CYCLES, "group 1 is not one walk long");
-    for (int m = 4; m < MACROS; m++) begin
-      require(macro_first[m] > macro_last[0], $sformatf("macro %0d starts before group 1 ends", m));
-    end
-    require(macro_first[4] == macro_last[0] + 1, "group 2 does not follow group 1 at once");
-    require(macro_last[4] - macro_first[4] + 1 == WALK_CYCLES, "group 2 is not one walk long");
-    require(macro_first[5] == macro_first[4] && macro_last[5] == macro_last[4], "macro 5 out of step with macro 4");
-    require(macro_last[9] == macro_last[4], "macro 9 does not end with group 2");
     foreach (owned[k]) if (ready.exists(k)) ready_while_owned++;
     require(ready_while_owned == 0, $sformatf("s_axis_tready high in %0d cycles of the run", ready_while_owned));
-    $display("bist: group 1 clk cycles %0d to %0d, group 2 %0d to %0d, %0d operation cycles in all",
-             macro_first[0] - started, macro_last[0] - started, macro_first[4] - started, macro_last[4] - started,
-             macro_last[4] - macro_first[0] + 1);
+    $display("bist: walk 1 clk cycles %0d to %0d, walk 2 %0d to %0d, %0d operation cycles in all",
+             walk_start - started, walk_start + WALK_CYCLES - 1 - started, walk_start + WALK_CYCLES - started,
+             walk_end - started, walk_end - walk_start + 1);
 
     // status held, then cleared with the start bit
     tap_shift(1'b0, 12, 32'h0, captured);
