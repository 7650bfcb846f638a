module jd_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  logic        en_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;
  logic [63:0] wmask_q;
  logic        read_q;
  logic [63:0] dout;
  logic        request_clk;
  logic        rdata_clk;

  // request stage
  always_ff @(posedge clk) begin
    en_q <= en;
    read_q <= en_q & ~we_q;
  end

  // power only: the macro ignores these pins while en_q is low, so an open gate changes nothing
  jd_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (en),
    .scan_en   (scan_en),
    .gclk      (request_clk)
  );

  always_ff @(posedge request_clk) begin
    we_q <= we;
    addr_q <= addr;
    wdata_q <= wdata;
    wmask_q <= wmask;
  end

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (en_q),
    .A_WEN      (en_q & we_q),
    .A_REN      (en_q & ~we_q),
    .A_ADDR     (addr_q),
    .A_DIN      (wdata_q),
    .A_DLY      (1'b1),
    .A_DOUT     (dout),
    .A_BM       (wmask_q),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN ('0),
    .A_BIST_BM  ('0)
  );

  // capture stage, holds until the next read returns
  jd_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (read_q),
    .scan_en   (scan_en),
    .gclk      (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= dout;
  end

endmodule
