--- a/rtl/oen_mbist.sv
+++ b/rtl/oen_mbist.sv
@@ -27,9 +27,12 @@
 
   // test schedule: group of each macro, and the half of the 256-word walk
   // that each 128-word macro takes (bit m for macro m)
+  // Template store bank 1, where the supply drop peaks, runs with the string
+  // pool banks farthest from it, and its neighbours (template store bank 0
+  // and string pool bank 0) run in the other group.
   localparam logic LAST_GROUP = 1'b1;
-  localparam logic [MACROS-1:0] MACRO_GROUP = 10'b11_1111_0000;
-  localparam logic [MACROS-1:0] MACRO_HALF = 10'b10_0000_0000;
+  localparam logic [MACROS-1:0] MACRO_GROUP = 10'b11_0011_0010;
+  localparam logic [MACROS-1:0] MACRO_HALF = 10'b10_1000_0000;
 
   typedef enum logic [1:0] {
     IDLE,
