`timescale 1ns / 1ps

// the 256x64 wrapper with its gates changed: VARIANT 1 gates en_q and read_q
// with the request, VARIANT 2 holds the read-data gate open, VARIANT 3 holds
// the request gate open
module review_sram_variant #(
  parameter int VARIANT = 1
) (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  logic        request_clk;
  logic        rdata_clk;
  logic        en_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;
  logic [63:0] wmask_q;
  logic        read_q;
  logic [63:0] dout;

  // clock, enable, test pin, gated clock
  jd_clock_gate u_request_gate (clk, VARIANT == 3 ? 1'b1 : en, 1'b0, request_clk);
  jd_clock_gate u_rdata_gate (clk, VARIANT == 2 ? 1'b1 : read_q, 1'b0, rdata_clk);

  always_ff @(posedge request_clk) begin
    we_q <= we;
    addr_q <= addr;
    wdata_q <= wdata;
    wmask_q <= wmask;
  end

  if (VARIANT == 1) begin : g_stage_gated
    always_ff @(posedge request_clk) begin
      en_q <= en;
      read_q <= en_q & ~we_q;
    end
  end else begin : g_stage_free
    always_ff @(posedge clk) begin
      en_q <= en;
      read_q <= en_q & ~we_q;
    end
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

  always_ff @(posedge rdata_clk) rdata <= dout;

endmodule

module tb_sram_request_gate;

  localparam int CYCLES = 3000;

  logic        clk = 1'b0;
  logic        en = 1'b0;
  logic        we = 1'b0;
  logic [7:0]  addr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] wmask = '1;
  logic [63:0] rdata_release;
  logic [63:0] rdata_variant [1:3];
  logic [63:0] rdata;
  logic        macro_enable;
  int          variant = 0;

  always #3.65 clk = ~clk;

  // the wrapper's test pin, under either name, is held low
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;

  jd_sram_256x64 u_release (.rdata(rdata_release), .*);
  review_sram_variant #(.VARIANT(1)) u_variant1 (.clk, .en, .we, .addr, .wdata, .wmask, .rdata(rdata_variant[1]));
  review_sram_variant #(.VARIANT(2)) u_variant2 (.clk, .en, .we, .addr, .wdata, .wmask, .rdata(rdata_variant[2]));
  review_sram_variant #(.VARIANT(3)) u_variant3 (.clk, .en, .we, .addr, .wdata, .wmask, .rdata(rdata_variant[3]));

  always_comb begin
    case (variant)
      1: begin
        rdata = rdata_variant[1];
        macro_enable = u_variant1.en_q;
      end
      2: begin
        rdata = rdata_variant[2];
        macro_enable = u_variant2.en_q;
      end
      3: begin
        rdata = rdata_variant[3];
        macro_enable = u_variant3.en_q;
      end
      default: begin
        rdata = rdata_release;
        macro_enable = u_release.en_q;
      end
    endcase
  end

  // a read requested in cycle c is in rdata from cycle c + 3 until the next read returns
  logic [63:0] model [256];
  logic [63:0] expect_data [4];
  logic        expect_valid [4];
  logic [63:0] last_read;
  logic        checking = 1'b0;
  logic        requested = 1'b0;
  int          read_errors = 0;
  int          idle_accesses = 0;
  int          requests = 0;

  always @(posedge clk) begin
    if (expect_valid[2]) begin
      last_read = expect_data[2];
      checking = 1'b1;
    end
    if (checking && rdata !== last_read) read_errors++;
    if (macro_enable === 1'b1 && !requested) idle_accesses++;
    for (int i = 3; i > 0; i--) begin
      expect_valid[i] = expect_valid[i - 1];
      expect_data[i] = expect_data[i - 1];
    end
    expect_valid[0] = en && !we;
    expect_data[0] = model[addr];
    if (en && we) model[addr] = (model[addr] & ~wmask) | (wdata & wmask);
    requested = en;
    if (en) requests++;
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("variant=%d", variant)) variant = 0;
    void'($urandom(seed));
    for (int i = 0; i < 4; i++) expect_valid[i] = 1'b0;

    // fill every word, then reads and writes with idle gaps
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      en = 1'b1;
      we = 1'b1;
      addr = 8'(a);
      wdata = {$urandom, $urandom};
      wmask = '1;
    end
    @(negedge clk);
    en = 1'b0;
    repeat (4) @(negedge clk);
    for (int a = 0; a < 256; a++) model[a] = u_release.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a];

    repeat (CYCLES) begin
      @(negedge clk);
      en = $urandom_range(2) == 0;
      we = $urandom_range(1) == 0;
      addr = 8'($urandom_range(31));
      wdata = {$urandom, $urandom};
      wmask = {{32{1'b0}}, {32{1'b1}}} << (32 * $urandom_range(1));
    end
    @(negedge clk);
    en = 1'b0;
    repeat (8) @(negedge clk);

    $display("variant %0d: %0d requests, %0d read data errors, %0d macro accesses without a request", variant,
             requests, read_errors, idle_accesses);
    if (read_errors == 0 && idle_accesses == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
