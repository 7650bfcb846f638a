module tb_decision;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [4:0]  code_count;
  logic [15:0] qam;
  logic [15:0] excluded;
  logic [15:0] threshold;
  logic [15:0] qam_floor;
  logic        busy;
  logic [15:0] detected;
  logic        symbol_en;
  logic [7:0]  symbol_addr;
  logic [63:0] symbol_rdata;
  logic        residual_en;
  logic [7:0]  residual_addr;
  logic [15:0] residual_wdata;
  logic [15:0] amplitude [16];
  logic [31:0] meta [6];
  string       dir;
  int          errors = 0;
  int          cycles = 0;

  always #5 clk = !clk;

  always @(posedge clk) begin
    if (busy) begin
      cycles++;
    end
  end

  jd_decision dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .code_count     (code_count),
    .qam            (qam),
    .excluded       (excluded),
    .threshold      (threshold),
    .qam_floor      (qam_floor),
    .busy           (busy),
    .detected       (detected),
    .symbol_en      (symbol_en),
    .symbol_addr    (symbol_addr),
    .symbol_rdata   (symbol_rdata),
    .residual_en    (residual_en),
    .residual_addr  (residual_addr),
    .residual_wdata (residual_wdata)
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

  tb_memory #(.WIDTH(48)) residual_memory (
    .clk   (clk),
    .en    (residual_en),
    .we    (residual_en),
    .addr  (residual_addr),
    .wdata ({32'd0, residual_wdata}),
    .wmask ({48{1'b1}}),
    .rdata ()
  );

  always @(posedge clk) begin
    if (residual_en && (residual_addr < 8'd184 || residual_addr > 8'd199)) begin
      $error("amplitude written to word %0d", residual_addr);
    end
  end

  task automatic run();
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    cycles = 0;
    @(posedge clk);
    for (int wait_cycles = 0; busy; wait_cycles++) begin
      @(posedge clk);
      if (wait_cycles > 5000) begin
        $fatal(1, "decision hangs");
      end
    end
    repeat (4) @(posedge clk);
  endtask

  initial begin
    if (!$value$plusargs("dir=%s", dir)) begin
      $fatal(1, "no +dir");
    end
    $readmemh({dir, "/symbol.hex"}, symbol_memory.array);
    $readmemh({dir, "/amplitude.hex"}, amplitude);
    $readmemh({dir, "/meta.hex"}, meta);
    for (int w = 0; w < 256; w++) begin
      residual_memory.array[w] = 48'hffffffffffff;
    end
    code_count = meta[0][4:0];
    qam = meta[1][15:0];
    excluded = meta[2][15:0];
    threshold = meta[3][15:0];
    qam_floor = meta[5][15:0];
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    run();
    // a second run checks that no state is left over
    run();
    if (detected !== meta[4][15:0]) begin
      $display("detected %04h, expected %04h", detected, meta[4][15:0]);
      errors++;
    end
    for (int k = 0; k < 16; k++) begin
      if (k < code_count && !excluded[k] && residual_memory.array[184 + k] !== {32'd0, amplitude[k]}) begin
        $display("amplitude of code %0d: %0d, expected %0d", k, residual_memory.array[184 + k], amplitude[k]);
        errors++;
      end
    end
    $display("RESULT decision K=%0d cycles=%0d errors=%0d", code_count, cycles, errors);
    if (errors != 0) begin
      $error("decision mismatch");
    end
    $finish;
  end

endmodule
