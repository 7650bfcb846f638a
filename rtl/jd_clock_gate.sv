// clock gate; its test pin opens it while the scan chains shift
module jd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .GATE(enable),
    .SCE (scan_en),
    .CLK (clk),
    .GCLK(gclk)
  );

endmodule
