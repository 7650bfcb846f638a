--- a/tb/jd_tb.sv
+++ b/tb/jd_tb.sv
@@ -6,7 +6,7 @@
   localparam int WORDS = 50;
   localparam int SYMBOLS = 352;
   localparam int MAX_CASES = 24;
-  localparam int MAX_FIELDS = 32;
+  localparam int MAX_FIELDS = 64;
 
   localparam logic [7:0] ADDRESS_ID = 8'h00;
   localparam logic [7:0] ADDRESS_CONFIG = 8'h04;
@@ -14,7 +14,8 @@
   localparam logic [7:0] ADDRESS_LAST_FIELD = 8'h0C;
   localparam logic [7:0] ADDRESS_IRQ_STATUS = 8'h10;
   localparam logic [7:0] ADDRESS_IRQ_ENABLE = 8'h14;
-  localparam logic [31:0] CONFIG_RESET = 32'h0000_0040;
+  localparam logic [31:0] CONFIG_RESET = 32'h00A8_0040;
+  localparam logic [15:0] FLOOR_RESET = 16'd168;
 
   // descriptor block timing against the chips of its field
   localparam int ORDER_FREE = 0;
@@ -120,6 +121,7 @@
   logic [31:0] case_desc [MAX_CASES][WORDS];
   logic [39:0] case_symbols [MAX_CASES][SYMBOLS];
   logic [31:0] case_meta [MAX_CASES][9];
+  logic [15:0] case_floor [MAX_CASES];
   int case_codes [MAX_CASES];
 
   logic [63:0] hex_values [$];
@@ -176,6 +178,7 @@
     string directory;
     int index;
     int codes;
+    int file;
     index = case_count;
     case_count++;
     case_name[index] = name;
@@ -205,8 +208,24 @@
     for (int i = 0; i < 22 * codes; i++)
       case_symbols[index][i] = hex_values[i][39:0];
 
-    $display("case %s: K %0d, THR %0d, detected %04h, excluded %04h, second pass %0d", name, codes,
-             case_meta[index][0], case_meta[index][2][15:0], case_meta[index][3][15:0], case_meta[index][5]);
+    // only the floor cases carry floor.hex, every other case runs at the reset floor
+    case_floor[index] = FLOOR_RESET;
+    file = $fopen({directory, "floor.hex"}, "r");
+    if (file != 0) begin
+      $fclose(file);
+      read_hex({directory, "floor.hex"}, 8, 1);
+      if (hex_values[0][31:16] != 16'h0)
+        fail($sformatf("case %s: FLOOR %0d out of range", name, hex_values[0][31:0]));
+      case_floor[index] = hex_values[0][15:0];
+    end else if (name.len() > 6 && name.substr(0, 5) == "floor_") begin
+      fail($sformatf("case %s: cannot open %sfloor.hex", name, directory));
+    end
+    if (case_meta[index][0][31:16] != 16'h0)
+      fail($sformatf("case %s: THR %0d out of range", name, case_meta[index][0]));
+
+    $display("case %s: K %0d, THR %0d, FLOOR %0d, detected %04h, excluded %04h, second pass %0d", name, codes,
+             case_meta[index][0], case_floor[index], case_meta[index][2][15:0], case_meta[index][3][15:0],
+             case_meta[index][5]);
   endtask
 
   function automatic int find_case(input string name);
@@ -225,6 +244,11 @@
   bit field_config_done [MAX_FIELDS];
   bit field_exempt [MAX_FIELDS];
   bit field_test_config [MAX_FIELDS];
+  logic [31:0] field_config [MAX_FIELDS];
+  bit field_config_given [MAX_FIELDS];
+  logic [31:0] field_alternative_config [MAX_FIELDS];
+  bit field_has_alternative [MAX_FIELDS];
+  int field_alternative [MAX_FIELDS];
   int field_total = 0;
 
   function automatic int add_field(input string name, input int order = ORDER_FREE, input bit force_config = 1'b0);
@@ -235,22 +259,50 @@
     return field_total - 1;
   endfunction
 
-  // CONFIG is written before a field whose threshold differs from the one in force
+  // a field whose case runs at a CONFIG other than its own THR and FLOOR, with the same detected codes
+  function automatic int add_field_at(input string name, input logic [31:0] config_word);
+    int field;
+    field = add_field(name);
+    field_config[field] = config_word;
+    field_config_given[field] = 1'b1;
+    return field;
+  endfunction
+
+  // CONFIG is written before a field whose THR or FLOOR differs from the one in force
   task automatic load_plan();
-    logic [31:0] threshold;
-    threshold = CONFIG_RESET;
+    logic [31:0] in_force;
+    logic [2:0] codes;
+    string alternative;
+    in_force = CONFIG_RESET;
     for (int field = 0; field < field_total; field++) begin
       if (find_case(field_name[field]) < 0)
         load_case(field_name[field]);
       field_case[field] = find_case(field_name[field]);
+      codes = thr_field_codes(field_config[field][15:0], field_config[field][31:16]);
+      if (!field_config_given[field])
+        field_config[field] = {case_floor[field_case[field]], case_meta[field_case[field]][0][15:0]};
+      else if (case_meta[field_case[field]][2] != 32'(codes))
+        fail($sformatf("plan error: %s detects %04h, the thr field at CONFIG %08h detects %04h", field_text(field),
+                       case_meta[field_case[field]][2], field_config[field], codes));
       field_sets_config[field] = !field_test_config[field] &&
-                                 (field_forces_config[field] || case_meta[field_case[field]][0] != threshold);
+                                 (field_forces_config[field] || field_config[field] != in_force);
       field_config_done[field] = !field_sets_config[field];
-      threshold = case_meta[field_case[field]][0];
+      in_force = field_config[field];
+      if (field_has_alternative[field]) begin
+        alternative = thr_field_case(field_alternative_config[field][15:0], field_alternative_config[field][31:16]);
+        if (find_case(alternative) < 0)
+          load_case(alternative);
+        field_alternative[field] = find_case(alternative);
+        if (case_chips[field_alternative[field]] != case_chips[field_case[field]] ||
+            case_desc[field_alternative[field]] != case_desc[field_case[field]])
+          fail($sformatf("plan error: the alternative of %s is another field", field_text(field)));
+        if (case_symbols[field_alternative[field]] == case_symbols[field_case[field]])
+          fail($sformatf("plan error: %s sends the same symbols at both words", field_text(field)));
+      end
       if (field > 0 && field_order[field - 1] == ORDER_LATE && (field_sets_config[field] || field_order[field] == ORDER_FIRST))
         fail("plan error: the field after a late descriptor block must follow it at once");
       if (field_sets_config[field] && (test_name == "core_reset" || test_name == "ctrl_reset" || test_name == "registers"))
-        fail($sformatf("plan error: %s needs a THR other than the CONFIG reset value", field_text(field)));
+        fail($sformatf("plan error: %s needs a CONFIG other than the reset value", field_text(field)));
     end
   endtask
 
@@ -293,6 +345,8 @@
   bit checks_armed = 1'b0;
   int symbols_checked = 0;
   int fields_checked = 0;
+  bit on_primary = 1'b1;
+  bit on_alternative = 1'b1;
   int stall_left = 0;
   int hold_beat_field = -1;
 
@@ -312,6 +366,10 @@
       field_exempt[i] = 1'b0;
       desc_offer_cycle[i] = 0;
       field_test_config[i] = 1'b0;
+      field_config[i] = CONFIG_RESET;
+      field_config_given[i] = 1'b0;
+      field_has_alternative[i] = 1'b0;
+      field_alternative[i] = -1;
     end
   end
 
@@ -362,11 +420,28 @@
       if (sink_field >= chip_field || sink_field >= desc_field)
         fail($sformatf("symbol %010h of %s before its inputs were complete", sym_data, field_text(sink_field)));
       expected = case_symbols[field_case[sink_field]][sink_index];
-      if (sym_data !== expected)
+      if (field_alternative[sink_field] >= 0) begin
+        if (sink_index == 0) begin
+          on_primary = 1'b1;
+          on_alternative = 1'b1;
+        end
+        on_primary &= sym_data === expected;
+        on_alternative &= sym_data === case_symbols[field_alternative[sink_field]][sink_index];
+        if (!on_primary && !on_alternative)
+          fail($sformatf("%s symbol %0d: got %010h, expected %010h or, at the other CONFIG, %010h",
+                         field_text(sink_field), sink_index, sym_data, expected,
+                         case_symbols[field_alternative[sink_field]][sink_index]));
+      end else if (sym_data !== expected) begin
         fail($sformatf("%s symbol %0d: got %010h, expected %010h", field_text(sink_field), sink_index,
                        sym_data, expected));
+      end
       symbols_checked++;
       sink_index++;
+      if (sink_index == field_symbols(sink_field) && field_alternative[sink_field] >= 0) begin
+        if (!on_primary)
+          field_case[sink_field] = field_alternative[sink_field];
+        field_alternative[sink_field] = -1;
+      end
       if (sink_index == field_symbols(sink_field)) begin
         core_count++;
         field_count_value[sink_field] = core_count;
@@ -527,7 +602,7 @@
 
   task automatic read_id();
     register_read(ADDRESS_ID, id_value);
-    if (id_value[31:8] != 24'h4A4401 || id_value[7:0] == 8'h00)
+    if (id_value[31:8] != 24'h4A4402 || id_value[7:0] == 8'h00)
       fail($sformatf("ID reads %08h", id_value));
   endtask
 
@@ -571,9 +646,9 @@
       for (int field = supervise_first; field < supervise_last; field++) begin
         if (!field_config_done[field]) begin
           wait (sink_field == field);
-          config_value = case_meta[field_case[field]][0];
+          config_value = field_config[field];
           register_write(ADDRESS_CONFIG, config_value);
-          expect_register(ADDRESS_CONFIG, config_value & 32'h0000_FFFF, "CONFIG read-back");
+          expect_register(ADDRESS_CONFIG, config_value, "CONFIG read-back");
 
           // the core copy follows within a few control cycles
           ctrl_cycles(32);
@@ -837,6 +912,39 @@
   localparam int TEAR_EDGES = 3;
   localparam int TEAR_STEPS = 4;
 
+  string floor_cases [12] = '{"floor_169", "floor_0", "floor_65535", "floor_167", "floor_2048", "floor_74",
+                               "floor_6030", "floor_112", "floor_8192", "floor_168", "floor_16384", "floor_32768"};
+  logic [31:0] config_a = {16'd433, 16'd44};
+  logic [31:0] config_b = {16'd0, 16'd0};
+  int floor_write_first [2];
+  int floor_reset_field [9];
+  localparam int FLOOR_TEAR_STEPS = 14;
+  int floor_tear_field [FLOOR_TEAR_STEPS];
+
+  // The thr cases share one field whose ratios 16 Esig / Eerr are 8140.83 (QPSK), exactly 432 (16QAM) and 43.86
+  // (QPSK), so a field at another THR and FLOOR detects the codes of one of them, unless THR is below 44 and FLOOR
+  // above 432. Cases with no code or every code detected send the same symbols and differ in LAST_CODES only.
+  function automatic logic [2:0] thr_field_codes(input logic [15:0] thr, input logic [15:0] floor_value);
+    return {thr <= 16'd43, thr <= 16'd432 && floor_value <= 16'd432, thr <= 16'd8140};
+  endfunction
+
+  function automatic string thr_field_case(input logic [15:0] thr, input logic [15:0] floor_value);
+    logic [2:0] detected;
+    detected = thr_field_codes(thr, floor_value);
+    case (detected)
+      3'b111: return "thr_0";
+      3'b011: return "thr_64";
+      3'b001: return "thr_433";
+      3'b000: return "thr_8141";
+      default: fail($sformatf("plan error: no thr case detects %03b", detected));
+    endcase
+    return "";
+  endfunction
+
+  function automatic int add_thr_field(input logic [31:0] config_word);
+    return add_field_at(thr_field_case(config_word[15:0], config_word[31:16]), config_word);
+  endfunction
+
   task automatic plan_run();
     int ignored;
     case (test_name)
@@ -896,6 +1004,46 @@
         for (int i = 0; i < TEAR_EDGES * TEAR_STEPS; i++)
           field_test_config[add_field("thr_433")] = 1'b1;
       end
+      "floors": begin
+        foreach (floor_cases[i])
+          ignored = add_field(floor_cases[i]);
+
+        // FLOOR equal to the ratio of code 1 and just above it, THR above FLOOR, and FLOOR below THR
+        ignored = add_thr_field({16'd432, 16'd64});
+        ignored = add_thr_field({16'd433, 16'd64});
+        ignored = add_thr_field({16'd432, 16'd433});
+        ignored = add_thr_field({16'd0, 16'd44});
+
+        // written during the first field of each pair: every other mix of the two words detects other codes
+        floor_write_first[0] = add_thr_field({16'd433, 16'd8141});
+        field_test_config[floor_write_first[0]] = 1'b1;
+        field_test_config[add_thr_field({16'd0, 16'd64})] = 1'b1;
+        floor_write_first[1] = add_field("floor_169");
+        field_test_config[floor_write_first[1]] = 1'b1;
+        field_test_config[add_field("floor_167")] = 1'b1;
+
+        // resets around CONFIG A, which detects code 0 only, B, which detects every code, and the reset value,
+        // which detects codes 0 and 1
+        floor_reset_field[0] = add_thr_field(config_a);
+        floor_reset_field[1] = add_thr_field(config_b);
+        floor_reset_field[2] = add_thr_field(CONFIG_RESET);
+        floor_reset_field[3] = add_thr_field(config_a);
+        floor_reset_field[4] = add_thr_field(config_a);
+        floor_reset_field[5] = add_thr_field(CONFIG_RESET);
+        floor_reset_field[6] = add_thr_field(config_a);
+        floor_reset_field[7] = add_thr_field(config_a);
+        floor_reset_field[8] = add_thr_field(config_b);
+        foreach (floor_reset_field[i])
+          field_test_config[floor_reset_field[i]] = i != 0 && i != 3 && i != 6;
+
+        // A and B written in turn as a field is about to start: either word is right, a mix detects other codes
+        for (int i = 0; i < FLOOR_TEAR_STEPS; i++) begin
+          floor_tear_field[i] = add_thr_field((i % 2 == 0) ? config_a : config_b);
+          field_test_config[floor_tear_field[i]] = 1'b1;
+          field_has_alternative[floor_tear_field[i]] = 1'b1;
+          field_alternative_config[floor_tear_field[i]] = (i % 2 == 0) ? config_b : config_a;
+        end
+      end
       "registers": begin
         ignored = add_field("full_serving");
         ignored = add_field("two_codes");
@@ -982,7 +1130,7 @@
     for (int i = 0; i < 3; i++) begin
       register_write(ADDRESS_CONFIG, 32'h0000_0000);
       ctrl_cycles(32);
-      config_value = case_meta[field_case[tear_first[i]]][0];
+      config_value = field_config[tear_first[i]];
       register_write(ADDRESS_CONFIG, config_value);
       clk_cycles(1 + 2 * i);
       random_phase();
@@ -994,7 +1142,7 @@
       register_write(ADDRESS_IRQ_STATUS, 32'h1);
       stream(tear_first[i], tear_first[i] + 1);
 
-      config_value = case_meta[field_case[tear_second[i]]][0];
+      config_value = field_config[tear_second[i]];
       register_write(ADDRESS_CONFIG, config_value);
       ctrl_cycles(32);
       register_write(ADDRESS_IRQ_STATUS, 32'h1);
@@ -1142,7 +1290,7 @@
         wait (chip_count[field] == BEATS - 1 && desc_count[field] == WORDS && sink_field == field);
         ctrl_reset_pulse();
         release_edge = ctrl_edge;
-        config_value = case_meta[field_case[field]][0];
+        config_value = field_config[field];
         register_write(ADDRESS_CONFIG, config_value);
 
         // the first transfer starts after two synchronizer edges and the 16-cycle hold-off
@@ -1164,6 +1312,158 @@
     end
   endtask
 
+  // fields at several floors, then a write during a field, which applies from the next field on
+  task automatic run_floors();
+    int first;
+    foreach (floor_write_first[i])
+      if (field_codes(floor_write_first[i]) == field_codes(floor_write_first[i] + 1))
+        fail($sformatf("plan error: %s and %s detect the same codes", field_text(floor_write_first[i]),
+                       field_text(floor_write_first[i] + 1)));
+    stream(0, floor_write_first[0]);
+    for (int i = 0; i < 2; i++) begin
+      first = floor_write_first[i];
+      config_value = field_config[first];
+      register_write(ADDRESS_CONFIG, config_value);
+      ctrl_cycles(32);
+
+      start_inputs(first, first + 2);
+      while (chip_field < first + 2 || desc_field < first + 2)
+        @(posedge clk);
+      config_value = field_config[first + 1];
+      register_write(ADDRESS_CONFIG, config_value);
+      expect_register(ADDRESS_CONFIG, config_value, "CONFIG written during a field");
+      ctrl_cycles(32);
+      if (sink_field != first)
+        fail($sformatf("%s ended before the write during it could reach the core", field_text(first)));
+      supervise(first, first + 2);
+      wait (!chip_busy && !desc_busy);
+    end
+  endtask
+
+  // A field started during a control reset, or before the first transfer after it, runs at the copy that the core
+  // holds. The last chip beat is held back until the field may start.
+  task automatic hold_last_beat(input int field);
+    hold_beat_field = field;
+    start_inputs(field, field + 1);
+    wait (chip_count[field] == BEATS - 1 && desc_count[field] == WORDS && sink_field == field);
+  endtask
+
+  task automatic run_floor_resets();
+    int field;
+    longint release_edge;
+    stream(floor_reset_field[0], floor_reset_field[0] + 1);
+
+    // core reset alone, CONFIG written in the first cycle after it
+    field = floor_reset_field[1];
+    random_phase();
+    core_reset_assert(field);
+    clk_cycles(3);
+    expect_register(ADDRESS_CONFIG, config_a, "CONFIG during a core reset");
+    random_phase();
+    core_reset_release();
+    config_value = config_b;
+    register_write(ADDRESS_CONFIG, config_value);
+    expect_register(ADDRESS_CONFIG, config_value, "CONFIG written in the first cycle after a core reset");
+    register_write(ADDRESS_IRQ_STATUS, 32'h1);
+    stream(field, field + 1);
+
+    // core reset inside a control reset: with no transfer the core copy stays invalid, and the release sends the
+    // reset value
+    field = floor_reset_field[2];
+    random_phase();
+    ctrl_rst_n = 1'b0;
+    ctrl_cycles(2);
+    random_phase();
+    core_reset_assert(field);
+    clk_cycles(3);
+    random_phase();
+    core_reset_release();
+    start_inputs(field, field + 1);
+    wait (!chip_busy && !desc_busy);
+    for (int i = 0; i < 4000 && !sym_valid; i++)
+      @(posedge clk);
+    if (sym_valid || sink_field != field || sink_index != 0)
+      fail($sformatf("%s started after a core reset with no configuration transfer", field_text(field)));
+    random_phase();
+    ctrl_rst_n = 1'b1;
+    config_value = CONFIG_RESET;
+    expect_register(ADDRESS_CONFIG, CONFIG_RESET, "CONFIG after a control reset");
+    supervise(field, field + 1);
+
+    // control reset alone: CONFIG returns to its reset value, and the core keeps its copy until that value arrives
+    stream(floor_reset_field[3], floor_reset_field[3] + 1);
+    field = floor_reset_field[4];
+    hold_last_beat(field);
+    random_phase();
+    ctrl_rst_n = 1'b0;
+    ctrl_cycles(2);
+    hold_beat_field = -1;
+    ctrl_cycles(6);
+    if (chip_count[field] != BEATS)
+      fail($sformatf("last chip beat of %s not accepted while ctrl_rst_n was asserted", field_text(field)));
+    random_phase();
+    ctrl_rst_n = 1'b1;
+    config_value = CONFIG_RESET;
+    expect_register(ADDRESS_CONFIG, CONFIG_RESET, "CONFIG after a control reset");
+    supervise(field, field + 1);
+    wait (!chip_busy && !desc_busy);
+    stream(field + 1, field + 2);
+
+    // control reset alone, CONFIG written in the first cycle after it: the field that starts at once keeps the
+    // core copy, and the first transfer carries the value written, never the reset value
+    stream(floor_reset_field[6], floor_reset_field[6] + 1);
+    field = floor_reset_field[7];
+    hold_last_beat(field);
+    random_phase();
+    ctrl_rst_n = 1'b0;
+    ctrl_cycles(2);
+    config_value = config_b;
+    fork
+      register_write(ADDRESS_CONFIG, config_value);
+      begin
+        ctrl_cycles(3);
+        random_phase();
+        ctrl_rst_n = 1'b1;
+        release_edge = ctrl_edge;
+      end
+    join
+    hold_beat_field = -1;
+    $display("CONFIG write posted during the control reset acknowledged by edge %0d after the release",
+             ctrl_edge - release_edge);
+    expect_register(ADDRESS_CONFIG, config_value, "CONFIG written in the first cycle after a control reset");
+    supervise(field, field + 1);
+    wait (!chip_busy && !desc_busy);
+    stream(field + 1, field + 2);
+    expect_register(ADDRESS_CONFIG, config_value, "CONFIG after the fields");
+  endtask
+
+  // the last chip beat follows the write a little later each time, across the first transfer of the new word
+  task automatic run_floor_tear();
+    int field;
+    int written;
+    int new_word = 0;
+    for (int i = 0; i < FLOOR_TEAR_STEPS; i++) begin
+      field = floor_tear_field[i];
+      written = field_case[field];
+      hold_last_beat(field);
+      config_value = field_config[field];
+      register_write(ADDRESS_CONFIG, config_value);
+      clk_cycles(2 * i);
+      random_phase();
+      hold_beat_field = -1;
+      supervise(field, field + 1);
+      wait (!chip_busy && !desc_busy);
+      if (field_case[field] == written)
+        new_word++;
+      $display("%s released %0d cycles after the write, ran at the word %0s", field_text(field), 2 * i,
+               (field_case[field] == written) ? "just written" : "before");
+    end
+    $display("%0d of %0d fields started at the word just written, the others at the one before", new_word,
+             FLOOR_TEAR_STEPS);
+    if (new_word == 0 || new_word == FLOOR_TEAR_STEPS)
+      fail("plan error: the fields never started before the transfer of the word just written, or never after");
+  endtask
+
   logic [7:0] unmapped [8] = '{8'h18, 8'h1C, 8'h20, 8'h3C, 8'h40, 8'h80, 8'hC4, 8'hFC};
 
   task automatic run_registers();
@@ -1184,9 +1484,11 @@
 
     // field widths and reg_addr[1:0]
     register_write(ADDRESS_CONFIG, 32'hFFFF_FFFF);
-    expect_register(ADDRESS_CONFIG, 32'h0000_FFFF, "CONFIG upper bits");
+    expect_register(ADDRESS_CONFIG, 32'hFFFF_FFFF, "CONFIG all bits");
     register_write(ADDRESS_CONFIG | 8'h3, 32'h0001_2345);
-    expect_register(ADDRESS_CONFIG | 8'h1, 32'h0000_2345, "CONFIG through reg_addr[1:0]");
+    expect_register(ADDRESS_CONFIG | 8'h1, 32'h0001_2345, "CONFIG through reg_addr[1:0]");
+    register_write(ADDRESS_CONFIG, 32'h5A5A_A5A5);
+    expect_register(ADDRESS_CONFIG, 32'h5A5A_A5A5, "CONFIG alternate bits");
     register_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFE);
     expect_register(ADDRESS_IRQ_ENABLE, 32'h0, "IRQ_ENABLE bit 0 only");
     register_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF);
@@ -1221,7 +1523,7 @@
           burst_value[3] != 32'h0 || burst_value[4] != 32'h0 || burst_value[5] != 32'h1)
         fail($sformatf("registers during a field: %08h %08h %08h %08h %08h %08h", burst_value[0],
                        burst_value[1], burst_value[2], burst_value[3], burst_value[4], burst_value[5]));
-      if (burst_value[7] != 32'h0000_1234 || burst_value[8] != 32'h0 || burst_value[10] != config_value)
+      if (burst_value[7] != 32'hABCD_1234 || burst_value[8] != 32'h0 || burst_value[10] != config_value)
         fail($sformatf("CONFIG written during a field reads %08h, unmapped %08h, restored %08h",
                        burst_value[7], burst_value[8], burst_value[10]));
       ctrl_cycles(40);
@@ -1259,7 +1561,7 @@
       @(posedge clk);
     if (sink_field != 2 || sink_index != 0)
       fail("field 2 sent symbols before CONFIG was written");
-    config_value = case_meta[field_case[3]][0];
+    config_value = field_config[3];
     register_write(ADDRESS_CONFIG, config_value);
     supervise(2, 4);
   endtask
@@ -1305,6 +1607,11 @@
       "thresholds": run_thresholds();
       "test_mode": run_test_mode();
       "config_tear": run_config_tear();
+      "floors": begin
+        run_floors();
+        run_floor_resets();
+        run_floor_tear();
+      end
       default: fail({"unknown test ", test_name});
     endcase
 
