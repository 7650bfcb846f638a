module jd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  logic latched;

  always_latch begin
    if (!clk) begin
      latched = enable || scan_en;
    end
  end

  assign gclk = clk && latched;

endmodule
