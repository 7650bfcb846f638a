diff -ruN a/rtl/hatchetfish_jd.sv b/rtl/hatchetfish_jd.sv
--- a/rtl/hatchetfish_jd.sv
+++ b/rtl/hatchetfish_jd.sv
@@ -46,9 +46,10 @@
   logic        sym_last_accepted;
 
   logic        cfg_req;
-  logic [15:0] cfg_xfer_data;
+  logic [31:0] cfg_xfer_data;
   logic        cfg_ack;
   logic [15:0] cfg_thr;
+  logic [15:0] cfg_floor;
   logic        cfg_valid;
   logic        status_valid;
   logic [63:0] status_data;
@@ -149,6 +150,7 @@
     .cfg_xfer_data   (cfg_xfer_data),
     .cfg_ack         (cfg_ack),
     .cfg_thr         (cfg_thr),
+    .cfg_floor       (cfg_floor),
     .cfg_valid       (cfg_valid),
     .status_valid    (status_valid),
     .status_data     (status_data),
@@ -214,6 +216,7 @@
     .core_sym_ready   (core_sym_ready),
     .sym_last_accepted(sym_last_accepted),
     .cfg_thr          (cfg_thr),
+    .cfg_floor        (cfg_floor),
     .cfg_valid        (cfg_valid),
     .status_valid     (status_valid),
     .status_data      (status_data),
diff -ruN a/rtl/jd_core.sv b/rtl/jd_core.sv
--- a/rtl/jd_core.sv
+++ b/rtl/jd_core.sv
@@ -18,6 +18,7 @@
   input  logic        sym_last_accepted,
 
   input  logic [15:0] cfg_thr,
+  input  logic [15:0] cfg_floor,
   input  logic        cfg_valid,
   output logic        status_valid,
   output logic [63:0] status_data,
@@ -88,6 +89,7 @@
   logic [15:0] cells;
   logic [15:0] qam;
   logic [15:0] threshold;
+  logic [15:0] qam_floor;
   logic [15:0] excluded_first;
   logic [15:0] detected;
 
@@ -147,6 +149,7 @@
     .data_addr         (control_data_addr),
     .data_rdata        (core_data_rdata[31:0]),
     .cfg_thr           (cfg_thr),
+    .cfg_floor         (cfg_floor),
     .cfg_valid         (cfg_valid),
     .status_valid      (status_valid),
     .status_data       (status_data),
@@ -178,6 +181,7 @@
     .cells             (cells),
     .qam               (qam),
     .threshold         (threshold),
+    .qam_floor         (qam_floor),
     .excluded_first    (excluded_first)
   );
 
@@ -234,6 +238,7 @@
     .qam            (qam),
     .excluded       (excluded_first),
     .threshold      (threshold),
+    .qam_floor      (qam_floor),
     .busy           (decision_busy),
     .detected       (detected),
     .symbol_en      (decision_symbol_en),
diff -ruN a/rtl/jd_decision.sv b/rtl/jd_decision.sv
--- a/rtl/jd_decision.sv
+++ b/rtl/jd_decision.sv
@@ -6,6 +6,7 @@
   input  logic [15:0] qam,
   input  logic [15:0] excluded,
   input  logic [15:0] threshold,
+  input  logic [15:0] qam_floor,
   output logic        busy,
   output logic [15:0] detected,
   output logic        symbol_en,
@@ -17,7 +18,6 @@
 );
 
   localparam logic [7:0]  AMPLITUDE_BASE = 8'd184;
-  localparam logic [15:0] QAM_THRESHOLD_FLOOR = 16'd168;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -107,7 +107,7 @@
   assign eligible = active & ~excluded;
   assign last_pair = pair == 3'd7 || !active[{pair + 3'd1, 1'b0}];
   assign busy = state != IDLE || finish;
-  assign compare_threshold = compare_floor ? QAM_THRESHOLD_FLOOR : threshold;
+  assign compare_threshold = compare_floor ? qam_floor : threshold;
 
   // sequencing, with the next pair read while the last symbols of this one
   // are still in the error pipeline
@@ -402,7 +402,7 @@
         compare_busy <= 1'b1;
         compare_step <= 5'd0;
         compare_code <= {final_pair, final_half};
-        compare_floor <= qam[{final_pair, final_half}] && threshold < QAM_THRESHOLD_FLOOR;
+        compare_floor <= qam[{final_pair, final_half}] && threshold < qam_floor;
         compare_error <= error_sum[final_half];
         compare_signal <= signal_sum[final_half];
         compare_product <= 48'd0;
diff -ruN a/rtl/jd_field_ctrl.sv b/rtl/jd_field_ctrl.sv
--- a/rtl/jd_field_ctrl.sv
+++ b/rtl/jd_field_ctrl.sv
@@ -8,6 +8,7 @@
   output logic [7:0]  data_addr,
   input  logic [31:0] data_rdata,
   input  logic [15:0] cfg_thr,
+  input  logic [15:0] cfg_floor,
   input  logic        cfg_valid,
   output logic        status_valid,
   output logic [63:0] status_data,
@@ -39,6 +40,7 @@
   output logic [15:0] cells,
   output logic [15:0] qam,
   output logic [15:0] threshold,
+  output logic [15:0] qam_floor,
   output logic [15:0] excluded_first
 );
 
@@ -124,6 +126,7 @@
       cells <= 16'd0;
       qam <= 16'd0;
       threshold <= 16'd0;
+      qam_floor <= 16'd0;
       excluded_first <= 16'd0;
       excluded_second <= 16'd0;
       factor_launch <= 1'b0;
@@ -147,6 +150,7 @@
             state <= HEADER;
             field_take <= 1'b1;
             threshold <= cfg_thr;
+            qam_floor <= cfg_floor;
             header_step <= 3'd0;
             excluded_first <= 16'd0;
             excluded_second <= 16'd0;
diff -ruN a/rtl/jd_link.sv b/rtl/jd_link.sv
--- a/rtl/jd_link.sv
+++ b/rtl/jd_link.sv
@@ -4,9 +4,10 @@
 
   // configuration from the register block
   input  logic        cfg_req,
-  input  logic [15:0] cfg_xfer_data,
+  input  logic [31:0] cfg_xfer_data,
   output logic        cfg_ack,
   output logic [15:0] cfg_thr,
+  output logic [15:0] cfg_floor,
   output logic        cfg_valid,
 
   // field status to the register block
@@ -32,7 +33,8 @@
   // the copy keeps its value through a core reset, cfg_valid says whether it is current
   always_ff @(posedge clk) begin
     if (cfg_take) begin
-      cfg_thr <= cfg_xfer_data;
+      cfg_thr <= cfg_xfer_data[15:0];
+      cfg_floor <= cfg_xfer_data[31:16];
     end
   end
 
diff -ruN a/rtl/jd_regs.sv b/rtl/jd_regs.sv
--- a/rtl/jd_regs.sv
+++ b/rtl/jd_regs.sv
@@ -15,7 +15,7 @@
 
   // configuration to the core
   output logic        cfg_req,
-  output logic [15:0] cfg_xfer_data,
+  output logic [31:0] cfg_xfer_data,
   input  logic        cfg_ack,
 
   // field status from the core
@@ -31,9 +31,10 @@
   localparam logic [5:0] ADDR_IRQ_STATUS = 6'h04;
   localparam logic [5:0] ADDR_IRQ_ENABLE = 6'h05;
 
-  localparam logic [31:0] ID_VALUE = {16'h4A44, 8'd1, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h4A44, 8'd2, 8'(LANES)};
 
   logic [15:0] config_thr;
+  logic [15:0] config_floor;
   logic [31:0] last_codes;
   logic [31:0] last_field;
   logic        irq_status;
@@ -52,12 +53,12 @@
   assign access = reg_req & ~reg_ack;
   assign write_access = access & reg_write;
   assign word = reg_addr[7:2];
-  assign unused_bits = ^{reg_addr[1:0], reg_wdata[31:16]};
+  assign unused_bits = ^reg_addr[1:0];
 
   always_comb begin
     case (word)
       ADDR_ID:         read_value = ID_VALUE;
-      ADDR_CONFIG:     read_value = {16'd0, config_thr};
+      ADDR_CONFIG:     read_value = {config_floor, config_thr};
       ADDR_LAST_CODES: read_value = last_codes;
       ADDR_LAST_FIELD: read_value = last_field;
       ADDR_IRQ_STATUS: read_value = {31'd0, irq_status};
@@ -80,8 +81,10 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       config_thr <= 16'h0040;
+      config_floor <= 16'h00A8;
     end else if (write_access && word == ADDR_CONFIG) begin
       config_thr <= reg_wdata[15:0];
+      config_floor <= reg_wdata[31:16];
     end
   end
 
@@ -122,12 +125,12 @@
 
   // configuration send, repeated without pause
   jd_handshake_send #(
-    .WIDTH(16)
+    .WIDTH(32)
   ) u_cfg_send (
     .clk      (clk),
     .rst_n    (rst_n),
     .load     (cfg_ready),
-    .data     (config_thr),
+    .data     ({config_floor, config_thr}),
     .ready    (cfg_ready),
     .req      (cfg_req),
     .xfer_data(cfg_xfer_data),
diff -ruN a/tests/unit/core/make_vectors.py b/tests/unit/core/make_vectors.py
--- a/tests/unit/core/make_vectors.py
+++ b/tests/unit/core/make_vectors.py
@@ -137,7 +137,7 @@
     os.makedirs(folder, exist_ok=True)
     write(folder, "symbol.hex", symbol_image(columns, rng), 16)
     write(folder, "amplitude.hex", amplitudes, 4)
-    write(folder, "meta.hex", [count, qam, excluded, threshold, detected], 8)
+    write(folder, "meta.hex", [count, qam, excluded, threshold, detected, model.FLOOR_RESET], 8)
 
 
 def tuned_symbols(rng, qam, error_for):
@@ -175,14 +175,15 @@
     raise SystemExit("no symbols found for a tuned ratio")
 
 
-def floor_vectors(folder, rng, threshold):
-    # 16QAM codes on both sides of the threshold floor and exactly on it, and QPSK codes below it
-    kinds = ["tie", "below", "above", "qpsk", "below", "tie", "qpsk", "noise"] * 2
+def floor_vectors(folder, rng, threshold, floor=168, kinds=None):
+    # 16QAM codes with ratios just below, at and just above 168, and QPSK codes below them
+    kinds = kinds or ["tie", "below", "above", "qpsk", "below", "tie", "qpsk", "noise"] * 2
     errors = {
         "tie": lambda signal: 2 * signal // 21 if signal % 21 == 0 else None,
         "below": lambda signal: 16 * signal // 167,
         "above": lambda signal: 16 * signal // 169 + 1,
         "qpsk": lambda signal: 16 * signal // 120,
+        "low": lambda signal: 16 * signal // 150,
     }
     qam = 0
     columns = {}
@@ -195,8 +196,8 @@
             columns[k] = [(round(rng.gauss(0, 1000)), round(rng.gauss(0, 1000))) for _ in range(22)]
         else:
             columns[k] = tuned_symbols(rng, code_qam, errors[kind])
-        amplitude, sliced, hit = ref.decide(columns[k], code_qam, threshold)
-        check = model.decide(columns[k], code_qam, threshold)
+        amplitude, sliced, hit = ref.decide(columns[k], code_qam, threshold, floor)
+        check = model.decide(columns[k], code_qam, threshold, floor)
         if (amplitude, sliced, hit) != (check["A"], check["sliced"], check["detected"]):
             raise SystemExit(f"{folder}: reference and model disagree on code {k}")
         amplitudes[k] = amplitude
@@ -204,7 +205,7 @@
     os.makedirs(folder, exist_ok=True)
     write(folder, "symbol.hex", symbol_image(columns, rng), 16)
     write(folder, "amplitude.hex", amplitudes, 4)
-    write(folder, "meta.hex", [16, qam, 0, threshold, detected], 8)
+    write(folder, "meta.hex", [16, qam, 0, threshold, detected, floor], 8)
 
 
 # cancel
@@ -291,7 +292,7 @@
     write(folder, "response.hex", response_image, 12)
     write(folder, "residual.hex", residual, 12)
     write(folder, "meta.hex", [inter["thr"], len(words), detected, excluded, count,
-                               int(inter["second_pass"]), excluded_masks[0], excluded_masks[1]], 8)
+                               int(inter["second_pass"]), excluded_masks[0], excluded_masks[1], inter["floor"]], 8)
 
 
 def main():
@@ -312,6 +313,12 @@
     tuning = random.Random(args.seed + 1000)
     for threshold in (0, 64, 167, 168, 169):
         floor_vectors(os.path.join(args.out, "decision", f"floor{threshold}"), tuning, threshold)
+    # programmed floors, with 16QAM codes at a ratio of 150 that lie between the floor and THR of some pairs
+    kinds = ["tie", "below", "above", "qpsk", "low", "tie", "low", "noise"] * 2
+    for threshold, floor in ((64, 0), (64, 167), (64, 169), (64, 65535), (160, 0), (160, 140), (167, 169),
+                             (168, 169), (169, 167), (168, 0)):
+        folder = os.path.join(args.out, "decision", f"floor{threshold}_{floor}")
+        floor_vectors(folder, tuning, threshold, floor, kinds)
     cases = os.path.join(ROOT, "tests", "cases")
     for name in sorted(os.listdir(cases)):
         if os.path.isdir(os.path.join(cases, name)):
diff -ruN a/tests/unit/core/reference.py b/tests/unit/core/reference.py
--- a/tests/unit/core/reference.py
+++ b/tests/unit/core/reference.py
@@ -47,14 +47,14 @@
     return magnitude if value >= 0 else -magnitude
 
 
-def decide(symbols, qam, threshold):
+def decide(symbols, qam, threshold, floor=168):
     total = sum(abs(i) + abs(q) for i, q in symbols)
     amplitude = rnd(total * 1489, 16)
     sliced = [(level(i, amplitude, qam), level(q, amplitude, qam)) for i, q in symbols]
     error = sum(((x[0] - s[0]) ** 2 + (x[1] - s[1]) ** 2) >> 6 for x, s in zip(symbols, sliced))
     signal = sum((s[0] ** 2 + s[1] ** 2) >> 6 for s in sliced)
     if qam:
-        threshold = max(threshold, 168)
+        threshold = max(threshold, floor)
     return amplitude, sliced, 16 * signal >= threshold * error
 
 
diff -ruN a/tests/unit/core/tb_core.sv b/tests/unit/core/tb_core.sv
--- a/tests/unit/core/tb_core.sv
+++ b/tests/unit/core/tb_core.sv
@@ -13,6 +13,7 @@
   logic        core_sym_ready = 1'b0;
   logic        sym_last_accepted = 1'b0;
   logic [15:0] cfg_thr = 16'd0;
+  logic [15:0] cfg_floor = 16'd0;
   logic        cfg_valid = 1'b0;
   logic        status_valid;
   logic [63:0] status_data;
@@ -50,7 +51,7 @@
   logic [63:0] symbol_rdata;
 
   logic [39:0] expected [352];
-  logic [31:0] meta [8];
+  logic [31:0] meta [9];
   int          received = 0;
   int          errors = 0;
   int          stall = 0;
@@ -191,6 +192,7 @@
     $readmemh({dir, "/meta.hex"}, meta);
     dut.u_solver.load(dir);
     cfg_thr <= meta[0][15:0];
+    cfg_floor <= meta[8][15:0];
     cfg_valid <= 1'b1;
     received = 0;
     field_ready <= 1'b1;
diff -ruN a/tests/unit/core/tb_decision.sv b/tests/unit/core/tb_decision.sv
--- a/tests/unit/core/tb_decision.sv
+++ b/tests/unit/core/tb_decision.sv
@@ -7,6 +7,7 @@
   logic [15:0] qam;
   logic [15:0] excluded;
   logic [15:0] threshold;
+  logic [15:0] qam_floor;
   logic        busy;
   logic [15:0] detected;
   logic        symbol_en;
@@ -16,7 +17,7 @@
   logic [7:0]  residual_addr;
   logic [15:0] residual_wdata;
   logic [15:0] amplitude [16];
-  logic [31:0] meta [5];
+  logic [31:0] meta [6];
   string       dir;
   int          errors = 0;
   int          cycles = 0;
@@ -37,6 +38,7 @@
     .qam            (qam),
     .excluded       (excluded),
     .threshold      (threshold),
+    .qam_floor      (qam_floor),
     .busy           (busy),
     .detected       (detected),
     .symbol_en      (symbol_en),
@@ -102,6 +104,7 @@
     qam = meta[1][15:0];
     excluded = meta[2][15:0];
     threshold = meta[3][15:0];
+    qam_floor = meta[5][15:0];
     repeat (3) @(posedge clk);
     rst_n = 1'b1;
     @(posedge clk);
diff -ruN a/tests/unit/periphery/jd_core_standin.sv b/tests/unit/periphery/jd_core_standin.sv
--- a/tests/unit/periphery/jd_core_standin.sv
+++ b/tests/unit/periphery/jd_core_standin.sv
@@ -1,6 +1,6 @@
 // Stand-in for the computing core in the periphery tests. It reads a whole
 // field buffer, folds it into a 48-bit signature and sends 22 symbols that
-// carry the signature and the threshold, then reports a status.
+// carry the signature and the configuration, then reports a status.
 module jd_core #(
   parameter int LANES = 4
 ) (
@@ -21,6 +21,7 @@
   input  logic        sym_last_accepted,
 
   input  logic [15:0] cfg_thr,
+  input  logic [15:0] cfg_floor,
   input  logic        cfg_valid,
   output logic        status_valid,
   output logic [63:0] status_data,
@@ -69,6 +70,7 @@
   logic [2:0]  pending;
   logic [47:0] signature;
   logic [15:0] thr;
+  logic [15:0] qam_floor;
   logic [4:0]  sym_count;
   logic [15:0] cycles;
   logic [15:0] fields;
@@ -97,6 +99,7 @@
       pending <= '0;
       signature <= '0;
       thr <= '0;
+      qam_floor <= '0;
       sym_count <= '0;
       cycles <= '0;
       fields <= '0;
@@ -113,6 +116,7 @@
           if (field_take) begin
             state <= READ;
             thr <= cfg_thr;
+            qam_floor <= cfg_floor;
             read_count <= '0;
             return_count <= '0;
             signature <= '0;
@@ -138,7 +142,7 @@
             core_sym_data <= {1'b0, sym_count == 5'd0, sym_count == 5'(SYMBOLS - 1), 1'b0, 4'd0,
                               sym_count == 5'd0 ? signature[31:0] :
                               sym_count == 5'd1 ? {16'd0, signature[47:32]} :
-                              sym_count == 5'd2 ? {16'd0, thr} : {27'd0, sym_count}};
+                              sym_count == 5'd2 ? {qam_floor, thr} : {27'd0, sym_count}};
             sym_count <= sym_count + 5'd1;
             if (sym_count == 5'(SYMBOLS - 1)) begin
               state <= WAIT_LAST;
@@ -152,7 +156,7 @@
           if (sym_last_accepted) begin
             state <= REPORT;
             fields <= fields + 16'd1;
-            status_data <= {fields + 16'd1, cycles, 16'd0, thr};
+            status_data <= {fields + 16'd1, cycles, qam_floor, thr};
           end
         end
         REPORT: begin
diff -ruN a/tests/unit/periphery/mutants.py b/tests/unit/periphery/mutants.py
--- a/tests/unit/periphery/mutants.py
+++ b/tests/unit/periphery/mutants.py
@@ -49,10 +49,15 @@
     ("jd_regs.sv", "  assign access = reg_req & ~reg_ack;", "  assign access = reg_req;", "tb_jd_regs", []),
     ("jd_regs.sv", "      reg_rdata <= (access && !reg_write) ? read_value : '0;",
      "      reg_rdata <= access ? read_value : '0;", "tb_jd_regs", []),
-    ("jd_regs.sv", "{16'h4A44, 8'd1, 8'(LANES)}", "{16'h4A44, 8'd2, 8'(LANES)}", "tb_jd_regs", []),
+    ("jd_regs.sv", "{16'h4A44, 8'd2, 8'(LANES)}", "{16'h4A44, 8'd1, 8'(LANES)}", "tb_jd_regs", []),
     ("jd_regs.sv", "      done_irq <= irq_status_next & irq_enable_next;", "      done_irq <= irq_status & irq_enable;",
      "tb_jd_regs", []),
     ("jd_regs.sv", "      config_thr <= 16'h0040;", "      config_thr <= 16'h0041;", "tb_jd_regs", []),
+    ("jd_regs.sv", "      config_floor <= 16'h00A8;", "      config_floor <= 16'h00A9;", "tb_jd_regs", []),
+    ("jd_regs.sv", "      config_floor <= reg_wdata[31:16];", "      config_floor <= reg_wdata[15:0];", "tb_jd_regs", []),
+    ("jd_regs.sv", "{config_floor, config_thr}),", "{16'h00A8, config_thr}),", "tb_jd_handshake", ["+test=random"]),
+    ("jd_link.sv", "      cfg_floor <= cfg_xfer_data[31:16];", "      cfg_floor <= cfg_xfer_data[15:0];", "tb_jd_handshake",
+     ["+test=random"]),
     ("jd_handshake_send.sv", "  assign armed = holdoff[4];", "  assign armed = 1'b1;", "tb_jd_handshake",
      ["+test=stale"]),
     ("jd_handshake_send.sv", "  assign armed = holdoff[4];", "  assign armed = holdoff[2];", "tb_jd_handshake",
diff -ruN a/tests/unit/periphery/tb_hatchetfish_jd.sv b/tests/unit/periphery/tb_hatchetfish_jd.sv
--- a/tests/unit/periphery/tb_hatchetfish_jd.sv
+++ b/tests/unit/periphery/tb_hatchetfish_jd.sv
@@ -51,7 +51,7 @@
   logic [47:0] chips [FIELDS][BEATS];
   logic [31:0] descs [FIELDS][WORDS];
   logic [47:0] signatures [FIELDS];
-  logic [15:0] thr = 16'h0040;
+  logic [31:0] config_value = 32'h00A8_0040;
 
   // sources, restarted at field `base` by a core reset
   int base = 0;
@@ -137,7 +137,7 @@
         case (sym_index)
           0: expected[31:0] = signatures[sym_field][31:0];
           1: expected[31:0] = {16'd0, signatures[sym_field][47:32]};
-          2: expected[31:0] = {16'd0, thr};
+          2: expected[31:0] = config_value;
           default: expected[31:0] = 32'(sym_index);
         endcase
         if (sym_data !== expected) begin
@@ -189,7 +189,7 @@
     reg_write <= 1'b0;
     reg_addr <= 8'h00;
     repeat (2) @(posedge ctrl_clk);
-    if (!reg_ack || reg_rdata !== 32'h4A44_0104) begin
+    if (!reg_ack || reg_rdata !== 32'h4A44_0204) begin
       $error("access after %s reset: ack %b data %h", core ? "core" : "control", reg_ack, reg_rdata);
       errors++;
     end
@@ -215,7 +215,7 @@
       $error("LAST_FIELD %h after field %0d", rdata, field_count);
       errors++;
     end
-    expect_read(8'h08, {16'd0, thr});
+    expect_read(8'h08, config_value);
     expect_read(8'h10, 1);
     access(1'b1, 8'h10, 1, rdata);
     @(posedge ctrl_clk);
@@ -244,9 +244,9 @@
     #30 ctrl_rst_n = 1'b1;
     #($urandom_range(2000, 500));
     rst_n = 1'b1;
-    expect_read(8'h00, 32'h4A44_0104);
-    thr = 16'h1234;
-    access(1'b1, 8'h04, 32'h1234, rdata);
+    expect_read(8'h00, 32'h4A44_0204);
+    config_value = 32'h0099_1234;
+    access(1'b1, 8'h04, config_value, rdata);
     access(1'b1, 8'h14, 1, rdata);
 
     case (test)
@@ -271,9 +271,9 @@
             #40 ctrl_rst_n = 1'b1;
           end
         join
-        expect_read(8'h04, 32'h40);
+        expect_read(8'h04, 32'h00A8_0040);
         expect_read(8'h14, 0);
-        access(1'b1, 8'h04, 32'h1234, rdata);
+        access(1'b1, 8'h04, config_value, rdata);
         access(1'b1, 8'h14, 1, rdata);
         // the field in flight may have reported during the reset
         wait (statuses >= 2);
diff -ruN a/tests/unit/periphery/tb_jd_handshake.sv b/tests/unit/periphery/tb_jd_handshake.sv
--- a/tests/unit/periphery/tb_jd_handshake.sv
+++ b/tests/unit/periphery/tb_jd_handshake.sv
@@ -18,9 +18,10 @@
   logic        done_irq;
 
   logic        cfg_req;
-  logic [15:0] cfg_xfer_data;
+  logic [31:0] cfg_xfer_data;
   logic        cfg_ack;
   logic [15:0] cfg_thr;
+  logic [15:0] cfg_floor;
   logic        cfg_valid;
   logic        status_valid = 1'b0;
   logic [63:0] status_data = '0;
@@ -57,7 +58,7 @@
   jd_link u_link (
     .clk(clk), .rst_n(core_rst_n),
     .cfg_req(cfg_req), .cfg_xfer_data(cfg_xfer_data), .cfg_ack(cfg_ack),
-    .cfg_thr(cfg_thr), .cfg_valid(cfg_valid),
+    .cfg_thr(cfg_thr), .cfg_floor(cfg_floor), .cfg_valid(cfg_valid),
     .status_valid(status_valid), .status_data(status_data), .status_ready(status_ready),
     .status_req(status_req), .status_xfer_data(status_xfer_data), .status_ack(status_ack)
   );
@@ -69,7 +70,7 @@
   int statuses_sent = 0;
   int resets_core = 0;
   int resets_ctrl = 0;
-  bit config_seen [logic [15:0]];
+  bit config_seen [logic [31:0]];
   bit status_seen [logic [63:0]];
   logic [63:0] last_sent = '0;
   realtime last_sent_time = 0;
@@ -91,10 +92,10 @@
     @(posedge ctrl_clk);
   endtask
 
-  task automatic write_config(input logic [15:0] value);
+  task automatic write_config(input logic [31:0] value);
     logic [31:0] unused;
     config_seen[value] = 1'b1;
-    reg_access(1'b1, 8'h04, {$urandom, 16'd0} | 32'(value), unused);
+    reg_access(1'b1, 8'h04, value, unused);
   endtask
 
   // resets, asserted at any time and released through the synchronizers
@@ -112,7 +113,7 @@
     ctrl_rst_n = 1'b0;
     resets_ctrl++;
     last_reset_time = $realtime;
-    config_seen[16'h0040] = 1'b1;
+    config_seen[32'h00A8_0040] = 1'b1;
     #($urandom_range(1, 4000) / 100.0);
     ctrl_rst_n = 1'b1;
   endtask
@@ -152,8 +153,8 @@
       errors++;
     end
     if (u_link.cfg_take) cfg_taken = 1'b1;
-    if (cfg_valid && !cfg_valid_last && core_rst_n && !config_seen.exists(cfg_thr)) begin
-      $error("core copy %h became valid, but CONFIG never held it", cfg_thr);
+    if (cfg_valid && !cfg_valid_last && core_rst_n && !config_seen.exists({cfg_floor, cfg_thr})) begin
+      $error("core copy %h became valid, but CONFIG never held it", {cfg_floor, cfg_thr});
       errors++;
     end
     cfg_valid_last <= cfg_valid;
@@ -204,7 +205,7 @@
   end
 
   int ctrl_quiet = 0;
-  logic [15:0] cfg_hold;
+  logic [31:0] cfg_hold;
   always @(posedge ctrl_clk) begin
     if (!ctrl_sync_rst_n) begin
       ctrl_quiet = 0;
@@ -221,8 +222,8 @@
   // after a quiet spell the core copy equals CONFIG
   task automatic check_settled();
     repeat (60) @(posedge ctrl_clk);
-    if (!cfg_valid || cfg_thr !== u_regs.config_thr) begin
-      $error("core copy %h valid %b, CONFIG %h", cfg_thr, cfg_valid, u_regs.config_thr);
+    if (!cfg_valid || {cfg_floor, cfg_thr} !== {u_regs.config_floor, u_regs.config_thr}) begin
+      $error("core copy %h valid %b, CONFIG %h", {cfg_floor, cfg_thr}, cfg_valid, {u_regs.config_floor, u_regs.config_thr});
       errors++;
     end
   endtask
@@ -231,7 +232,7 @@
     logic [31:0] value;
     repeat (400) begin
       case ($urandom_range(9))
-        0, 1, 2: write_config(16'($urandom));
+        0, 1, 2: write_config($urandom);
         3: begin
           reg_access(1'b0, 8'h08, '0, value);
           reg_access(1'b1, 8'h10, 32'd1, value);
@@ -256,7 +257,7 @@
       side = $urandom_range(3);
       cycles = $urandom_range(2);
       if (side < 2) begin
-        write_config(16'($urandom));
+        write_config($urandom);
         @(posedge u_link.u_cfg_receive.u_req_sync.stage1);
         repeat (cycles) @(posedge clk);
         if (side == 0) reset_ctrl($urandom_range(730) / 100.0);
@@ -298,7 +299,7 @@
 
   initial begin
     if (!$value$plusargs("test=%s", test)) test = "random";
-    config_seen[16'h0040] = 1'b1;
+    config_seen[32'h00A8_0040] = 1'b1;
     #50;
     rst_n = 1'b1;
     ctrl_rst_n = 1'b1;
diff -ruN a/tests/unit/periphery/tb_jd_regs.sv b/tests/unit/periphery/tb_jd_regs.sv
--- a/tests/unit/periphery/tb_jd_regs.sv
+++ b/tests/unit/periphery/tb_jd_regs.sv
@@ -13,7 +13,7 @@
   logic [31:0] reg_rdata;
   logic        done_irq;
   logic        cfg_req;
-  logic [15:0] cfg_xfer_data;
+  logic [31:0] cfg_xfer_data;
   logic        cfg_ack = 1'b0;
   logic        status_req = 1'b0;
   logic [63:0] status_xfer_data = '0;
@@ -107,11 +107,11 @@
     @(posedge ctrl_clk);
   endtask
 
-  localparam logic [31:0] ID = 32'h4A44_0106;
+  localparam logic [31:0] ID = 32'h4A44_0206;
 
   task automatic check_reset_values();
     expect_read(8'h00, ID);
-    expect_read(8'h04, 32'h40);
+    expect_read(8'h04, 32'h00A8_0040);
     expect_read(8'h08, 0);
     expect_read(8'h0C, 0);
     expect_read(8'h10, 0);
@@ -151,7 +151,9 @@
 
     // fields and ignored bits
     write(8'h04, 32'hFFFF_1234);
-    expect_read(8'h04, 32'h0000_1234);
+    expect_read(8'h04, 32'hFFFF_1234);
+    write(8'h04, 32'h5A3C_0000);
+    expect_read(8'h04, 32'h5A3C_0000);
     write(8'h07, 32'h0000_00AA);
     expect_read(8'h05, 32'h0000_00AA);
     write(8'h00, '1);
