module jd_solver #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cmd_start,
  input  logic [1:0]  cmd_op,
  input  logic        cmd_pass,
  input  logic [4:0]  cmd_count,
  input  logic [63:0] cmd_codes,
  output logic        busy,
  output logic        done,
  output logic [15:0] excluded,
  output logic        lanes_enable,
  input  logic        lanes_clk,
  output logic        resp_en,
  output logic [7:0]  resp_addr,
  input  logic [47:0] resp_rdata,
  output logic        chip_en,
  output logic [7:0]  chip_addr,
  input  logic [47:0] chip_rdata,
  output logic        f0_en,
  output logic        f0_we,
  output logic [7:0]  f0_addr,
  output logic [63:0] f0_wdata,
  output logic [63:0] f0_wmask,
  input  logic [63:0] f0_rdata,
  output logic        f1_en,
  output logic        f1_we,
  output logic [7:0]  f1_addr,
  output logic [63:0] f1_wdata,
  output logic [63:0] f1_wmask,
  input  logic [63:0] f1_rdata,
  output logic        sym_en,
  output logic        sym_we,
  output logic [7:0]  sym_addr,
  output logic [63:0] sym_wdata,
  output logic [63:0] sym_wmask,
  input  logic [63:0] sym_rdata
);

  localparam int CONTROL_STAGES = 8;
  localparam int RESERVE = 11 + LANES;
  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int INIT_DEPTH = 8;
  localparam int INIT_BITS = $clog2(INIT_DEPTH);
  localparam int AUX_DEPTH = 2;

  localparam logic [1:0] ROUND_9 = 2'd0;
  localparam logic [1:0] ROUND_10 = 2'd1;
  localparam logic [1:0] SCALE_L = 2'd1;
  localparam logic [1:0] DATA_VALUE = 2'd0;
  localparam logic [1:0] DATA_SCALED = 2'd1;
  localparam logic [1:0] DATA_INIT = 2'd2;
  localparam logic [1:0] DATA_DIFFERENCE = 2'd3;
  localparam logic [1:0] MEMORY_SYMBOL = 2'd1;
  localparam logic [1:0] MEMORY_FACTOR = 2'd2;
  localparam logic [1:0] WALK_FIXED = 2'd0;
  localparam logic [1:0] WALK_PAIR = 2'd1;
  localparam logic [1:0] WALK_QUAD = 2'd2;

  // result record, as queued at issue
  typedef struct packed {
    logic       init;
    logic       init_short;
    logic [1:0] round;
    logic       real_only;
    logic       rf;
    logic [4:0] rf_address;
    logic       rf_single;
    logic [1:0] rf_lane;
    logic       pivot;
    logic [4:0] index;
    logic [1:0] scale;
    logic [1:0] data;
    logic [1:0] memory;
    logic [7:0] address;
    logic [1:0] select;
    logic [1:0] walk;
    logic [4:0] walk_base;
  } record_t;

  typedef struct packed {
    logic             valid;
    logic             init_push;
    logic             init_factor;
    logic             init_aux;
    logic [1:0]       init_select;
    logic             load;
    logic [2:0]       load_lane;
    logic [3:0]       load_pair;
    logic             mac;
    logic             x_matrix;
    logic             broadcast_response;
    logic             pair;
    logic             conj_x;
    logic             conj_y;
    logic             negate;
    logic             y_split;
    logic [4:0]       y_address;
    logic [LANES-1:0] lanes;
    logic             first;
    logic             acc_select;
    logic             finish;
    logic             finish_walk;
    logic             finish_single;
    logic [2:0]       finish_lane;
  } control_t;

  logic             active;
  logic [63:0]      code_table;
  logic [63:0]      compact_table;
  logic             op_valid;
  logic             op_factor_read;
  logic [7:0]       op_factor_address;
  logic             op_symbol_read;
  logic [7:0]       op_symbol_address;
  logic             op_response_read;
  logic [7:0]       op_response_address;
  logic             op_chip_read;
  logic [7:0]       op_chip_address;
  logic             op_wait_factor;
  logic             op_wait_symbol;
  logic             op_wait_pivot;
  logic             op_wait_rf;
  control_t         op_control;
  record_t          op_record;
  logic             issue;
  logic [4:0]       primary_y_address;
  logic             primary_blocked;

  jd_solver_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .start                 (cmd_start),
    .start_op              (cmd_op),
    .start_pass            (cmd_pass),
    .start_count           (cmd_count),
    .start_codes           (cmd_codes),
    .issue                 (issue),
    .active                (active),
    .code_table            (code_table),
    .compact_table         (compact_table),
    .op_valid              (op_valid),
    .op_factor_read        (op_factor_read),
    .op_factor_address     (op_factor_address),
    .op_symbol_read        (op_symbol_read),
    .op_symbol_address     (op_symbol_address),
    .op_response_read      (op_response_read),
    .op_response_address   (op_response_address),
    .op_chip_read          (op_chip_read),
    .op_chip_address       (op_chip_address),
    .op_init_push          (op_control.init_push),
    .op_init_factor        (op_control.init_factor),
    .op_init_aux           (op_control.init_aux),
    .op_init_select        (op_control.init_select),
    .op_load               (op_control.load),
    .op_load_lane          (op_control.load_lane),
    .op_load_pair          (op_control.load_pair),
    .op_mac                (op_control.mac),
    .op_x_matrix           (op_control.x_matrix),
    .op_broadcast_response (op_control.broadcast_response),
    .op_pair               (op_control.pair),
    .op_conj_x             (op_control.conj_x),
    .op_conj_y             (op_control.conj_y),
    .op_negate             (op_control.negate),
    .op_y_split            (op_control.y_split),
    .op_y_address          (op_control.y_address),
    .op_lanes              (op_control.lanes),
    .op_first              (op_control.first),
    .op_finish             (op_control.finish),
    .op_finish_walk        (op_control.finish_walk),
    .op_finish_single      (op_control.finish_single),
    .op_finish_lane        (op_control.finish_lane),
    .op_wait_factor        (op_wait_factor),
    .op_wait_symbol        (op_wait_symbol),
    .op_wait_pivot         (op_wait_pivot),
    .op_wait_rf            (op_wait_rf),
    .op_acc_select         (op_control.acc_select),
    .primary_y_address     (primary_y_address),
    .primary_blocked       (primary_blocked),
    .res_init              (op_record.init),
    .res_init_short        (op_record.init_short),
    .res_round             (op_record.round),
    .res_real              (op_record.real_only),
    .res_rf                (op_record.rf),
    .res_rf_address        (op_record.rf_address),
    .res_rf_single         (op_record.rf_single),
    .res_rf_lane           (op_record.rf_lane),
    .res_pivot             (op_record.pivot),
    .res_index             (op_record.index),
    .res_scale             (op_record.scale),
    .res_data              (op_record.data),
    .res_memory            (op_record.memory),
    .res_address           (op_record.address),
    .res_select            (op_record.select),
    .res_walk              (op_record.walk),
    .res_walk_base         (op_record.walk_base)
  );

  assign op_control.valid = op_valid;


  // hazards
  logic [4:0]         rf_pending_valid;
  logic [4:0]         rf_pending_address [5];
  logic [RESERVE-1:0] factor_reserve;
  logic [RESERVE-1:0] symbol_reserve;
  logic [9:0]         pivot_pending;
  logic [2:0]         walk_hold;
  logic               pivot_busy;
  logic               rf_conflict;
  logic               stall;
  logic [RESERVE-1:0] reserve_new;
  logic [3:0]         init_outstanding;
  logic [1:0]         aux_outstanding;
  logic [3:0]         queue_count;

  always_comb begin
    rf_conflict = 1'b0;
    for (int a = 0; a < 5; a++) begin
      if (rf_pending_valid[a] && op_control.mac) begin
        if (op_control.y_split ? rf_pending_address[a][4:2] == op_control.y_address[4:2] :
            op_control.pair ? rf_pending_address[a][4:1] == op_control.y_address[4:1] :
            rf_pending_address[a] == op_control.y_address) begin
          rf_conflict = 1'b1;
        end
      end
    end
  end

  always_comb begin
    primary_blocked = 1'b0;
    for (int a = 0; a < 5; a++) begin
      if (rf_pending_valid[a] && rf_pending_address[a] == primary_y_address) begin
        primary_blocked = 1'b1;
      end
    end
  end

  assign stall = rf_conflict ||
                 (op_factor_read && factor_reserve[0]) ||
                 (op_symbol_read && symbol_reserve[0]) ||
                 (op_wait_factor && factor_reserve != '0) ||
                 (op_wait_symbol && symbol_reserve != '0) ||
                 (op_wait_pivot && pivot_pending != '0) ||
                 (op_control.finish && op_record.pivot && (pivot_pending != '0 || pivot_busy)) ||
                 (op_control.init_push && init_outstanding >= 4'(INIT_DEPTH)) ||
                 (op_control.init_aux && aux_outstanding >= 2'(AUX_DEPTH)) ||
                 (op_control.finish && queue_count >= 4'(QUEUE_DEPTH)) ||
                 (op_wait_rf && rf_pending_valid != '0) ||
                 (op_control.finish && walk_hold != 3'd0);

  assign issue = op_valid && !stall;

  // a result is written 13 cycles after its issue, a walk on consecutive cycles
  always_comb begin
    reserve_new = '0;
    if (op_control.finish_walk) begin
      reserve_new[11 +: LANES] = '1;
    end else begin
      reserve_new[11] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rf_pending_valid <= '0;
      for (int a = 0; a < 5; a++) begin
        rf_pending_address[a] <= 5'd0;
      end
      factor_reserve <= '0;
      symbol_reserve <= '0;
      pivot_pending <= '0;
      walk_hold <= 3'd0;
    end else begin
      // cleared at each start, as a command reads only entries that it writes
      rf_pending_valid <= cmd_start ? '0 : {rf_pending_valid[3:0], issue && op_control.finish && op_record.rf};
      rf_pending_address[0] <= op_record.rf_address;
      for (int a = 1; a < 5; a++) begin
        rf_pending_address[a] <= rf_pending_address[a-1];
      end
      factor_reserve <= (factor_reserve >> 1) | ((issue && op_control.finish && op_record.memory == MEMORY_FACTOR) ? reserve_new : '0);
      symbol_reserve <= (symbol_reserve >> 1) | ((issue && op_control.finish && op_record.memory == MEMORY_SYMBOL) ? reserve_new : '0);
      pivot_pending <= {pivot_pending[8:0], issue && op_control.finish && op_record.pivot};
      if (issue && op_control.finish && op_control.finish_walk) begin
        walk_hold <= 3'(LANES - 1);
      end else if (walk_hold != 3'd0) begin
        walk_hold <= walk_hold - 3'd1;
      end
    end
  end

  // control pipeline
  control_t control [CONTROL_STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < CONTROL_STAGES; s++) begin
        control[s] <= '0;
      end
    end else begin
      control[0] <= issue ? op_control : '0;
      for (int s = 1; s < CONTROL_STAGES; s++) begin
        control[s] <= control[s-1];
      end
    end
  end

  // finish queue
  record_t          queue [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_write;
  logic [QUEUE_BITS-1:0] queue_read;
  logic             queue_pop;
  record_t          queue_head;

  assign queue_head = queue[queue_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= 4'd0;
    end else begin
      if (issue && op_control.finish) begin
        queue_write <= queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count + 4'(issue && op_control.finish) - 4'(queue_pop);
    end
  end

  // queue, initial and auxiliary values: each entry a register of its own, read through the arrays
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic    entry_clk;
    record_t word;

    jd_clock_gate u_gate (
      .clk       (clk),
      .enable    (issue && op_control.finish && queue_write == QUEUE_BITS'(e)),
      .scan_en   (scan_en),
      .gclk      (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= op_record;
    end

    assign queue[e] = word;
  end

  // initial values
  logic [31:0]      init_value [INIT_DEPTH];
  logic [31:0]      aux_value [AUX_DEPTH];
  logic             aux_write;
  logic             aux_read;
  logic [1:0]       aux_count;
  logic             aux_pop;
  logic [INIT_BITS-1:0] init_write;
  logic [INIT_BITS-1:0] init_read;
  logic [3:0]       init_count;
  logic             init_pop;
  logic [31:0]      init_entry;
  logic [31:0]      init_other;

  always_comb begin
    if (control[3].init_factor) begin
      case (control[3].init_select)
        2'd0: init_entry = f0_rdata[31:0];
        2'd1: init_entry = f0_rdata[63:32];
        2'd2: init_entry = f1_rdata[31:0];
        default: init_entry = f1_rdata[63:32];
      endcase
      init_other = 32'd0;
    end else begin
      init_entry = control[3].init_select[0] ? sym_rdata[63:32] : sym_rdata[31:0];
      init_other = control[3].init_select[0] ? sym_rdata[31:0] : sym_rdata[63:32];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_write <= '0;
      init_read <= '0;
      init_count <= 4'd0;
    end else begin
      if (control[3].init_push) begin
        init_write <= init_write + 1'b1;
      end
      if (init_pop) begin
        init_read <= init_read + 1'b1;
      end
      init_count <= init_count + 4'(control[3].init_push) - 4'(init_pop);
    end
  end

  // reads still in flight count against the queue, so that it never overflows
  assign init_outstanding = init_count + 4'(control[0].init_push) + 4'(control[1].init_push) + 4'(control[2].init_push);
  assign aux_outstanding = aux_count + 2'(control[0].init_aux) + 2'(control[1].init_aux) + 2'(control[2].init_aux);

  // w_0 half for the Q difference
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aux_write <= 1'b0;
      aux_read <= 1'b0;
      aux_count <= 2'd0;
    end else begin
      if (control[3].init_aux) begin
        aux_write <= !aux_write;
      end
      if (aux_pop) begin
        aux_read <= !aux_read;
      end
      aux_count <= aux_count + 2'(control[3].init_aux) - 2'(aux_pop);
    end
  end

  for (genvar e = 0; e < AUX_DEPTH; e++) begin : g_aux
    logic        entry_clk;
    logic [31:0] word;

    jd_clock_gate u_gate (
      .clk       (clk),
      .enable    (control[3].init_aux && aux_write == 1'(e)),
      .scan_en   (scan_en),
      .gclk      (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= init_other;
    end

    assign aux_value[e] = word;
  end

  for (genvar e = 0; e < INIT_DEPTH; e++) begin : g_init
    logic        entry_clk;
    logic [31:0] word;

    jd_clock_gate u_gate (
      .clk       (clk),
      .enable    (control[3].init_push && init_write == INIT_BITS'(e)),
      .scan_en   (scan_en),
      .gclk      (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= init_entry;
    end

    assign init_value[e] = word;
  end

  // lane operands
  logic [31:0]      broadcast;
  logic [31:0]      broadcast_odd;
  logic [47:0]      broadcast_word;
  logic [31:0]      matrix [4];
  logic [47:0]      load_word;
  logic [31:0]      load_low;
  logic [31:0]      load_high;
  logic [3:0]       write_pair;
  logic [LANES-1:0] write_low;
  logic [LANES-1:0] write_high;
  logic [31:0]      write_data_low;
  logic [31:0]      write_data_high;
  logic [35:0]      result_i [LANES];
  logic [35:0]      result_q [LANES];

  function automatic logic [31:0] widen(input logic [23:0] chip);
    return {{4{chip[23]}}, chip[23:12], {4{chip[11]}}, chip[11:0]};
  endfunction

  assign broadcast_word = control[3].broadcast_response ? resp_rdata : chip_rdata;
  assign broadcast = widen(broadcast_word[23:0]);
  assign broadcast_odd = widen(broadcast_word[47:24]);
  assign matrix[0] = f0_rdata[31:0];
  assign matrix[1] = f0_rdata[63:32];
  assign matrix[2] = f1_rdata[31:0];
  assign matrix[3] = f1_rdata[63:32];

  always_ff @(posedge clk) begin
    load_word <= resp_rdata;
  end

  assign load_low = widen(load_word[23:0]);
  assign load_high = widen(load_word[47:24]);

  // output stage registers, declared ahead of the register file port
  logic             stage9_valid;
  logic             stage9_rf;
  logic [4:0]       stage9_rf_address;
  logic [LANES-1:0] stage9_rf_lanes;
  logic             stage9_pivot;
  logic [4:0]       stage9_index;
  logic [1:0]       stage9_scale;
  logic [1:0]       stage9_memory;
  logic [1:0]       stage9_data;
  logic [7:0]       stage9_address;
  logic [1:0]       stage9_select;
  logic [15:0]      stage9_i;
  logic [15:0]      stage9_q;

  always_comb begin
    write_pair = 4'd0;
    write_low = '0;
    write_high = '0;
    write_data_low = load_low;
    write_data_high = load_high;
    if (control[4].load) begin
      write_pair = control[4].load_pair;
      for (int l = 0; l < LANES; l++) begin
        write_low[l] = control[4].load_lane == 3'(l);
        write_high[l] = control[4].load_lane == 3'(l);
      end
    end else if (stage9_valid && stage9_rf) begin
      write_pair = stage9_rf_address[4:1];
      write_low = {LANES{~stage9_rf_address[0]}} & stage9_rf_lanes;
      write_high = {LANES{stage9_rf_address[0]}} & stage9_rf_lanes;
      write_data_low = {stage9_q, stage9_i};
      write_data_high = {stage9_q, stage9_i};
    end
  end

  // a product is accumulated four stages after its operands load, so each multiplier stage is clocked only for
  // the lanes that take part in a multiply-accumulate; busy, and with it lanes_clk, stays on while any stage is valid
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    jd_lane #(
      .INDEX (l)
    ) u_lane (
      .clk             (lanes_clk),
      .scan_en         (scan_en),
      .x_matrix        (l < 4 ? matrix[l % 4] : 32'd0),
      .x_broadcast     (broadcast),
      .x_broadcast_odd (broadcast_odd),
      .x_select        (control[3].x_matrix),
      .pair            (control[3].pair),
      .y_split         (control[3].y_split),
      .y_address       (control[3].y_address),
      .write_pair      (write_pair),
      .write_low       (write_low[l]),
      .write_high      (write_high[l]),
      .write_data_low  (write_data_low),
      .write_data_high (write_data_high),
      .operand_conj_x  (control[3].conj_x),
      .operand_conj_y  (control[3].conj_y),
      .conj_x          (control[5].conj_x),
      .conj_y          (control[5].conj_y),
      .negate          (control[5].negate),
      .operand_enable  (control[3].mac && control[3].lanes[l]),
      .product_enable  (control[4].mac && control[4].lanes[l]),
      .term_enable     (control[5].mac && control[5].lanes[l]),
      .acc_enable      (control[6].mac && control[6].lanes[l]),
      .acc_first       (control[6].first),
      .acc_select      (control[6].acc_select),
      .acc_finish      (control[6].finish && (!control[6].finish_single || control[6].finish_lane == 3'(l))),
      .result_i        (result_i[l]),
      .result_q        (result_q[l])
    );
  end

  // result selection and walk over lanes
  logic [LANES-1:0] walk_mask;
  logic             emit;
  logic             emit_reduce;
  logic [2:0]       emit_lane;
  record_t          emit_record;
  logic [LANES-1:0] emit_rest;
  logic [LANES-1:0] emit_candidates;
  logic [35:0]      sum_i;
  logic [35:0]      sum_q;
  logic [35:0]      total_i;
  logic [35:0]      total_q;
  logic [4:0]       walk_index;
  logic [7:0]       emit_address;
  logic [1:0]       emit_select;

  always_comb begin
    emit = 1'b0;
    emit_reduce = 1'b0;
    emit_record = queue_head;
    emit_candidates = walk_mask;
    if (walk_mask == '0 && control[7].finish) begin
      if (control[7].finish_walk) begin
        emit_candidates = control[7].lanes;
      end else begin
        emit = 1'b1;
        emit_reduce = !control[7].finish_single;
        emit_candidates = '0;
      end
    end
    emit_lane = control[7].finish_lane;
    emit_rest = emit_candidates;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (emit_candidates[l]) begin
        emit_lane = 3'(l);
      end
    end
    if (emit_candidates != '0) begin
      emit = 1'b1;
      for (int l = 0; l < LANES; l++) begin
        if (emit_lane == 3'(l)) begin
          emit_rest[l] = 1'b0;
        end
      end
    end
  end

  // a walk pops its record after its last lane, so that no copy is needed
  assign queue_pop = (walk_mask != '0 || control[7].finish) && emit_rest == '0;

  assign init_pop = emit && emit_record.init;
  assign aux_pop = init_pop && emit_record.data == DATA_DIFFERENCE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_mask <= '0;
    end else begin
      walk_mask <= emit_rest;
    end
  end

  always_comb begin
    sum_i = 36'd0;
    sum_q = 36'd0;
    if (emit_reduce) begin
      for (int l = 0; l < 4 && l < LANES; l++) begin
        sum_i = sum_i + result_i[l];
        sum_q = sum_q + result_q[l];
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (emit_lane == 3'(l)) begin
          sum_i = result_i[l];
          sum_q = result_q[l];
        end
      end
    end
  end

  always_comb begin
    total_i = sum_i;
    total_q = sum_q;
    if (emit_record.init) begin
      if (emit_record.init_short) begin
        total_i = sum_i + {{10{init_value[init_read][15]}}, init_value[init_read][15:0], 10'd0};
        total_q = sum_q + {{10{init_value[init_read][31]}}, init_value[init_read][31:16], 10'd0};
      end else begin
        total_i = sum_i + {{7{init_value[init_read][15]}}, init_value[init_read][15:0], 13'd0};
        total_q = sum_q + {{7{init_value[init_read][31]}}, init_value[init_read][31:16], 13'd0};
      end
    end
  end

  assign walk_index = emit_record.walk_base + 5'(emit_lane);

  always_comb begin
    emit_address = emit_record.address;
    emit_select = emit_record.select;
    case (emit_record.walk)
      WALK_PAIR: begin
        emit_address = emit_record.address + 8'(walk_index[4:1]);
        emit_select = {1'b0, walk_index[0]};
      end
      WALK_QUAD: begin
        emit_address = emit_record.address + 8'(walk_index[4:2]);
        emit_select = walk_index[1:0];
      end
      WALK_FIXED: begin
      end
      default: begin
        emit_address = emit_record.address + 8'(compact_table[4 * walk_index[3:0] +: 4]);
      end
    endcase
  end

  // rounding with ties away from zero, then saturation
  function automatic logic [15:0] round_total(input logic [35:0] value, input logic [1:0] round);
    logic signed [36:0] biased;
    logic signed [36:0] shifted;
    logic [4:0]         shift;
    shift = round == ROUND_9 ? 5'd9 : round == ROUND_10 ? 5'd10 : 5'd13;
    biased = $signed({value[35], value}) + (37'sd1 <<< (shift - 5'd1)) - 37'(value[35]);
    shifted = biased >>> shift;
    if (shifted > 37'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -37'sd32768) begin
      return 16'h8000;
    end else begin
      return shifted[15:0];
    end
  endfunction

  function automatic logic [15:0] round_product(input logic [32:0] value, input logic [4:0] shift);
    logic signed [33:0] biased;
    logic signed [33:0] shifted;
    biased = $signed({value[32], value}) + (34'sd1 <<< (shift - 5'd1)) - 34'(value[32]);
    shifted = biased >>> shift;
    if (shifted > 34'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -34'sd32768) begin
      return 16'h8000;
    end else begin
      return shifted[15:0];
    end
  endfunction

  // stage 8: sum with initial value
  logic             stage8_valid;
  record_t          stage8_record;
  logic [35:0]      stage8_i;
  logic [35:0]      stage8_q;
  logic [31:0]      stage8_init;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage8_valid <= 1'b0;
      stage8_record <= '0;
    end else begin
      stage8_valid <= emit;
      stage8_record <= emit_record;
      stage8_record.address <= emit_address;
      stage8_record.select <= emit_select;
    end
  end

  always_ff @(posedge clk) begin
    stage8_i <= total_i;
    stage8_q <= total_q;
    stage8_init <= emit_record.data == DATA_DIFFERENCE ? aux_value[aux_read] : init_value[init_read];
  end

  // stage 9: rounded value, broadcast to the lanes
  logic [15:0]      mantissa;
  logic [3:0]       exponent;
  logic [15:0]      stage9_mantissa;
  logic [3:0]       stage9_exponent;
  logic [31:0]      stage9_init;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage9_valid <= 1'b0;
      stage9_rf <= 1'b0;
      stage9_rf_address <= 5'd0;
      stage9_rf_lanes <= '0;
      stage9_pivot <= 1'b0;
      stage9_index <= 5'd0;
      stage9_scale <= 2'd0;
      stage9_memory <= 2'd0;
      stage9_data <= 2'd0;
      stage9_address <= 8'd0;
      stage9_select <= 2'd0;
    end else begin
      stage9_valid <= stage8_valid;
      stage9_rf <= stage8_record.rf;
      stage9_rf_address <= stage8_record.rf_address;
      for (int l = 0; l < LANES; l++) begin
        stage9_rf_lanes[l] <= !stage8_record.rf_single || stage8_record.rf_lane == 2'(l);
      end
      stage9_pivot <= stage8_record.pivot;
      stage9_index <= stage8_record.index;
      stage9_scale <= stage8_record.scale;
      stage9_memory <= stage8_record.memory;
      stage9_data <= stage8_record.data;
      stage9_address <= stage8_record.address;
      stage9_select <= stage8_record.select;
    end
  end

  always_ff @(posedge clk) begin
    stage9_i <= round_total(stage8_i, stage8_record.round);
    stage9_q <= stage8_record.real_only ? 16'd0 : round_total(stage8_q, stage8_record.round);
    stage9_mantissa <= mantissa;
    stage9_exponent <= exponent;
    stage9_init <= stage8_init;
  end

  // stage 10: reciprocal products
  logic             stage10_valid;
  logic [1:0]       stage10_memory;
  logic [1:0]       stage10_data;
  logic [7:0]       stage10_address;
  logic [1:0]       stage10_select;
  logic [32:0]      stage10_product_i;
  logic [32:0]      stage10_product_q;
  logic [15:0]      stage10_i;
  logic [15:0]      stage10_q;
  logic [4:0]       stage10_shift;
  logic [31:0]      stage10_init;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage10_valid <= 1'b0;
      stage10_memory <= 2'd0;
      stage10_data <= 2'd0;
      stage10_address <= 8'd0;
      stage10_select <= 2'd0;
    end else begin
      stage10_valid <= stage9_valid;
      stage10_memory <= stage9_memory;
      stage10_data <= stage9_data;
      stage10_address <= stage9_address;
      stage10_select <= stage9_select;
    end
  end

  always_ff @(posedge clk) begin
    stage10_product_i <= 33'($signed(stage9_i) * $signed({1'b0, stage9_mantissa}));
    stage10_product_q <= 33'($signed(stage9_q) * $signed({1'b0, stage9_mantissa}));
    stage10_shift <= (stage9_scale == SCALE_L ? 5'd17 : 5'd20) - 5'(stage9_exponent);
    stage10_i <= stage9_i;
    stage10_q <= stage9_q;
    stage10_init <= stage9_init;
  end

  // stage 11: scaled value
  logic             stage11_valid;
  logic [1:0]       stage11_memory;
  logic [1:0]       stage11_data;
  logic [7:0]       stage11_address;
  logic [1:0]       stage11_select;
  logic [15:0]      stage11_i;
  logic [15:0]      stage11_q;
  logic [15:0]      stage11_scaled_i;
  logic [15:0]      stage11_scaled_q;
  logic [31:0]      stage11_init;
  logic [31:0]      write_value;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage11_valid <= 1'b0;
      stage11_memory <= 2'd0;
      stage11_data <= 2'd0;
      stage11_address <= 8'd0;
      stage11_select <= 2'd0;
    end else begin
      stage11_valid <= stage10_valid;
      stage11_memory <= stage10_memory;
      stage11_data <= stage10_data;
      stage11_address <= stage10_address;
      stage11_select <= stage10_select;
    end
  end

  always_ff @(posedge clk) begin
    stage11_scaled_i <= round_product(stage10_product_i, stage10_shift);
    stage11_scaled_q <= round_product(stage10_product_q, stage10_shift);
    stage11_i <= stage10_i;
    stage11_q <= stage10_q;
    stage11_init <= stage10_init;
  end

  function automatic logic [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7fff;
    end else if (value < -17'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  assign difference_i = $signed({stage11_init[15], stage11_init[15:0]}) - $signed({stage11_scaled_i[15], stage11_scaled_i});
  assign difference_q = $signed({stage11_init[31], stage11_init[31:16]}) - $signed({stage11_scaled_q[15], stage11_scaled_q});

  always_comb begin
    case (stage11_data)
      DATA_VALUE: write_value = {stage11_q, stage11_i};
      DATA_SCALED: write_value = {stage11_scaled_q, stage11_scaled_i};
      DATA_INIT: write_value = stage11_init;
      default: write_value = {saturate(difference_q), saturate(difference_i)};
    endcase
  end

  // pivots
  logic [4:0] excluded_index;
  logic       excluded_valid;

  jd_pivot u_pivot (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .pivot_valid    (stage9_valid && stage9_pivot),
    .pivot          (stage9_i),
    .pivot_index    (stage9_index),
    .busy           (pivot_busy),
    .excluded_valid (excluded_valid),
    .excluded_index (excluded_index),
    .read_index     (stage8_record.index),
    .read_mantissa  (mantissa),
    .read_exponent  (exponent)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      excluded <= 16'd0;
    end else if (cmd_start && cmd_op == 2'd2) begin
      excluded <= 16'd0;
    end else if (excluded_valid) begin
      excluded[code_table[4 * excluded_index[3:0] +: 4]] <= 1'b1;
    end
  end

  // memory ports
  logic        write_factor;
  logic        write_symbol;
  logic [31:0] write_data;
  logic        write_upper;
  logic [7:0]  factor_addr;

  assign write_factor = stage11_valid && stage11_memory == MEMORY_FACTOR;
  assign write_symbol = stage11_valid && stage11_memory == MEMORY_SYMBOL;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_en <= 1'b0;
      resp_addr <= 8'd0;
      chip_en <= 1'b0;
      chip_addr <= 8'd0;
      f0_en <= 1'b0;
      f0_we <= 1'b0;
      f1_en <= 1'b0;
      f1_we <= 1'b0;
      factor_addr <= 8'd0;
      write_data <= 32'd0;
      write_upper <= 1'b0;
      sym_en <= 1'b0;
      sym_we <= 1'b0;
      sym_addr <= 8'd0;
    end else begin
      resp_en <= issue && op_response_read;
      resp_addr <= op_response_address;
      chip_en <= issue && op_chip_read;
      chip_addr <= op_chip_address;

      f0_en <= (issue && op_factor_read) || (write_factor && !stage11_select[1]);
      f0_we <= write_factor && !stage11_select[1];
      f1_en <= (issue && op_factor_read) || (write_factor && stage11_select[1]);
      f1_we <= write_factor && stage11_select[1];
      factor_addr <= write_factor ? stage11_address : op_factor_address;
      write_data <= write_value;
      write_upper <= stage11_select[0];

      sym_en <= (issue && op_symbol_read) || write_symbol;
      sym_we <= write_symbol;
      sym_addr <= write_symbol ? stage11_address : op_symbol_address;
    end
  end

  assign f0_addr = factor_addr;
  assign f1_addr = factor_addr;
  assign f0_wdata = {write_data, write_data};
  assign f1_wdata = {write_data, write_data};
  assign sym_wdata = {write_data, write_data};
  assign f0_wmask = {{32{write_upper}}, {32{~write_upper}}};
  assign f1_wmask = f0_wmask;
  assign sym_wmask = f0_wmask;

  // command state
  logic pipeline_empty;

  always_comb begin
    pipeline_empty = !stage8_valid && !stage9_valid && !stage10_valid && !stage11_valid &&
                     walk_mask == '0 && !pivot_busy && pivot_pending == '0 &&
                     factor_reserve == '0 && symbol_reserve == '0;
    for (int s = 0; s < CONTROL_STAGES; s++) begin
      if (control[s].valid) begin
        pipeline_empty = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && !done && !active && pipeline_empty;
      if (cmd_start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
    end
  end

  assign lanes_enable = busy;

  logic unused;
  assign unused = ^{excluded_index[4], stage8_record.init, stage8_record.init_short, stage8_record.walk, stage8_record.walk_base};

endmodule
