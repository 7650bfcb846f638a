module tb_cancel;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [15:0] detected;
  logic [15:0] qam;
  logic        busy;
  logic        symbol_next;
  logic        symbol_next_q = 1'b0;
  logic        data_en;
  logic [7:0]  data_addr;
  logic [47:0] data_rdata;
  logic        response_en;
  logic [7:0]  response_addr;
  logic [47:0] response_rdata;
  logic        residual_en;
  logic        residual_we;
  logic [7:0]  residual_addr;
  logic [47:0] residual_wdata;
  logic [47:0] residual_rdata;
  logic        symbol_en;
  logic [7:0]  symbol_addr;
  logic [63:0] symbol_rdata;
  logic [47:0] expected [184];
  logic [31:0] meta [2];
  string       dir;
  int          errors = 0;
  int          cycles = 0;

  always #5 clk = !clk;

  always @(posedge clk) begin
    if (busy) begin
      cycles++;
    end
  end

  jd_cancel dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .detected       (detected),
    .qam            (qam),
    .busy           (busy),
    .symbol_next    (symbol_next),
    .data_en        (data_en),
    .data_addr      (data_addr),
    .data_rdata     (data_rdata),
    .response_en    (response_en),
    .response_addr  (response_addr),
    .response_rdata (response_rdata),
    .residual_en    (residual_en),
    .residual_we    (residual_we),
    .residual_addr  (residual_addr),
    .residual_wdata (residual_wdata),
    .residual_rdata (residual_rdata),
    .symbol_en      (symbol_en),
    .symbol_addr    (symbol_addr),
    .symbol_rdata   (symbol_rdata)
  );

  tb_memory #(.WIDTH(48)) data_memory (
    .clk   (clk),
    .en    (data_en),
    .we    (1'b0),
    .addr  (data_addr),
    .wdata (48'd0),
    .wmask (48'd0),
    .rdata (data_rdata)
  );

  tb_memory #(.WIDTH(48)) response_memory (
    .clk   (clk),
    .en    (response_en),
    .we    (1'b0),
    .addr  (response_addr),
    .wdata (48'd0),
    .wmask (48'd0),
    .rdata (response_rdata)
  );

  tb_memory #(.WIDTH(48)) residual_memory (
    .clk   (clk),
    .en    (residual_en),
    .we    (residual_we),
    .addr  (residual_addr),
    .wdata (residual_wdata),
    .wmask ({48{1'b1}}),
    .rdata (residual_rdata)
  );

  tb_memory #(.WIDTH(64)) symbol_memory (
    .clk   (clk),
    .en    (symbol_en),
    .we    (1'b0),
    .addr  (symbol_addr),
    .wdata (64'd0),
    .wmask (64'd0),
    .rdata (symbol_rdata)
  );

  // symbol_next announces every symbol read one cycle ahead
  always @(posedge clk) begin
    symbol_next_q <= symbol_next;
    if (rst_n && symbol_en != symbol_next_q) begin
      $error("symbol read not announced");
    end
    if (residual_en && residual_we && residual_addr > 8'd183) begin
      $error("residual written at word %0d", residual_addr);
    end
  end

  initial begin
    if (!$value$plusargs("dir=%s", dir)) begin
      $fatal(1, "no +dir");
    end
    $readmemh({dir, "/data.hex"}, data_memory.array);
    $readmemh({dir, "/response.hex"}, response_memory.array);
    $readmemh({dir, "/symbol.hex"}, symbol_memory.array);
    $readmemh({dir, "/residual_init.hex"}, residual_memory.array);
    $readmemh({dir, "/residual.hex"}, expected);
    $readmemh({dir, "/meta.hex"}, meta);
    detected = meta[0][15:0];
    qam = meta[1][15:0];
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    @(posedge clk);
    for (int wait_cycles = 0; busy; wait_cycles++) begin
      @(posedge clk);
      if (wait_cycles > 10000) begin
        $fatal(1, "cancel hangs");
      end
    end
    repeat (4) @(posedge clk);
    for (int w = 0; w < 184; w++) begin
      if (residual_memory.array[w] !== expected[w]) begin
        if (errors < 40) begin
          $display("residual word %0d: %012h, expected %012h", w, residual_memory.array[w], expected[w]);
        end
        errors++;
      end
    end
    $display("RESULT cancel detected=%04h codes=%0d cycles=%0d errors=%0d", detected, $countones(detected), cycles, errors);
    if (errors != 0) begin
      $error("cancel mismatch");
    end
    $finish;
  end

endmodule
