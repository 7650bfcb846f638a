`timescale 1ns / 1ps

module tb_jd_wrappers;

  logic        clk = 1'b0;
  logic        en = 1'b0;
  logic        we = 1'b0;
  logic [7:0]  addr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] wmask = '0;
  logic [47:0] rdata48;
  logic [63:0] rdata64;

  logic        rst_n_in = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        rst_n_out;
  logic [3:0]  sync_d = '0;
  logic [3:0]  sync_q;
  logic        gate_enable = 1'b0;
  logic        gclk;

  always #3.65 clk = ~clk;

  jd_sram_256x48 u_sram48 (.clk(clk), .scan_en(scan_en), .en(en), .we(we), .addr(addr), .wdata(wdata[47:0]),
                           .wmask(wmask[47:0]), .rdata(rdata48));
  jd_sram_256x64 u_sram64 (.clk(clk), .scan_en(scan_en), .en(en), .we(we), .addr(addr), .wdata(wdata),
                           .wmask(wmask), .rdata(rdata64));
  jd_reset_sync u_reset (.clk(clk), .rst_n_in(rst_n_in), .test_mode(test_mode), .rst_n_out(rst_n_out));
  jd_sync #(.WIDTH(4)) u_sync (.clk(clk), .rst_n(rst_n_out), .d(sync_d), .q(sync_q));
  jd_clock_gate u_gate (.clk(clk), .enable(gate_enable), .scan_en(scan_en), .gclk(gclk));

  int errors = 0;
  logic [63:0] model [256];

  // read pipeline: request in cycle c, data in cycle c + 3
  logic [63:0] expect_data [4];
  logic        expect_valid [4];
  logic [63:0] last_read = 'x;
  always @(posedge clk) begin
    if (expect_valid[2]) last_read = expect_data[2];
    if (last_read !== 'x && (rdata64 !== last_read || rdata48 !== last_read[47:0])) begin
      $error("read data %h / %h, expected %h", rdata64, rdata48, last_read);
      errors++;
    end
    for (int i = 3; i > 0; i--) begin
      expect_valid[i] = expect_valid[i - 1];
      expect_data[i] = expect_data[i - 1];
    end
    expect_valid[0] = en && !we;
    expect_data[0] = model[addr];
    if (en && we) model[addr] = (model[addr] & ~wmask) | (wdata & wmask);
  end

  // gated banks of the wrappers: the request registers hold in every cycle without a request, and the
  // macro's output is overwritten between reads, so that a capture outside a read shows as wrong data
  bit           idle_checks = 0;
  logic         request_idle = 1'b0;
  logic [104:0] request48;
  logic [136:0] request64;
  logic [104:0] request48_held;
  logic [136:0] request64_held;

  assign request48 = {u_sram48.we_q, u_sram48.addr_q, u_sram48.wdata_q, u_sram48.wmask_q};
  assign request64 = {u_sram64.we_q, u_sram64.addr_q, u_sram64.wdata_q, u_sram64.wmask_q};

  always @(posedge clk) begin
    request_idle = !en;
  end

  always @(negedge clk) begin
    if (idle_checks && request_idle && (request48 !== request48_held || request64 !== request64_held)) begin
      $error("request registers changed in a cycle without a request");
      errors++;
    end
    request48_held = request48;
    request64_held = request64;
    if (idle_checks && !u_sram48.read_q) begin
      u_sram48.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = {$urandom, $urandom};
    end
    if (idle_checks && !u_sram64.read_q) begin
      u_sram64.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = {$urandom, $urandom};
    end
  end

  int gclk_edges = 0;
  always @(posedge gclk) gclk_edges++;

  task automatic count_gated(input bit enable, input bit scan, input int expected);
    gate_enable <= enable;
    scan_en <= scan;
    @(posedge clk);
    #1 gclk_edges = 0;
    repeat (10) @(posedge clk);
    #1;
    if (gclk_edges != expected) begin
      $error("gated clock: %0d edges with enable %b scan_en %b, expected %0d", gclk_edges, enable, scan, expected);
      errors++;
    end
  endtask

  initial begin
    for (int i = 0; i < 4; i++) expect_valid[i] = 1'b0;

    // memories: fill, then random reads, writes and masks, write followed at once by a read; inputs change on
    // the falling edge, so that the gated request registers take them without a race in simulation
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      en <= 1'b1;
      we <= 1'b1;
      addr <= 8'(a);
      wdata <= {$urandom, $urandom};
      wmask <= '1;
    end
    for (int a = 0; a < 256; a++) model[a] = u_sram64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a];
    idle_checks = 1;
    repeat (4000) begin
      @(negedge clk);
      en <= $urandom_range(3) != 0;
      we <= $urandom_range(2) == 0;
      addr <= 8'($urandom_range(15));
      wdata <= {$urandom, $urandom};
      wmask <= {$urandom, $urandom};
    end
    @(negedge clk);
    en <= 1'b0;
    repeat (3) @(negedge clk);

    // a last read leaves the macros' outputs valid for the scan_en checks below
    idle_checks = 0;
    en <= 1'b1;
    we <= 1'b0;
    @(negedge clk);
    en <= 1'b0;
    repeat (6) @(negedge clk);

    // reset synchronizer: asynchronous assert, release on the second edge
    #1 rst_n_in = 1'b1;
    @(posedge clk);
    #1;
    if (rst_n_out) begin
      $error("reset released after one edge");
      errors++;
    end
    @(posedge clk);
    #1;
    if (!rst_n_out) begin
      $error("reset not released after two edges");
      errors++;
    end
    #1.2;
    rst_n_in = 1'b0;
    #0.1;
    if (rst_n_out) begin
      $error("reset not asserted at once");
      errors++;
    end
    test_mode = 1'b1;
    rst_n_in = 1'b1;
    #0.1;
    if (!rst_n_out) begin
      $error("test mode does not pass the reset pin");
      errors++;
    end
    test_mode = 1'b0;
    #0.1;
    if (rst_n_out) begin
      $error("functional mode passes the reset pin");
      errors++;
    end
    repeat (3) @(posedge clk);

    // synchronizer: two edges of delay
    for (int i = 0; i < 20; i++) begin
      logic [3:0] value;
      logic [3:0] previous;
      previous = sync_q;
      value = previous ^ 4'($urandom_range(1, 15));
      @(posedge clk);
      #1 sync_d = value;
      @(posedge clk);
      #1;
      if (sync_q !== previous) begin
        $error("synchronizer output %h after one edge, expected %h", sync_q, previous);
        errors++;
      end
      @(posedge clk);
      #1;
      if (sync_q !== value) begin
        $error("synchronizer output %h, expected %h", sync_q, value);
        errors++;
      end
    end

    // clock gate
    count_gated(1'b0, 1'b0, 0);
    count_gated(1'b1, 1'b0, 10);
    count_gated(1'b0, 1'b1, 10);
    count_gated(1'b0, 1'b0, 0);
    scan_en <= 1'b0;

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
