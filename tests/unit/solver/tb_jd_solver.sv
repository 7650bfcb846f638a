`timescale 1ns/1ps

module tb_jd_solver;

  parameter int LANES = 4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cmd_start = 1'b0;
  logic [1:0]  cmd_op = 2'd0;
  logic        cmd_pass = 1'b0;
  logic [4:0]  cmd_count = 5'd1;
  logic [63:0] cmd_codes = 64'd0;
  logic        busy;
  logic        done;
  logic [15:0] excluded;
  logic        lanes_enable;
  logic        lanes_clk;
  logic        resp_en;
  logic [7:0]  resp_addr;
  logic [47:0] resp_rdata;
  logic        chip_en;
  logic [7:0]  chip_addr;
  logic [47:0] chip_rdata;
  logic        f0_en;
  logic        f0_we;
  logic [7:0]  f0_addr;
  logic [63:0] f0_wdata;
  logic [63:0] f0_wmask;
  logic [63:0] f0_rdata;
  logic        f1_en;
  logic        f1_we;
  logic [7:0]  f1_addr;
  logic [63:0] f1_wdata;
  logic [63:0] f1_wmask;
  logic [63:0] f1_rdata;
  logic        sym_en;
  logic        sym_we;
  logic [7:0]  sym_addr;
  logic [63:0] sym_wdata;
  logic [63:0] sym_wmask;
  logic [63:0] sym_rdata;

  always #3.65 clk = ~clk;

  // the lanes' clock gate of the core
  jd_clock_gate u_lanes_gate (
    .clk       (clk),
    .enable    (lanes_enable),
    .scan_en   (1'b0),
    .gclk      (lanes_clk)
  );

  jd_solver #(
    .LANES (LANES)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .cmd_start    (cmd_start),
    .cmd_op       (cmd_op),
    .cmd_pass     (cmd_pass),
    .cmd_count    (cmd_count),
    .cmd_codes    (cmd_codes),
    .busy         (busy),
    .done         (done),
    .excluded     (excluded),
    .lanes_enable (lanes_enable),
    .lanes_clk    (lanes_clk),
    .resp_en      (resp_en),
    .resp_addr    (resp_addr),
    .resp_rdata   (resp_rdata),
    .chip_en      (chip_en),
    .chip_addr    (chip_addr),
    .chip_rdata   (chip_rdata),
    .f0_en        (f0_en),
    .f0_we        (f0_we),
    .f0_addr      (f0_addr),
    .f0_wdata     (f0_wdata),
    .f0_wmask     (f0_wmask),
    .f0_rdata     (f0_rdata),
    .f1_en        (f1_en),
    .f1_we        (f1_we),
    .f1_addr      (f1_addr),
    .f1_wdata     (f1_wdata),
    .f1_wmask     (f1_wmask),
    .f1_rdata     (f1_rdata),
    .sym_en       (sym_en),
    .sym_we       (sym_we),
    .sym_addr     (sym_addr),
    .sym_wdata    (sym_wdata),
    .sym_wmask    (sym_wmask),
    .sym_rdata    (sym_rdata)
  );

  // memories with the wrappers' read latency of three cycles
  logic [47:0] response_mem [256];
  logic [47:0] chip_mem0 [256];
  logic [47:0] chip_mem1 [256];
  logic [63:0] f0_mem [256];
  logic [63:0] f1_mem [256];
  logic [63:0] sym_mem [256];
  int          chip_select = 0;

  logic [2:0]  read_valid [5];
  logic [7:0]  read_address [5][2];
  logic [63:0] read_data [5];

  always_ff @(posedge clk) begin
    read_valid[0] <= {resp_en, chip_en, 1'b0};
    read_address[0][0] <= resp_addr;
    read_address[0][1] <= chip_addr;
    read_valid[1] <= read_valid[0];
    read_data[0] <= {16'd0, response_mem[read_address[0][0]]};
    read_data[1] <= {16'd0, chip_select == 0 ? chip_mem0[read_address[0][1]] : chip_mem1[read_address[0][1]]};
    if (read_valid[1][2]) begin
      resp_rdata <= read_data[0][47:0];
    end
    if (read_valid[1][1]) begin
      chip_rdata <= read_data[1][47:0];
    end
  end

  logic        f0_read_q;
  logic        f1_read_q;
  logic        sym_read_q;
  logic [7:0]  f0_address_q;
  logic [7:0]  f1_address_q;
  logic [7:0]  sym_address_q;
  logic        f0_read_qq;
  logic        f1_read_qq;
  logic        sym_read_qq;
  logic [63:0] f0_data_qq;
  logic [63:0] f1_data_qq;
  logic [63:0] sym_data_qq;

  always_ff @(posedge clk) begin
    if (f0_en && f0_we) begin
      f0_mem[f0_addr] <= (f0_mem[f0_addr] & ~f0_wmask) | (f0_wdata & f0_wmask);
    end
    if (f1_en && f1_we) begin
      f1_mem[f1_addr] <= (f1_mem[f1_addr] & ~f1_wmask) | (f1_wdata & f1_wmask);
    end
    if (sym_en && sym_we) begin
      sym_mem[sym_addr] <= (sym_mem[sym_addr] & ~sym_wmask) | (sym_wdata & sym_wmask);
    end
    f0_read_q <= f0_en && !f0_we;
    f1_read_q <= f1_en && !f1_we;
    sym_read_q <= sym_en && !sym_we;
    f0_address_q <= f0_addr;
    f1_address_q <= f1_addr;
    sym_address_q <= sym_addr;
    f0_read_qq <= f0_read_q;
    f1_read_qq <= f1_read_q;
    sym_read_qq <= sym_read_q;
    f0_data_qq <= f0_mem[f0_address_q];
    f1_data_qq <= f1_mem[f1_address_q];
    sym_data_qq <= sym_mem[sym_address_q];
    if (f0_read_qq) begin
      f0_rdata <= f0_data_qq;
    end
    if (f1_read_qq) begin
      f1_rdata <= f1_data_qq;
    end
    if (sym_read_qq) begin
      sym_rdata <= sym_data_qq;
    end
  end

  // cycle count of each command, start and done cycles included
  int now = 0;
  int start_cycle = 0;
  int done_cycle = 0;
  int done_count = 0;

  always_ff @(posedge clk) begin
    now <= now + 1;
    if (cmd_start) begin
      start_cycle <= now;
    end
    if (done) begin
      done_cycle <= now;
      done_count <= done_count + 1;
    end
  end

  // optional trace of results
  bit trace = 0;

  always_ff @(posedge clk) begin
    if (trace && dut.stage9_valid) begin
      $display("TRACE %0d result rf=%0d/%0d pivot=%0d value %h %h", now, dut.stage9_rf, dut.stage9_rf_address, dut.stage9_pivot, dut.stage9_q, dut.stage9_i);
    end
    if (trace && sym_en && sym_we) begin
      $display("TRACE %0d symbol write %0d mask %h data %h", now, sym_addr, sym_wmask[32], sym_wdata[31:0]);
    end
  end

  // queue occupancy
  int finish_peak = 0;
  int init_peak = 0;

  always_ff @(posedge clk) begin
    if (int'(dut.queue_count) > finish_peak) begin
      finish_peak <= int'(dut.queue_count);
    end
    if (int'(dut.init_count) > init_peak) begin
      init_peak <= int'(dut.init_count);
    end
  end

  // optional step profile
  bit profile = 0;
  int step_cycles = 0;
  int step_issues = 0;
  int step_stalls = 0;
  int step_previous = 0;

  always_ff @(posedge clk) begin
    if (profile) begin
      step_previous <= int'(dut.u_sequencer.step);
      if (int'(dut.u_sequencer.step) != step_previous) begin
        $display("PROFILE step %0d cycles %0d issues %0d stalls %0d", step_previous, step_cycles, step_issues, step_stalls);
        step_cycles <= 1;
        step_issues <= int'(dut.issue);
        step_stalls <= int'(dut.op_valid && !dut.issue);
      end else begin
        step_cycles <= step_cycles + 1;
        step_issues <= step_issues + int'(dut.issue);
        step_stalls <= step_stalls + int'(dut.op_valid && !dut.issue);
      end
    end
  end

  // port rules
  int errors = 0;
  int factor_pending [256];
  logic       factor_issue;
  logic       factor_write;

  assign factor_issue = dut.issue && dut.op_control.finish && dut.op_record.memory == 2'd2 && !dut.op_control.finish_walk;
  assign factor_write = (f0_en && f0_we) || (f1_en && f1_we);

  initial begin
    for (int a = 0; a < 256; a++) begin
      factor_pending[a] = 0;
    end
  end

  always_ff @(posedge clk) begin
    if (factor_issue && factor_write && dut.op_record.address == f0_addr) begin
    end else begin
      if (factor_issue) begin
        factor_pending[dut.op_record.address] <= factor_pending[dut.op_record.address] + 1;
      end
      if (factor_write && factor_pending[f0_addr] != 0) begin
        factor_pending[f0_addr] <= factor_pending[f0_addr] - 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && $isunknown({busy, done, excluded, lanes_enable, resp_en, chip_en, f0_en, f0_we, f1_en, f1_we, sym_en, sym_we, dut.issue})) begin
      $display("ERROR unknown control value at %0t", $time);
      errors <= errors + 1;
    end
    if (rst_n && ((resp_en && $isunknown(resp_addr)) || (chip_en && $isunknown(chip_addr)) || (f0_en && $isunknown(f0_addr)) || (f1_en && $isunknown(f1_addr)) || (sym_en && $isunknown(sym_addr)))) begin
      $display("ERROR unknown memory address at %0t", $time);
      errors <= errors + 1;
    end
    if (rst_n && !busy && (resp_en || chip_en || f0_en || f1_en || sym_en)) begin
      $display("ERROR memory port used while idle at %0t", $time);
      errors <= errors + 1;
    end
    if (rst_n && done && !busy) begin
      $display("ERROR done while idle at %0t", $time);
      errors <= errors + 1;
    end

    // a factor read never overtakes a write that was issued before it
    if (rst_n && ((f0_en && !f0_we) || (f1_en && !f1_we)) && factor_pending[f0_addr] != 0) begin
      $display("ERROR factor word %0d read ahead of its write at %0t", f0_addr, $time);
      errors <= errors + 1;
    end

    // queue depth and reciprocal unit
    if (rst_n && (int'(dut.queue_count) > dut.QUEUE_DEPTH || int'(dut.init_count) > dut.INIT_DEPTH || int'(dut.aux_count) > dut.AUX_DEPTH)) begin
      $display("ERROR queue overflow at %0t", $time);
      errors <= errors + 1;
    end
    if (rst_n && dut.u_pivot.pivot_valid && (dut.u_pivot.u_recip.running || dut.u_pivot.u_recip.out_valid)) begin
      $display("ERROR pivot while the reciprocal unit is busy at %0t", $time);
      errors <= errors + 1;
    end

    // a scaled result reads a reciprocal that is already in the table
    if (rst_n && dut.stage8_valid && dut.stage8_record.scale != 2'd0) begin
      if ((dut.u_pivot.u_recip.running || dut.u_pivot.u_recip.out_valid) && dut.u_pivot.u_recip.index == dut.stage8_record.index) begin
        $display("ERROR reciprocal %0d read while in flight at %0t", dut.stage8_record.index, $time);
        errors <= errors + 1;
      end
      if (dut.stage9_valid && dut.stage9_pivot && dut.stage9_index == dut.stage8_record.index) begin
        $display("ERROR reciprocal %0d read before its pivot at %0t", dut.stage8_record.index, $time);
        errors <= errors + 1;
      end
    end
  end

  // a command reads only register-file entries that it has written itself
  logic [31:0] rf_written [LANES];
  logic [4:0]  rf_read_address;
  int          rf_errors = 0;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (cmd_start) begin
        rf_written[l] <= '0;
      end else begin
        if (dut.write_low[l]) begin
          rf_written[l][2 * dut.write_pair] <= 1'b1;
        end
        if (dut.write_high[l]) begin
          rf_written[l][2 * dut.write_pair + 1] <= 1'b1;
        end
      end
    end
  end

  function automatic logic entry_ready(input int lane, input logic [4:0] address);
    logic through;
    through = address[4:1] == dut.write_pair && (address[0] ? dut.write_high[lane] : dut.write_low[lane]);
    return rf_written[lane][address] || through;
  endfunction

  always_ff @(posedge clk) begin
    if (rst_n && dut.control[3].mac) begin
      for (int l = 0; l < LANES; l++) begin
        if (dut.control[3].lanes[l]) begin
          rf_read_address = dut.control[3].y_split ? {dut.control[3].y_address[4:2], 2'(l % 4)} : dut.control[3].y_address;
          if (!entry_ready(l, rf_read_address) || (dut.control[3].pair && !entry_ready(l, {rf_read_address[4:1], 1'b1}))) begin
            $display("ERROR lane %0d reads register-file entry %0d before the command wrote it at %0t", l, rf_read_address, $time);
            rf_errors <= rf_errors + 1;
          end
        end
      end
    end
  end

  // the operand, product and term registers of a lane keep their values, and their gated clocks stay low, in
  // every cycle in which their stage holds no multiply-accumulate for that lane; these gates only save power and
  // no result shows them, and the products would hold even with their gate open, as their operands hold
  int hold_errors = 0;

  for (genvar l = 0; l < LANES; l++) begin : g_hold
    logic [197:0] operands;
    logic [197:0] products;
    logic [69:0]  terms;
    logic [197:0] operands_held;
    logic [197:0] products_held;
    logic [69:0]  terms_held;
    logic         operand_idle = 1'b0;
    logic         product_idle = 1'b0;
    logic         term_idle = 1'b0;
    int           operand_edges = 0;
    int           product_edges = 0;
    int           term_edges = 0;

    assign operands = {dut.g_lane[l].u_lane.x_i, dut.g_lane[l].u_lane.x_q, dut.g_lane[l].u_lane.x_sum,
                       dut.g_lane[l].u_lane.y_i, dut.g_lane[l].u_lane.y_sum, dut.g_lane[l].u_lane.y_difference,
                       dut.g_lane[l].u_lane.x_odd_i, dut.g_lane[l].u_lane.x_odd_q, dut.g_lane[l].u_lane.x_odd_sum,
                       dut.g_lane[l].u_lane.y_odd_i, dut.g_lane[l].u_lane.y_odd_sum,
                       dut.g_lane[l].u_lane.y_odd_difference};
    assign products = {dut.g_lane[l].u_lane.product_real, dut.g_lane[l].u_lane.product_cross_x,
                       dut.g_lane[l].u_lane.product_cross_y, dut.g_lane[l].u_lane.product_odd_real,
                       dut.g_lane[l].u_lane.product_odd_cross_x, dut.g_lane[l].u_lane.product_odd_cross_y};
    assign terms = {dut.g_lane[l].u_lane.term_i, dut.g_lane[l].u_lane.term_q};

    always @(posedge dut.g_lane[l].u_lane.operand_clk) operand_edges++;
    always @(posedge dut.g_lane[l].u_lane.product_clk) product_edges++;
    always @(posedge dut.g_lane[l].u_lane.term_clk) term_edges++;

    // the stages change on the rising edge, so the falling edge sees them settled
    always @(negedge clk) begin
      if (rst_n && ((operand_idle && operand_edges != 0) || (product_idle && product_edges != 0) ||
                    (term_idle && term_edges != 0))) begin
        if (hold_errors < 8) begin
          $display("ERROR lane %0d multiplier stage clocked without a multiply-accumulate at %0t", l, $time);
        end
        hold_errors++;
      end
      if (rst_n && operand_idle && operands !== operands_held) begin
        if (hold_errors < 8) begin
          $display("ERROR lane %0d operand registers changed without a multiply-accumulate at %0t", l, $time);
        end
        hold_errors++;
      end
      if (rst_n && product_idle && products !== products_held) begin
        if (hold_errors < 8) begin
          $display("ERROR lane %0d product registers changed without a multiply-accumulate at %0t", l, $time);
        end
        hold_errors++;
      end
      if (rst_n && term_idle && terms !== terms_held) begin
        if (hold_errors < 8) begin
          $display("ERROR lane %0d term registers changed without a multiply-accumulate at %0t", l, $time);
        end
        hold_errors++;
      end
      operand_idle = !(dut.control[3].mac && dut.control[3].lanes[l]);
      product_idle = !(dut.control[4].mac && dut.control[4].lanes[l]);
      term_idle = !(dut.control[5].mac && dut.control[5].lanes[l]);
      operands_held = operands;
      products_held = products;
      terms_held = terms;
      operand_edges = 0;
      product_edges = 0;
      term_edges = 0;
    end
  end

  // expected images
  logic [63:0] expect_f0 [256];
  logic [63:0] expect_f1 [256];
  logic [63:0] expect_sym [256];
  logic [19:0] expect_recip [33];

  task automatic compare(input int step, input int op, input int count);
    int local_errors;
    int slot;
    local_errors = 0;
    for (int a = 0; a < 256; a++) begin
      if (f0_mem[a] !== expect_f0[a] || f1_mem[a] !== expect_f1[a]) begin
        if (local_errors < 8) begin
          $display("  factor word %0d: got %h %h expected %h %h", a, f1_mem[a], f0_mem[a], expect_f1[a], expect_f0[a]);
        end
        local_errors++;
      end
      if (sym_mem[a] !== expect_sym[a]) begin
        if (local_errors < 8) begin
          $display("  symbol word %0d: got %h expected %h", a, sym_mem[a], expect_sym[a]);
        end
        local_errors++;
      end
    end
    if (op == 2) begin
      for (int i = 0; i < 2 * count; i++) begin
        slot = i < count ? i : 16 + i - count;
        if (dut.u_pivot.table_entry[slot] !== expect_recip[slot]) begin
          if (local_errors < 8) begin
            $display("  reciprocal %0d: got %h expected %h", slot, dut.u_pivot.table_entry[slot], expect_recip[slot]);
          end
          local_errors++;
        end
      end
      if (excluded !== expect_recip[32][15:0]) begin
        $display("  excluded: got %h expected %h", excluded, expect_recip[32][15:0]);
        local_errors++;
      end
    end
    errors += local_errors;
    $display("STEP %0d op %0d count %0d mismatches %0d", step, op, count, local_errors);
  endtask

  string case_dir;
  int    file;
  int    steps;
  int    op;
  int    pass_index;
  int    count;
  longint unsigned codes;
  int    chip_index;
  int    cycles;
  int    scanned;

  initial begin
    trace = $test$plusargs("trace");
    profile = $test$plusargs("profile");
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("BENCH FAIL no +case");
      $finish;
    end
    $readmemh({case_dir, "/response.hex"}, response_mem);
    $readmemh({case_dir, "/chip0.hex"}, chip_mem0);
    $readmemh({case_dir, "/chip1.hex"}, chip_mem1);
    $readmemh({case_dir, "/init.f0.hex"}, f0_mem);
    $readmemh({case_dir, "/init.f1.hex"}, f1_mem);
    $readmemh({case_dir, "/init.sym.hex"}, sym_mem);
    file = $fopen({case_dir, "/commands.txt"}, "r");
    if (file == 0) begin
      $display("BENCH FAIL no commands");
      $finish;
    end
    scanned = $fscanf(file, "%d\n", steps);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    for (int step = 0; step < steps; step++) begin
      scanned = $fscanf(file, "%d %d %d %h %d\n", op, pass_index, count, codes, chip_index);
      if (scanned != 5) begin
        $display("BENCH FAIL bad command line %0d", step);
        $finish;
      end
      chip_select = chip_index;
      $readmemh($sformatf("%s/step%0d.f0.hex", case_dir, step), expect_f0);
      $readmemh($sformatf("%s/step%0d.f1.hex", case_dir, step), expect_f1);
      $readmemh($sformatf("%s/step%0d.sym.hex", case_dir, step), expect_sym);
      $readmemh($sformatf("%s/step%0d.recip.hex", case_dir, step), expect_recip);
      @(negedge clk);
      cmd_start = 1'b1;
      cmd_op = 2'(op);
      cmd_pass = 1'(pass_index);
      cmd_count = 5'(count);
      cmd_codes = codes;
      @(negedge clk);
      cmd_start = 1'b0;
      cmd_op = 2'd0;

      // the solver takes its parameters at the start alone
      cmd_pass = 1'($urandom);
      cmd_count = 5'($urandom);
      cmd_codes = {$urandom, $urandom};
      while (done_count != step + 1) begin
        @(negedge clk);
        if (now - start_cycle > 200000) begin
          $display("BENCH FAIL step %0d timed out", step);
          $finish;
        end
      end
      cycles = done_cycle - start_cycle + 1;
      $display("CYCLES op %0d pass %0d count %0d lanes %0d cycles %0d", op, pass_index, count, LANES, cycles);
      @(negedge clk);
      compare(step, op, count);
    end
    $display("QUEUE finish peak %0d init peak %0d", finish_peak, init_peak);
    errors += rf_errors + hold_errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
    end
    $finish;
  end

endmodule
