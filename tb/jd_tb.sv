`timescale 1ns/1ps

module jd_tb;

  localparam int BEATS = 184;
  localparam int WORDS = 50;
  localparam int SYMBOLS = 352;
  localparam int MAX_CASES = 24;
  localparam int MAX_FIELDS = 64;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h04;
  localparam logic [7:0] ADDRESS_LAST_CODES = 8'h08;
  localparam logic [7:0] ADDRESS_LAST_FIELD = 8'h0C;
  localparam logic [7:0] ADDRESS_IRQ_STATUS = 8'h10;
  localparam logic [7:0] ADDRESS_IRQ_ENABLE = 8'h14;
  localparam logic [31:0] CONFIG_RESET = 32'h00A8_0040;
  localparam logic [15:0] FLOOR_RESET = 16'd168;

  // descriptor block timing against the chips of its field
  localparam int ORDER_FREE = 0;
  localparam int ORDER_FIRST = 1;
  localparam int ORDER_DURING = 2;
  localparam int ORDER_AFTER = 3;
  localparam int ORDER_LATE = 4;

  // no stream transfer for this long means a hang
  localparam longint WATCHDOG_CYCLES = 80000;

  // field start latency accepted after the last input of a field
  localparam int START_SLACK = 100;

  real period_ns = 7.30;
  real ctrl_period_ns = 16.276;
  real ctrl_phase_ns = 2.7182818;
  string test_name = "";
  int seed = 1;
  bit test_fields = 1'b0;

  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ctrl_rst_n = 1'b1;

  logic chip_valid = 1'b0;
  logic chip_ready;
  logic [47:0] chip_data = '0;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [31:0] desc_data = '0;
  logic sym_valid;
  logic sym_ready = 1'b0;
  logic [39:0] sym_data;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic done_irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  hatchetfish_jd dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ctrl_clk   (ctrl_clk),
    .ctrl_rst_n (ctrl_rst_n),
    .chip_valid (chip_valid),
    .chip_ready (chip_ready),
    .chip_data  (chip_data),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .sym_valid  (sym_valid),
    .sym_ready  (sym_ready),
    .sym_data   (sym_data),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .done_irq   (done_irq),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s: %s (at %0.3f ns)", test_name, reason, $realtime);
    $error("%s", reason);
    $finish;
  endfunction

  // xorshift generator, identical in every simulator
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // test vectors
  string case_name [MAX_CASES];
  int case_count = 0;
  logic [47:0] case_chips [MAX_CASES][BEATS];
  logic [31:0] case_desc [MAX_CASES][WORDS];
  logic [39:0] case_symbols [MAX_CASES][SYMBOLS];
  logic [31:0] case_meta [MAX_CASES][9];
  logic [15:0] case_floor [MAX_CASES];
  int case_codes [MAX_CASES];

  logic [63:0] hex_values [$];

  task automatic read_hex(input string path, input int digits, input int lines);
    int file;
    int length;
    int count;
    int line_number;
    string line;
    logic [63:0] value;
    byte character;
    hex_values.delete();
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", path));
    line_number = 0;
    while (!$feof(file)) begin
      line = "";
      length = $fgets(line, file);
      if (length == 0)
        break;
      line_number++;
      value = '0;
      count = 0;
      for (int i = 0; i < line.len(); i++) begin
        character = line[i];
        if (character == " " || character == "\t" || character == "\n" || character == "\r")
          continue;
        if (count > 0 && (line[i - 1] == " " || line[i - 1] == "\t"))
          fail($sformatf("%s line %0d: more than one value", path, line_number));
        if (character >= "0" && character <= "9")
          value = {value[59:0], 4'(character - "0")};
        else if (character >= "a" && character <= "f")
          value = {value[59:0], 4'(character - "a" + 10)};
        else if (character >= "A" && character <= "F")
          value = {value[59:0], 4'(character - "A" + 10)};
        else
          fail($sformatf("%s line %0d: cannot parse '%s'", path, line_number, line));
        count++;
      end
      if (count == 0)
        continue;
      if (count != digits)
        fail($sformatf("%s line %0d: %0d hex digits, %0d expected", path, line_number, count, digits));
      hex_values.push_back(value);
    end
    $fclose(file);
    if (hex_values.size() != lines)
      fail($sformatf("%s has %0d lines, %0d expected", path, hex_values.size(), lines));
  endtask

  task automatic load_case(input string name);
    string directory;
    int index;
    int codes;
    int file;
    index = case_count;
    case_count++;
    case_name[index] = name;
    directory = {"tests/cases/", name, "/"};

    read_hex({directory, "meta.hex"}, 8, 9);
    for (int i = 0; i < 9; i++)
      case_meta[index][i] = hex_values[i][31:0];
    codes = int'(case_meta[index][4]);
    if (codes < 1 || codes > 16)
      fail($sformatf("case %s: K = %0d", name, codes));
    if (case_meta[index][1] != 32'(22 * codes))
      fail($sformatf("case %s: %0d symbols for K = %0d", name, case_meta[index][1], codes));
    case_codes[index] = codes;

    read_hex({directory, "chips.hex"}, 12, BEATS);
    for (int i = 0; i < BEATS; i++)
      case_chips[index][i] = hex_values[i][47:0];

    read_hex({directory, "desc.hex"}, 8, WORDS);
    for (int i = 0; i < WORDS; i++)
      case_desc[index][i] = hex_values[i][31:0];
    if (int'(case_desc[index][0][3:0]) + 1 != codes)
      fail($sformatf("case %s: descriptor word 0 disagrees with K = %0d", name, codes));

    read_hex({directory, "symbols.hex"}, 10, 22 * codes);
    for (int i = 0; i < 22 * codes; i++)
      case_symbols[index][i] = hex_values[i][39:0];

    // only the floor cases carry floor.hex, every other case runs at the reset floor
    case_floor[index] = FLOOR_RESET;
    file = $fopen({directory, "floor.hex"}, "r");
    if (file != 0) begin
      $fclose(file);
      read_hex({directory, "floor.hex"}, 8, 1);
      if (hex_values[0][31:16] != 16'h0)
        fail($sformatf("case %s: FLOOR %0d out of range", name, hex_values[0][31:0]));
      case_floor[index] = hex_values[0][15:0];
    end else if (name.len() > 6 && name.substr(0, 5) == "floor_") begin
      fail($sformatf("case %s: cannot open %sfloor.hex", name, directory));
    end
    if (case_meta[index][0][31:16] != 16'h0)
      fail($sformatf("case %s: THR %0d out of range", name, case_meta[index][0]));

    $display("case %s: K %0d, THR %0d, FLOOR %0d, detected %04h, excluded %04h, second pass %0d", name, codes,
             case_meta[index][0], case_floor[index], case_meta[index][2][15:0], case_meta[index][3][15:0],
             case_meta[index][5]);
  endtask

  function automatic int find_case(input string name);
    for (int i = 0; i < case_count; i++)
      if (case_name[i] == name)
        return i;
    return -1;
  endfunction

  // field plan
  string field_name [MAX_FIELDS];
  int field_case [MAX_FIELDS];
  int field_order [MAX_FIELDS];
  bit field_forces_config [MAX_FIELDS];
  bit field_sets_config [MAX_FIELDS];
  bit field_config_done [MAX_FIELDS];
  bit field_exempt [MAX_FIELDS];
  bit field_test_config [MAX_FIELDS];
  logic [31:0] field_config [MAX_FIELDS];
  bit field_config_given [MAX_FIELDS];
  logic [31:0] field_alternative_config [MAX_FIELDS];
  bit field_has_alternative [MAX_FIELDS];
  int field_alternative [MAX_FIELDS];
  int field_total = 0;

  function automatic int add_field(input string name, input int order = ORDER_FREE, input bit force_config = 1'b0);
    field_name[field_total] = name;
    field_order[field_total] = order;
    field_forces_config[field_total] = force_config;
    field_total++;
    return field_total - 1;
  endfunction

  // a field whose case runs at a CONFIG other than its own THR and FLOOR, with the same detected codes
  function automatic int add_field_at(input string name, input logic [31:0] config_word);
    int field;
    field = add_field(name);
    field_config[field] = config_word;
    field_config_given[field] = 1'b1;
    return field;
  endfunction

  // CONFIG is written before a field whose THR or FLOOR differs from the one in force
  task automatic load_plan();
    logic [31:0] in_force;
    logic [2:0] codes;
    string alternative;
    in_force = CONFIG_RESET;
    for (int field = 0; field < field_total; field++) begin
      if (find_case(field_name[field]) < 0)
        load_case(field_name[field]);
      field_case[field] = find_case(field_name[field]);
      codes = thr_field_codes(field_config[field][15:0], field_config[field][31:16]);
      if (!field_config_given[field])
        field_config[field] = {case_floor[field_case[field]], case_meta[field_case[field]][0][15:0]};
      else if (case_meta[field_case[field]][2] != 32'(codes))
        fail($sformatf("plan error: %s detects %04h, the thr field at CONFIG %08h detects %04h", field_text(field),
                       case_meta[field_case[field]][2], field_config[field], codes));
      field_sets_config[field] = !field_test_config[field] &&
                                 (field_forces_config[field] || field_config[field] != in_force);
      field_config_done[field] = !field_sets_config[field];
      in_force = field_config[field];
      if (field_has_alternative[field]) begin
        alternative = thr_field_case(field_alternative_config[field][15:0], field_alternative_config[field][31:16]);
        if (find_case(alternative) < 0)
          load_case(alternative);
        field_alternative[field] = find_case(alternative);
        if (case_chips[field_alternative[field]] != case_chips[field_case[field]] ||
            case_desc[field_alternative[field]] != case_desc[field_case[field]])
          fail($sformatf("plan error: the alternative of %s is another field", field_text(field)));
        if (case_symbols[field_alternative[field]] == case_symbols[field_case[field]])
          fail($sformatf("plan error: %s sends the same symbols at both words", field_text(field)));
      end
      if (field > 0 && field_order[field - 1] == ORDER_LATE && (field_sets_config[field] || field_order[field] == ORDER_FIRST))
        fail("plan error: the field after a late descriptor block must follow it at once");
      if (field_sets_config[field] && (test_name == "core_reset" || test_name == "ctrl_reset" || test_name == "registers"))
        fail($sformatf("plan error: %s needs a CONFIG other than the reset value", field_text(field)));
    end
  endtask

  function automatic int field_symbols(input int field);
    return 22 * case_codes[field_case[field]];
  endfunction

  function automatic string field_text(input int field);
    return $sformatf("field %0d (%s)", field, field_name[field]);
  endfunction

  function automatic logic [31:0] field_codes(input int field);
    return {case_meta[field_case[field]][3][15:0], case_meta[field_case[field]][2][15:0]};
  endfunction

  // stimulus settings
  int chip_gap_percent = 0;
  int desc_gap_percent = 0;
  int gap_length = 1;
  int ready_percent = 100;
  int stall_percent = 0;

  // scoreboard, kept by the clk monitor
  longint cycle = 0;
  longint progress_cycle = 0;
  int chip_count [MAX_FIELDS];
  int desc_count [MAX_FIELDS];
  longint chip_done_cycle [MAX_FIELDS];
  longint desc_done_cycle [MAX_FIELDS];
  longint field_window [MAX_FIELDS];
  int field_count_value [MAX_FIELDS];
  int chip_field = 0;
  int desc_field = 0;
  int collide_field = -1;
  int sink_field = 0;
  int sink_index = 0;
  longint previous_done_cycle = 0;
  int core_count = 0;
  bit pointers_known = 1'b0;
  bit checks_armed = 1'b0;
  int symbols_checked = 0;
  int fields_checked = 0;
  bit on_primary = 1'b1;
  bit on_alternative = 1'b1;
  int stall_left = 0;
  int hold_beat_field = -1;

  // edges from a reset release to the first edge that the domain serves, 1 when test_mode bypasses the synchronizers
  int core_release_edges = 3;
  int ctrl_release_edges = 3;
  int core_settled = 0;

  initial begin
    for (int i = 0; i < MAX_FIELDS; i++) begin
      chip_count[i] = 0;
      desc_count[i] = 0;
      chip_done_cycle[i] = 0;
      desc_done_cycle[i] = 0;
      field_window[i] = 0;
      field_count_value[i] = 0;
      field_exempt[i] = 1'b0;
      desc_offer_cycle[i] = 0;
      field_test_config[i] = 1'b0;
      field_config[i] = CONFIG_RESET;
      field_config_given[i] = 1'b0;
      field_has_alternative[i] = 1'b0;
      field_alternative[i] = -1;
    end
  end

  function automatic longint later(input longint a, input longint b);
    return (a > b) ? a : b;
  endfunction

  always @(posedge clk) begin
    cycle++;

    // ready stays low up to the cycle in which the synchronized reset is released
    if (checks_armed && rst_n && core_settled < core_release_edges && (chip_ready || desc_ready))
      fail($sformatf("ready high at edge %0d after the rst_n release", core_settled + 1));
    core_settled = rst_n ? core_settled + 1 : 0;

    // a descriptor word that met a chip beat of its field is written in the next cycle
    if (checks_armed && rst_n && collide_field >= 0) begin
      if (desc_ready)
        fail($sformatf("desc_ready high in the cycle after a shared write into field %0d", collide_field));
      if (chip_ready && chip_field == collide_field)
        fail($sformatf("chip_ready high in the cycle after a shared write into field %0d", collide_field));
    end
    collide_field = (pointers_known && chip_valid && chip_ready && desc_valid && desc_ready && chip_field == desc_field) ? chip_field : -1;

    if (chip_valid && chip_ready) begin
      chip_count[chip_field]++;
      progress_cycle = cycle;
      if (chip_count[chip_field] == BEATS) begin
        chip_done_cycle[chip_field] = cycle;
        chip_field++;
      end
    end

    if (desc_valid && desc_ready) begin
      desc_count[desc_field]++;
      progress_cycle = cycle;
      if (desc_count[desc_field] == WORDS) begin
        desc_done_cycle[desc_field] = cycle;
        desc_field++;
      end
    end

    if (sym_valid && sym_ready) begin
      logic [39:0] expected;
      progress_cycle = cycle;
      if (sink_field >= field_total)
        fail($sformatf("extra symbol %010h after the last field", sym_data));
      if (sink_field >= chip_field || sink_field >= desc_field)
        fail($sformatf("symbol %010h of %s before its inputs were complete", sym_data, field_text(sink_field)));
      expected = case_symbols[field_case[sink_field]][sink_index];
      if (field_alternative[sink_field] >= 0) begin
        if (sink_index == 0) begin
          on_primary = 1'b1;
          on_alternative = 1'b1;
        end
        on_primary &= sym_data === expected;
        on_alternative &= sym_data === case_symbols[field_alternative[sink_field]][sink_index];
        if (!on_primary && !on_alternative)
          fail($sformatf("%s symbol %0d: got %010h, expected %010h or, at the other CONFIG, %010h",
                         field_text(sink_field), sink_index, sym_data, expected,
                         case_symbols[field_alternative[sink_field]][sink_index]));
      end else if (sym_data !== expected) begin
        fail($sformatf("%s symbol %0d: got %010h, expected %010h", field_text(sink_field), sink_index,
                       sym_data, expected));
      end
      symbols_checked++;
      sink_index++;
      if (sink_index == field_symbols(sink_field) && field_alternative[sink_field] >= 0) begin
        if (!on_primary)
          field_case[sink_field] = field_alternative[sink_field];
        field_alternative[sink_field] = -1;
      end
      if (sink_index == field_symbols(sink_field)) begin
        core_count++;
        field_count_value[sink_field] = core_count;
        field_window[sink_field] = cycle - later(later(chip_done_cycle[sink_field], desc_done_cycle[sink_field]),
                                                 previous_done_cycle);
        previous_done_cycle = cycle;
        fields_checked++;
        sink_field++;
        sink_index = 0;
      end
    end

    if (cycle - progress_cycle > WATCHDOG_CYCLES)
      fail($sformatf("watchdog, no stream transfer for %0d cycles while expecting field %0d symbol %0d",
                     WATCHDOG_CYCLES, sink_field, sink_index));
  end

  // demapper
  always @(negedge clk) begin
    if (!checks_armed) begin
      sym_ready = 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
      sym_ready = 1'b0;
    end else if (stall_percent > 0 && chance(stall_percent)) begin
      stall_left = 10 + random_below(60);
      sym_ready = 1'b0;
    end else begin
      sym_ready = chance(ready_percent);
    end
  end

  // stream rules
  assert property (@(posedge clk) disable iff (!checks_armed)
                   !rst_n |-> !sym_valid && !chip_ready && !desc_ready)
    else fail("ready or sym_valid high while rst_n is asserted");

  assert property (@(posedge clk) disable iff (!checks_armed || !rst_n)
                   sym_valid && !sym_ready |=> sym_valid && $stable(sym_data))
    else fail("sym_data changed or sym_valid fell before the transfer");

  // register port rules
  logic previous_req = 1'b0;
  logic previous_ack = 1'b0;
  int ctrl_settled = 0;
  longint ctrl_edge = 0;
  int access_count = 0;
  bit irq_masked = 1'b0;

  always @(posedge ctrl_clk) begin
    if (checks_armed) begin
      if (!ctrl_rst_n) begin
        assert (!reg_ack) else fail("reg_ack high while ctrl_rst_n is asserted");
        assert (!done_irq) else fail("done_irq high while ctrl_rst_n is asserted");
      end
      assert (!reg_ack || (previous_req && !previous_ack))
        else fail("reg_ack without a pending request");
      assert (!ctrl_rst_n || ctrl_settled < ctrl_release_edges || !previous_req || previous_ack || reg_ack)
        else fail("reg_ack missing in the cycle after the request");
      assert (!ctrl_rst_n || ctrl_settled >= ctrl_release_edges || !reg_ack)
        else fail($sformatf("reg_ack at edge %0d after the ctrl_rst_n release, before the synchronized release",
                            ctrl_settled + 1));
      assert (reg_ack || reg_rdata == '0)
        else fail($sformatf("reg_rdata %08h outside an acknowledge", reg_rdata));
      assert (!irq_masked || !done_irq)
        else fail("done_irq high with IRQ_ENABLE clear");
    end
    ctrl_edge++;
    if (reg_ack)
      access_count++;
    previous_req = reg_req;
    previous_ack = reg_ack;
    ctrl_settled = ctrl_rst_n ? ctrl_settled + 1 : 0;
  end

  // register master, serving one burst at a time with reg_req held high between accesses
  logic [7:0] burst_address [16];
  logic burst_write [16];
  logic [31:0] burst_data [16];
  logic [31:0] burst_value [16];
  int burst_length = 0;
  bit burst_pending = 1'b0;
  bit register_busy = 1'b0;

  initial begin
    forever begin
      @(negedge ctrl_clk);
      if (burst_pending) begin
        for (int i = 0; i < burst_length; i++) begin
          reg_req = 1'b1;
          reg_write = burst_write[i];
          reg_addr = burst_address[i];
          reg_wdata = burst_data[i];
          do
            @(negedge ctrl_clk);
          while (!reg_ack);
          burst_value[i] = reg_rdata;
        end
        reg_req = 1'b0;
        reg_write = 1'(random_word());
        reg_addr = 8'(random_word());
        reg_wdata = random_word();
        burst_pending = 1'b0;
      end
    end
  end

  task automatic register_burst(input int length);
    burst_length = length;
    burst_pending = 1'b1;
    wait (!burst_pending);
  endtask

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] value);
    while (register_busy)
      @(posedge ctrl_clk);
    register_busy = 1'b1;
    burst_write[0] = write;
    burst_address[0] = address;
    burst_data[0] = data;
    register_burst(1);
    value = burst_value[0];
    register_busy = 1'b0;
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] value);
    register_access(1'b0, address, random_word(), value);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected)
      fail($sformatf("%s, register %02h reads %08h, expected %08h", what, address, value, expected));
  endtask

  task automatic ctrl_cycles(input int count);
    repeat (count) @(posedge ctrl_clk);
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // resets and accesses land between clock edges
  task automatic random_phase();
    #(period_ns * (0.1 + 0.8 * real'(random_below(1000)) / 1000.0));
  endtask

  logic [31:0] config_value = CONFIG_RESET;
  logic [31:0] id_value = '0;

  task automatic read_id();
    register_read(ADDRESS_ID, id_value);
    if (id_value[31:8] != 24'h4A4402 || id_value[7:0] == 8'h00)
      fail($sformatf("ID reads %08h", id_value));
  endtask

  // field status
  int largest_field_cycles = 0;

  function automatic void check_field_cycles(input int field, input logic [31:0] last_field);
    longint window;
    int counted;
    window = field_window[field];
    counted = int'(last_field[15:0]);
    if (longint'(counted) > window + 1)
      fail($sformatf("%s: LAST_FIELD counts %0d cycles, only %0d from its last input to its last symbol",
                     field_text(field), counted, window));
    if (!field_exempt[field] && window < 65535 && longint'(counted) + START_SLACK < window)
      fail($sformatf("%s: LAST_FIELD counts %0d cycles, but %0d from its last input to its last symbol",
                     field_text(field), counted, window));
    // with the demapper always ready the count is the schedule's
    if (!field_exempt[field] && stall_percent == 0 && ready_percent == 100 &&
        id_value[7:0] >= 8'd4 && id_value[7:0] <= 8'd6 &&
        32'(counted) != case_meta[field_case[field]][6 + int'(id_value[7:0]) - 4])
      fail($sformatf("%s: LAST_FIELD counts %0d cycles, the schedule gives %0d at %0d lanes",
                     field_text(field), counted, case_meta[field_case[field]][6 + int'(id_value[7:0]) - 4],
                     id_value[7:0]));
    if (counted > largest_field_cycles)
      largest_field_cycles = counted;
  endfunction

  // supervisor: CONFIG between fields while idle, status after each field
  int supervise_first = 0;
  int supervise_last = 0;
  bit supervise_busy = 1'b0;

  initial begin
    logic [31:0] last_field;
    logic [31:0] last_codes;
    int expected_count;
    int tries;
    forever begin
      wait (supervise_busy);
      for (int field = supervise_first; field < supervise_last; field++) begin
        if (!field_config_done[field]) begin
          wait (sink_field == field);
          config_value = field_config[field];
          register_write(ADDRESS_CONFIG, config_value);
          expect_register(ADDRESS_CONFIG, config_value, "CONFIG read-back");

          // the core copy follows within a few control cycles
          ctrl_cycles(32);
          field_config_done[field] = 1'b1;
        end

        wait (sink_field > field);

        // after a core reset wait for the interrupt bit, because the restarted count can repeat the one shown
        if (field_exempt[field]) begin
          tries = 0;
          do begin
            register_read(ADDRESS_IRQ_STATUS, last_field);
            tries++;
            if (tries > 200)
              fail($sformatf("%s: IRQ_STATUS stays 0 after the field", field_text(field)));
          end while (last_field[0] !== 1'b1);
        end

        expected_count = field_count_value[field] % 65536;
        tries = 0;
        do begin
          register_read(ADDRESS_LAST_FIELD, last_field);
          tries++;
          if (tries > 200)
            fail($sformatf("%s: LAST_FIELD count stays %0d, expected %0d", field_text(field),
                           last_field[31:16], expected_count));
          if (int'(last_field[31:16]) == (expected_count + 1) % 65536)
            fail($sformatf("%s: status missed, count already %0d", field_text(field), last_field[31:16]));
        end while (int'(last_field[31:16]) != expected_count);
        register_read(ADDRESS_LAST_CODES, last_codes);
        if (last_codes !== field_codes(field))
          fail($sformatf("%s: LAST_CODES %08h, expected %08h", field_text(field), last_codes, field_codes(field)));
        check_field_cycles(field, last_field);
        $display("%s: %0d symbols exact, LAST_CODES %08h, LAST_FIELD %08h, %0d cycles from last input",
                 field_text(field), field_symbols(field), last_codes, last_field, field_window[field]);
      end
      supervise_busy = 1'b0;
    end
  end

  // chip source
  int chip_first = 0;
  int chip_last = 0;
  bit chip_busy = 1'b0;
  bit abort_inputs = 1'b0;

  // chips follow an early descriptor block after 30 cycles, because a descriptor word waits while chip_ready is high
  // for the same buffer
  longint desc_offer_cycle [MAX_FIELDS];

  function automatic bit chip_gate(input int field);
    if (!field_config_done[field])
      return 1'b0;
    if (field_order[field] != ORDER_FIRST)
      return 1'b1;
    return desc_count[field] == WORDS || (desc_offer_cycle[field] > 0 && cycle - desc_offer_cycle[field] >= 30);
  endfunction

  initial begin
    forever begin
      wait (chip_busy);
      @(negedge clk);
      for (int field = chip_first; field < chip_last && !abort_inputs; field++) begin
        while (!chip_gate(field) && !abort_inputs) begin
          chip_valid = 1'b0;
          @(negedge clk);
        end
        for (int beat = 0; beat < BEATS && !abort_inputs; beat++) begin
          if (chip_gap_percent > 0 && chance(chip_gap_percent)) begin
            chip_valid = 1'b0;
            chip_data = 48'({random_word(), random_word()});
            repeat (1 + random_below(gap_length)) @(negedge clk);
          end
          while (field == hold_beat_field && beat == BEATS - 1 && !abort_inputs) begin
            chip_valid = 1'b0;
            @(negedge clk);
          end
          chip_valid = 1'b1;
          chip_data = case_chips[field_case[field]][beat];
          while (!chip_ready && !abort_inputs)
            @(negedge clk);
          @(negedge clk);
        end
      end
      chip_valid = 1'b0;
      chip_data = 48'({random_word(), random_word()});
      chip_busy = 1'b0;
    end
  end

  // descriptor source
  int desc_first = 0;
  int desc_last = 0;
  bit desc_busy = 1'b0;

  function automatic bit desc_gate(input int field);
    if (!field_config_done[field])
      return 1'b0;
    case (field_order[field])
      ORDER_DURING: return chip_count[field] >= BEATS / 2;
      ORDER_AFTER: return chip_count[field] == BEATS;
      ORDER_LATE: return field + 1 < field_total && chip_count[field + 1] >= 40;
      default: return 1'b1;
    endcase
  endfunction

  initial begin
    forever begin
      wait (desc_busy);
      @(negedge clk);
      for (int field = desc_first; field < desc_last && !abort_inputs; field++) begin
        while (!desc_gate(field) && !abort_inputs) begin
          desc_valid = 1'b0;
          @(negedge clk);
        end
        for (int word = 0; word < WORDS && !abort_inputs; word++) begin
          if (desc_gap_percent > 0 && chance(desc_gap_percent)) begin
            desc_valid = 1'b0;
            desc_data = random_word();
            repeat (1 + random_below(gap_length)) @(negedge clk);
          end
          desc_valid = 1'b1;
          desc_data = case_desc[field_case[field]][word];
          if (word == 0)
            desc_offer_cycle[field] = cycle;
          while (!desc_ready && !abort_inputs)
            @(negedge clk);
          @(negedge clk);
        end
      end
      desc_valid = 1'b0;
      desc_data = random_word();
      desc_busy = 1'b0;
    end
  end

  task automatic start_inputs(input int first, input int last);
    chip_first = first;
    chip_last = last;
    desc_first = first;
    desc_last = last;
    chip_busy = 1'b1;
    desc_busy = 1'b1;
  endtask

  task automatic stop_inputs();
    abort_inputs = 1'b1;
    wait (!chip_busy && !desc_busy);
    abort_inputs = 1'b0;
  endtask

  task automatic supervise(input int first, input int last);
    supervise_first = first;
    supervise_last = last;
    supervise_busy = 1'b1;
    wait (!supervise_busy);
  endtask

  task automatic stream(input int first, input int last);
    start_inputs(first, last);
    supervise(first, last);
    wait (!chip_busy && !desc_busy);
  endtask

  task automatic wait_field_done(input int field);
    wait (sink_field > field);
  endtask

  // resets
  task automatic power_on_reset();
    #1;
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    clk_cycles(12);
    checks_armed = 1'b1;
    random_phase();
    ctrl_rst_n = 1'b1;
    clk_cycles(3);
    random_phase();
    rst_n = 1'b1;
    pointers_known = 1'b1;
    ctrl_cycles(4);
  endtask

  task automatic core_reset_assert(input int restart_field);
    rst_n = 1'b0;
    pointers_known = 1'b0;
    chip_field = restart_field;
    desc_field = restart_field;
    sink_field = restart_field;
    sink_index = 0;
    core_count = 0;
    previous_done_cycle = 0;
    field_exempt[restart_field] = 1'b1;
    $display("core reset asserted, restart at field %0d", restart_field);
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    pointers_known = 1'b1;
  endtask

  task automatic ctrl_reset_pulse();
    random_phase();
    ctrl_rst_n = 1'b0;
    ctrl_cycles(4);
    random_phase();
    ctrl_rst_n = 1'b1;
    config_value = CONFIG_RESET;
    $display("control reset pulsed");
  endtask

  // a read posted during a control reset, which the port assertions hold to the first edge that the released
  // port serves
  task automatic posted_read();
    longint release_edge;
    random_phase();
    ctrl_rst_n = 1'b0;
    ctrl_cycles(2);
    fork
      read_id();
      begin
        ctrl_cycles(3);
        random_phase();
        ctrl_rst_n = 1'b1;
        release_edge = ctrl_edge;
        config_value = CONFIG_RESET;
      end
    join
    $display("read posted during the control reset acknowledged by edge %0d after the release",
             ctrl_edge - release_edge);
  endtask

  task automatic expect_reset_registers(input string what);
    expect_register(ADDRESS_CONFIG, CONFIG_RESET, what);
    expect_register(ADDRESS_LAST_CODES, 32'h0, what);
    expect_register(ADDRESS_LAST_FIELD, 32'h0, what);
    expect_register(ADDRESS_IRQ_STATUS, 32'h0, what);
    expect_register(ADDRESS_IRQ_ENABLE, 32'h0, what);
    expect_irq(1'b0, what);
  endtask

  task automatic expect_irq(input bit level, input string what);
    ctrl_cycles(2);
    if (done_irq !== level)
      fail($sformatf("%s, done_irq %b", what, done_irq));
  endtask

  // plans
  string workload_cases [5] = '{"wl_1_15", "wl_8_8", "wl_15_1", "wl_none", "wl_all"};
  string code_cases [10] = '{"one_code", "full_serving", "full_both", "two_tap", "excluded", "qam_edge", "two_codes",
                             "threshold", "saturate", "excluded_gap"};
  string backpressure_cases [4] = '{"full_both", "one_code", "qam_edge", "saturate"};
  int tear_first [3];
  int tear_second [3];
  int ctrl_tear [4];
  string threshold_cases [18] = '{"thr_432", "thr_433", "thr_8141", "thr_43", "thr_44", "thr_8140", "thr_414",
                                  "thr_434", "thr_0", "thr_8192", "thr_64", "thr_16384", "thr_432", "thr_32768",
                                  "thr_65535", "thr_433", "thr_8141", "thr_43"};
  localparam int TEAR_EDGES = 3;
  localparam int TEAR_STEPS = 4;

  string floor_cases [12] = '{"floor_169", "floor_0", "floor_65535", "floor_167", "floor_2048", "floor_74",
                               "floor_6030", "floor_112", "floor_8192", "floor_168", "floor_16384", "floor_32768"};
  logic [31:0] config_a = {16'd433, 16'd44};
  logic [31:0] config_b = {16'd0, 16'd0};
  int floor_write_first [2];
  int floor_reset_field [9];
  localparam int FLOOR_TEAR_STEPS = 14;
  int floor_tear_field [FLOOR_TEAR_STEPS];

  // The thr cases share one field whose ratios 16 Esig / Eerr are 8140.83 (QPSK), exactly 432 (16QAM) and 43.86
  // (QPSK), so a field at another THR and FLOOR detects the codes of one of them, unless THR is below 44 and FLOOR
  // above 432. Cases with no code or every code detected send the same symbols and differ in LAST_CODES only.
  function automatic logic [2:0] thr_field_codes(input logic [15:0] thr, input logic [15:0] floor_value);
    return {thr <= 16'd43, thr <= 16'd432 && floor_value <= 16'd432, thr <= 16'd8140};
  endfunction

  function automatic string thr_field_case(input logic [15:0] thr, input logic [15:0] floor_value);
    logic [2:0] detected;
    detected = thr_field_codes(thr, floor_value);
    case (detected)
      3'b111: return "thr_0";
      3'b011: return "thr_64";
      3'b001: return "thr_433";
      3'b000: return "thr_8141";
      default: fail($sformatf("plan error: no thr case detects %03b", detected));
    endcase
    return "";
  endfunction

  function automatic int add_thr_field(input logic [31:0] config_word);
    return add_field_at(thr_field_case(config_word[15:0], config_word[31:16]), config_word);
  endfunction

  task automatic plan_run();
    int ignored;
    case (test_name)
      "workload":
        foreach (workload_cases[i])
          ignored = add_field(workload_cases[i]);
      "backpressure":
        foreach (backpressure_cases[i])
          ignored = add_field(backpressure_cases[i]);
      "desc_order": begin
        ignored = add_field("one_code", ORDER_FIRST);
        ignored = add_field("two_tap", ORDER_DURING);
        ignored = add_field("excluded", ORDER_AFTER);
        ignored = add_field("one_code", ORDER_LATE);
        ignored = add_field("qam_edge", ORDER_DURING);
        ignored = add_field("two_codes", ORDER_FIRST);
      end
      "codes":
        foreach (code_cases[i])
          ignored = add_field(code_cases[i], ORDER_FREE, 1'b1);
      "core_reset": begin
        ignored = add_field("one_code");
        ignored = add_field("two_codes");
        ignored = add_field("two_codes");
        ignored = add_field("full_both");
        ignored = add_field("one_code");
        ignored = add_field("excluded");
        for (int i = 0; i < 3; i++) begin
          tear_first[i] = add_field("threshold");
          field_test_config[tear_first[i]] = 1'b1;
          tear_second[i] = add_field("excluded");
          field_test_config[tear_second[i]] = 1'b1;
        end
      end
      "ctrl_reset": begin
        ignored = add_field("one_code");
        ignored = add_field("full_both");
        ignored = add_field("two_codes");
        for (int i = 0; i < 4; i++)
          ctrl_tear[i] = add_field((i % 2 == 1) ? "excluded" : "one_code");
        ignored = add_field("two_codes");
      end
      "thresholds":
        foreach (threshold_cases[i])
          ignored = add_field(threshold_cases[i]);
      "test_mode":
        if (test_fields) begin
          ignored = add_field("thr_433");
          ignored = add_field("excluded");
          ignored = add_field("thr_64", ORDER_FREE, 1'b1);
          ignored = add_field("two_codes");
          ignored = add_field("two_codes");
          ignored = add_field("thr_8140");
        end
      "config_tear": begin
        ignored = add_field("thr_433");
        for (int i = 0; i < TEAR_EDGES * TEAR_STEPS; i++)
          field_test_config[add_field("thr_433")] = 1'b1;
      end
      "floors": begin
        foreach (floor_cases[i])
          ignored = add_field(floor_cases[i]);

        // FLOOR equal to the ratio of code 1 and just above it, THR above FLOOR, and FLOOR below THR
        ignored = add_thr_field({16'd432, 16'd64});
        ignored = add_thr_field({16'd433, 16'd64});
        ignored = add_thr_field({16'd432, 16'd433});
        ignored = add_thr_field({16'd0, 16'd44});

        // written during the first field of each pair: every other mix of the two words detects other codes
        floor_write_first[0] = add_thr_field({16'd433, 16'd8141});
        field_test_config[floor_write_first[0]] = 1'b1;
        field_test_config[add_thr_field({16'd0, 16'd64})] = 1'b1;
        floor_write_first[1] = add_field("floor_169");
        field_test_config[floor_write_first[1]] = 1'b1;
        field_test_config[add_field("floor_167")] = 1'b1;

        // resets around CONFIG A, which detects code 0 only, B, which detects every code, and the reset value,
        // which detects codes 0 and 1
        floor_reset_field[0] = add_thr_field(config_a);
        floor_reset_field[1] = add_thr_field(config_b);
        floor_reset_field[2] = add_thr_field(CONFIG_RESET);
        floor_reset_field[3] = add_thr_field(config_a);
        floor_reset_field[4] = add_thr_field(config_a);
        floor_reset_field[5] = add_thr_field(CONFIG_RESET);
        floor_reset_field[6] = add_thr_field(config_a);
        floor_reset_field[7] = add_thr_field(config_a);
        floor_reset_field[8] = add_thr_field(config_b);
        foreach (floor_reset_field[i])
          field_test_config[floor_reset_field[i]] = i != 0 && i != 3 && i != 6;

        // A and B written in turn as a field is about to start: either word is right, a mix detects other codes
        for (int i = 0; i < FLOOR_TEAR_STEPS; i++) begin
          floor_tear_field[i] = add_thr_field((i % 2 == 0) ? config_a : config_b);
          field_test_config[floor_tear_field[i]] = 1'b1;
          field_has_alternative[floor_tear_field[i]] = 1'b1;
          field_alternative_config[floor_tear_field[i]] = (i % 2 == 0) ? config_b : config_a;
        end
      end
      "registers": begin
        ignored = add_field("full_serving");
        ignored = add_field("two_codes");
        ignored = add_field("wl_8_8");
        field_test_config[add_field("threshold")] = 1'b1;
      end
      default:
        fail({"unknown test ", test_name});
    endcase
  endtask

  // runs
  task automatic run_workload();
    stream(0, field_total);
    $display("FIGURE field_cycles %0d", largest_field_cycles);
    $display("FIGURE lanes %0d", id_value[7:0]);
  endtask

  task automatic run_backpressure();
    chip_gap_percent = 30;
    desc_gap_percent = 40;
    gap_length = 7;
    ready_percent = 55;
    stall_percent = 1;
    stream(0, field_total);
  endtask

  task automatic run_desc_order();
    ready_percent = 80;
    stream(0, field_total);
  endtask

  task automatic run_codes();
    stream(0, field_total);
  endtask

  task automatic run_core_reset();
    logic [31:0] old_field;
    logic [31:0] old_codes;
    logic [31:0] last_field;
    logic [31:0] last_codes;
    logic [31:0] status;

    stream(0, 1);

    // during the chips of field 1, restart with field 2
    start_inputs(1, 2);
    while (chip_count[1] < 100)
      @(posedge clk);
    random_phase();
    core_reset_assert(2);
    clk_cycles(3);
    stop_inputs();
    clk_cycles(4);
    random_phase();
    core_reset_release();
    expect_register(ADDRESS_CONFIG, config_value, "access in the first cycle after the core reset");
    register_write(ADDRESS_IRQ_STATUS, 32'h1);
    stream(2, 3);
    $display("first symbol after the core reset carried the first-symbol mark");

    // during the symbols of field 3 with field 4 queued, restart with field 5
    ready_percent = 50;
    start_inputs(3, 5);
    while (!(sink_field == 3 && sink_index >= 10))
      @(posedge clk);
    if (chip_field < 5 || desc_field < 5)
      fail("field 4 not queued when the core reset was due");
    random_phase();
    core_reset_assert(5);
    clk_cycles(3);
    stop_inputs();
    ready_percent = 100;
    clk_cycles(4);
    random_phase();
    core_reset_release();
    register_read(ADDRESS_LAST_FIELD, last_field);
    if (last_field[31:16] != 16'd1)
      fail($sformatf("LAST_FIELD %08h after a core reset, field count 1 expected", last_field));
    register_write(ADDRESS_IRQ_STATUS, 32'h1);
    stream(5, 6);

    // close to a configuration transfer and then to a status transfer
    for (int i = 0; i < 3; i++) begin
      register_write(ADDRESS_CONFIG, 32'h0000_0000);
      ctrl_cycles(32);
      config_value = field_config[tear_first[i]];
      register_write(ADDRESS_CONFIG, config_value);
      clk_cycles(1 + 2 * i);
      random_phase();
      core_reset_assert(tear_first[i]);
      clk_cycles(3);
      random_phase();
      core_reset_release();
      expect_register(ADDRESS_CONFIG, config_value, "access in the first cycle after the core reset");
      register_write(ADDRESS_IRQ_STATUS, 32'h1);
      stream(tear_first[i], tear_first[i] + 1);

      config_value = field_config[tear_second[i]];
      register_write(ADDRESS_CONFIG, config_value);
      ctrl_cycles(32);
      register_write(ADDRESS_IRQ_STATUS, 32'h1);
      register_read(ADDRESS_LAST_FIELD, old_field);
      register_read(ADDRESS_LAST_CODES, old_codes);
      start_inputs(tear_second[i], tear_second[i] + 1);
      wait_field_done(tear_second[i]);
      clk_cycles(i);
      random_phase();
      core_reset_assert(tear_second[i] + 1);
      clk_cycles(3);
      random_phase();
      core_reset_release();
      expect_register(ADDRESS_ID, id_value, "access in the first cycle after the core reset");
      ctrl_cycles(64);
      register_read(ADDRESS_LAST_FIELD, last_field);
      register_read(ADDRESS_LAST_CODES, last_codes);
      register_read(ADDRESS_IRQ_STATUS, status);
      if (last_field == old_field && last_codes == old_codes && status == 32'h0)
        $display("%s: status dropped by the core reset", field_text(tear_second[i]));
      else if (last_field[31:16] == 16'd2 && last_codes == field_codes(tear_second[i]) && status == 32'h1) begin
        check_field_cycles(tear_second[i], last_field);
        $display("%s: status delivered before the core reset", field_text(tear_second[i]));
      end else
        fail($sformatf("%s: torn status, LAST_FIELD %08h LAST_CODES %08h IRQ_STATUS %08h, before %08h %08h",
                       field_text(tear_second[i]), last_field, last_codes, status, old_field, old_codes));
    end
  endtask

  task automatic run_ctrl_reset();
    logic [31:0] last_field;
    logic [31:0] last_codes;
    logic [31:0] status;

    register_write(ADDRESS_IRQ_ENABLE, 32'h1);
    stream(0, 1);
    expect_irq(1'b1, "after a field with IRQ_ENABLE set");

    // in mid-traffic, with field 1 running and field 2 queued
    start_inputs(1, 3);
    while (chip_field < 3 || desc_field < 3)
      @(posedge clk);
    clk_cycles(200);
    if (sink_field != 1 || sink_index != 0)
      fail("field 1 sent symbols before the control reset was due");
    register_write(ADDRESS_CONFIG, 32'h0000_1234);

    posted_read();
    expect_reset_registers("after the control reset");
    ctrl_reset_pulse();
    read_id();
    expect_reset_registers("after the control reset");
    irq_masked = 1'b1;
    supervise(1, 3);
    expect_register(ADDRESS_IRQ_STATUS, 32'h1, "after a field with IRQ_ENABLE reset");
    irq_masked = 1'b0;

    // close to a status transfer
    for (int i = 0; i < 4; i++) begin
      start_inputs(ctrl_tear[i], ctrl_tear[i] + 1);
      wait_field_done(ctrl_tear[i]);
      @(posedge ctrl_clk);
      ctrl_cycles(i);
      ctrl_reset_pulse();
      expect_register(ADDRESS_IRQ_ENABLE, 32'h0, "access in the first cycle after the control reset");
      ctrl_cycles(64);
      register_read(ADDRESS_LAST_FIELD, last_field);
      register_read(ADDRESS_LAST_CODES, last_codes);
      register_read(ADDRESS_IRQ_STATUS, status);
      if (last_field == 32'h0 && last_codes == 32'h0 && status == 32'h0)
        $display("%s: status lost in the control reset", field_text(ctrl_tear[i]));
      else if (int'(last_field[31:16]) == field_count_value[ctrl_tear[i]] && last_codes == field_codes(ctrl_tear[i]) &&
               status == 32'h1) begin
        check_field_cycles(ctrl_tear[i], last_field);
        $display("%s: status delivered after the control reset", field_text(ctrl_tear[i]));
      end else
        fail($sformatf("%s: torn status, LAST_FIELD %08h LAST_CODES %08h IRQ_STATUS %08h",
                       field_text(ctrl_tear[i]), last_field, last_codes, status));
    end

    // the status path still works
    stream(ctrl_tear[3] + 1, ctrl_tear[3] + 2);
  endtask

  task automatic run_thresholds();
    stream(0, field_total);
  endtask

  // test_mode with scan_en low: both resets skip their synchronizers
  task automatic run_test_mode();
    expect_reset_registers("after power-on reset in test mode");
    register_write(ADDRESS_CONFIG, 32'h0000_1234);
    register_write(ADDRESS_IRQ_ENABLE, 32'h1);
    expect_register(ADDRESS_CONFIG, 32'h0000_1234, "CONFIG in test mode");
    expect_register(ADDRESS_IRQ_ENABLE, 32'h1, "IRQ_ENABLE in test mode");
    posted_read();
    expect_reset_registers("after a control reset in test mode");

    // a core reset leaves the register port alone
    random_phase();
    core_reset_assert(0);
    clk_cycles(3);
    random_phase();
    core_reset_release();
    expect_register(ADDRESS_ID, id_value, "access in the first cycle after a core reset in test mode");
    clk_cycles(20);
    if (!test_fields)
      return;

    // +fields=1 adds fields, which come out wrong because test_mode also holds on the clock gate that shifts
    // the builder's tap registers
    stream(0, 2);
    posted_read();
    expect_reset_registers("after a control reset in test mode");
    stream(2, 4);

    // during the chips of field 4, restart with field 5
    start_inputs(4, 6);
    while (chip_count[4] < 100)
      @(posedge clk);
    random_phase();
    core_reset_assert(5);
    clk_cycles(3);
    stop_inputs();
    clk_cycles(4);
    random_phase();
    core_reset_release();
    expect_register(ADDRESS_CONFIG, config_value, "access in the first cycle after a core reset in test mode");
    register_write(ADDRESS_IRQ_STATUS, 32'h1);
    stream(5, 6);
  endtask

  // control resets around the first configuration transfer after an earlier control reset, with a field
  // starting during each. CONFIG is written again after every release, before the sender's hold-off ends, so no
  // transfer carries the reset value and every field must run at the threshold written.
  task automatic run_config_tear();
    int field;
    longint release_edge;
    stream(0, 1);
    field = 1;
    for (int offset = 0; offset < TEAR_EDGES; offset++) begin
      for (int step = 0; step < TEAR_STEPS; step++) begin
        hold_beat_field = field;
        start_inputs(field, field + 1);
        wait (chip_count[field] == BEATS - 1 && desc_count[field] == WORDS && sink_field == field);
        ctrl_reset_pulse();
        release_edge = ctrl_edge;
        config_value = field_config[field];
        register_write(ADDRESS_CONFIG, config_value);

        // the first transfer starts after two synchronizer edges and the 16-cycle hold-off
        wait (ctrl_edge == release_edge + 18 + offset);
        #(2.0 + 4.0 * step);
        ctrl_rst_n = 1'b0;
        ctrl_cycles(2);
        hold_beat_field = -1;
        ctrl_cycles(6);
        if (sink_field != field || chip_count[field] != BEATS)
          fail($sformatf("last chip beat of %s not accepted while ctrl_rst_n was asserted", field_text(field)));
        random_phase();
        ctrl_rst_n = 1'b1;
        register_write(ADDRESS_CONFIG, config_value);
        supervise(field, field + 1);
        wait (!chip_busy && !desc_busy);
        field++;
      end
    end
  endtask

  // fields at several floors, then a write during a field, which applies from the next field on
  task automatic run_floors();
    int first;
    foreach (floor_write_first[i])
      if (field_codes(floor_write_first[i]) == field_codes(floor_write_first[i] + 1))
        fail($sformatf("plan error: %s and %s detect the same codes", field_text(floor_write_first[i]),
                       field_text(floor_write_first[i] + 1)));
    stream(0, floor_write_first[0]);
    for (int i = 0; i < 2; i++) begin
      first = floor_write_first[i];
      config_value = field_config[first];
      register_write(ADDRESS_CONFIG, config_value);
      ctrl_cycles(32);

      start_inputs(first, first + 2);
      while (chip_field < first + 2 || desc_field < first + 2)
        @(posedge clk);
      config_value = field_config[first + 1];
      register_write(ADDRESS_CONFIG, config_value);
      expect_register(ADDRESS_CONFIG, config_value, "CONFIG written during a field");
      ctrl_cycles(32);
      if (sink_field != first)
        fail($sformatf("%s ended before the write during it could reach the core", field_text(first)));
      supervise(first, first + 2);
      wait (!chip_busy && !desc_busy);
    end
  endtask

  // A field started during a control reset, or before the first transfer after it, runs at the copy that the core
  // holds. The last chip beat is held back until the field may start.
  task automatic hold_last_beat(input int field);
    hold_beat_field = field;
    start_inputs(field, field + 1);
    wait (chip_count[field] == BEATS - 1 && desc_count[field] == WORDS && sink_field == field);
  endtask

  task automatic run_floor_resets();
    int field;
    longint release_edge;
    stream(floor_reset_field[0], floor_reset_field[0] + 1);

    // core reset alone, CONFIG written in the first cycle after it
    field = floor_reset_field[1];
    random_phase();
    core_reset_assert(field);
    clk_cycles(3);
    expect_register(ADDRESS_CONFIG, config_a, "CONFIG during a core reset");
    random_phase();
    core_reset_release();
    config_value = config_b;
    register_write(ADDRESS_CONFIG, config_value);
    expect_register(ADDRESS_CONFIG, config_value, "CONFIG written in the first cycle after a core reset");
    register_write(ADDRESS_IRQ_STATUS, 32'h1);
    stream(field, field + 1);

    // core reset inside a control reset: with no transfer the core copy stays invalid, and the release sends the
    // reset value
    field = floor_reset_field[2];
    random_phase();
    ctrl_rst_n = 1'b0;
    ctrl_cycles(2);
    random_phase();
    core_reset_assert(field);
    clk_cycles(3);
    random_phase();
    core_reset_release();
    start_inputs(field, field + 1);
    wait (!chip_busy && !desc_busy);
    for (int i = 0; i < 4000 && !sym_valid; i++)
      @(posedge clk);
    if (sym_valid || sink_field != field || sink_index != 0)
      fail($sformatf("%s started after a core reset with no configuration transfer", field_text(field)));
    random_phase();
    ctrl_rst_n = 1'b1;
    config_value = CONFIG_RESET;
    expect_register(ADDRESS_CONFIG, CONFIG_RESET, "CONFIG after a control reset");
    supervise(field, field + 1);

    // control reset alone: CONFIG returns to its reset value, and the core keeps its copy until that value arrives
    stream(floor_reset_field[3], floor_reset_field[3] + 1);
    field = floor_reset_field[4];
    hold_last_beat(field);
    random_phase();
    ctrl_rst_n = 1'b0;
    ctrl_cycles(2);
    hold_beat_field = -1;
    ctrl_cycles(6);
    if (chip_count[field] != BEATS)
      fail($sformatf("last chip beat of %s not accepted while ctrl_rst_n was asserted", field_text(field)));
    random_phase();
    ctrl_rst_n = 1'b1;
    config_value = CONFIG_RESET;
    expect_register(ADDRESS_CONFIG, CONFIG_RESET, "CONFIG after a control reset");
    supervise(field, field + 1);
    wait (!chip_busy && !desc_busy);
    stream(field + 1, field + 2);

    // control reset alone, CONFIG written in the first cycle after it: the field that starts at once keeps the
    // core copy, and the first transfer carries the value written, never the reset value
    stream(floor_reset_field[6], floor_reset_field[6] + 1);
    field = floor_reset_field[7];
    hold_last_beat(field);
    random_phase();
    ctrl_rst_n = 1'b0;
    ctrl_cycles(2);
    config_value = config_b;
    fork
      register_write(ADDRESS_CONFIG, config_value);
      begin
        ctrl_cycles(3);
        random_phase();
        ctrl_rst_n = 1'b1;
        release_edge = ctrl_edge;
      end
    join
    hold_beat_field = -1;
    $display("CONFIG write posted during the control reset acknowledged by edge %0d after the release",
             ctrl_edge - release_edge);
    expect_register(ADDRESS_CONFIG, config_value, "CONFIG written in the first cycle after a control reset");
    supervise(field, field + 1);
    wait (!chip_busy && !desc_busy);
    stream(field + 1, field + 2);
    expect_register(ADDRESS_CONFIG, config_value, "CONFIG after the fields");
  endtask

  // the last chip beat follows the write a little later each time, across the first transfer of the new word
  task automatic run_floor_tear();
    int field;
    int written;
    int new_word = 0;
    for (int i = 0; i < FLOOR_TEAR_STEPS; i++) begin
      field = floor_tear_field[i];
      written = field_case[field];
      hold_last_beat(field);
      config_value = field_config[field];
      register_write(ADDRESS_CONFIG, config_value);
      clk_cycles(2 * i);
      random_phase();
      hold_beat_field = -1;
      supervise(field, field + 1);
      wait (!chip_busy && !desc_busy);
      if (field_case[field] == written)
        new_word++;
      $display("%s released %0d cycles after the write, ran at the word %0s", field_text(field), 2 * i,
               (field_case[field] == written) ? "just written" : "before");
    end
    $display("%0d of %0d fields started at the word just written, the others at the one before", new_word,
             FLOOR_TEAR_STEPS);
    if (new_word == 0 || new_word == FLOOR_TEAR_STEPS)
      fail("plan error: the fields never started before the transfer of the word just written, or never after");
  endtask

  logic [7:0] unmapped [8] = '{8'h18, 8'h1C, 8'h20, 8'h3C, 8'h40, 8'h80, 8'hC4, 8'hFC};

  task automatic run_registers();
    expect_reset_registers("after power-on reset");

    // unmapped and read-only addresses
    foreach (unmapped[i]) begin
      expect_register(unmapped[i], 32'h0, "unmapped address");
      expect_register(unmapped[i] | 8'h3, 32'h0, "unmapped address");
      register_write(unmapped[i], 32'hFFFF_FFFF);
    end
    register_write(ADDRESS_ID, 32'h1234_5678);
    register_write(ADDRESS_LAST_CODES, 32'hFFFF_FFFF);
    register_write(ADDRESS_LAST_FIELD, 32'hFFFF_FFFF);
    register_write(ADDRESS_IRQ_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDRESS_ID, id_value, "ID after writes");
    expect_reset_registers("after writes to read-only and unmapped addresses");

    // field widths and reg_addr[1:0]
    register_write(ADDRESS_CONFIG, 32'hFFFF_FFFF);
    expect_register(ADDRESS_CONFIG, 32'hFFFF_FFFF, "CONFIG all bits");
    register_write(ADDRESS_CONFIG | 8'h3, 32'h0001_2345);
    expect_register(ADDRESS_CONFIG | 8'h1, 32'h0001_2345, "CONFIG through reg_addr[1:0]");
    register_write(ADDRESS_CONFIG, 32'h5A5A_A5A5);
    expect_register(ADDRESS_CONFIG, 32'h5A5A_A5A5, "CONFIG alternate bits");
    register_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFE);
    expect_register(ADDRESS_IRQ_ENABLE, 32'h0, "IRQ_ENABLE bit 0 only");
    register_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(ADDRESS_IRQ_ENABLE, 32'h1, "IRQ_ENABLE bit 0 only");
    register_write(ADDRESS_CONFIG, CONFIG_RESET);
    ctrl_cycles(32);

    // back-to-back accesses while field 0 runs
    start_inputs(0, 1);
    while (chip_field < 1 || desc_field < 1)
      @(posedge clk);
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 6; i++) begin
        burst_address[i] = 8'(4 * i);
        burst_write[i] = 1'b0;
        burst_data[i] = random_word();
      end
      burst_address[6] = ADDRESS_CONFIG;
      burst_write[6] = 1'b1;
      burst_data[6] = 32'hABCD_1234;
      burst_address[7] = ADDRESS_CONFIG;
      burst_write[7] = 1'b0;
      burst_address[8] = 8'h24;
      burst_write[8] = 1'b0;
      burst_address[9] = ADDRESS_CONFIG;
      burst_write[9] = 1'b1;
      burst_data[9] = config_value;
      burst_address[10] = ADDRESS_CONFIG;
      burst_write[10] = 1'b0;
      register_burst(11);
      if (burst_value[0] != id_value || burst_value[1] != config_value || burst_value[2] != 32'h0 ||
          burst_value[3] != 32'h0 || burst_value[4] != 32'h0 || burst_value[5] != 32'h1)
        fail($sformatf("registers during a field: %08h %08h %08h %08h %08h %08h", burst_value[0],
                       burst_value[1], burst_value[2], burst_value[3], burst_value[4], burst_value[5]));
      if (burst_value[7] != 32'hABCD_1234 || burst_value[8] != 32'h0 || burst_value[10] != config_value)
        fail($sformatf("CONFIG written during a field reads %08h, unmapped %08h, restored %08h",
                       burst_value[7], burst_value[8], burst_value[10]));
      ctrl_cycles(40);
    end
    if (sink_field != 0 || sink_index != 0)
      fail("field 0 sent symbols before the register accesses were done");
    supervise(0, 1);

    // interrupt set, masked and cleared
    expect_register(ADDRESS_IRQ_STATUS, 32'h1, "IRQ_STATUS after a field");
    expect_irq(1'b1, "IRQ_STATUS and IRQ_ENABLE set");
    register_write(ADDRESS_IRQ_ENABLE, 32'h0);
    expect_irq(1'b0, "IRQ_ENABLE cleared");
    expect_register(ADDRESS_IRQ_STATUS, 32'h1, "IRQ_STATUS with IRQ_ENABLE clear");
    register_write(ADDRESS_IRQ_ENABLE, 32'h1);
    expect_irq(1'b1, "IRQ_ENABLE set again");
    register_write(ADDRESS_IRQ_STATUS, 32'h0);
    expect_register(ADDRESS_IRQ_STATUS, 32'h1, "IRQ_STATUS after writing 0");
    register_write(ADDRESS_IRQ_STATUS, 32'h1);
    expect_register(ADDRESS_IRQ_STATUS, 32'h0, "IRQ_STATUS after writing 1");
    expect_irq(1'b0, "IRQ_STATUS cleared");

    // a field with the interrupt disabled
    register_write(ADDRESS_IRQ_ENABLE, 32'h0);
    expect_irq(1'b0, "IRQ_ENABLE clear");
    irq_masked = 1'b1;
    stream(1, 2);
    expect_register(ADDRESS_IRQ_STATUS, 32'h1, "IRQ_STATUS after a field with the interrupt disabled");
    ctrl_cycles(4);
    irq_masked = 1'b0;

    // THR written while field 2 runs and field 3 waits applies to field 3 only
    start_inputs(2, 4);
    while (chip_field < 4 || desc_field < 4)
      @(posedge clk);
    if (sink_field != 2 || sink_index != 0)
      fail("field 2 sent symbols before CONFIG was written");
    config_value = field_config[3];
    register_write(ADDRESS_CONFIG, config_value);
    supervise(2, 4);
  endtask

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("clk period %0.3f ns", period_ns);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("fields=%d", test_fields))
      $display("fields in test mode: %0d", test_fields);
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;

    plan_run();
    load_plan();
    if (test_name == "test_mode") begin
      test_mode = 1'b1;
      core_release_edges = 1;
      ctrl_release_edges = 1;
    end

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(ctrl_phase_ns);
        forever #(ctrl_period_ns / 2.0) ctrl_clk = ~ctrl_clk;
      end
    join_none

    power_on_reset();
    read_id();
    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "desc_order": run_desc_order();
      "core_reset": run_core_reset();
      "ctrl_reset": run_ctrl_reset();
      "registers": run_registers();
      "codes": run_codes();
      "thresholds": run_thresholds();
      "test_mode": run_test_mode();
      "config_tear": run_config_tear();
      "floors": begin
        run_floors();
        run_floor_resets();
        run_floor_tear();
      end
      default: fail({"unknown test ", test_name});
    endcase

    // no stray symbol after the last field
    clk_cycles(500);
    $display("%0d fields, %0d symbols checked, %0d register accesses", fields_checked, symbols_checked,
             access_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule

