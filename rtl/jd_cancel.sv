module jd_cancel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] detected,
  input  logic [15:0] qam,
  output logic        busy,
  output logic        symbol_next,
  output logic        data_en,
  output logic [7:0]  data_addr,
  input  logic [47:0] data_rdata,
  output logic        response_en,
  output logic [7:0]  response_addr,
  input  logic [47:0] response_rdata,
  output logic        residual_en,
  output logic        residual_we,
  output logic [7:0]  residual_addr,
  output logic [47:0] residual_wdata,
  input  logic [47:0] residual_rdata,
  output logic        symbol_en,
  output logic [7:0]  symbol_addr,
  input  logic [63:0] symbol_rdata
);

  localparam logic [7:0] AMPLITUDE_BASE = 8'd184;
  localparam logic [7:0] LAST_WORD = 8'd183;

  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    PREPARE,
    STREAM,
    DRAIN
  } state_t;

  // sliced symbol: {negative I, large I, negative Q, large Q}
  typedef logic [3:0] slice_t;

  state_t state;
  logic [15:0] todo;
  logic [3:0]  code;
  logic        from_data;
  logic [2:0]  step;
  logic [7:0]  word;
  logic        phase;

  logic [15:0] amplitude;
  logic [15:0] level;
  logic        code_qam;
  logic        amplitude_odd;
  logic        large_saturated;

  logic [2:0]  amplitude_read;
  logic [2:0]  symbol_read;
  logic [2:0]  symbol_current;
  logic        request_current;
  slice_t      slice_previous;
  slice_t      slice_current;
  slice_t      slice_next;
  slice_t      slice_arrival;

  // word tags: {last, valid 0, slice 0, valid 1, slice 1}
  typedef logic [10:0] tag_t;
  logic [3:0]  tag_valid;
  tag_t        tag [4];

  logic [47:0] held_a;
  logic        chip_valid;
  logic        chip_odd;
  logic [47:0] chip_a;
  logic [47:0] chip_b;
  logic [47:0] chip_e;
  tag_t        chip_tag;

  logic        x_valid;
  logic        x_odd;
  logic signed [11:0] x_b [4];
  logic signed [26:0] x_p [4];
  logic [11:0] x_e_i;
  logic [11:0] x_e_q;
  tag_t        x_tag;

  logic        y_valid;
  logic        y_odd;
  logic        y_last;
  logic signed [27:0] y_term [8];
  logic [7:0]  y_negate;
  logic [11:0] y_e_i;
  logic [11:0] y_e_q;

  logic        z_valid;
  logic        z_odd;
  logic        z_last;
  logic signed [15:0] z_g_i;
  logic signed [15:0] z_g_q;
  logic [11:0] z_e_i;
  logic [11:0] z_e_q;

  logic [23:0] even_chip;
  logic [7:0]  write_word;
  logic        pipeline_busy;

  function automatic slice_t slice(input logic [15:0] value_i, input logic [15:0] value_q);
    logic [15:0] magnitude_i;
    logic [15:0] magnitude_q;
    magnitude_i = value_i[15] ? 16'(-value_i) : value_i;
    magnitude_q = value_q[15] ? 16'(-value_q) : value_q;
    return {value_i[15], code_qam && magnitude_i >= amplitude, value_q[15], code_qam && magnitude_q >= amplitude};
  endfunction

  function automatic logic [11:0] subtract_chip(input logic [11:0] value, input logic signed [15:0] g);
    logic signed [16:0] difference;
    difference = 17'(signed'(value)) - 17'(g);
    if (difference > 17'sd2047) begin
      return 12'h7ff;
    end else if (difference < -17'sd2048) begin
      return 12'h800;
    end else begin
      return difference[11:0];
    end
  endfunction

  function automatic logic signed [15:0] round_g(input logic signed [28:0] value);
    logic signed [28:0] rounded;
    rounded = (value + (value[28] ? 29'sd511 : 29'sd512)) >>> 10;
    if (rounded > 29'sd32767) begin
      return 16'sh7fff;
    end else if (rounded < -29'sd32768) begin
      return -16'sh8000;
    end else begin
      return rounded[15:0];
    end
  endfunction

  assign pipeline_busy = tag_valid != 4'd0 || chip_valid || x_valid || y_valid || z_valid || residual_en;
  assign busy = state != IDLE;

  // a symbol read is presented in the next cycle
  assign symbol_next = (state == PREPARE && (step == 3'd1 || step == 3'd2))
                    || (state == STREAM && phase && word[2:0] == 3'd7 && word < 8'd160);

  // sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      todo <= 16'd0;
      code <= 4'd0;
      from_data <= 1'b0;
      step <= 3'd0;
      word <= 8'd0;
      phase <= 1'b0;
      data_en <= 1'b0;
      data_addr <= 8'd0;
      response_en <= 1'b0;
      response_addr <= 8'd0;
      symbol_en <= 1'b0;
      symbol_addr <= 8'd0;
      request_current <= 1'b0;
      slice_previous <= 4'd0;
      slice_current <= 4'd0;
    end else begin
      data_en <= 1'b0;
      response_en <= 1'b0;
      symbol_en <= 1'b0;
      if (symbol_read[2] && symbol_current[2]) begin
        slice_current <= slice_arrival;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= SELECT;
            todo <= detected;
            from_data <= 1'b1;
          end
        end

        SELECT: begin
          if (todo == 16'd0) begin
            state <= IDLE;
          end else begin
            state <= PREPARE;
            step <= 3'd0;
            for (int k = 15; k >= 0; k--) begin
              if (todo[k]) begin
                code <= 4'(k);
              end
            end
          end
        end

        PREPARE: begin
          step <= step + 3'd1;
          if (step == 3'd0) begin
            todo[code] <= 1'b0;
          end
          if (step == 3'd1 || step == 3'd2) begin
            symbol_en <= 1'b1;
            symbol_addr <= {5'(step - 3'd1), code[3:1]};
            request_current <= step == 3'd1;
          end
          if (step == 3'd6) begin
            state <= STREAM;
            word <= 8'd0;
            phase <= 1'b0;
          end
        end

        STREAM: begin
          phase <= !phase;
          response_en <= 1'b1;
          response_addr <= {code, phase, word[2:0]};
          if (phase) begin
            word <= word + 8'd1;
            data_en <= from_data;
            data_addr <= word;
            if (word[2:0] == 3'd7) begin
              slice_previous <= slice_current;
              slice_current <= slice_next;
              if (word < 8'd160) begin
                symbol_en <= 1'b1;
                symbol_addr <= {word[7:3] + 5'd2, code[3:1]};
                request_current <= 1'b0;
              end
            end
            if (word == LAST_WORD) begin
              state <= DRAIN;
            end
          end
        end

        default: begin
          if (!pipeline_busy) begin
            state <= SELECT;
            from_data <= 1'b0;
          end
        end
      endcase
    end
  end

  // amplitude and symbol arrivals
  assign slice_arrival = code[0] ? slice(symbol_rdata[47:32], symbol_rdata[63:48]) : slice(symbol_rdata[15:0], symbol_rdata[31:16]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amplitude_read <= 3'd0;
      symbol_read <= 3'd0;
      symbol_current <= 3'd0;
      amplitude <= 16'd0;
      level <= 16'd0;
      code_qam <= 1'b0;
      amplitude_odd <= 1'b0;
      large_saturated <= 1'b0;
      slice_next <= 4'd0;
    end else begin
      amplitude_read <= {amplitude_read[1:0], residual_en && !residual_we && state == PREPARE};
      symbol_read <= {symbol_read[1:0], symbol_en};
      symbol_current <= {symbol_current[1:0], request_current};
      if (amplitude_read[2]) begin
        amplitude <= residual_rdata[15:0];
        code_qam <= qam[code];
        amplitude_odd <= residual_rdata[0];
        large_saturated <= 18'(residual_rdata[15:0]) * 18'd3 + 18'd1 > 18'd65535;
        if (qam[code]) begin
          level <= 16'((17'(residual_rdata[15:0]) + 17'd1) >> 1);
        end else begin
          level <= residual_rdata[15:0];
        end
      end
      if (symbol_read[2] && !symbol_current[2]) begin
        slice_next <= slice_arrival;
      end
    end
  end

  // word tags and response capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 4'd0;
      for (int s = 0; s < 4; s++) begin
        tag[s] <= 11'd0;
      end
      held_a <= 48'd0;
      chip_valid <= 1'b0;
      chip_odd <= 1'b0;
      chip_a <= 48'd0;
      chip_b <= 48'd0;
      chip_e <= 48'd0;
      chip_tag <= 11'd0;
    end else begin
      tag_valid <= {tag_valid[2:0], state == STREAM && phase};
      tag[0] <= {word == LAST_WORD, word >= 8'd8, slice_previous, word < 8'd176, slice_current};
      for (int s = 1; s < 4; s++) begin
        tag[s] <= tag[s - 1];
      end
      if (tag_valid[2]) begin
        held_a <= response_rdata;
      end
      chip_valid <= tag_valid[3] || (chip_valid && !chip_odd);
      chip_odd <= chip_valid && !chip_odd;
      if (tag_valid[3]) begin
        chip_a <= held_a;
        chip_b <= response_rdata;
        chip_e <= from_data ? data_rdata : residual_rdata;
        chip_tag <= tag[3];
      end
    end
  end

  // products of the response chips and the symbol level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
      x_odd <= 1'b0;
      for (int c = 0; c < 4; c++) begin
        x_b[c] <= 12'sd0;
        x_p[c] <= 27'sd0;
      end
      x_e_i <= 12'd0;
      x_e_q <= 12'd0;
      x_tag <= 11'd0;
    end else begin
      logic [23:0] chip_1;
      logic [23:0] chip_0;
      logic [23:0] chip_r;
      chip_1 = chip_odd ? chip_a[47:24] : chip_a[23:0];
      chip_0 = chip_odd ? chip_b[47:24] : chip_b[23:0];
      chip_r = chip_odd ? chip_e[47:24] : chip_e[23:0];
      x_valid <= chip_valid;
      x_odd <= chip_odd;
      x_tag <= chip_tag;
      x_b[0] <= signed'(chip_1[11:0]);
      x_b[1] <= signed'(chip_1[23:12]);
      x_b[2] <= signed'(chip_0[11:0]);
      x_b[3] <= signed'(chip_0[23:12]);
      x_p[0] <= 27'(signed'(chip_1[11:0]) * signed'({1'b0, level}));
      x_p[1] <= 27'(signed'(chip_1[23:12]) * signed'({1'b0, level}));
      x_p[2] <= 27'(signed'(chip_0[11:0]) * signed'({1'b0, level}));
      x_p[3] <= 27'(signed'(chip_0[23:12]) * signed'({1'b0, level}));
      x_e_i <= chip_r[11:0];
      x_e_q <= chip_r[23:12];
    end
  end

  // level selection and signs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      y_odd <= 1'b0;
      y_last <= 1'b0;
      for (int t = 0; t < 8; t++) begin
        y_term[t] <= 28'sd0;
      end
      y_negate <= 8'd0;
      y_e_i <= 12'd0;
      y_e_q <= 12'd0;
    end else begin
      logic signed [27:0] product_low [4];
      logic signed [27:0] product_high [4];
      slice_t s1;
      slice_t s0;
      logic v1;
      logic v0;
      for (int c = 0; c < 4; c++) begin
        product_low[c] = 28'(x_p[c]);
        if (large_saturated) begin
          product_high[c] = (28'(x_b[c]) <<< 15) - 28'(x_b[c]);
        end else if (amplitude_odd) begin
          product_high[c] = 28'(x_p[c]) + (28'(x_p[c]) <<< 1) - 28'(x_b[c]);
        end else begin
          product_high[c] = 28'(x_p[c]) + (28'(x_p[c]) <<< 1);
        end
      end
      s1 = x_tag[3:0];
      v1 = x_tag[4];
      s0 = x_tag[8:5];
      v0 = x_tag[9];
      y_valid <= x_valid;
      y_odd <= x_odd;
      y_last <= x_tag[10];
      y_e_i <= x_e_i;
      y_e_q <= x_e_q;
      // I: +sI L bI - sQ L bQ, Q: +sI L bQ + sQ L bI, for symbols 1 and 0
      y_term[0] <= !v1 ? 28'sd0 : (s1[2] ? product_high[0] : product_low[0]);
      y_term[1] <= !v1 ? 28'sd0 : (s1[0] ? product_high[1] : product_low[1]);
      y_term[2] <= !v0 ? 28'sd0 : (s0[2] ? product_high[2] : product_low[2]);
      y_term[3] <= !v0 ? 28'sd0 : (s0[0] ? product_high[3] : product_low[3]);
      y_term[4] <= !v1 ? 28'sd0 : (s1[2] ? product_high[1] : product_low[1]);
      y_term[5] <= !v1 ? 28'sd0 : (s1[0] ? product_high[0] : product_low[0]);
      y_term[6] <= !v0 ? 28'sd0 : (s0[2] ? product_high[3] : product_low[3]);
      y_term[7] <= !v0 ? 28'sd0 : (s0[0] ? product_high[2] : product_low[2]);
      y_negate[0] <= v1 && s1[3];
      y_negate[1] <= v1 && !s1[1];
      y_negate[2] <= v0 && s0[3];
      y_negate[3] <= v0 && !s0[1];
      y_negate[4] <= v1 && s1[3];
      y_negate[5] <= v1 && s1[1];
      y_negate[6] <= v0 && s0[3];
      y_negate[7] <= v0 && s0[1];
    end
  end

  // regenerated chip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_valid <= 1'b0;
      z_odd <= 1'b0;
      z_last <= 1'b0;
      z_g_i <= 16'sd0;
      z_g_q <= 16'sd0;
      z_e_i <= 12'd0;
      z_e_q <= 12'd0;
    end else begin
      logic signed [28:0] sum_i;
      logic signed [28:0] sum_q;
      sum_i = 29'sd0;
      sum_q = 29'sd0;
      for (int t = 0; t < 4; t++) begin
        sum_i = sum_i + (y_negate[t] ? -29'(y_term[t]) : 29'(y_term[t]));
        sum_q = sum_q + (y_negate[t + 4] ? -29'(y_term[t + 4]) : 29'(y_term[t + 4]));
      end
      z_valid <= y_valid;
      z_odd <= y_odd;
      z_last <= y_last;
      z_g_i <= round_g(sum_i);
      z_g_q <= round_g(sum_q);
      z_e_i <= y_e_i;
      z_e_q <= y_e_q;
    end
  end

  // residual update and memory requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_chip <= 24'd0;
      write_word <= 8'd0;
      residual_en <= 1'b0;
      residual_we <= 1'b0;
      residual_addr <= 8'd0;
      residual_wdata <= 48'd0;
    end else begin
      logic [23:0] result;
      result = {subtract_chip(z_e_q, z_g_q), subtract_chip(z_e_i, z_g_i)};
      residual_en <= 1'b0;
      residual_we <= 1'b0;
      if (state == SELECT) begin
        write_word <= 8'd0;
      end
      if (z_valid && !z_odd) begin
        even_chip <= result;
      end
      if (z_valid && z_odd) begin
        residual_en <= 1'b1;
        residual_we <= 1'b1;
        residual_addr <= write_word;
        residual_wdata <= {z_last ? 24'd0 : result, even_chip};
        write_word <= write_word + 8'd1;
      end else if (state == PREPARE && step == 3'd0) begin
        residual_en <= 1'b1;
        residual_addr <= AMPLITUDE_BASE + 8'(code);
      end else if (state == STREAM && phase && !from_data) begin
        residual_en <= 1'b1;
        residual_addr <= word;
      end
    end
  end

endmodule
