module jd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gclk
);

  logic latched;

  always_latch begin
    if (!clk) begin
      latched = enable || test_mode;
    end
  end

  assign gclk = clk && latched;

endmodule
