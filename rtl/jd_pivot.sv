module jd_pivot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pivot_valid,
  input  logic [15:0] pivot,
  input  logic [4:0]  pivot_index,
  output logic        busy,
  output logic        excluded_valid,
  output logic [4:0]  excluded_index,
  input  logic [4:0]  read_index,
  output logic [15:0] read_mantissa,
  output logic [3:0]  read_exponent
);

  logic        recip_valid;
  logic [15:0] recip_mantissa;
  logic [3:0]  recip_exponent;
  logic        recip_excluded;
  logic [4:0]  recip_index;
  logic [4:0]  in_flight;
  logic [19:0] table_entry [32];

  jd_recip u_recip (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (pivot_valid),
    .in_pivot     (pivot),
    .in_index     (pivot_index),
    .out_valid    (recip_valid),
    .out_mantissa (recip_mantissa),
    .out_exponent (recip_exponent),
    .out_excluded (recip_excluded),
    .out_index    (recip_index)
  );

  // pivots between input and table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 5'd0;
    end else begin
      in_flight <= in_flight + 5'(pivot_valid) - 5'(recip_valid);
    end
  end

  assign busy = in_flight != 5'd0 || pivot_valid;

  // reciprocal table
  for (genvar e = 0; e < 32; e++) begin : g_entry
    logic        entry_clk;
    logic [19:0] word;

    jd_clock_gate u_gate (
      .clk       (clk),
      .enable    (recip_valid && recip_index == 5'(e)),
      .scan_en   (scan_en),
      .gclk      (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {recip_exponent, recip_mantissa};
    end

    assign table_entry[e] = word;
  end

  assign read_mantissa = table_entry[read_index][15:0];
  assign read_exponent = table_entry[read_index][19:16];

  assign excluded_valid = recip_valid & recip_excluded;
  assign excluded_index = recip_index;

endmodule
