module tb_memory #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             en,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wdata,
  input  logic [WIDTH-1:0] wmask,
  output logic [WIDTH-1:0] rdata
);

  logic [WIDTH-1:0] array [256];
  logic             en_q;
  logic             we_q;
  logic [7:0]       addr_q;
  logic [WIDTH-1:0] wdata_q;
  logic [WIDTH-1:0] wmask_q;
  logic             read_q;
  logic [WIDTH-1:0] macro_q;

  // input register, macro and capture register, as the wrappers
  always_ff @(posedge clk) begin
    en_q <= en;
    we_q <= we;
    addr_q <= addr;
    wdata_q <= wdata;
    wmask_q <= wmask;
    read_q <= en_q && !we_q;
    if (en_q && we_q) begin
      array[addr_q] <= (array[addr_q] & ~wmask_q) | (wdata_q & wmask_q);
    end
    if (en_q && !we_q) begin
      macro_q <= array[addr_q];
    end
    if (read_q) begin
      rdata <= macro_q;
    end
  end

endmodule
