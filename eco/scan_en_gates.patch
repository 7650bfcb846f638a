--- a/rtl/hatchetfish_jd.sv
+++ b/rtl/hatchetfish_jd.sv
@@ -102,9 +102,10 @@
 
   logic        unused_scan;
 
-  // the flow stitches the scan chains
+  // the flow stitches the scan chains; scan_en also opens every clock gate
+  // while the chains shift, and the gates follow their enables in capture
   assign scan_out = '0;
-  assign unused_scan = ^{scan_en, scan_in};
+  assign unused_scan = ^scan_in;
 
   // resets
   jd_reset_sync u_ctrl_reset (
@@ -204,7 +205,7 @@
   ) u_core (
     .clk              (clk),
     .rst_n            (core_rst_n),
-    .test_mode        (test_mode),
+    .scan_en          (scan_en),
     .field_ready      (field_ready),
     .field_take       (field_take),
     .field_release    (field_release),
@@ -256,7 +257,7 @@
   // memories
   jd_sram_256x48 u_data0 (
     .clk      (clk),
-    .test_mode(test_mode),
+    .scan_en  (scan_en),
     .en       (data0_en),
     .we       (data0_we),
     .addr     (data0_addr),
@@ -267,7 +268,7 @@
 
   jd_sram_256x48 u_data1 (
     .clk      (clk),
-    .test_mode(test_mode),
+    .scan_en  (scan_en),
     .en       (data1_en),
     .we       (data1_we),
     .addr     (data1_addr),
@@ -278,7 +279,7 @@
 
   jd_sram_256x48 u_response (
     .clk      (clk),
-    .test_mode(test_mode),
+    .scan_en  (scan_en),
     .en       (response_en),
     .we       (response_we),
     .addr     (response_addr),
@@ -289,7 +290,7 @@
 
   jd_sram_256x48 u_residual (
     .clk      (clk),
-    .test_mode(test_mode),
+    .scan_en  (scan_en),
     .en       (residual_en),
     .we       (residual_we),
     .addr     (residual_addr),
@@ -300,7 +301,7 @@
 
   jd_sram_256x64 u_factor0 (
     .clk      (clk),
-    .test_mode(test_mode),
+    .scan_en  (scan_en),
     .en       (factor0_en),
     .we       (factor0_we),
     .addr     (factor0_addr),
@@ -311,7 +312,7 @@
 
   jd_sram_256x64 u_factor1 (
     .clk      (clk),
-    .test_mode(test_mode),
+    .scan_en  (scan_en),
     .en       (factor1_en),
     .we       (factor1_we),
     .addr     (factor1_addr),
@@ -322,7 +323,7 @@
 
   jd_sram_256x64 u_symbol (
     .clk      (clk),
-    .test_mode(test_mode),
+    .scan_en  (scan_en),
     .en       (symbol_en),
     .we       (symbol_we),
     .addr     (symbol_addr),
--- a/rtl/jd_builder.sv
+++ b/rtl/jd_builder.sv
@@ -1,7 +1,7 @@
 module jd_builder (
   input  logic        clk,
   input  logic        rst_n,
-  input  logic        test_mode,
+  input  logic        scan_en,
   input  logic        start,
   input  logic [4:0]  code_count,
   input  logic [15:0] cells,
@@ -200,7 +200,7 @@
   jd_clock_gate u_tap_gate (
     .clk       (clk),
     .enable    (tap_arrival),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gclk      (tap_clk)
   );
 
--- a/rtl/jd_clock_gate.sv
+++ b/rtl/jd_clock_gate.sv
@@ -1,13 +1,14 @@
+// clock gate; its test pin opens it while the scan chains shift
 module jd_clock_gate (
   input  logic clk,
   input  logic enable,
-  input  logic test_mode,
+  input  logic scan_en,
   output logic gclk
 );
 
   sg13g2_slgcp_1 u_cell (
     .GATE(enable),
-    .SCE (test_mode),
+    .SCE (scan_en),
     .CLK (clk),
     .GCLK(gclk)
   );
--- a/rtl/jd_core.sv
+++ b/rtl/jd_core.sv
@@ -3,7 +3,7 @@
 ) (
   input  logic        clk,
   input  logic        rst_n,
-  input  logic        test_mode,
+  input  logic        scan_en,
 
   input  logic        field_ready,
   output logic        field_take,
@@ -142,7 +142,7 @@
   jd_field_ctrl u_field_ctrl (
     .clk               (clk),
     .rst_n             (rst_n),
-    .test_mode         (test_mode),
+    .scan_en           (scan_en),
     .field_ready       (field_ready),
     .field_take        (field_take),
     .field_release     (field_release),
@@ -190,35 +190,35 @@
   jd_clock_gate u_builder_gate (
     .clk       (clk),
     .enable    (builder_start || builder_busy),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gclk      (builder_clk)
   );
 
   jd_clock_gate u_decision_gate (
     .clk       (clk),
     .enable    (decision_start || decision_busy),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gclk      (decision_clk)
   );
 
   jd_clock_gate u_cancel_gate (
     .clk       (clk),
     .enable    (cancel_start || cancel_busy),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gclk      (cancel_clk)
   );
 
   jd_clock_gate u_lanes_gate (
     .clk       (clk),
     .enable    (lanes_enable),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gclk      (lanes_clk)
   );
 
   jd_builder u_builder (
     .clk            (builder_clk),
     .rst_n          (rst_n),
-    .test_mode      (test_mode),
+    .scan_en        (scan_en),
     .start          (builder_start),
     .code_count     (code_count),
     .cells          (cells),
@@ -277,7 +277,7 @@
   jd_out_engine u_out_engine (
     .clk            (clk),
     .rst_n          (rst_n),
-    .test_mode      (test_mode),
+    .scan_en        (scan_en),
     .start          (out_start),
     .send_codes     (out_send),
     .zero_codes     (out_zero),
@@ -300,7 +300,7 @@
   ) u_solver (
     .clk          (clk),
     .rst_n        (rst_n),
-    .test_mode    (test_mode),
+    .scan_en      (scan_en),
     .cmd_start    (solver_start),
     .cmd_op       (solver_op),
     .cmd_pass     (solver_pass),
--- a/rtl/jd_field_ctrl.sv
+++ b/rtl/jd_field_ctrl.sv
@@ -1,7 +1,7 @@
 module jd_field_ctrl (
   input  logic        clk,
   input  logic        rst_n,
-  input  logic        test_mode,
+  input  logic        scan_en,
   input  logic        field_ready,
   output logic        field_take,
   output logic        field_release,
@@ -276,7 +276,7 @@
   jd_clock_gate u_config_gate (
     .clk       (clk),
     .enable    (field_start),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gclk      (config_clk)
   );
 
@@ -293,7 +293,7 @@
   jd_clock_gate u_header_gate (
     .clk       (clk),
     .enable    (state == HEADER && header_step == 3'd5),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gclk      (header_clk)
   );
 
@@ -311,7 +311,7 @@
   jd_clock_gate u_excluded_first_gate (
     .clk       (clk),
     .enable    (field_start || (state == FACTOR_FIRST && solver_done)),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gclk      (excluded_first_clk)
   );
 
@@ -326,7 +326,7 @@
   jd_clock_gate u_excluded_second_gate (
     .clk       (clk),
     .enable    (field_start || (state == CANCEL && solver_done)),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gclk      (excluded_second_clk)
   );
 
@@ -342,7 +342,7 @@
   jd_clock_gate u_output_gate (
     .clk       (clk),
     .enable    (output_load),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gclk      (output_clk)
   );
 
@@ -384,7 +384,7 @@
   jd_clock_gate u_list_gate (
     .clk       (clk),
     .enable    (list_load),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gclk      (list_clk)
   );
 
@@ -427,7 +427,7 @@
   jd_clock_gate u_count_gate (
     .clk       (clk),
     .enable    (field_release),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gclk      (count_clk)
   );
 
--- a/rtl/jd_lane.sv
+++ b/rtl/jd_lane.sv
@@ -2,7 +2,7 @@
   parameter int INDEX = 0
 ) (
   input  logic        clk,
-  input  logic        test_mode,
+  input  logic        scan_en,
   input  logic [31:0] x_matrix,
   input  logic [31:0] x_broadcast,
   input  logic [31:0] x_broadcast_odd,
@@ -82,7 +82,7 @@
     jd_clock_gate u_gate (
       .clk       (clk),
       .enable    ((e % 2 == 1 ? write_high : write_low) && write_pair == 4'(e / 2)),
-      .test_mode (test_mode),
+      .scan_en   (scan_en),
       .gclk      (entry_clk)
     );
 
@@ -116,7 +116,7 @@
   jd_clock_gate u_operand_gate (
     .clk       (clk),
     .enable    (operand_enable),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gclk      (operand_clk)
   );
 
@@ -146,7 +146,7 @@
   jd_clock_gate u_product_gate (
     .clk       (clk),
     .enable    (product_enable),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gclk      (product_clk)
   );
 
@@ -171,7 +171,7 @@
   jd_clock_gate u_term_gate (
     .clk       (clk),
     .enable    (term_enable),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gclk      (term_clk)
   );
 
@@ -194,7 +194,7 @@
     jd_clock_gate u_acc_gate (
       .clk       (clk),
       .enable    ((acc_enable || acc_first) && acc_select == 1'(k)),
-      .test_mode (test_mode),
+      .scan_en   (scan_en),
       .gclk      (acc_clk)
     );
 
@@ -211,7 +211,7 @@
   jd_clock_gate u_result_gate (
     .clk       (clk),
     .enable    (acc_finish),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gclk      (result_clk)
   );
 
--- a/rtl/jd_out_engine.sv
+++ b/rtl/jd_out_engine.sv
@@ -1,7 +1,7 @@
 module jd_out_engine (
   input  logic        clk,
   input  logic        rst_n,
-  input  logic        test_mode,
+  input  logic        scan_en,
   input  logic        start,
   input  logic [15:0] send_codes,
   input  logic [15:0] zero_codes,
@@ -163,7 +163,7 @@
     jd_clock_gate u_gate (
       .clk       (clk),
       .enable    (queue_load[e]),
-      .test_mode (test_mode),
+      .scan_en   (scan_en),
       .gclk      (entry_clk)
     );
 
--- a/rtl/jd_pivot.sv
+++ b/rtl/jd_pivot.sv
@@ -1,7 +1,7 @@
 module jd_pivot (
   input  logic        clk,
   input  logic        rst_n,
-  input  logic        test_mode,
+  input  logic        scan_en,
   input  logic        pivot_valid,
   input  logic [15:0] pivot,
   input  logic [4:0]  pivot_index,
@@ -53,7 +53,7 @@
     jd_clock_gate u_gate (
       .clk       (clk),
       .enable    (recip_valid && recip_index == 5'(e)),
-      .test_mode (test_mode),
+      .scan_en   (scan_en),
       .gclk      (entry_clk)
     );
 
--- a/rtl/jd_solver.sv
+++ b/rtl/jd_solver.sv
@@ -3,7 +3,7 @@
 ) (
   input  logic        clk,
   input  logic        rst_n,
-  input  logic        test_mode,
+  input  logic        scan_en,
   input  logic        cmd_start,
   input  logic [1:0]  cmd_op,
   input  logic        cmd_pass,
@@ -136,7 +136,7 @@
   ) u_sequencer (
     .clk                   (clk),
     .rst_n                 (rst_n),
-    .test_mode             (test_mode),
+    .scan_en               (scan_en),
     .start                 (cmd_start),
     .start_op              (cmd_op),
     .start_pass            (cmd_pass),
@@ -345,7 +345,7 @@
     jd_clock_gate u_gate (
       .clk       (clk),
       .enable    (issue && op_control.finish && queue_write == QUEUE_BITS'(e)),
-      .test_mode (test_mode),
+      .scan_en   (scan_en),
       .gclk      (entry_clk)
     );
 
@@ -429,7 +429,7 @@
     jd_clock_gate u_gate (
       .clk       (clk),
       .enable    (control[3].init_aux && aux_write == 1'(e)),
-      .test_mode (test_mode),
+      .scan_en   (scan_en),
       .gclk      (entry_clk)
     );
 
@@ -447,7 +447,7 @@
     jd_clock_gate u_gate (
       .clk       (clk),
       .enable    (control[3].init_push && init_write == INIT_BITS'(e)),
-      .test_mode (test_mode),
+      .scan_en   (scan_en),
       .gclk      (entry_clk)
     );
 
@@ -536,7 +536,7 @@
       .INDEX (l)
     ) u_lane (
       .clk             (lanes_clk),
-      .test_mode       (test_mode),
+      .scan_en         (scan_en),
       .x_matrix        (l < 4 ? matrix[l % 4] : 32'd0),
       .x_broadcast     (broadcast),
       .x_broadcast_odd (broadcast_odd),
@@ -888,7 +888,7 @@
   jd_pivot u_pivot (
     .clk            (clk),
     .rst_n          (rst_n),
-    .test_mode      (test_mode),
+    .scan_en        (scan_en),
     .pivot_valid    (stage9_valid && stage9_pivot),
     .pivot          (stage9_i),
     .pivot_index    (stage9_index),
--- a/rtl/jd_solver_sequencer.sv
+++ b/rtl/jd_solver_sequencer.sv
@@ -3,7 +3,7 @@
 ) (
   input  logic             clk,
   input  logic             rst_n,
-  input  logic             test_mode,
+  input  logic             scan_en,
   input  logic             start,
   input  logic [1:0]       start_op,
   input  logic             start_pass,
@@ -161,7 +161,7 @@
   jd_clock_gate u_command_gate (
     .clk       (clk),
     .enable    (start),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gclk      (command_clk)
   );
 
--- a/rtl/jd_sram_256x48.sv
+++ b/rtl/jd_sram_256x48.sv
@@ -1,6 +1,6 @@
 module jd_sram_256x48 (
   input  logic        clk,
-  input  logic        test_mode,
+  input  logic        scan_en,
   input  logic        en,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -29,7 +29,7 @@
   jd_clock_gate u_request_gate (
     .clk       (clk),
     .enable    (en),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gclk      (request_clk)
   );
 
@@ -64,7 +64,7 @@
   jd_clock_gate u_rdata_gate (
     .clk       (clk),
     .enable    (read_q),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gclk      (rdata_clk)
   );
 
--- a/rtl/jd_sram_256x64.sv
+++ b/rtl/jd_sram_256x64.sv
@@ -1,6 +1,6 @@
 module jd_sram_256x64 (
   input  logic        clk,
-  input  logic        test_mode,
+  input  logic        scan_en,
   input  logic        en,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -29,7 +29,7 @@
   jd_clock_gate u_request_gate (
     .clk       (clk),
     .enable    (en),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gclk      (request_clk)
   );
 
@@ -64,7 +64,7 @@
   jd_clock_gate u_rdata_gate (
     .clk       (clk),
     .enable    (read_q),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gclk      (rdata_clk)
   );
 
