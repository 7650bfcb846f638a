--- a/tb/jd_tb.sv
+++ b/tb/jd_tb.sv
@@ -248,6 +248,7 @@
   bit field_config_given [MAX_FIELDS];
   logic [31:0] field_alternative_config [MAX_FIELDS];
   bit field_has_alternative [MAX_FIELDS];
+  int overrun_first_field = 0;
   int field_alternative [MAX_FIELDS];
   int field_total = 0;
 
@@ -275,6 +276,9 @@
     string alternative;
     in_force = CONFIG_RESET;
     for (int field = 0; field < field_total; field++) begin
+      // the overrun checks start from a control reset
+      if (field > 0 && field == overrun_first_field)
+        in_force = CONFIG_RESET;
       if (find_case(field_name[field]) < 0)
         load_case(field_name[field]);
       field_case[field] = find_case(field_name[field]);
@@ -491,6 +495,21 @@
   int access_count = 0;
   bit irq_masked = 1'b0;
 
+  // interrupt bits as seen through the port: IRQ_ENABLE as written, IRQ_STATUS as last read and cleared since,
+  // and exactly known while no field status can arrive
+  localparam int IRQ_HISTORY = 1024;
+  bit irq_level [IRQ_HISTORY];
+  logic [1:0] enable_model = 2'b00;
+  logic [1:0] status_model = 2'b00;
+  logic [1:0] status_low = 2'b00;
+  bit status_quiet = 1'b0;
+  bit access_write = 1'b0;
+  logic [5:0] access_word = '0;
+  logic [31:0] access_data = '0;
+  logic access_irq = 1'b0;
+  longint status_write_edge = 0;
+  longint status_read_edge = 0;
+
   always @(posedge ctrl_clk) begin
     if (checks_armed) begin
       if (!ctrl_rst_n) begin
@@ -509,6 +528,50 @@
       assert (!irq_masked || !done_irq)
         else fail("done_irq high with IRQ_ENABLE clear");
     end
+
+    // done_irq against the interrupt bits
+    irq_level[ctrl_edge % IRQ_HISTORY] = done_irq;
+    if (!ctrl_rst_n) begin
+      enable_model = 2'b00;
+      status_model = 2'b00;
+      status_low = 2'b00;
+    end else if (reg_ack) begin
+      if (access_write && access_word == ADDRESS_IRQ_ENABLE[7:2])
+        enable_model = access_data[1:0];
+      if (access_write && access_word == ADDRESS_IRQ_STATUS[7:2]) begin
+        status_model &= ~access_data[1:0];
+        status_low &= ~access_data[1:0];
+        status_write_edge = ctrl_edge;
+      end
+      if (checks_armed && !access_write && access_word == ADDRESS_IRQ_ENABLE[7:2] && reg_rdata !== {30'd0, enable_model})
+        fail($sformatf("IRQ_ENABLE reads %08h, written %0d", reg_rdata, enable_model));
+      if (checks_armed && !access_write && access_word == ADDRESS_IRQ_STATUS[7:2]) begin
+        if (reg_rdata[31:2] !== 30'd0)
+          fail($sformatf("IRQ_STATUS reads %08h, bits 31:2 set", reg_rdata));
+        if (access_irq !== |(reg_rdata[1:0] & enable_model))
+          fail($sformatf("done_irq %b in the cycle that IRQ_STATUS read %08h with IRQ_ENABLE %0d", access_irq,
+                         reg_rdata, enable_model));
+        if (status_quiet && reg_rdata[1:0] !== status_model)
+          fail($sformatf("IRQ_STATUS reads %08h with no field status due, %0d expected", reg_rdata, status_model));
+        status_model = reg_rdata[1:0];
+        status_low = reg_rdata[1:0];
+        status_read_edge = ctrl_edge;
+      end
+    end
+    if (checks_armed && ctrl_rst_n) begin
+      if (done_irq && enable_model == 2'b00)
+        fail("done_irq high with IRQ_ENABLE 0");
+      if (!done_irq && |(status_low & enable_model))
+        fail($sformatf("done_irq low with IRQ_STATUS bits %0d set and IRQ_ENABLE %0d", status_low, enable_model));
+      if (status_quiet && done_irq !== |(status_model & enable_model))
+        fail($sformatf("done_irq %b with IRQ_STATUS %0d and IRQ_ENABLE %0d", done_irq, status_model, enable_model));
+    end
+    if (reg_req && !reg_ack) begin
+      access_write = reg_write;
+      access_word = reg_addr[7:2];
+      access_data = reg_wdata;
+      access_irq = done_irq;
+    end
     ctrl_edge++;
     if (reg_ack)
       access_count++;
@@ -602,7 +665,7 @@
 
   task automatic read_id();
     register_read(ADDRESS_ID, id_value);
-    if (id_value[31:8] != 24'h4A4402 || id_value[7:0] == 8'h00)
+    if (id_value[31:8] != 24'h4A4403 || id_value[7:0] == 8'h00)
       fail($sformatf("ID reads %08h", id_value));
   endtask
 
@@ -986,6 +1049,11 @@
         for (int i = 0; i < 4; i++)
           ctrl_tear[i] = add_field((i % 2 == 1) ? "excluded" : "one_code");
         ignored = add_field("two_codes");
+
+        // resets with the overrun set, from revision 3
+        overrun_first_field = field_total;
+        for (int i = 0; i < 32; i++)
+          ignored = add_field((i % 2 == 0) ? "one_code" : "excluded");
       end
       "thresholds":
         foreach (threshold_cases[i])
@@ -1049,6 +1117,11 @@
         ignored = add_field("two_codes");
         ignored = add_field("wl_8_8");
         field_test_config[add_field("threshold")] = 1'b1;
+
+        // the overrun checks of revision 3 take the rest
+        overrun_first_field = field_total;
+        for (int i = 0; field_total < MAX_FIELDS; i++)
+          ignored = add_field((i % 2 == 0) ? "one_code" : "two_tap");
       end
       default:
         fail({"unknown test ", test_name});
@@ -1197,7 +1270,7 @@
     expect_reset_registers("after the control reset");
     irq_masked = 1'b1;
     supervise(1, 3);
-    expect_register(ADDRESS_IRQ_STATUS, 32'h1, "after a field with IRQ_ENABLE reset");
+    expect_register(ADDRESS_IRQ_STATUS, 32'h3, "after two fields with IRQ_ENABLE reset");
     irq_masked = 1'b0;
 
     // close to a status transfer
@@ -1490,9 +1563,9 @@
     register_write(ADDRESS_CONFIG, 32'h5A5A_A5A5);
     expect_register(ADDRESS_CONFIG, 32'h5A5A_A5A5, "CONFIG alternate bits");
     register_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFE);
-    expect_register(ADDRESS_IRQ_ENABLE, 32'h0, "IRQ_ENABLE bit 0 only");
+    expect_register(ADDRESS_IRQ_ENABLE, 32'h2, "IRQ_ENABLE bits 1:0 only");
     register_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF);
-    expect_register(ADDRESS_IRQ_ENABLE, 32'h1, "IRQ_ENABLE bit 0 only");
+    expect_register(ADDRESS_IRQ_ENABLE, 32'h3, "IRQ_ENABLE bits 1:0 only");
     register_write(ADDRESS_CONFIG, CONFIG_RESET);
     ctrl_cycles(32);
 
@@ -1520,7 +1593,7 @@
       burst_write[10] = 1'b0;
       register_burst(11);
       if (burst_value[0] != id_value || burst_value[1] != config_value || burst_value[2] != 32'h0 ||
-          burst_value[3] != 32'h0 || burst_value[4] != 32'h0 || burst_value[5] != 32'h1)
+          burst_value[3] != 32'h0 || burst_value[4] != 32'h0 || burst_value[5] != 32'h3)
         fail($sformatf("registers during a field: %08h %08h %08h %08h %08h %08h", burst_value[0],
                        burst_value[1], burst_value[2], burst_value[3], burst_value[4], burst_value[5]));
       if (burst_value[7] != 32'hABCD_1234 || burst_value[8] != 32'h0 || burst_value[10] != config_value)
@@ -1566,6 +1639,333 @@
     supervise(2, 4);
   endtask
 
+  // overrun: one field at a time, with the register port idle while its status may arrive
+  int next_field = 0;
+  longint last_symbol_edge = 0;
+
+  task automatic field_to_last_symbol(output int field);
+    field = next_field;
+    next_field++;
+    if (field >= field_total)
+      fail("plan error: more fields needed than planned");
+    status_quiet = 1'b0;
+    start_inputs(field, field + 1);
+    wait (sink_field > field);
+    last_symbol_edge = ctrl_edge;
+  endtask
+
+  task automatic await_status(input int field);
+    logic [31:0] last_field;
+    logic [31:0] last_codes;
+    int tries;
+    // after a core reset the count starts again, so the codes tell a field from the one before
+    tries = 0;
+    do begin
+      register_read(ADDRESS_LAST_FIELD, last_field);
+      register_read(ADDRESS_LAST_CODES, last_codes);
+      tries++;
+      if (tries > 200)
+        fail($sformatf("%s: LAST_FIELD count stays %0d and LAST_CODES %08h, expected %0d and %08h",
+                       field_text(field), last_field[31:16], last_codes, field_count_value[field] % 65536,
+                       field_codes(field)));
+    end while (int'(last_field[31:16]) != field_count_value[field] % 65536 || last_codes !== field_codes(field));
+    check_field_cycles(field, last_field);
+    wait (!chip_busy && !desc_busy);
+  endtask
+
+  // the port monitor takes an acknowledge at the control edge after the access returns
+  task automatic monitor_sync();
+    @(posedge ctrl_clk);
+    #0.1;
+  endtask
+
+  task automatic expect_status(input logic [1:0] expected, input string what);
+    expect_register(ADDRESS_IRQ_STATUS, {30'd0, expected}, what);
+    monitor_sync();
+    status_quiet = 1'b1;
+  endtask
+
+  // a field whose status arrives with no write near it
+  task automatic plain_field(input string what);
+    int field;
+    logic [1:0] previous;
+    if (!status_quiet)
+      fail("plan error: IRQ_STATUS not known before a field");
+    previous = status_model;
+    field_to_last_symbol(field);
+    await_status(field);
+    expect_status({previous[1] | previous[0], 1'b1}, $sformatf("%s, %s after IRQ_STATUS %0d", what, field_text(field),
+                                                            previous));
+  endtask
+
+  task automatic write_status(input logic [31:0] data, input logic [1:0] expected, input string what);
+    register_write(ADDRESS_IRQ_STATUS, data);
+    expect_status(expected, what);
+  endtask
+
+  task automatic write_enable(input logic [31:0] data, input bit level, input string what);
+    register_write(ADDRESS_IRQ_ENABLE, data);
+    expect_register(ADDRESS_IRQ_ENABLE, {30'd0, data[1:0]}, what);
+    expect_irq(level, what);
+  endtask
+
+  // IRQ_STATUS after one control edge, as the specification gives it
+  function automatic logic [1:0] status_next(input logic [1:0] status, input bit arrival, input logic [1:0] write);
+    return {(arrival & status[0] & ~write[0]) | (status[1] & ~write[1]), arrival | (status[0] & ~write[0])};
+  endfunction
+
+  // A write to IRQ_STATUS lands a set number of control edges after the last symbol of a field. Every arrival edge
+  // from the last symbol to the final read is tried against the done_irq trace and the value read, and the order
+  // of the write and the arrival is taken only where all the edges that fit give the same order. Where the trace
+  // does not show the arrival, only the meeting cycle leaves its own trace and value.
+  localparam int MEET_KINDS = 4;
+  localparam int MEET_STEPS = 8;
+  localparam int ORDER_EARLY = 0;
+  localparam int ORDER_SAME = 1;
+  localparam int ORDER_LATE_WRITE = 2;
+  localparam int ORDER_UNKNOWN = 3;
+  logic [1:0] meet_write [MEET_KINDS] = '{2'd1, 2'd2, 2'd3, 2'd2};
+  logic [1:0] meet_enable [MEET_KINDS] = '{2'd1, 2'd2, 2'd3, 2'd2};
+  string meet_name [MEET_KINDS] = '{"clear bit 0", "clear bit 1", "clear both", "clear bit 1 as it is set"};
+  string order_name [4] = '{"write first", "same cycle", "arrival first", "order unknown"};
+  int meet_count [MEET_KINDS][4];
+  int meet_offset = 2;
+
+  // clear bit 0 from 1, clear bit 1 from 3, clear both from 1 or 3, clear bit 1 from 1
+  task automatic prepare_meeting(input int kind, input bit both_set);
+    register_write(ADDRESS_IRQ_ENABLE, {30'd0, meet_enable[kind]});
+    while (!status_model[0] || ((kind == 1 || both_set) && !status_model[1]))
+      plain_field("field ahead of a timed write");
+    if ((kind == 0 || kind == 3) && status_model[1])
+      write_status(32'h2, 2'd1, "bit 1 cleared alone");
+  endtask
+
+  task automatic meeting_field(input int kind, input int offset, output int order);
+    int field;
+    longint write_edge;
+    int fits;
+    logic [1:0] previous;
+    logic [1:0] modelled;
+    logic [31:0] status;
+    bit fitting;
+    previous = status_model;
+    field_to_last_symbol(field);
+    write_edge = last_symbol_edge + offset;
+    if (ctrl_edge >= write_edge - 1)
+      fail("plan error: the timed write cannot be issued in time");
+    wait (ctrl_edge == write_edge - 1);
+    register_write(ADDRESS_IRQ_STATUS, {30'd0, meet_write[kind]});
+    monitor_sync();
+    if (status_write_edge != write_edge)
+      fail($sformatf("plan error: the write landed at control edge %0d, not %0d", status_write_edge, write_edge));
+    await_status(field);
+    register_read(ADDRESS_IRQ_STATUS, status);
+    monitor_sync();
+    if (status_read_edge - last_symbol_edge >= IRQ_HISTORY)
+      fail("plan error: done_irq history too short");
+
+    // arrival edges that explain done_irq up to the read and the value read
+    fits = 0;
+    order = ORDER_UNKNOWN;
+    for (longint arrival = last_symbol_edge + 1; arrival < status_read_edge; arrival++) begin
+      modelled = previous;
+      fitting = 1'b1;
+      for (longint moment = last_symbol_edge + 1; moment < status_read_edge; moment++) begin
+        modelled = status_next(modelled, moment == arrival, (moment == write_edge) ? meet_write[kind] : 2'd0);
+        fitting &= irq_level[moment % IRQ_HISTORY] == |(modelled & meet_enable[kind]);
+      end
+      if (fitting && modelled == status[1:0]) begin
+        if (fits > 0 && order != ((arrival < write_edge) ? ORDER_LATE_WRITE :
+                                  (arrival == write_edge) ? ORDER_SAME : ORDER_EARLY))
+          order = ORDER_UNKNOWN;
+        else if (fits == 0)
+          order = (arrival < write_edge) ? ORDER_LATE_WRITE : (arrival == write_edge) ? ORDER_SAME : ORDER_EARLY;
+        fits++;
+      end
+    end
+    if (fits == 0)
+      fail($sformatf("%s, %s: no arrival edge explains IRQ_STATUS %08h and done_irq after a write of %0d %0d edges after the last symbol (from %0d, IRQ_ENABLE %0d)",
+                     meet_name[kind], field_text(field), status, meet_write[kind], offset, previous,
+                     meet_enable[kind]));
+    status_quiet = 1'b1;
+    meet_count[kind][order]++;
+    $display("%s from %0d: write %0d edges after the last symbol, %s, IRQ_STATUS %0d, %0d arrival edges fit",
+             meet_name[kind], previous, offset, order_name[order], status, fits);
+  endtask
+
+  // the overrun checks follow revision 2's in the same run, from a control reset and the fields planned for them
+  task automatic overrun_start();
+    clk_cycles(500);
+    ctrl_reset_pulse();
+    next_field = overrun_first_field;
+    status_quiet = 1'b1;
+  endtask
+
+  task automatic run_overrun();
+    int order;
+    int offset;
+    int probe [MEET_STEPS] = '{0, 0, -2, 0, 2, 0, -1, 1};
+    expect_reset_registers("before the overrun checks");
+    status_quiet = 1'b1;
+
+    // IRQ_ENABLE bits 1:0 only
+    write_enable(32'h2, 1'b0, "IRQ_ENABLE bit 1");
+    write_enable(32'hFFFF_FFFC, 1'b0, "IRQ_ENABLE bits 31:2");
+    write_enable(32'h0, 1'b0, "IRQ_ENABLE cleared");
+
+    // masked fields back to back
+    irq_masked = 1'b1;
+    plain_field("first field");
+    plain_field("second field with bit 0 set");
+    plain_field("third field with both bits set");
+    for (int i = 0; i < 3; i++)
+      expect_status(2'd3, "overrun held across reads");
+    ctrl_cycles(4);
+    irq_masked = 1'b0;
+
+    // done_irq at each enable
+    write_enable(32'h1, 1'b1, "overrun with IRQ_ENABLE 1");
+    write_enable(32'h2, 1'b1, "overrun with IRQ_ENABLE 2");
+    write_enable(32'h3, 1'b1, "overrun with IRQ_ENABLE 3");
+    write_enable(32'h0, 1'b0, "overrun with IRQ_ENABLE 0");
+
+    // clears
+    write_status(32'h0, 2'd3, "IRQ_STATUS after writing 0");
+    write_status(32'hFFFF_FFFC, 2'd3, "IRQ_STATUS after writing bits 31:2");
+    write_status(32'h1, 2'd2, "IRQ_STATUS after writing 1 to bit 0");
+    write_enable(32'h1, 1'b0, "bit 1 alone with IRQ_ENABLE 1");
+    write_enable(32'h2, 1'b1, "bit 1 alone with IRQ_ENABLE 2");
+    write_status(32'h1, 2'd2, "IRQ_STATUS after writing 1 to bit 0 again");
+    write_status(32'h2, 2'd0, "IRQ_STATUS after writing 1 to bit 1");
+    expect_irq(1'b0, "overrun cleared");
+
+    // a field after a clear is no overrun, a second one is, and clearing bit 1 leaves bit 0
+    write_enable(32'h3, 1'b0, "IRQ_ENABLE 3");
+    plain_field("field after a clear");
+    write_status(32'h1, 2'd0, "IRQ_STATUS after writing 1 to bit 0");
+    plain_field("field after a clear of bit 0");
+    plain_field("second field with bit 0 set");
+    write_status(32'h2, 2'd1, "IRQ_STATUS after writing 1 to bit 1 with bit 0 set");
+    write_enable(32'h2, 1'b0, "bit 0 alone with IRQ_ENABLE 2");
+
+    // timed writes, the offset following the meeting cycle
+    foreach (meet_count[kind, order_index])
+      meet_count[kind][order_index] = 0;
+    meet_offset = 2;
+    for (int kind = 0; kind < MEET_KINDS; kind++) begin
+      for (int step = 0; step < MEET_STEPS; step++) begin
+        prepare_meeting(kind, kind == 2 && step % 2 == 1);
+        offset = meet_offset + probe[step];
+        if (offset < 2)
+          offset = 2;
+        meeting_field(kind, offset, order);
+        if (probe[step] == 0 && order == ORDER_EARLY)
+          meet_offset++;
+        else if (probe[step] == 0 && order == ORDER_LATE_WRITE && meet_offset > 2)
+          meet_offset--;
+      end
+    end
+    for (int kind = 0; kind < MEET_KINDS; kind++) begin
+      $display("MEETING %s: %0d write first, %0d same cycle, %0d arrival first, %0d order unknown", meet_name[kind],
+               meet_count[kind][ORDER_EARLY], meet_count[kind][ORDER_SAME], meet_count[kind][ORDER_LATE_WRITE],
+               meet_count[kind][ORDER_UNKNOWN]);
+      if (meet_count[kind][ORDER_EARLY] == 0 || meet_count[kind][ORDER_SAME] == 0 ||
+          meet_count[kind][ORDER_LATE_WRITE] == 0)
+        fail($sformatf("plan error: the timed writes to %s missed an order", meet_name[kind]));
+    end
+  endtask
+
+  // resets of either domain with both bits set, then a core reset while a status is on its way
+  localparam int FLIGHT_STEPS = 12;
+
+  task automatic run_overrun_resets();
+    int field;
+    bit arrived;
+    int dropped = 0;
+    int across = 0;
+    int ahead = 0;
+    logic [31:0] old_field;
+    logic [31:0] old_codes;
+    logic [31:0] last_field;
+    logic [31:0] last_codes;
+    logic [31:0] status;
+    status_quiet = 1'b1;
+    plain_field("first field");
+    plain_field("second field with bit 0 set");
+    write_enable(32'h3, 1'b1, "IRQ_ENABLE 3");
+
+    // core reset alone, with both bits set and then with bit 1 alone
+    for (int round = 0; round < 2; round++) begin
+      random_phase();
+      core_reset_assert(next_field);
+      clk_cycles(3);
+      expect_register(ADDRESS_IRQ_STATUS, {30'd0, status_model}, "IRQ_STATUS during a core reset");
+      expect_register(ADDRESS_IRQ_ENABLE, {30'd0, enable_model}, "IRQ_ENABLE during a core reset");
+      clk_cycles(3);
+      random_phase();
+      core_reset_release();
+      expect_register(ADDRESS_IRQ_STATUS, {30'd0, status_model}, "IRQ_STATUS after a core reset");
+      expect_register(ADDRESS_IRQ_ENABLE, {30'd0, enable_model}, "IRQ_ENABLE after a core reset");
+      expect_irq(1'b1, "after a core reset");
+      if (round == 0) begin
+        write_status(32'h1, 2'd2, "bit 1 alone");
+        write_enable(32'h2, 1'b1, "bit 1 alone with IRQ_ENABLE 2");
+      end
+    end
+    plain_field("field after a core reset with bit 1 set");
+    write_enable(32'h3, 1'b1, "IRQ_ENABLE 3");
+
+    // control reset alone
+    ctrl_reset_pulse();
+    expect_reset_registers("after a control reset with bits 1:0 set");
+    status_quiet = 1'b1;
+
+    // core reset a few cycles after the last symbol, with bit 0 set and the overrun alone enabled
+    write_enable(32'h2, 1'b0, "IRQ_ENABLE 2");
+    for (int step = 0; step < FLIGHT_STEPS; step++) begin
+      if (!status_model[0])
+        plain_field("field ahead of a core reset");
+      if (status_model[1])
+        write_status(32'h2, 2'd1, "bit 1 cleared ahead of a core reset");
+      register_read(ADDRESS_LAST_FIELD, old_field);
+      register_read(ADDRESS_LAST_CODES, old_codes);
+      field_to_last_symbol(field);
+      clk_cycles(step);
+      random_phase();
+      arrived = done_irq;
+      core_reset_assert(field + 1);
+      clk_cycles(3);
+      random_phase();
+      core_reset_release();
+      ctrl_cycles(64);
+      register_read(ADDRESS_LAST_FIELD, last_field);
+      register_read(ADDRESS_LAST_CODES, last_codes);
+      register_read(ADDRESS_IRQ_STATUS, status);
+      monitor_sync();
+      if (last_field == old_field && last_codes == old_codes && status == 32'h1 && !arrived) begin
+        dropped++;
+        $display("%s: status dropped by a core reset %0d cycles after the last symbol", field_text(field), step);
+      end else if (int'(last_field[31:16]) == field_count_value[field] && last_codes == field_codes(field) &&
+                   status == 32'h3) begin
+        check_field_cycles(field, last_field);
+        if (arrived)
+          ahead++;
+        else
+          across++;
+        $display("%s: status delivered %s a core reset %0d cycles after the last symbol", field_text(field),
+                 arrived ? "ahead of" : "across", step);
+      end else
+        fail($sformatf("%s: LAST_FIELD %08h LAST_CODES %08h IRQ_STATUS %08h after a core reset, before %08h %08h",
+                       field_text(field), last_field, last_codes, status, old_field, old_codes));
+      status_quiet = 1'b1;
+      expect_irq(status[1], "after a core reset near a status");
+    end
+    $display("FLIGHT %0d dropped, %0d delivered across the core reset, %0d ahead of it", dropped, across, ahead);
+    if (dropped == 0 || across == 0)
+      fail("plan error: no status was dropped by a core reset, or none arrived across one");
+    plain_field("field after the core resets");
+  endtask
+
   initial begin
     if ($value$plusargs("period_ns=%f", period_ns))
       $display("clk period %0.3f ns", period_ns);
@@ -1601,8 +2001,16 @@
       "backpressure": run_backpressure();
       "desc_order": run_desc_order();
       "core_reset": run_core_reset();
-      "ctrl_reset": run_ctrl_reset();
-      "registers": run_registers();
+      "ctrl_reset": begin
+        run_ctrl_reset();
+        overrun_start();
+        run_overrun_resets();
+      end
+      "registers": begin
+        run_registers();
+        overrun_start();
+        run_overrun();
+      end
       "codes": run_codes();
       "thresholds": run_thresholds();
       "test_mode": run_test_mode();
