module jd_lane #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic [31:0] x_matrix,
  input  logic [31:0] x_broadcast,
  input  logic        x_select,
  input  logic        y_split,
  input  logic [4:0]  y_address,
  input  logic [3:0]  write_pair,
  input  logic        write_low,
  input  logic        write_high,
  input  logic [31:0] write_data_low,
  input  logic [31:0] write_data_high,
  input  logic        conj_x,
  input  logic        conj_y,
  input  logic        negate,
  input  logic        acc_enable,
  input  logic        acc_first,
  input  logic        acc_finish,
  output logic [35:0] result_i,
  output logic [35:0] result_q
);

  logic [31:0] rf [32];
  logic [4:0]  read_address;
  logic [31:0] read_data;
  logic        bypass;
  logic [31:0] x_operand;
  logic [31:0] y_operand;
  logic signed [31:0] product_ii;
  logic signed [31:0] product_qq;
  logic signed [31:0] product_iq;
  logic signed [31:0] product_qi;
  logic        sign_qq;
  logic        sign_ii;
  logic        sign_iq;
  logic        sign_qi;
  logic signed [32:0] term_i;
  logic signed [32:0] term_q;
  logic signed [35:0] acc_i;
  logic signed [35:0] acc_q;
  logic signed [35:0] sum_i;
  logic signed [35:0] sum_q;

  // register file, written in entry pairs
  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (write_low && write_pair == 4'(e)) begin
        rf[2 * e] <= write_data_low;
      end
      if (write_high && write_pair == 4'(e)) begin
        rf[2 * e + 1] <= write_data_high;
      end
    end
  end

  // operand read with write-through
  assign read_address = y_split ? {y_address[4:2], 2'(INDEX % 4)} : y_address;
  assign bypass = read_address[4:1] == write_pair && (read_address[0] ? write_high : write_low);
  always_comb begin
    if (bypass) begin
      read_data = read_address[0] ? write_data_high : write_data_low;
    end else begin
      read_data = rf[read_address];
    end
  end

  always_ff @(posedge clk) begin
    x_operand <= x_select ? x_matrix : x_broadcast;
    y_operand <= read_data;
  end

  // real products
  always_ff @(posedge clk) begin
    product_ii <= $signed(x_operand[15:0]) * $signed(y_operand[15:0]);
    product_qq <= $signed(x_operand[31:16]) * $signed(y_operand[31:16]);
    product_iq <= $signed(x_operand[15:0]) * $signed(y_operand[31:16]);
    product_qi <= $signed(x_operand[31:16]) * $signed(y_operand[15:0]);
  end

  // complex sum with conjugation and sign
  assign sign_ii = negate;
  assign sign_qq = negate ^ ~(conj_x ^ conj_y);
  assign sign_iq = negate ^ conj_y;
  assign sign_qi = negate ^ conj_x;

  always_ff @(posedge clk) begin
    term_i <= (sign_ii ? -33'(product_ii) : 33'(product_ii)) + (sign_qq ? -33'(product_qq) : 33'(product_qq));
    term_q <= (sign_iq ? -33'(product_iq) : 33'(product_iq)) + (sign_qi ? -33'(product_qi) : 33'(product_qi));
  end

  // accumulate
  assign sum_i = (acc_first ? 36'sd0 : acc_i) + (acc_enable ? 36'(term_i) : 36'sd0);
  assign sum_q = (acc_first ? 36'sd0 : acc_q) + (acc_enable ? 36'(term_q) : 36'sd0);

  always_ff @(posedge clk) begin
    acc_i <= sum_i;
    acc_q <= sum_q;
    if (acc_finish) begin
      result_i <= sum_i;
      result_q <= sum_q;
    end
  end

endmodule
