module jd_builder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [4:0]  code_count,
  input  logic [15:0] cells,
  output logic        busy,
  output logic        data_en,
  output logic [7:0]  data_addr,
  input  logic [31:0] data_rdata,
  output logic        response_en,
  output logic [7:0]  response_addr,
  output logic [47:0] response_wdata
);

  localparam logic [7:0] CODE_BASE = 8'd185;
  localparam logic [7:0] TAP_BASE = 8'd202;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    RUN,
    FLUSH
  } state_t;

  state_t state;
  logic        neighbor;
  logic [15:0] todo;
  logic [15:0] active;
  logic [3:0]  code;
  logic [4:0]  chip;
  logic [4:0]  issue;
  logic        taps_ready;
  logic        code_ready;
  logic        prefetched;
  logic [3:0]  next_code;
  logic        next_valid;

  logic [31:0] code_word;
  logic [11:0] tap_i [16];
  logic [11:0] tap_q [16];
  logic        tap_clk;
  logic        tap_arrival;

  logic        request_code;
  logic [3:0]  request_index;
  logic [2:0]  read_valid;
  logic [2:0]  read_code;
  logic [3:0]  read_index [3];

  logic [2:0]  window [16];
  logic        window_valid;
  logic [3:0]  window_code;
  logic [4:0]  window_chip;

  logic signed [14:0] partial_i [4];
  logic signed [14:0] partial_q [4];
  logic        partial_valid;
  logic [3:0]  partial_code;
  logic [4:0]  partial_chip;

  logic [23:0] even_chip;

  // code order within a cell
  always_comb begin
    active = 16'hffff >> (5'd16 - code_count);
    next_valid = |todo;
    next_code = 4'd0;
    for (int k = 15; k >= 0; k--) begin
      if (todo[k]) begin
        next_code = 4'(k);
      end
    end
  end

  // sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      neighbor <= 1'b0;
      todo <= 16'd0;
      code <= 4'd0;
      chip <= 5'd0;
      issue <= 5'd0;
      prefetched <= 1'b0;
      data_en <= 1'b0;
      data_addr <= 8'd0;
      request_code <= 1'b0;
      request_index <= 4'd0;
    end else begin
      data_en <= 1'b0;
      request_code <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= LOAD;
            issue <= 5'd0;
            if ((active & ~cells) != 16'd0) begin
              neighbor <= 1'b0;
              todo <= active & ~cells;
            end else begin
              neighbor <= 1'b1;
              todo <= active & cells;
            end
          end
        end

        LOAD: begin
          if (issue < 5'd17) begin
            data_en <= 1'b1;
            issue <= issue + 5'd1;
            if (issue[4]) begin
              data_addr <= CODE_BASE + 8'(next_code);
              request_code <= 1'b1;
              code <= next_code;
              todo[next_code] <= 1'b0;
            end else begin
              data_addr <= TAP_BASE + {3'd0, neighbor, issue[3:0]};
              request_index <= issue[3:0];
            end
          end else if (taps_ready && code_ready) begin
            state <= RUN;
            chip <= 5'd0;
            prefetched <= 1'b0;
          end
        end

        RUN: begin
          chip <= chip + 5'd1;
          if (chip == 5'd12 && next_valid) begin
            data_en <= 1'b1;
            data_addr <= CODE_BASE + 8'(next_code);
            request_code <= 1'b1;
            prefetched <= 1'b1;
          end
          if (chip == 5'd31) begin
            if (prefetched) begin
              code <= next_code;
              todo[next_code] <= 1'b0;
              prefetched <= 1'b0;
            end else if (!neighbor && (active & cells) != 16'd0) begin
              state <= LOAD;
              neighbor <= 1'b1;
              todo <= active & cells;
              issue <= 5'd0;
            end else begin
              state <= FLUSH;
            end
          end
        end

        default: begin
          if (!window_valid && !partial_valid && !response_en) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign busy = state != IDLE;

  // descriptor arrivals
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 3'd0;
      read_code <= 3'd0;
      taps_ready <= 1'b0;
      code_ready <= 1'b0;
    end else begin
      read_valid <= {read_valid[1:0], data_en};
      read_code <= {read_code[1:0], request_code};
      if (start || (state == RUN && chip == 5'd31)) begin
        taps_ready <= 1'b0;
        code_ready <= 1'b0;
      end else if (read_valid[2]) begin
        if (read_code[2]) begin
          code_ready <= 1'b1;
        end else if (read_index[2] == 4'd15) begin
          taps_ready <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    read_index[0] <= request_index;
    read_index[1] <= read_index[0];
    read_index[2] <= read_index[1];
    if (read_valid[2] && read_code[2]) begin
      code_word <= data_rdata;
    end
  end

  // taps arrive in order and shift in on a clock of their own, so the
  // register file needs no load multiplexers
  assign tap_arrival = read_valid[2] && !read_code[2];

  jd_clock_gate u_tap_gate (
    .clk       (clk),
    .enable    (tap_arrival),
    .scan_en   (scan_en),
    .gclk      (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    for (int w = 0; w < 15; w++) begin
      tap_i[w] <= tap_i[w + 1];
      tap_q[w] <= tap_q[w + 1];
    end
    tap_i[15] <= data_rdata[11:0];
    tap_q[15] <= data_rdata[23:12];
  end

  // code chip window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int w = 0; w < 16; w++) begin
        window[w] <= 3'd0;
      end
      window_valid <= 1'b0;
      window_code <= 4'd0;
      window_chip <= 5'd0;
    end else begin
      window_valid <= state == RUN;
      window_code <= code;
      window_chip <= chip;
      if (state == RUN) begin
        for (int w = 15; w > 0; w--) begin
          window[w] <= window[w - 1];
        end
        if (!chip[4]) begin
          window[0] <= {1'b1, code_word[2 * chip[3:0] +: 2]};
        end else begin
          window[0] <= 3'd0;
        end
      end
    end
  end

  // tap selection and first adder levels
  // a negated tap is added inverted and the ones are added back as a count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_code <= 4'd0;
      partial_chip <= 5'd0;
      for (int g = 0; g < 4; g++) begin
        partial_i[g] <= 15'sd0;
        partial_q[g] <= 15'sd0;
      end
    end else begin
      partial_valid <= window_valid;
      partial_code <= window_code;
      partial_chip <= window_chip;
      for (int g = 0; g < 4; g++) begin
        logic [11:0] term_i [4];
        logic [11:0] term_q [4];
        logic [2:0]  ones_i;
        logic [2:0]  ones_q;
        ones_i = 3'd0;
        ones_q = 3'd0;
        for (int j = 0; j < 4; j++) begin
          logic [2:0]  code_chip;
          logic        negate_i;
          logic        negate_q;
          code_chip = window[4 * g + j];
          negate_i = code_chip[2] && (code_chip[1:0] == 2'd1 || code_chip[1:0] == 2'd2);
          negate_q = code_chip[2] && code_chip[1];
          if (!code_chip[2]) begin
            term_i[j] = 12'd0;
            term_q[j] = 12'd0;
          end else if (code_chip[0]) begin
            term_i[j] = tap_q[4 * g + j] ^ {12{negate_i}};
            term_q[j] = tap_i[4 * g + j] ^ {12{negate_q}};
          end else begin
            term_i[j] = tap_i[4 * g + j] ^ {12{negate_i}};
            term_q[j] = tap_q[4 * g + j] ^ {12{negate_q}};
          end
          ones_i = ones_i + 3'(negate_i);
          ones_q = ones_q + 3'(negate_q);
        end
        partial_i[g] <= 15'(signed'(term_i[0])) + 15'(signed'(term_i[1])) + 15'(signed'(term_i[2]))
                      + 15'(signed'(term_i[3])) + 15'(ones_i);
        partial_q[g] <= 15'(signed'(term_q[0])) + 15'(signed'(term_q[1])) + 15'(signed'(term_q[2]))
                      + 15'(signed'(term_q[3])) + 15'(ones_q);
      end
    end
  end

  // final sum, rounding and response word
  function automatic logic [11:0] round_chip(input logic signed [16:0] value);
    logic signed [16:0] rounded;
    rounded = (value + (value[16] ? 17'sd1 : 17'sd2)) >>> 2;
    if (rounded > 17'sd2047) begin
      return 12'h7ff;
    end else if (rounded < -17'sd2048) begin
      return 12'h800;
    end else begin
      return rounded[11:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_chip <= 24'd0;
      response_en <= 1'b0;
      response_addr <= 8'd0;
      response_wdata <= 48'd0;
    end else begin
      logic signed [16:0] total_i;
      logic signed [16:0] total_q;
      logic [23:0] value;
      total_i = 17'(partial_i[0]) + 17'(partial_i[1]) + 17'(partial_i[2]) + 17'(partial_i[3]);
      total_q = 17'(partial_q[0]) + 17'(partial_q[1]) + 17'(partial_q[2]) + 17'(partial_q[3]);
      value = {round_chip(total_q), round_chip(total_i)};
      response_en <= partial_valid && partial_chip[0];
      if (partial_valid) begin
        if (partial_chip[0]) begin
          response_addr <= {partial_code, partial_chip[4:1]};
          response_wdata <= {value, even_chip};
        end else begin
          even_chip <= value;
        end
      end
    end
  end

endmodule
