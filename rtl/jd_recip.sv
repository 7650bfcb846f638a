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

  localparam int STAGES = 8;

  logic [3:0]  zeros;
  logic        nonpositive;

  logic [STAGES:0]        valid;
  logic [4:0]             index    [STAGES+1];
  logic                   excluded [STAGES+1];
  logic [3:0]             exponent [STAGES+1];
  logic [15:0]            divisor  [STAGES+1];
  logic signed [17:0]     y        [STAGES+1];
  logic [16:0]            z        [STAGES+1];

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

  // normalize
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid[0] <= 1'b0;
    end else begin
      valid[0] <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    index[0] <= in_index;
    excluded[0] <= nonpositive;
    exponent[0] <= nonpositive ? 4'd0 : zeros;
    divisor[0] <= nonpositive ? 16'h8000 : in_pivot << zeros;
    y[0] <= 18'sd32768;
    z[0] <= 17'd0;
  end

  // two iterations a stage, shifts truncated
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic signed [17:0] y_mid;
    logic [16:0]        z_mid;
    logic signed [17:0] y_next;
    logic [16:0]        z_next;

    always_comb begin
      if (y[s] >= 0) begin
        y_mid = y[s] - 18'(divisor[s] >> (2 * s));
        z_mid = z[s] + 17'(16'h8000 >> (2 * s));
      end else begin
        y_mid = y[s] + 18'(divisor[s] >> (2 * s));
        z_mid = z[s] - 17'(16'h8000 >> (2 * s));
      end
      if (y_mid >= 0) begin
        y_next = y_mid - 18'(divisor[s] >> (2 * s + 1));
        z_next = z_mid + 17'(16'h8000 >> (2 * s + 1));
      end else begin
        y_next = y_mid + 18'(divisor[s] >> (2 * s + 1));
        z_next = z_mid - 17'(16'h8000 >> (2 * s + 1));
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid[s+1] <= 1'b0;
      end else begin
        valid[s+1] <= valid[s];
      end
    end

    always_ff @(posedge clk) begin
      index[s+1] <= index[s];
      excluded[s+1] <= excluded[s];
      exponent[s+1] <= exponent[s];
      divisor[s+1] <= divisor[s];
      y[s+1] <= y_next;
      z[s+1] <= z_next;
    end
  end

  assign out_valid = valid[STAGES];
  assign out_index = index[STAGES];
  assign out_excluded = excluded[STAGES];
  assign out_exponent = exponent[STAGES];
  assign out_mantissa = excluded[STAGES] ? 16'd0 : z[STAGES][15:0];

endmodule
