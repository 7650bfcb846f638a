// counts, at each edge of a register's own clock, whether its value differs
// from the value seen at the previous edge, and whether its enable is high;
// the value is read before the edge's nonblocking updates, so a load is
// counted one edge late and the last load of the run is not counted
module jd_bank_counter #(
  parameter int    WIDTH = 1,
  parameter string NAME  = ""
) (
  input logic             clk,
  input logic [WIDTH-1:0] value,
  input logic             enable
);

  longint unsigned edges = 0;
  longint unsigned changes = 0;
  longint unsigned enabled = 0;
  logic [WIDTH-1:0] last;

  always @(posedge clk) begin
    if (edges != 0 && value !== last) changes++;
    if (enable === 1'b1) enabled++;
    last = value;
    edges++;
  end

  final $display("BANK %s %0d %0d %0d %0d", NAME, WIDTH, edges, changes, enabled);

endmodule

// a clock gate: input clock edges with the enable or the test enable high,
// and rising edges of the gated clock
module jd_gate_counter #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic enable,
  input logic scan_en,
  input logic gclk
);

  longint unsigned edges = 0;
  longint unsigned enabled = 0;
  longint unsigned pulses = 0;

  always @(posedge clk) begin
    if ((enable | scan_en) === 1'b1) enabled++;
    edges++;
  end

  always @(posedge gclk) pulses++;

  final $display("GATE %s %0d %0d %0d", NAME, edges, enabled, pulses);

endmodule
