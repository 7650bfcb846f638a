module jd_lane #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [31:0] x_matrix,
  input  logic [31:0] x_broadcast,
  input  logic [31:0] x_broadcast_odd,
  input  logic        x_select,
  input  logic        pair,
  input  logic        y_split,
  input  logic [4:0]  y_address,
  input  logic [3:0]  write_pair,
  input  logic        write_low,
  input  logic        write_high,
  input  logic [31:0] write_data_low,
  input  logic [31:0] write_data_high,
  input  logic        operand_conj_x,
  input  logic        operand_conj_y,
  input  logic        conj_x,
  input  logic        conj_y,
  input  logic        negate,
  input  logic        operand_enable,
  input  logic        product_enable,
  input  logic        term_enable,
  input  logic        acc_enable,
  input  logic        acc_first,
  input  logic        acc_select,
  input  logic        acc_finish,
  output logic [35:0] result_i,
  output logic [35:0] result_q
);

  logic [31:0] rf [32];
  logic [4:0]  read_address;
  logic [31:0] read_data;
  logic        bypass;
  logic [31:0] read_data_odd;
  logic        bypass_odd;
  logic [31:0] x_data;
  logic [31:0] x_data_odd;
  logic [31:0] y_data_odd;
  logic signed [15:0] x_i;
  logic signed [15:0] x_q;
  logic signed [16:0] x_sum;
  logic signed [15:0] y_i;
  logic signed [16:0] y_sum;
  logic signed [16:0] y_difference;
  logic signed [15:0] x_odd_i;
  logic signed [15:0] x_odd_q;
  logic signed [16:0] x_odd_sum;
  logic signed [15:0] y_odd_i;
  logic signed [16:0] y_odd_sum;
  logic signed [16:0] y_odd_difference;
  logic signed [32:0] product_real;
  logic signed [32:0] product_cross_x;
  logic signed [32:0] product_cross_y;
  logic signed [32:0] product_odd_real;
  logic signed [32:0] product_odd_cross_x;
  logic signed [32:0] product_odd_cross_y;
  logic        sign_real;
  logic        sign_cross_x;
  logic        sign_cross_y;
  logic signed [34:0] term_i;
  logic signed [34:0] term_q;
  logic signed [35:0] acc_i [2];
  logic signed [35:0] acc_q [2];
  logic signed [35:0] sum_i;
  logic signed [35:0] sum_q;
  logic        operand_clk;
  logic        product_clk;
  logic        term_clk;
  logic        result_clk;

  // register file, one clock gate per entry
  // the low and high entries of a pair are written in different cycles by the result path, so each has its own gate
  // each entry is a register of its own, read through rf, so that no tool takes the gated entries for a memory
  for (genvar e = 0; e < 32; e++) begin : g_entry
    logic        entry_clk;
    logic [31:0] word;

    jd_clock_gate u_gate (
      .clk       (clk),
      .enable    ((e % 2 == 1 ? write_high : write_low) && write_pair == 4'(e / 2)),
      .scan_en   (scan_en),
      .gclk      (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= e % 2 == 1 ? write_data_high : write_data_low;
    end

    assign rf[e] = word;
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

  // odd entry of the pair, read only in pair mode
  assign bypass_odd = y_address[4:1] == write_pair && write_high;
  assign read_data_odd = bypass_odd ? write_data_high : rf[{y_address[4:1], 1'b1}];

  // operands and pre-added sums
  // operand, product and term gates only save power: these registers feed nothing but the next stage, and an
  // open gate loads values that the accumulator never adds, so a gate stuck open changes no result
  assign x_data = x_select ? x_matrix : x_broadcast;

  jd_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (operand_enable),
    .scan_en   (scan_en),
    .gclk      (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    x_i <= $signed(x_data[15:0]);
    x_q <= $signed(x_data[31:16]);
    x_sum <= operand_conj_x ? 17'($signed(x_data[15:0])) - 17'($signed(x_data[31:16])) : 17'($signed(x_data[15:0])) + 17'($signed(x_data[31:16]));
    y_i <= $signed(read_data[15:0]);
    y_sum <= operand_conj_y ? 17'($signed(read_data[15:0])) - 17'($signed(read_data[31:16])) : 17'($signed(read_data[15:0])) + 17'($signed(read_data[31:16]));
    y_difference <= operand_conj_y ? 17'($signed(read_data[15:0])) + 17'($signed(read_data[31:16])) : 17'($signed(read_data[31:16])) - 17'($signed(read_data[15:0]));
  end

  // in single mode the odd operands are zero, so the odd product adds nothing
  assign x_data_odd = pair ? x_broadcast_odd : 32'd0;
  assign y_data_odd = pair ? read_data_odd : 32'd0;

  always_ff @(posedge operand_clk) begin
    x_odd_i <= $signed(x_data_odd[15:0]);
    x_odd_q <= $signed(x_data_odd[31:16]);
    x_odd_sum <= operand_conj_x ? 17'($signed(x_data_odd[15:0])) - 17'($signed(x_data_odd[31:16])) : 17'($signed(x_data_odd[15:0])) + 17'($signed(x_data_odd[31:16]));
    y_odd_i <= $signed(y_data_odd[15:0]);
    y_odd_sum <= operand_conj_y ? 17'($signed(y_data_odd[15:0])) - 17'($signed(y_data_odd[31:16])) : 17'($signed(y_data_odd[15:0])) + 17'($signed(y_data_odd[31:16]));
    y_odd_difference <= operand_conj_y ? 17'($signed(y_data_odd[15:0])) + 17'($signed(y_data_odd[31:16])) : 17'($signed(y_data_odd[31:16])) - 17'($signed(y_data_odd[15:0]));
  end

  // products
  jd_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (product_enable),
    .scan_en   (scan_en),
    .gclk      (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_real <= 33'(x_sum * y_i);
    product_cross_x <= 33'(x_q * y_sum);
    product_cross_y <= 33'(x_i * y_difference);
    product_odd_real <= 33'(x_odd_sum * y_odd_i);
    product_odd_cross_x <= 33'(x_odd_q * y_odd_sum);
    product_odd_cross_y <= 33'(x_odd_i * y_odd_difference);
  end

  // complex sum of both products with conjugation and sign
  assign sign_real = negate;
  assign sign_cross_x = negate ^ ~conj_x;
  assign sign_cross_y = negate ^ conj_y;

  function automatic logic signed [34:0] signed_term(input logic sign, input logic signed [32:0] value);
    return sign ? -35'(value) : 35'(value);
  endfunction

  jd_clock_gate u_term_gate (
    .clk       (clk),
    .enable    (term_enable),
    .scan_en   (scan_en),
    .gclk      (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_i <= signed_term(sign_real, product_real) + signed_term(sign_cross_x, product_cross_x) +
              signed_term(sign_real, product_odd_real) + signed_term(sign_cross_x, product_odd_cross_x);
    term_q <= signed_term(sign_real, product_real) + signed_term(sign_cross_y, product_cross_y) +
              signed_term(sign_real, product_odd_real) + signed_term(sign_cross_y, product_odd_cross_y);
  end

  // accumulate
  assign sum_i = (acc_first ? 36'sd0 : acc_i[acc_select]) + (acc_enable ? 36'(term_i) : 36'sd0);
  assign sum_q = (acc_first ? 36'sd0 : acc_q[acc_select]) + (acc_enable ? 36'(term_q) : 36'sd0);

  for (genvar k = 0; k < 2; k++) begin : g_acc
    logic               acc_clk;
    logic signed [35:0] word_i;
    logic signed [35:0] word_q;

    jd_clock_gate u_acc_gate (
      .clk       (clk),
      .enable    ((acc_enable || acc_first) && acc_select == 1'(k)),
      .scan_en   (scan_en),
      .gclk      (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      word_i <= sum_i;
      word_q <= sum_q;
    end

    assign acc_i[k] = word_i;
    assign acc_q[k] = word_q;
  end

  // result
  jd_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (acc_finish),
    .scan_en   (scan_en),
    .gclk      (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_i <= sum_i;
    result_q <= sum_q;
  end

endmodule
