module jd_decision (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [4:0]  code_count,
  input  logic [15:0] qam,
  input  logic [15:0] excluded,
  input  logic [15:0] threshold,
  input  logic [15:0] qam_floor,
  output logic        busy,
  output logic [15:0] detected,
  output logic        symbol_en,
  output logic [7:0]  symbol_addr,
  input  logic [63:0] symbol_rdata,
  output logic        residual_en,
  output logic [7:0]  residual_addr,
  output logic [15:0] residual_wdata
);

  localparam logic [7:0]  AMPLITUDE_BASE = 8'd184;

  typedef enum logic [2:0] {
    IDLE,
    SUM,
    SUM_WAIT,
    AMP_LOW,
    AMP_HIGH,
    LEVELS,
    SETUP,
    ERROR
  } state_t;

  state_t state;
  logic [2:0]  pair;
  logic        half;
  logic [4:0]  symbol;
  logic [15:0] active;
  logic [15:0] eligible;
  logic        last_pair;
  logic        finish;
  logic        request_sum;
  logic        request_half;
  logic        request_last;

  logic [2:0]  read_valid;
  logic [2:0]  read_sum;
  logic [2:0]  read_half;
  logic [2:0]  read_last;
  logic [20:0] sum [2];
  logic [31:0] product;
  logic [15:0] amplitude [2];
  logic [15:0] level_low [2];
  logic [15:0] level_high [2];
  logic [1:0]  code_qam;

  logic        p0_valid;
  logic        p0_setup;
  logic        p0_half;
  logic        p0_last;
  logic [15:0] p0_mag_i;
  logic [15:0] p0_mag_q;
  logic        p1_valid;
  logic        p1_setup;
  logic        p1_half;
  logic        p1_last;
  logic [15:0] p1_diff_i;
  logic [15:0] p1_diff_q;
  logic        p1_big_i;
  logic        p1_big_q;
  logic        p2_valid;
  logic        p2_setup;
  logic        p2_half;
  logic        p2_last;
  logic [30:0] p2_square_i;
  logic [30:0] p2_square_q;
  logic        p2_big_i;
  logic        p2_big_q;
  logic [29:0] square_low [2];
  logic [29:0] square_high [2];
  logic [31:0] error_sum [2];
  logic [31:0] signal_sum [2];
  logic        sums_final;
  logic        final_half;
  logic [2:0]  final_pair;
  logic [2:0]  error_pair;

  logic        compare_busy;
  logic [4:0]  compare_step;
  logic [3:0]  compare_code;
  logic        compare_floor;
  logic [15:0] compare_threshold;
  logic [31:0] compare_error;
  logic [31:0] compare_signal;
  logic [47:0] compare_product;

  function automatic logic [15:0] magnitude(input logic [15:0] value);
    return value[15] ? 16'(-value) : value;
  endfunction

  function automatic logic [15:0] round_amplitude(input logic [31:0] value);
    logic [16:0] rounded;
    rounded = 17'((33'(value) + 33'd32768) >> 16);
    return rounded > 17'd32767 ? 16'd32767 : rounded[15:0];
  endfunction

  assign active = 16'hffff >> (5'd16 - code_count);
  assign eligible = active & ~excluded;
  assign last_pair = pair == 3'd7 || !active[{pair + 3'd1, 1'b0}];
  assign busy = state != IDLE || finish;
  assign compare_threshold = compare_floor ? qam_floor : threshold;

  // sequencing, with the next pair read while the last symbols of this one
  // are still in the error pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pair <= 3'd0;
      half <= 1'b0;
      symbol <= 5'd0;
      finish <= 1'b0;
      error_pair <= 3'd0;
      symbol_en <= 1'b0;
      symbol_addr <= 8'd0;
      request_sum <= 1'b0;
      request_half <= 1'b0;
      request_last <= 1'b0;
      residual_en <= 1'b0;
      residual_addr <= 8'd0;
      residual_wdata <= 16'd0;
      product <= 32'd0;
      code_qam <= 2'd0;
      for (int h = 0; h < 2; h++) begin
        amplitude[h] <= 16'd0;
        level_low[h] <= 16'd0;
        level_high[h] <= 16'd0;
      end
    end else begin
      symbol_en <= 1'b0;
      residual_en <= 1'b0;
      if (finish && !symbol_en && read_valid == 3'd0 && !p0_valid && !p1_valid && !p2_valid && !sums_final
          && !compare_busy) begin
        finish <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= SUM;
            pair <= 3'd0;
            symbol <= 5'd0;
          end
        end

        SUM: begin
          symbol_en <= 1'b1;
          symbol_addr <= {symbol, pair};
          request_sum <= 1'b1;
          request_last <= 1'b0;
          symbol <= symbol + 5'd1;
          if (symbol == 5'd21) begin
            state <= SUM_WAIT;
          end
        end

        SUM_WAIT: begin
          if (!(symbol_en && request_sum) && (read_valid & read_sum) == 3'd0) begin
            state <= AMP_LOW;
            product <= sum[0] * 32'd1489;
          end
        end

        AMP_LOW: begin
          state <= AMP_HIGH;
          amplitude[0] <= round_amplitude(product);
          product <= sum[1] * 32'd1489;
          residual_en <= 1'b1;
          residual_addr <= AMPLITUDE_BASE + {4'd0, pair, 1'b0};
          residual_wdata <= round_amplitude(product);
        end

        AMP_HIGH: begin
          state <= LEVELS;
          amplitude[1] <= round_amplitude(product);
          residual_en <= 1'b1;
          residual_addr <= AMPLITUDE_BASE + {4'd0, pair, 1'b1};
          residual_wdata <= round_amplitude(product);
        end

        LEVELS: begin
          state <= SETUP;
          half <= 1'b0;
          error_pair <= pair;
          for (int h = 0; h < 2; h++) begin
            code_qam[h] <= qam[{pair, 1'(h)}];
            if (qam[{pair, 1'(h)}]) begin
              level_low[h] <= 16'((17'(amplitude[h]) + 17'd1) >> 1);
              if (18'(amplitude[h]) * 18'd3 + 18'd1 > 18'd65535) begin
                level_high[h] <= 16'd32767;
              end else begin
                level_high[h] <= 16'((18'(amplitude[h]) * 18'd3 + 18'd1) >> 1);
              end
            end else begin
              level_low[h] <= amplitude[h];
              level_high[h] <= amplitude[h];
            end
          end
        end

        SETUP: begin
          half <= !half;
          symbol <= 5'd0;
          if (half) begin
            if (eligible[{pair, 1'b0}]) begin
              state <= ERROR;
              half <= 1'b0;
            end else if (eligible[{pair, 1'b1}]) begin
              state <= ERROR;
              half <= 1'b1;
            end else if (last_pair) begin
              state <= IDLE;
              finish <= 1'b1;
            end else begin
              state <= SUM;
              pair <= pair + 3'd1;
              half <= 1'b0;
            end
          end
        end

        default: begin
          symbol_en <= 1'b1;
          symbol_addr <= {symbol, pair};
          request_sum <= 1'b0;
          request_half <= half;
          request_last <= symbol == 5'd21;
          symbol <= symbol + 5'd1;
          if (symbol == 5'd21) begin
            symbol <= 5'd0;
            half <= 1'b1;
            if (!half && eligible[{pair, 1'b1}]) begin
              state <= ERROR;
            end else if (last_pair) begin
              state <= IDLE;
              finish <= 1'b1;
            end else begin
              state <= SUM;
              pair <= pair + 3'd1;
              half <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  // read tags and amplitude sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 3'd0;
      read_sum <= 3'd0;
      read_half <= 3'd0;
      read_last <= 3'd0;
      sum[0] <= 21'd0;
      sum[1] <= 21'd0;
    end else begin
      read_valid <= {read_valid[1:0], symbol_en};
      read_sum <= {read_sum[1:0], request_sum};
      read_half <= {read_half[1:0], request_half};
      read_last <= {read_last[1:0], request_last};
      if (state == IDLE || state == LEVELS) begin
        sum[0] <= 21'd0;
        sum[1] <= 21'd0;
      end else if (read_valid[2] && read_sum[2]) begin
        sum[0] <= sum[0] + 21'(magnitude(symbol_rdata[15:0])) + 21'(magnitude(symbol_rdata[31:16]));
        sum[1] <= sum[1] + 21'(magnitude(symbol_rdata[47:32])) + 21'(magnitude(symbol_rdata[63:48]));
      end
    end
  end

  // error and signal energy
  // the squares of a code's two levels come from a setup item that passes the
  // same squarers ahead of the code's symbols
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_valid <= 1'b0;
      p0_setup <= 1'b0;
      p0_half <= 1'b0;
      p0_last <= 1'b0;
      p0_mag_i <= 16'd0;
      p0_mag_q <= 16'd0;
      p1_valid <= 1'b0;
      p1_setup <= 1'b0;
      p1_half <= 1'b0;
      p1_last <= 1'b0;
      p1_diff_i <= 16'd0;
      p1_diff_q <= 16'd0;
      p1_big_i <= 1'b0;
      p1_big_q <= 1'b0;
      p2_valid <= 1'b0;
      p2_setup <= 1'b0;
      p2_half <= 1'b0;
      p2_last <= 1'b0;
      p2_square_i <= 31'd0;
      p2_square_q <= 31'd0;
      p2_big_i <= 1'b0;
      p2_big_q <= 1'b0;
      sums_final <= 1'b0;
      final_half <= 1'b0;
      final_pair <= 3'd0;
      for (int h = 0; h < 2; h++) begin
        square_low[h] <= 30'd0;
        square_high[h] <= 30'd0;
        error_sum[h] <= 32'd0;
        signal_sum[h] <= 32'd0;
      end
    end else begin
      p0_valid <= state == SETUP || (read_valid[2] && !read_sum[2]);
      p0_setup <= state == SETUP;
      p0_half <= state == SETUP ? half : read_half[2];
      p0_last <= read_valid[2] && read_last[2];
      if (state == SETUP) begin
        p0_mag_i <= level_low[half];
        p0_mag_q <= level_high[half];
      end else if (read_half[2]) begin
        p0_mag_i <= magnitude(symbol_rdata[47:32]);
        p0_mag_q <= magnitude(symbol_rdata[63:48]);
      end else begin
        p0_mag_i <= magnitude(symbol_rdata[15:0]);
        p0_mag_q <= magnitude(symbol_rdata[31:16]);
      end

      p1_valid <= p0_valid;
      p1_setup <= p0_setup;
      p1_half <= p0_half;
      p1_last <= p0_last;
      if (p0_setup) begin
        p1_diff_i <= p0_mag_i;
        p1_diff_q <= p0_mag_q;
        p1_big_i <= 1'b0;
        p1_big_q <= 1'b0;
      end else begin
        logic big_i;
        logic big_q;
        logic [15:0] level_i;
        logic [15:0] level_q;
        big_i = code_qam[p0_half] && p0_mag_i >= amplitude[p0_half];
        big_q = code_qam[p0_half] && p0_mag_q >= amplitude[p0_half];
        level_i = big_i ? level_high[p0_half] : level_low[p0_half];
        level_q = big_q ? level_high[p0_half] : level_low[p0_half];
        p1_diff_i <= p0_mag_i >= level_i ? p0_mag_i - level_i : level_i - p0_mag_i;
        p1_diff_q <= p0_mag_q >= level_q ? p0_mag_q - level_q : level_q - p0_mag_q;
        p1_big_i <= big_i;
        p1_big_q <= big_q;
      end

      p2_valid <= p1_valid;
      p2_setup <= p1_setup;
      p2_half <= p1_half;
      p2_last <= p1_last;
      p2_square_i <= 31'(32'(p1_diff_i) * 32'(p1_diff_i));
      p2_square_q <= 31'(32'(p1_diff_q) * 32'(p1_diff_q));
      p2_big_i <= p1_big_i;
      p2_big_q <= p1_big_q;

      sums_final <= p2_valid && p2_last;
      final_half <= p2_half;
      final_pair <= error_pair;
      if (p2_valid && p2_setup) begin
        square_low[p2_half] <= p2_square_i[29:0];
        square_high[p2_half] <= p2_square_q[29:0];
        error_sum[p2_half] <= 32'd0;
        signal_sum[p2_half] <= 32'd0;
      end else if (p2_valid) begin
        logic [30:0] signal_i;
        logic [30:0] signal_q;
        signal_i = 31'(p2_big_i ? square_high[p2_half] : square_low[p2_half]);
        signal_q = 31'(p2_big_q ? square_high[p2_half] : square_low[p2_half]);
        error_sum[p2_half] <= error_sum[p2_half] + 32'((32'(p2_square_i) + 32'(p2_square_q)) >> 6);
        signal_sum[p2_half] <= signal_sum[p2_half] + 32'((signal_i + signal_q) >> 6);
      end
    end
  end

  // threshold test, one multiplier bit a cycle
  // codes reach it at least 22 cycles apart, more than the 17 that a test takes
  // a 16QAM code is tested against at least the floor, because noise alone
  // passes a lower threshold in most fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_busy <= 1'b0;
      compare_step <= 5'd0;
      compare_code <= 4'd0;
      compare_floor <= 1'b0;
      compare_error <= 32'd0;
      compare_signal <= 32'd0;
      compare_product <= 48'd0;
      detected <= 16'd0;
    end else begin
      if (start) begin
        detected <= 16'd0;
      end
      if (sums_final && eligible[{final_pair, final_half}]) begin
        compare_busy <= 1'b1;
        compare_step <= 5'd0;
        compare_code <= {final_pair, final_half};
        compare_floor <= qam[{final_pair, final_half}] && threshold < qam_floor;
        compare_error <= error_sum[final_half];
        compare_signal <= signal_sum[final_half];
        compare_product <= 48'd0;
      end else if (compare_busy) begin
        compare_step <= compare_step + 5'd1;
        if (compare_step == 5'd16) begin
          compare_busy <= 1'b0;
          detected[compare_code] <= 48'({compare_signal, 4'd0}) >= compare_product;
        end else if (compare_threshold[4'd15 - compare_step[3:0]]) begin
          compare_product <= {compare_product[46:0], 1'b0} + 48'(compare_error);
        end else begin
          compare_product <= {compare_product[46:0], 1'b0};
        end
      end
    end
  end

endmodule
