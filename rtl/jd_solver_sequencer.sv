module jd_solver_sequencer #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,
  input  logic [1:0]       start_op,
  input  logic             start_pass,
  input  logic [4:0]       start_count,
  input  logic [63:0]      start_codes,
  input  logic             issue,
  output logic             active,
  output logic [63:0]      code_table,
  output logic [63:0]      compact_table,

  output logic             op_valid,
  output logic             op_factor_read,
  output logic [7:0]       op_factor_address,
  output logic             op_symbol_read,
  output logic [7:0]       op_symbol_address,
  output logic             op_response_read,
  output logic [7:0]       op_response_address,
  output logic             op_chip_read,
  output logic [7:0]       op_chip_address,
  output logic             op_init_push,
  output logic             op_init_factor,
  output logic             op_init_aux,
  output logic [1:0]       op_init_select,
  output logic             op_load,
  output logic [2:0]       op_load_lane,
  output logic [3:0]       op_load_pair,
  output logic             op_mac,
  output logic             op_x_matrix,
  output logic             op_broadcast_response,
  output logic             op_pair,
  output logic             op_conj_x,
  output logic             op_conj_y,
  output logic             op_negate,
  output logic             op_y_split,
  output logic [4:0]       op_y_address,
  output logic [LANES-1:0] op_lanes,
  output logic             op_first,
  output logic             op_finish,
  output logic             op_finish_walk,
  output logic             op_finish_single,
  output logic [2:0]       op_finish_lane,
  output logic             op_wait_factor,
  output logic             op_wait_symbol,
  output logic             op_wait_pivot,
  output logic             op_wait_rf,
  output logic             op_acc_select,
  output logic [4:0]       primary_y_address,
  input  logic             primary_blocked,

  output logic             res_init,
  output logic             res_init_short,
  output logic [1:0]       res_round,
  output logic             res_real,
  output logic             res_rf,
  output logic [4:0]       res_rf_address,
  output logic             res_rf_single,
  output logic [1:0]       res_rf_lane,
  output logic             res_pivot,
  output logic [4:0]       res_index,
  output logic [1:0]       res_scale,
  output logic [1:0]       res_data,
  output logic [1:0]       res_memory,
  output logic [7:0]       res_address,
  output logic [1:0]       res_select,
  output logic [1:0]       res_walk,
  output logic [4:0]       res_walk_base
);

  localparam logic [1:0] OP_MATCH = 2'd0;
  localparam logic [1:0] OP_CORRELATE = 2'd1;
  localparam logic [1:0] OP_FACTOR = 2'd2;

  localparam logic [7:0] R1_BASE = 8'd0;
  localparam logic [7:0] C_BASE = 8'd64;
  localparam logic [7:0] R0_BASE = 8'd128;
  localparam logic [7:0] L0_BASE = 8'd168;
  localparam logic [7:0] L1_BASE = 8'd208;
  localparam logic [7:0] SCRATCH_BASE = 8'd240;

  localparam logic [1:0] ROUND_9 = 2'd0;
  localparam logic [1:0] ROUND_10 = 2'd1;
  localparam logic [1:0] ROUND_13 = 2'd2;

  localparam logic [1:0] SCALE_NONE = 2'd0;
  localparam logic [1:0] SCALE_L = 2'd1;
  localparam logic [1:0] SCALE_X = 2'd2;

  localparam logic [1:0] DATA_VALUE = 2'd0;
  localparam logic [1:0] DATA_SCALED = 2'd1;
  localparam logic [1:0] DATA_INIT = 2'd2;
  localparam logic [1:0] DATA_DIFFERENCE = 2'd3;

  localparam logic [1:0] MEMORY_NONE = 2'd0;
  localparam logic [1:0] MEMORY_SYMBOL = 2'd1;
  localparam logic [1:0] MEMORY_FACTOR = 2'd2;

  localparam logic [1:0] WALK_FIXED = 2'd0;
  localparam logic [1:0] WALK_PAIR = 2'd1;
  localparam logic [1:0] WALK_QUAD = 2'd2;
  localparam logic [1:0] WALK_COMPACT = 2'd3;

  typedef enum logic [3:0] {
    IDLE,
    MATCH_LOAD,
    MATCH_MAC,
    CORRELATE_LOAD,
    CORRELATE_R0,
    CORRELATE_R1,
    FACTOR_ROW,
    FACTOR_C2,
    SOLVE_FORWARD,
    SOLVE_T,
    SOLVE_R,
    SOLVE_BACK,
    SOLVE_G,
    SOLVE_Q,
    SOLVE_X0
  } step_t;

  step_t       step;
  logic        fused;
  logic [15:0] code_set;
  logic [4:0]  count;
  logic [4:0]  block;
  logic [1:0]  member;
  logic [4:0]  filler;
  logic [4:0]  filler_row;
  logic        fill;
  logic        fill_across;
  logic        acc_phase;
  logic [4:0]  unknown;
  logic [5:0]  position;
  logic [4:0]  round_base;

  logic [5:0]  position_last;
  logic        unknown_last;
  logic        block_last;
  step_t       step_next;

  function automatic logic [5:0] triangle(input logic [3:0] row);
    logic [5:0] group;
    logic [5:0] offset;
    group = 6'(row[3:2]) + 6'd1;
    offset = 6'(row[1:0]);
    return group * (6'd2 * (group - 6'd1) + offset);
  endfunction

  function automatic logic [3:0] code_of(input logic [63:0] table_value, input logic [3:0] index);
    return table_value[4 * index +: 4];
  endfunction

  // command parameters
  logic command_clk;

  jd_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gclk      (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 5'd1;
      code_table <= '0;
      code_set <= '0;
      compact_table <= '0;
    end else begin
      count <= start_count;
      code_table <= start_codes;
      code_set <= set_of(start_codes, start_count);
      compact_table <= compact_of(set_of(start_codes, start_count));
    end
  end

  function automatic logic [15:0] set_of(input logic [63:0] codes, input logic [4:0] number);
    logic [15:0] value;
    value = '0;
    for (int a = 0; a < 16; a++) begin
      if (5'(a) < number) begin
        value[codes[4 * a +: 4]] = 1'b1;
      end
    end
    return value;
  endfunction

  function automatic logic [63:0] compact_of(input logic [15:0] codes);
    logic [63:0] value;
    logic [3:0]  index;
    value = '0;
    index = 4'd0;
    for (int q = 0; q < 16; q++) begin
      value[4 * q +: 4] = index;
      if (codes[q]) begin
        index = index + 4'd1;
      end
    end
    return value;
  endfunction

  // row description of the current unknown
  logic [4:0]  k_last;
  logic [4:0]  rows_full;
  logic [4:0]  rows_lower;
  logic [7:0]  full_base;
  logic [4:0]  full_register;
  logic [7:0]  lower_base;
  logic [4:0]  lower_register;
  logic [4:0]  lower_limit;
  logic        full_by_set;
  logic        factor_init;
  logic [4:0]  words;
  logic [4:0]  word;
  logic        word_full;
  logic [3:0]  code_row;
  logic [3:0]  code_column;
  logic [4:0]  big_row;
  logic [4:0]  big_unknown;
  logic [3:0]  unknown_low;
  logic [3:0]  group_top;
  logic [4:0]  column;
  logic [4:0]  row_k;
  logic        has_start;
  logic [4:0]  rows_c2;
  logic [4:0]  rows_l;
  logic        parity;
  logic [4:0]  lanes_in_round;

  logic [5:0]  group_end;
  logic [5:0]  rows_left;
  logic [2:0]  group_size;
  logic [4:0]  next_column;
  logic [3:0]  part_column;
  logic        part_lower;

  assign k_last = count - 5'd1;

  // factor row groups of up to four, never across K'
  assign group_end = step == FACTOR_ROW && block >= count ? {count, 1'b0} : 6'(count);
  assign rows_left = group_end - 6'(block);
  assign group_size = rows_left > 6'd4 ? 3'd4 : 3'(rows_left);
  assign next_column = unknown + 5'd1;
  assign part_lower = step == FACTOR_ROW && unknown >= count;
  assign part_column = 4'(part_lower ? unknown - count : unknown);
  assign group_top = 4'(k_last[4:2]);
  assign parity = block[0];
  assign lanes_in_round = (count - round_base) > 5'(LANES) ? 5'(LANES) : count - round_base;

  always_comb begin
    rows_full = 5'd0;
    rows_lower = 5'd0;
    full_base = 8'd0;
    full_register = 5'd0;
    lower_base = 8'd0;
    lower_register = 5'd0;
    lower_limit = 5'd0;
    full_by_set = 1'b0;
    factor_init = 1'b0;
    big_row = (step == FACTOR_ROW || step == FACTOR_C2) ? block + 5'(member) : block;
    big_unknown = unknown;
    unknown_low = unknown[3:0];
    case (step)
      FACTOR_ROW: begin
        factor_init = 1'b1;
        if (big_unknown < count) begin
          rows_lower = (big_unknown + 5'd3) >> 2;
          lower_base = L0_BASE + 8'(triangle(big_unknown[3:0]));
          lower_register = {member, 3'd0};
          lower_limit = big_unknown;
        end else begin
          rows_full = (count + 5'd3) >> 2;
          full_base = C_BASE + {2'b00, 4'(big_unknown - count), 2'b00};
          full_register = {member, 3'd0};
          rows_lower = (big_unknown - count + 5'd3) >> 2;
          lower_base = L1_BASE + 8'(triangle(4'(big_unknown - count)));
          lower_register = {member, 3'd4};
          lower_limit = big_unknown - count;
        end
      end
      FACTOR_C2: begin
        factor_init = 1'b1;
        rows_lower = (unknown + 5'd3) >> 2;
        lower_base = L1_BASE + 8'(triangle(unknown_low));
        lower_register = {member, 3'd0};
        lower_limit = unknown;
      end
      SOLVE_FORWARD: begin
        if (block >= 5'd2) begin
          rows_full = (count + 5'd3) >> 2;
          full_base = C_BASE + {2'b00, unknown_low, 2'b00};
          full_register = {~parity, 4'd0};
        end
        rows_lower = (unknown + 5'd3) >> 2;
        lower_base = (block == 5'd0 ? L0_BASE : L1_BASE) + 8'(triangle(unknown_low));
        lower_register = {parity, 4'd0};
        lower_limit = unknown;
      end
      SOLVE_R: begin
        rows_full = 5'd4;
        full_base = R1_BASE + {2'b00, code_of(code_table, unknown_low), 2'b00};
        full_register = 5'd16;
        full_by_set = 1'b1;
      end
      SOLVE_Q: begin
        rows_lower = (unknown + 5'd3) >> 2;
        lower_base = L0_BASE + 8'(triangle(unknown_low));
        lower_register = 5'd0;
        lower_limit = unknown;
      end
      default: begin
      end
    endcase
  end

  assign words = rows_full + rows_lower;
  assign word = 5'(position) - 5'(factor_init);
  assign word_full = word < rows_full;

  // coldot layout of the current group
  always_comb begin
    has_start = 1'b0;
    rows_c2 = 5'd0;
    if (step == SOLVE_BACK && block <= 5'd20) begin
      rows_c2 = count;
    end else if (unknown[3:0] == group_top) begin
      has_start = 1'b1;
    end
    rows_l = k_last - {unknown[2:0], 2'b00};
  end

  always_comb begin
    row_k = 5'd0;
    if (5'(position) >= 5'(has_start) + rows_c2) begin
      row_k = k_last - (5'(position) - 5'(has_start) - rows_c2);
    end else if (5'(position) >= 5'(has_start)) begin
      row_k = k_last - (5'(position) - 5'(has_start));
    end
  end

  // micro-operation
  always_comb begin
    op_valid = 1'b0;
    op_factor_read = 1'b0;
    op_factor_address = 8'd0;
    op_symbol_read = 1'b0;
    op_symbol_address = 8'd0;
    op_response_read = 1'b0;
    op_response_address = 8'd0;
    op_chip_read = 1'b0;
    op_chip_address = 8'd0;
    op_init_push = 1'b0;
    op_init_factor = 1'b0;
    op_init_aux = 1'b0;
    op_init_select = 2'd0;
    op_load = 1'b0;
    op_load_lane = 3'd0;
    op_load_pair = 4'd0;
    op_mac = 1'b0;
    op_x_matrix = 1'b0;
    op_broadcast_response = 1'b0;
    op_pair = 1'b0;
    op_conj_x = 1'b0;
    op_conj_y = 1'b0;
    op_negate = 1'b0;
    op_y_split = 1'b0;
    op_y_address = 5'd0;
    op_lanes = '0;
    op_first = 1'b0;
    op_finish = 1'b0;
    op_finish_walk = 1'b0;
    op_finish_single = 1'b0;
    op_finish_lane = 3'd0;
    op_wait_factor = 1'b0;
    op_wait_symbol = 1'b0;
    op_wait_pivot = 1'b0;
    op_wait_rf = 1'b0;
    op_acc_select = 1'b0;
    res_init = 1'b0;
    res_init_short = 1'b0;
    res_round = ROUND_13;
    res_real = 1'b0;
    res_rf = 1'b0;
    res_rf_address = 5'd0;
    res_rf_single = 1'b0;
    res_rf_lane = 2'd0;
    res_pivot = 1'b0;
    res_index = 5'd0;
    res_scale = SCALE_NONE;
    res_data = DATA_VALUE;
    res_memory = MEMORY_NONE;
    res_address = 8'd0;
    res_select = 2'd0;
    res_walk = WALK_FIXED;
    res_walk_base = 5'd0;
    position_last = 6'd0;
    code_row = 4'd0;
    code_column = 4'd0;
    column = 5'd0;

    case (step)
      MATCH_LOAD, CORRELATE_LOAD: begin
        op_valid = 1'b1;
        op_response_read = 1'b1;
        code_row = step == MATCH_LOAD ? code_of(code_table, 4'(round_base + unknown)) : 4'(round_base + unknown);
        op_response_address = {code_row, position[3:0]};
        op_load = 1'b1;
        op_load_lane = unknown[2:0];
        op_load_pair = position[3:0];
        position_last = 6'd15;
      end

      MATCH_MAC: begin
        op_valid = 1'b1;
        op_chip_read = 1'b1;
        op_chip_address = {unknown, 3'd0} + 8'(position[3:0]);
        op_pair = 1'b1;
        op_mac = 1'b1;
        op_conj_y = 1'b1;
        op_y_address = {position[3:0], 1'b0};
        for (int l = 0; l < LANES; l++) begin
          op_lanes[l] = 5'(l) < lanes_in_round;
        end
        op_first = position == 6'd0;
        op_finish = position == 6'd15;
        op_finish_walk = 1'b1;
        res_round = ROUND_9;
        res_memory = MEMORY_SYMBOL;
        res_address = {unknown, 3'd0};
        res_walk = WALK_PAIR;
        res_walk_base = round_base;
        position_last = 6'd15;
      end

      CORRELATE_R0, CORRELATE_R1: begin
        op_valid = 1'b1;
        op_response_read = 1'b1;
        // R1 pairs chips 2p and 2p + 1 with entries 2p + 16 and 2p + 17
        op_response_address = step == CORRELATE_R0 ? {unknown[3:0], position[3:0]} : {unknown[3:0], 1'b0, position[2:0]};
        op_broadcast_response = 1'b1;
        op_pair = 1'b1;
        op_mac = 1'b1;
        op_conj_x = 1'b1;
        op_y_address = step == CORRELATE_R0 ? {position[3:0], 1'b0} : {1'b1, position[2:0], 1'b0};
        for (int l = 0; l < LANES; l++) begin
          op_lanes[l] = 5'(l) < lanes_in_round && (step == CORRELATE_R1 || round_base + 5'(l) <= unknown);
        end
        op_first = position == 6'd0;
        op_finish_walk = 1'b1;
        res_round = ROUND_9;
        res_memory = MEMORY_FACTOR;
        res_walk = WALK_QUAD;
        res_walk_base = round_base;
        if (step == CORRELATE_R0) begin
          op_finish = position == 6'd15;
          res_address = R0_BASE + 8'(triangle(unknown[3:0]));
          position_last = 6'd15;
        end else begin
          op_finish = position == 6'd7;
          res_address = R1_BASE + {2'b00, unknown[3:0], 2'b00};
          position_last = 6'd7;
        end
      end

      FACTOR_ROW, FACTOR_C2, SOLVE_FORWARD, SOLVE_R, SOLVE_Q: begin
        op_valid = 1'b1;
        position_last = factor_init ? 6'(words) : (words == 5'd0 ? 6'd0 : 6'(words) - 6'd1);
        op_first = position == 6'd0;
        op_finish = position == position_last;
        op_finish_single = 1'b0;
        res_init = 1'b1;
        if (factor_init && position == 6'd0) begin
          // gathered correlation entry
          op_factor_read = 1'b1;
          op_init_push = 1'b1;
          op_init_factor = 1'b1;
          if (step == FACTOR_C2) begin
            code_row = code_of(code_table, big_row[3:0]);
            code_column = code_of(code_table, unknown[3:0]);
            op_factor_address = R1_BASE + {2'b00, code_row, 2'b00} + 8'(code_column[3:2]);
          end else if (big_row < count) begin
            code_row = code_of(code_table, big_row[3:0]);
            code_column = code_of(code_table, big_unknown[3:0]);
            op_factor_address = R0_BASE + 8'(triangle(code_row)) + 8'(code_column[3:2]);
          end else if (big_unknown < count) begin
            code_row = code_of(code_table, 4'(big_row - count));
            code_column = code_of(code_table, big_unknown[3:0]);
            op_factor_address = R1_BASE + {2'b00, code_row, 2'b00} + 8'(code_column[3:2]);
          end else begin
            code_row = code_of(code_table, 4'(big_row - count));
            code_column = code_of(code_table, 4'(big_unknown - count));
            op_factor_address = R0_BASE + 8'(triangle(code_row)) + 8'(code_column[3:2]);
          end
          op_init_select = code_column[1:0];
        end else if (words != 5'd0) begin
          op_factor_read = 1'b1;
          op_mac = 1'b1;
          op_x_matrix = 1'b1;
          op_conj_x = step == FACTOR_ROW || step == FACTOR_C2;
          op_negate = 1'b1;
          op_y_split = !factor_init;
          if (word_full) begin
            op_factor_address = full_base + 8'(word);
            op_y_address = factor_init ? full_register + 5'(word[1:0]) : full_register + {word[2:0], 2'b00};
            for (int l = 0; l < LANES; l++) begin
              if (l < 4) begin
                column = {word[2:0], 2'(l)};
                op_lanes[l] = full_by_set ? code_set[column[3:0]] : column < count;
              end
            end
          end else begin
            op_factor_address = lower_base + 8'(word - rows_full);
            op_y_address = factor_init ? lower_register + 5'(2'(word - rows_full)) : lower_register + {3'(word - rows_full), 2'b00};
            for (int l = 0; l < LANES; l++) begin
              if (l < 4) begin
                column = {3'(word - rows_full), 2'(l)};
                op_lanes[l] = column < lower_limit;
              end
            end
          end
        end

        // the symbol memory supplies the initial value of a substitution
        if (!factor_init) begin
          op_symbol_address = step == SOLVE_Q ? SCRATCH_BASE + 8'(unknown[3:0]) : {block, 3'd0} + 8'(unknown[3:1]);
          if (position == 6'd0) begin
            op_symbol_read = 1'b1;
            op_init_push = 1'b1;
            op_init_select = step == SOLVE_Q ? 2'd1 : {1'b0, unknown[0]};
            op_init_aux = step == SOLVE_Q;
            op_wait_symbol = unknown == 5'd0 && (step == SOLVE_Q || (step == SOLVE_FORWARD && block == 5'd1));
          end
        end

        case (step)
          FACTOR_ROW: begin
            if (big_unknown == big_row) begin
              // a later d-step of the group waits only on its last word, because the previous d-step waited for every older write to the row
              op_wait_factor = position != 6'd0 && (member == 2'd0 || op_finish);
              res_real = 1'b1;
              res_pivot = 1'b1;
              res_index = big_row < count ? big_row : big_row - count + 5'd16;
            end else begin
              op_wait_pivot = big_unknown + 5'd1 >= block && op_finish;
              // V of a row is kept only in lane (column mod 4), so four rows fit in the register file
              res_rf = 1'b1;
              res_rf_address = {member, part_lower, part_column[3:2]};
              res_rf_single = 1'b1;
              res_rf_lane = part_column[1:0];
              res_index = big_unknown < count ? big_unknown : big_unknown - count + 5'd16;
              res_scale = SCALE_L;
              res_data = DATA_SCALED;
              res_memory = MEMORY_FACTOR;
              if (big_row < count) begin
                res_address = L0_BASE + 8'(triangle(big_row[3:0])) + 8'(big_unknown[3:2]);
                res_select = big_unknown[1:0];
              end else if (big_unknown < count) begin
                res_address = C_BASE + {2'b00, 4'(big_row - count), 2'b00} + 8'(big_unknown[3:2]);
                res_select = big_unknown[1:0];
              end else begin
                column = big_unknown - count;
                res_address = L1_BASE + 8'(triangle(4'(big_row - count))) + 8'(column[3:2]);
                res_select = column[1:0];
              end
            end
          end
          FACTOR_C2: begin
            op_wait_pivot = block == 5'd0 && member == 2'd0 && unknown == 5'd0 && position == 6'd0;
            res_rf = 1'b1;
            res_rf_address = {member, 1'b0, unknown[3:2]};
            res_rf_single = 1'b1;
            res_rf_lane = unknown[1:0];
            res_index = unknown + 5'd16;
            res_scale = SCALE_L;
            res_data = DATA_SCALED;
            res_memory = MEMORY_FACTOR;
            res_address = C_BASE + {2'b00, big_row[3:0], 2'b00} + 8'(unknown[3:2]);
            res_select = unknown[1:0];
          end
          SOLVE_FORWARD: begin
            res_rf = 1'b1;
            res_rf_address = {parity, unknown[3:0]};
            res_index = block == 5'd0 ? unknown : unknown + 5'd16;
            res_scale = SCALE_X;
            res_data = DATA_SCALED;
            res_memory = MEMORY_SYMBOL;
            res_address = op_symbol_address;
            res_select = {1'b0, unknown[0]};
          end
          SOLVE_R: begin
            // t sits at code positions, so wait for all of it to keep the count independent of the codes
            op_wait_rf = unknown == 5'd0 && position == 6'd0;
            res_init_short = 1'b1;
            res_round = ROUND_10;
            res_memory = MEMORY_SYMBOL;
            res_address = op_symbol_address;
            res_select = {1'b0, unknown[0]};
          end
          default: begin
            res_rf = 1'b1;
            res_rf_address = unknown;
            res_index = unknown;
            res_scale = SCALE_X;
            res_data = DATA_DIFFERENCE;
            res_memory = MEMORY_SYMBOL;
            res_address = 8'(unknown[3:1]);
            res_select = {1'b0, unknown[0]};
          end
        endcase
      end

      SOLVE_T, SOLVE_BACK, SOLVE_X0: begin
        op_valid = 1'b1;
        position_last = 6'(5'(has_start) + rows_c2 + rows_l) - 6'd1;
        op_first = position == 6'd0;
        op_conj_x = 1'b1;
        op_negate = 1'b1;
        op_x_matrix = 1'b1;
        if (5'(position) >= 5'(has_start)) begin
          op_factor_read = 1'b1;
          op_mac = 1'b1;
        end
        if (5'(position) < 5'(has_start) + rows_c2) begin
          op_factor_address = C_BASE + {1'b0, row_k, 2'b00} + 8'(unknown[1:0]);
          op_y_address = {~parity, row_k[3:0]};
          for (int l = 0; l < LANES; l++) begin
            if (l < 4) begin
              op_lanes[l] = {unknown[2:0], 2'(l)} < count && op_mac;
            end
          end
        end else begin
          op_factor_address = (step == SOLVE_BACK ? L1_BASE : L0_BASE) + 8'(triangle(row_k[3:0])) + 8'(unknown[1:0]);
          op_y_address = step == SOLVE_T ? {1'b1, code_of(code_table, row_k[3:0])} : step == SOLVE_X0 ? row_k : {parity, row_k[3:0]};
          for (int l = 0; l < LANES; l++) begin
            if (l < 4) begin
              op_lanes[l] = {unknown[2:0], 2'(l)} < row_k && op_mac;
            end
          end
        end

        // each position closes at most one column
        if (5'(position) >= 5'(has_start) + rows_c2) begin
          column = row_k - 5'd1;
          op_finish = column[4:2] == unknown[2:0];
        end else if (unknown[3:0] == group_top && 5'(position) + 5'd1 == 5'(has_start) + rows_c2) begin
          column = k_last;
          op_finish = 1'b1;
        end
        op_finish_single = 1'b1;
        op_finish_lane = {1'b0, column[1:0]};

        op_symbol_read = op_finish;
        op_init_push = op_finish;
        op_init_select = {1'b0, column[0]};
        op_symbol_address = (step == SOLVE_BACK ? {block, 3'd0} : 8'd0) + 8'(column[3:1]);
        op_wait_symbol = unknown[3:0] == group_top && position == 6'd0 && !(step == SOLVE_BACK && block <= 5'd20);

        res_init = 1'b1;
        res_rf = 1'b1;
        res_memory = MEMORY_SYMBOL;
        res_address = op_symbol_address;
        res_select = {1'b0, column[0]};
        case (step)
          SOLVE_T: begin
            res_rf_address = {1'b1, code_of(code_table, column[3:0])};
            res_data = DATA_INIT;
            res_address = SCRATCH_BASE + 8'(column);
            res_select = 2'd0;
          end
          SOLVE_X0: begin
            res_rf_address = column;
          end
          default: begin
            res_rf_address = {parity, column[3:0]};
          end
        endcase
      end

      SOLVE_G: begin
        op_valid = 1'b1;
        position_last = 6'(k_last);
        op_factor_read = 1'b1;
        op_factor_address = R1_BASE + {2'b00, code_of(code_table, position[3:0]), 2'b00} + 8'(unknown[1:0]);
        op_mac = 1'b1;
        op_x_matrix = 1'b1;
        op_conj_x = 1'b1;
        op_y_address = {1'b1, position[3:0]};
        for (int l = 0; l < LANES; l++) begin
          if (l < 4) begin
            op_lanes[l] = code_set[{unknown[1:0], 2'(l)}];
          end
        end
        op_first = position == 6'd0;
        op_finish = position == position_last;
        op_finish_walk = 1'b1;
        res_round = ROUND_10;
        res_memory = MEMORY_SYMBOL;
        res_address = SCRATCH_BASE;
        res_select = 2'd1;
        res_walk = WALK_COMPACT;
        res_walk_base = {1'b0, unknown[1:0], 2'b00};
      end

      default: begin
      end
    endcase

    op_acc_select = step == SOLVE_BACK && acc_phase;
    if (fill) begin
      op_factor_read = 1'b1;
      op_factor_address = C_BASE + {1'b0, filler_row, 2'b00} + 8'(fill_across ? 2'(group_top) : 2'(unknown[1:0] - 2'd1));
      op_y_address = {fill_across ? parity : ~parity, filler_row[3:0]};
      op_symbol_read = 1'b0;
      op_init_push = 1'b0;
      op_first = filler == 5'd0;
      op_finish = 1'b0;
      op_wait_symbol = 1'b0;
      op_acc_select = !acc_phase;
      for (int l = 0; l < LANES; l++) begin
        op_lanes[l] = l < 4 && (!fill_across || {group_top[2:0], 2'(l)} < count);
      end
    end
  end

  // back substitution fills chain waits with the next group's C2 terms in the other accumulator
  // group 0 takes the next block's top group as filler but leaves it its last C2 term, which finishes column K'-1
  assign fill_across = unknown == 5'd0;
  assign filler_row = k_last - filler;
  assign fill = step == SOLVE_BACK && 5'(position) >= 5'(has_start) + rows_c2 && primary_blocked &&
                (fill_across ? block >= 5'd2 && filler < k_last : block <= 5'd20 && filler < count);

  assign primary_y_address = {parity, row_k[3:0]};

  // loop ends
  assign unknown_last = (step == MATCH_LOAD || step == CORRELATE_LOAD) ? unknown + 5'd1 == lanes_in_round :
                        step == MATCH_MAC ? unknown == 5'd21 :
                        (step == FACTOR_ROW || step == FACTOR_C2) ? 6'(unknown) == (step == FACTOR_ROW ? 6'(block) + 6'(group_size) - 6'd1 : 6'(k_last)) :
                        step == SOLVE_G ? unknown == 5'd3 :
                        (step == SOLVE_T || step == SOLVE_BACK || step == SOLVE_X0) ? unknown == 5'd0 :
                        unknown == k_last;
  assign block_last = (step == FACTOR_ROW || step == FACTOR_C2) ? rows_left <= 6'd4 && (step == FACTOR_C2 || block >= count) :
                      step == SOLVE_FORWARD ? block == 5'd21 :
                      step == SOLVE_BACK ? block == 5'd1 :
                      1'b1;

  always_comb begin
    step_next = IDLE;
    case (step)
      MATCH_LOAD: step_next = MATCH_MAC;
      MATCH_MAC: step_next = fused ? CORRELATE_R0 : round_base + 5'(LANES) < count ? MATCH_LOAD : IDLE;
      CORRELATE_LOAD: step_next = CORRELATE_R0;
      CORRELATE_R0: step_next = CORRELATE_R1;
      CORRELATE_R1: step_next = round_base + 5'(LANES) >= count ? IDLE : fused ? MATCH_LOAD : CORRELATE_LOAD;
      FACTOR_ROW: step_next = FACTOR_C2;
      SOLVE_FORWARD: step_next = SOLVE_BACK;
      SOLVE_BACK: step_next = SOLVE_G;
      SOLVE_G: step_next = SOLVE_Q;
      SOLVE_Q: step_next = SOLVE_X0;
      default: step_next = IDLE;
    endcase
  end

  // advance
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= IDLE;
      fused <= 1'b0;
      block <= 5'd0;
      member <= 2'd0;
      filler <= 5'd0;
      acc_phase <= 1'b0;
      unknown <= 5'd0;
      position <= 6'd0;
      round_base <= 5'd0;
    end else if (start) begin
      position <= 6'd0;
      unknown <= 5'd0;
      block <= 5'd0;
      member <= 2'd0;
      filler <= 5'd0;
      round_base <= 5'd0;
      // the first pass match goes on to correlate in every round
      fused <= start_op == OP_MATCH && !start_pass;
      case (start_op)
        OP_MATCH: step <= MATCH_LOAD;
        OP_CORRELATE: step <= CORRELATE_LOAD;
        OP_FACTOR: step <= FACTOR_ROW;
        default: step <= SOLVE_FORWARD;
      endcase
    end else if (issue && fill) begin
      filler <= filler + 5'd1;
    end else if (issue) begin
      if (position != position_last) begin
        position <= position + 6'd1;
      end else begin
        position <= 6'd0;
        if ((step == FACTOR_ROW || step == FACTOR_C2) && 3'(member) + 3'd1 != group_size) begin
          member <= member + 2'd1;
        end else if (step == FACTOR_ROW && !unknown_last) begin
          unknown <= next_column;
          member <= next_column > block ? 2'(next_column - block) : 2'd0;
        end else if (step == FACTOR_C2 && !unknown_last) begin
          unknown <= next_column;
          member <= 2'd0;
        end else if (!unknown_last) begin
          case (step)
            SOLVE_T, SOLVE_X0: unknown <= unknown - 5'd1;
            SOLVE_BACK: begin
              unknown <= unknown - 5'd1;
              position <= 6'(filler);
              filler <= 5'd0;
              acc_phase <= !acc_phase;
            end
            default: unknown <= unknown + 5'd1;
          endcase
        end else begin
          case (step)
            SOLVE_FORWARD: begin
              if (block == 5'd0) begin
                step <= SOLVE_T;
                block <= 5'd1;
                unknown <= {3'd0, k_last[3:2]};
              end else if (block_last) begin
                step <= SOLVE_BACK;
                unknown <= {3'd0, k_last[3:2]};
              end else begin
                block <= block + 5'd1;
                unknown <= 5'd0;
              end
            end
            SOLVE_T: begin
              step <= SOLVE_R;
              unknown <= 5'd0;
            end
            SOLVE_R: begin
              step <= SOLVE_FORWARD;
              block <= 5'd1;
              unknown <= 5'd0;
            end
            SOLVE_BACK: begin
              if (block_last) begin
                step <= SOLVE_G;
                unknown <= 5'd0;
              end else begin
                block <= block - 5'd1;
                unknown <= {3'd0, k_last[3:2]};
                position <= 6'(filler);
                filler <= 5'd0;
                acc_phase <= !acc_phase;
              end
            end
            SOLVE_Q: begin
              step <= SOLVE_X0;
              block <= 5'd0;
              unknown <= {3'd0, k_last[3:2]};
            end
            FACTOR_ROW, FACTOR_C2: begin
              unknown <= 5'd0;
              member <= 2'd0;
              if (block_last) begin
                step <= step_next;
                block <= 5'd0;
              end else if (step == FACTOR_ROW && block < count && block + 5'd4 >= count) begin
                block <= count;
              end else begin
                block <= block + 5'd4;
              end
            end
            MATCH_MAC: begin
              step <= step_next;
              if (fused) begin
                unknown <= round_base;
              end else begin
                unknown <= 5'd0;
                round_base <= round_base + 5'(LANES);
              end
            end
            CORRELATE_R1: begin
              unknown <= 5'd0;
              step <= step_next;
              round_base <= round_base + 5'(LANES);
            end
            CORRELATE_LOAD: begin
              unknown <= round_base;
              step <= step_next;
            end
            default: begin
              unknown <= 5'd0;
              step <= step_next;
            end
          endcase
        end
      end
    end
  end

  assign active = step != IDLE;

endmodule
