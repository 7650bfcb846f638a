module jd_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_pivot,
  input  logic [4:0]  in_index,
  output logic        out_valid,
  output logic [15:0] out_mantissa,
  output logic [3:0]  out_exponent,
  output logic        out_excluded,
  output logic [4:0]  out_index
);

  logic [3:0]         zeros;
  logic               nonpositive;
  logic               running;
  logic [2:0]         step;
  logic [4:0]         index;
  logic               excluded;
  logic [3:0]         exponent;
  logic [15:0]        divisor;
  logic [15:0]        weight;
  logic signed [17:0] y;
  logic [16:0]        z;
  logic signed [17:0] y_mid;
  logic [16:0]        z_mid;
  logic signed [17:0] y_next;
  logic [16:0]        z_next;

  // leading zeros of a positive pivot
  always_comb begin
    zeros = 4'd15;
    for (int b = 0; b < 15; b++) begin
      if (in_pivot[b]) begin
        zeros = 4'(15 - b);
      end
    end
  end

  assign nonpositive = in_pivot[15] || in_pivot == 16'd0;

  // two iterations a cycle
  // divisor and weight shift right by two each cycle, because a shift of a shifted value truncates like one longer shift
  always_comb begin
    if (y >= 0) begin
      y_mid = y - 18'(divisor);
      z_mid = z + 17'(weight);
    end else begin
      y_mid = y + 18'(divisor);
      z_mid = z - 17'(weight);
    end
    if (y_mid >= 0) begin
      y_next = y_mid - 18'(divisor >> 1);
      z_next = z_mid + 17'(weight >> 1);
    end else begin
      y_next = y_mid + 18'(divisor >> 1);
      z_next = z_mid - 17'(weight >> 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= 3'd0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= running && step == 3'd7;
      if (in_valid) begin
        running <= 1'b1;
        step <= 3'd0;
      end else if (running) begin
        running <= step != 3'd7;
        step <= step + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      index <= in_index;
      excluded <= nonpositive;
      exponent <= nonpositive ? 4'd0 : zeros;
      divisor <= nonpositive ? 16'h8000 : in_pivot << zeros;
      weight <= 16'h8000;
      y <= 18'sd32768;
      z <= 17'd0;
    end else if (running) begin
      divisor <= divisor >> 2;
      weight <= weight >> 2;
      y <= y_next;
      z <= z_next;
    end
  end

  assign out_index = index;
  assign out_excluded = excluded;
  assign out_exponent = exponent;
  assign out_mantissa = excluded ? 16'd0 : z[15:0];

endmodule
