module tb_builder;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [4:0]  code_count;
  logic [15:0] cells;
  logic        busy;
  logic        data_en;
  logic [7:0]  data_addr;
  logic [47:0] data_rdata;
  logic        response_en;
  logic [7:0]  response_addr;
  logic [47:0] response_wdata;
  logic [47:0] expected [256];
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

  jd_builder dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .start          (start),
    .code_count     (code_count),
    .cells          (cells),
    .busy           (busy),
    .data_en        (data_en),
    .data_addr      (data_addr),
    .data_rdata     (data_rdata[31:0]),
    .response_en    (response_en),
    .response_addr  (response_addr),
    .response_wdata (response_wdata)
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
    .we    (response_en),
    .addr  (response_addr),
    .wdata (response_wdata),
    .wmask ({48{1'b1}}),
    .rdata ()
  );

  // descriptor reads stay in the descriptor block
  always @(posedge clk) begin
    if (data_en && data_addr < 8'd184) begin
      $error("builder read chip word %0d", data_addr);
    end
  end

  initial begin
    if (!$value$plusargs("dir=%s", dir)) begin
      $fatal(1, "no +dir");
    end
    $readmemh({dir, "/data.hex"}, data_memory.array);
    $readmemh({dir, "/response.hex"}, expected);
    $readmemh({dir, "/meta.hex"}, meta);
    for (int w = 0; w < 256; w++) begin
      response_memory.array[w] = 48'ha5a5a5a5a5a5;
    end
    code_count = meta[0][4:0];
    cells = meta[1][15:0];
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    @(posedge clk);
    for (int wait_cycles = 0; busy; wait_cycles++) begin
      @(posedge clk);
      if (wait_cycles > 5000) begin
        $fatal(1, "builder hangs");
      end
    end
    repeat (4) @(posedge clk);
    for (int w = 0; w < 256; w++) begin
      if (response_memory.array[w] !== expected[w]) begin
        if (errors < 10) begin
          $display("response word %0d: %012h, expected %012h", w, response_memory.array[w], expected[w]);
        end
        errors++;
      end
    end
    $display("RESULT builder K=%0d cycles=%0d errors=%0d", code_count, cycles, errors);
    if (errors != 0) begin
      $error("builder mismatch");
    end
    $finish;
  end

endmodule
