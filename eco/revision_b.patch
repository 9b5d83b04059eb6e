diff --git a/rtl/tlr_depth_range.sv b/rtl/tlr_depth_range.sv
index f128167..b367501 100644
--- a/rtl/tlr_depth_range.sv
+++ b/rtl/tlr_depth_range.sv
@@ -34,7 +34,6 @@ module tlr_depth_range #(
   input  logic [15:0]                ceil_high,
   input  logic [15:0]                ceil_min,
   input  logic                       plane_off,
-  input  logic                       discard,
   output logic [16*GROUP_TILES-1:0]  grp_tzmin,
   output logic [16*GROUP_TILES-1:0]  grp_tzmax
 );
@@ -156,8 +155,8 @@ module tlr_depth_range #(
     );
 
     always_ff @(posedge group_clk) begin
-      held_low  <= discard ? 16'd0 : low_clamped;
-      held_high <= discard ? 16'd0 : high_clamped;
+      held_low  <= low_clamped;
+      held_high <= high_clamped;
     end
 
     assign grp_tzmin[16*tile +: 16] = held_low;
diff --git a/rtl/tlr_depth_table.sv b/rtl/tlr_depth_table.sv
index 6445c83..d9068a6 100644
--- a/rtl/tlr_depth_table.sv
+++ b/rtl/tlr_depth_table.sv
@@ -21,6 +21,7 @@ module tlr_depth_table #(
   input  logic [16*GROUP_TILES-1:0] grp_tzmax,
   input  logic [13:0]               grp_id,
   input  logic [6:0]                grp_tag,
+  input  logic                      grp_discard,
   input  logic                      grp_first,
 
   input  logic                      clear_start,
@@ -160,6 +161,7 @@ module tlr_depth_table #(
   logic [16*GROUP_TILES-1:0]    t1_tzmax;
   logic [13:0]                  t1_id;
   logic [6:0]                   t1_tag;
+  logic                         t1_discard;
   logic                         t1_first;
 
   always_ff @(posedge t1_clk) begin
@@ -171,6 +173,7 @@ module tlr_depth_table #(
     t1_tzmax   <= grp_tzmax;
     t1_id      <= grp_id;
     t1_tag     <= grp_tag;
+    t1_discard <= grp_discard;
     t1_first   <= grp_first;
   end
 
@@ -274,6 +277,7 @@ module tlr_depth_table #(
   logic [16*GROUP_TILES-1:0]    t2_tzmax;
   logic [13:0]                  t2_id;
   logic [6:0]                   t2_tag;
+  logic                         t2_discard;
   logic                         t2_first;
   logic [COPIES-1:0][BANKS-1:0] t2_read_select;
   logic [COPIES-1:0]            t2_from_t3;
@@ -291,6 +295,7 @@ module tlr_depth_table #(
     t2_tzmax       <= t1_tzmax;
     t2_id          <= t1_id;
     t2_tag         <= t1_tag;
+    t2_discard     <= t1_discard;
     t2_first       <= t1_first;
     t2_read_select <= t1_read_select;
     t2_from_t3     <= t1_in_t2;
@@ -332,7 +337,7 @@ module tlr_depth_table #(
     assign new_occluded[i]   = !t2_outside[i] && behind;
     assign new_survivors[i]  = !t2_outside[i] && !behind;
     assign lower_zmin        = new_survivors[i] && (tile_zmin < stored_zmin);
-    assign lower_zmax        = new_survivors[i] && t2_covered[i] && (tile_zmax < stored_zmax);
+    assign lower_zmax        = new_survivors[i] && t2_covered[i] && !t2_discard && (tile_zmax < stored_zmax);
     assign new_bounds[32*i +: 16]    = lower_zmin ? tile_zmin : stored_zmin;
     assign new_bounds[32*i+16 +: 16] = lower_zmax ? tile_zmax : stored_zmax;
   end
diff --git a/rtl/tlr_tile_test.sv b/rtl/tlr_tile_test.sv
index ee52e24..1eb42af 100644
--- a/rtl/tlr_tile_test.sv
+++ b/rtl/tlr_tile_test.sv
@@ -34,7 +34,6 @@ module tlr_tile_test #(
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic                     group_phase,
   /* verilator lint_on UNUSEDSIGNAL */
-  input  logic                     discard,
   output logic [GROUP_TILES-1:0]   grp_outside,
   output logic [GROUP_TILES-1:0]   grp_covered
 );
@@ -146,7 +145,7 @@ module tlr_tile_test #(
 
     always_ff @(posedge group_clk) begin
       held_outside <= outside;
-      held_covered <= !outside && (&lane_cleared[LANE]) && !discard;
+      held_covered <= !outside && (&lane_cleared[LANE]);
     end
 
     assign grp_outside[tile] = held_outside;
diff --git a/rtl/tlr_walker.sv b/rtl/tlr_walker.sv
index 93db643..cbd24f0 100644
--- a/rtl/tlr_walker.sv
+++ b/rtl/tlr_walker.sv
@@ -38,6 +38,7 @@ module tlr_walker #(
   output logic [16*GROUP_TILES-1:0]   grp_tzmax,
   output logic [13:0]                 grp_id,
   output logic [6:0]                  grp_tag,
+  output logic                        grp_discard,
   output logic                        grp_first,
 
   output logic                        walker_idle
@@ -1045,6 +1046,7 @@ module tlr_walker #(
       grp_qy    <= stage_qy;
       grp_id    <= slot[stage_slot].prim_id;
       grp_tag   <= slot[stage_slot].tag;
+      grp_discard <= slot[stage_slot].discard;
       grp_first <= stage_first;
     end
   end
@@ -1072,7 +1074,6 @@ module tlr_walker #(
     .box_empty       (slot[quad_slot].box_empty),
     .group_load      (group_load),
     .group_phase     (stage_phase),
-    .discard         (slot[stage_slot].discard),
     .grp_outside     (grp_outside),
     .grp_covered     (grp_covered)
   );
@@ -1100,7 +1101,6 @@ module tlr_walker #(
     .ceil_high       (slot[stage_slot].ceil_high),
     .ceil_min        (slot[stage_slot].ceil_min),
     .plane_off       (slot[stage_slot].plane_off),
-    .discard         (slot[stage_slot].discard),
     .grp_tzmin       (grp_tzmin),
     .grp_tzmax       (grp_tzmax)
   );
diff --git a/rtl/wakatipu_tlr.sv b/rtl/wakatipu_tlr.sv
index 2eaa107..b6383d3 100644
--- a/rtl/wakatipu_tlr.sv
+++ b/rtl/wakatipu_tlr.sv
@@ -123,6 +123,7 @@ module wakatipu_tlr #(
   logic [16*GROUP_TILES-1:0] grp_tzmax;
   logic [13:0]               grp_id;
   logic [6:0]                grp_tag;
+  logic                      grp_discard;
   logic                      grp_first;
 
   logic table_idle;
@@ -156,6 +157,7 @@ module wakatipu_tlr #(
     .grp_tzmax     (grp_tzmax),
     .grp_id        (grp_id),
     .grp_tag       (grp_tag),
+    .grp_discard   (grp_discard),
     .grp_first     (grp_first),
     .walker_idle   (walker_idle)
   );
@@ -193,6 +195,7 @@ module wakatipu_tlr #(
     .grp_tzmax      (grp_tzmax),
     .grp_id         (grp_id),
     .grp_tag        (grp_tag),
+    .grp_discard    (grp_discard),
     .grp_first      (grp_first),
     .clear_start    (clear_start),
     .clear_value    (cfg_clear_value),
@@ -300,8 +303,9 @@ module wakatipu_tlr #(
   //----------------------------------------------------------------------------
 
   tlr_regs #(
-    .LANES   (LANES),
-    .CREDITS (CREDITS)
+    .LANES    (LANES),
+    .CREDITS  (CREDITS),
+    .REVISION (1)
   ) u_regs (
     .clk             (core_clk),
     .rst             (rst),
