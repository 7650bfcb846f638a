module jd_field_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        field_ready,
  output logic        field_take,
  output logic        field_release,
  output logic        data_en,
  output logic [7:0]  data_addr,
  input  logic [31:0] data_rdata,
  input  logic [15:0] cfg_thr,
  input  logic [15:0] cfg_floor,
  input  logic        cfg_valid,
  output logic        status_valid,
  output logic [63:0] status_data,
  input  logic        status_ready,
  input  logic        sym_last_accepted,
  output logic        solver_start,
  output logic [1:0]  solver_op,
  output logic        solver_pass,
  output logic [4:0]  solver_count,
  output logic [63:0] solver_codes,
  input  logic        solver_done,
  input  logic [15:0] solver_excluded,
  output logic        builder_start,
  input  logic        builder_busy,
  output logic        decision_start,
  input  logic        decision_busy,
  input  logic [15:0] detected,
  output logic        cancel_start,
  input  logic        cancel_busy,
  output logic        out_start,
  input  logic        out_busy,
  input  logic        out_reading,
  output logic [15:0] out_send,
  output logic [15:0] out_zero,
  output logic        out_second,
  output logic        out_first,
  output logic        out_last,
  output logic [4:0]  code_count,
  output logic [15:0] cells,
  output logic [15:0] qam,
  output logic [15:0] threshold,
  output logic [15:0] qam_floor,
  output logic [15:0] excluded_first
);

  localparam logic [1:0] MATCH = 2'd0;
  localparam logic [1:0] FACTOR = 2'd2;
  localparam logic [1:0] SOLVE = 2'd3;
  localparam logic [63:0] ALL_CODES = 64'hfedcba9876543210;

  typedef enum logic [4:0] {
    IDLE,
    HEADER,
    BUILD,
    MATCH_FIRST,
    FACTOR_FIRST,
    SOLVE_FIRST,
    DECIDE,
    OUTPUT_FIRST,
    CANCEL,
    MATCH_SECOND,
    SOLVE_SECOND,
    OUTPUT_WAIT,
    OUTPUT_SECOND,
    FINISH
  } state_t;

  state_t state;
  logic        launch;
  logic [2:0]  header_step;
  logic [15:0] active;
  logic [15:0] remaining;
  logic [15:0] excluded_second;
  logic        factor_launch;
  logic        factor_started;
  logic        factor_done;
  logic        second_pass;
  logic [4:0]  list_step;
  logic [63:0] list_codes;
  logic [4:0]  list_count;
  logic        counting;
  logic        last_seen;
  logic [15:0] field_cycles;
  logic [15:0] field_count;
  logic        field_start;
  logic        decide_end;
  logic        output_load;
  logic        list_load;
  logic        config_clk;
  logic        header_clk;
  logic        excluded_first_clk;
  logic        excluded_second_clk;
  logic        output_clk;
  logic        list_clk;
  logic        count_clk;

  assign active = 16'hffff >> (5'd16 - code_count);
  assign remaining = active & ~detected & ~excluded_first;
  assign second_pass = detected != 16'd0 && remaining != 16'd0;
  assign field_start = state == IDLE && field_ready && cfg_valid && status_ready;
  assign decide_end = state == DECIDE && !launch && !decision_busy;
  assign output_load = decide_end || (state == OUTPUT_WAIT && !out_busy);

  assign solver_start = factor_launch ||
                        (launch && state inside {MATCH_FIRST, FACTOR_FIRST, SOLVE_FIRST, MATCH_SECOND, SOLVE_SECOND});
  assign builder_start = launch && state == BUILD;
  assign decision_start = launch && state == DECIDE;
  assign cancel_start = launch && state == CANCEL;
  assign out_start = launch && state inside {OUTPUT_FIRST, OUTPUT_SECOND};

  always_comb begin
    case (state)
      FACTOR_FIRST, CANCEL: solver_op = FACTOR;
      SOLVE_FIRST, SOLVE_SECOND: solver_op = SOLVE;
      default: solver_op = MATCH;
    endcase
  end

  // valid in the cycle of status_valid, when the link loads it
  assign status_data = {field_count + 16'd1, field_cycles, excluded_first | excluded_second, detected};

  // factor 2 starts in the cancel, so the second pass parameters hold from there on
  assign solver_pass = state inside {CANCEL, MATCH_SECOND, SOLVE_SECOND};
  assign solver_count = solver_pass ? list_count : code_count;
  assign solver_codes = solver_pass ? list_codes : ALL_CODES;

  // phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      launch <= 1'b0;
      header_step <= 3'd0;
      field_take <= 1'b0;
      field_release <= 1'b0;
      status_valid <= 1'b0;
      data_en <= 1'b0;
      data_addr <= 8'd0;
      code_count <= 5'd1;
      factor_launch <= 1'b0;
      factor_started <= 1'b0;
      factor_done <= 1'b0;
    end else begin
      launch <= 1'b0;
      factor_launch <= 1'b0;
      field_take <= 1'b0;
      field_release <= 1'b0;
      status_valid <= 1'b0;
      data_en <= 1'b0;
      case (state)
        IDLE: begin
          if (field_ready && cfg_valid && status_ready) begin
            state <= HEADER;
            field_take <= 1'b1;
            header_step <= 3'd0;
          end
        end

        HEADER: begin
          header_step <= header_step + 3'd1;
          if (header_step == 3'd0 || header_step == 3'd1) begin
            data_en <= 1'b1;
            data_addr <= header_step[0] ? 8'd201 : 8'd184;
          end
          if (header_step == 3'd4) begin
            code_count <= 5'(data_rdata[3:0]) + 5'd1;
          end
          if (header_step == 3'd5) begin
            state <= BUILD;
            launch <= 1'b1;
          end
        end

        BUILD: begin
          if (!launch && !builder_busy) begin
            state <= MATCH_FIRST;
            launch <= 1'b1;
          end
        end

        // match 1 and correlate in one command
        MATCH_FIRST: begin
          if (solver_done) begin
            state <= FACTOR_FIRST;
            launch <= 1'b1;
          end
        end

        FACTOR_FIRST: begin
          if (solver_done) begin
            state <= SOLVE_FIRST;
            launch <= 1'b1;
          end
        end

        SOLVE_FIRST: begin
          if (solver_done) begin
            state <= DECIDE;
            launch <= 1'b1;
          end
        end

        DECIDE: begin
          if (!launch && !decision_busy) begin
            state <= OUTPUT_FIRST;
            launch <= 1'b1;
          end
        end

        // the first output runs alongside the cancel
        OUTPUT_FIRST: begin
          if (second_pass) begin
            state <= CANCEL;
            launch <= 1'b1;
          end else begin
            state <= FINISH;
          end
        end

        // factor 2 alongside the cancel and output 1
        CANCEL: begin
          if (list_step == 5'd0 && !factor_started) begin
            factor_launch <= 1'b1;
            factor_started <= 1'b1;
          end
          if (solver_done) begin
            factor_done <= 1'b1;
          end
          if (!launch && !cancel_busy && !out_reading && (factor_done || solver_done)) begin
            state <= MATCH_SECOND;
            launch <= 1'b1;
            factor_started <= 1'b0;
            factor_done <= 1'b0;
          end
        end

        MATCH_SECOND: begin
          if (solver_done) begin
            state <= SOLVE_SECOND;
            launch <= 1'b1;
          end
        end

        SOLVE_SECOND: begin
          if (solver_done) begin
            state <= OUTPUT_WAIT;
          end
        end

        OUTPUT_WAIT: begin
          if (!out_busy) begin
            state <= OUTPUT_SECOND;
            launch <= 1'b1;
          end
        end

        OUTPUT_SECOND: begin
          if (!launch && !out_reading) begin
            state <= FINISH;
          end
        end

        default: begin
          if (last_seen && status_ready) begin
            state <= IDLE;
            field_release <= 1'b1;
            status_valid <= 1'b1;
          end
        end
      endcase
    end
  end

  // field parameters
  jd_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (field_start),
    .scan_en   (scan_en),
    .gclk      (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 16'd0;
      qam_floor <= 16'd0;
    end else begin
      threshold <= cfg_thr;
      qam_floor <= cfg_floor;
    end
  end

  jd_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (state == HEADER && header_step == 3'd5),
    .scan_en   (scan_en),
    .gclk      (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      cells <= 16'd0;
      qam <= 16'd0;
    end else begin
      cells <= data_rdata[15:0];
      qam <= data_rdata[31:16];
    end
  end

  // exclusions, cleared at the take
  jd_clock_gate u_excluded_first_gate (
    .clk       (clk),
    .enable    (field_start || (state == FACTOR_FIRST && solver_done)),
    .scan_en   (scan_en),
    .gclk      (excluded_first_clk)
  );

  always_ff @(posedge excluded_first_clk or negedge rst_n) begin
    if (!rst_n) begin
      excluded_first <= 16'd0;
    end else begin
      excluded_first <= state == IDLE ? 16'd0 : solver_excluded & active;
    end
  end

  jd_clock_gate u_excluded_second_gate (
    .clk       (clk),
    .enable    (field_start || (state == CANCEL && solver_done)),
    .scan_en   (scan_en),
    .gclk      (excluded_second_clk)
  );

  always_ff @(posedge excluded_second_clk or negedge rst_n) begin
    if (!rst_n) begin
      excluded_second <= 16'd0;
    end else begin
      excluded_second <= state == IDLE ? 16'd0 : solver_excluded & remaining;
    end
  end

  // output launch
  jd_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gclk      (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_send <= 16'd0;
      out_zero <= 16'd0;
      out_second <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else if (state == DECIDE) begin
      out_send <= second_pass ? active & ~remaining : active;
      out_zero <= excluded_first;
      out_second <= 1'b0;
      out_first <= 1'b1;
      out_last <= !second_pass;
    end else begin
      out_send <= remaining;
      out_zero <= excluded_second;
      out_second <= 1'b1;
      out_first <= 1'b0;
      out_last <= 1'b1;
    end
  end

  // pass 2 code list
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_step <= 5'd0;
    end else if (decide_end) begin
      list_step <= 5'd16;
    end else if (list_step != 5'd0) begin
      list_step <= list_step - 5'd1;
    end
  end

  assign list_load = decide_end || (list_step != 5'd0 && remaining[4'(list_step - 5'd1)]);

  jd_clock_gate u_list_gate (
    .clk       (clk),
    .enable    (list_load),
    .scan_en   (scan_en),
    .gclk      (list_clk)
  );

  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      list_codes <= 64'd0;
      list_count <= 5'd0;
    end else if (decide_end) begin
      list_codes <= 64'd0;
      list_count <= 5'd0;
    end else begin
      list_codes <= {list_codes[59:0], 4'(list_step - 5'd1)};
      list_count <= list_count + 5'd1;
    end
  end

  // field cycles and count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting <= 1'b0;
      last_seen <= 1'b0;
      field_cycles <= 16'd0;
    end else begin
      if (field_start) begin
        counting <= 1'b1;
        last_seen <= 1'b0;
        field_cycles <= 16'd0;
      end else begin
        if (counting && field_cycles != 16'hffff) begin
          field_cycles <= field_cycles + 16'd1;
        end
        if (sym_last_accepted) begin
          counting <= 1'b0;
          last_seen <= 1'b1;
        end
      end
    end
  end

  jd_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (field_release),
    .scan_en   (scan_en),
    .gclk      (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      field_count <= 16'd0;
    end else begin
      field_count <= field_count + 16'd1;
    end
  end

endmodule
