--- a/rtl/oen_mbist.sv
+++ b/rtl/oen_mbist.sv
@@ -27,9 +27,12 @@
 
   // test schedule: group of each macro, and the half of the 256-word walk
   // that each 128-word macro takes (bit m for macro m)
+  // Macros that share the worst region of a rail run in different groups,
+  // so each group holds one template bank, one bank of each pair of the
+  // string pool column and one egress bank in each half.
   localparam logic LAST_GROUP = 1'b1;
-  localparam logic [MACROS-1:0] MACRO_GROUP = 10'b11_1111_0000;
-  localparam logic [MACROS-1:0] MACRO_HALF = 10'b10_0000_0000;
+  localparam logic [MACROS-1:0] MACRO_GROUP = 10'b11_0010_1010;
+  localparam logic [MACROS-1:0] MACRO_HALF = 10'b10_1000_0000;
 
   typedef enum logic [1:0] {
     IDLE,
