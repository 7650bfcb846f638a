`timescale 1ns / 1ps

package review_gates;
  logic test_mode = 1'b0;
  logic counting = 1'b0;
  logic check = 1'b0;
  logic expect_open = 1'b0;
  int   cycles = 0;
  int   gates = 0;
  int   errors = 0;
endpackage

// bound into every clock gate cell of the block
module review_gate_probe (
  input logic CLK,
  input logic SCE,
  input logic GCLK
);

  int edges = 0;

  initial review_gates::gates++;

  always @(posedge GCLK) begin
    if (review_gates::counting) edges++;
  end

  always @(negedge CLK) begin
    if (SCE !== review_gates::test_mode) begin
      if (review_gates::errors < 10) $display("ERROR %m: SCE %b while test_mode is %b", SCE, review_gates::test_mode);
      review_gates::errors++;
    end
  end

  always @(posedge review_gates::check) begin
    if (review_gates::expect_open ? edges != review_gates::cycles : edges != 0) begin
      if (review_gates::errors < 10) begin
        $display("ERROR %m: %0d gated edges in %0d cycles, %s expected", edges, review_gates::cycles,
                 review_gates::expect_open ? "every edge" : "none");
      end
      review_gates::errors++;
    end
    edges = 0;
  end

endmodule

bind sg13g2_slgcp_1 review_gate_probe u_probe (.CLK(CLK), .SCE(SCE), .GCLK(GCLK));

module tb_test_mode_gates;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ctrl_clk = 1'b0;
  logic        ctrl_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        chip_ready;
  logic        desc_ready;
  logic        sym_valid;
  logic [39:0] sym_data;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        done_irq;

  always #10 clk = ~clk;
  always #10 ctrl_clk = ~ctrl_clk;

  hatchetfish_jd u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ctrl_clk   (ctrl_clk),
    .ctrl_rst_n (ctrl_rst_n),
    .chip_valid (1'b0),
    .chip_ready (chip_ready),
    .chip_data  ('0),
    .desc_valid (1'b0),
    .desc_ready (desc_ready),
    .desc_data  ('0),
    .sym_valid  (sym_valid),
    .sym_ready  (1'b1),
    .sym_data   (sym_data),
    .reg_req    (1'b0),
    .reg_ack    (reg_ack),
    .reg_write  (1'b0),
    .reg_addr   ('0),
    .reg_wdata  ('0),
    .reg_rdata  (reg_rdata),
    .done_irq   (done_irq),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always @(test_mode) review_gates::test_mode = test_mode;

  // count the gated edges of every gate over a window of clk cycles
  task automatic window(input string label, input bit open);
    int start_errors;
    start_errors = review_gates::errors;
    review_gates::expect_open = open;
    @(negedge clk);
    review_gates::cycles = 0;
    review_gates::counting = 1'b1;
    repeat (100) begin
      @(posedge clk);
      review_gates::cycles++;
    end
    @(negedge clk);
    review_gates::counting = 1'b0;
    review_gates::check = 1'b1;
    #1 review_gates::check = 1'b0;
    $display("%s: %0d gates, %0d errors", label, review_gates::gates, review_gates::errors - start_errors);
  endtask

  initial begin
    // shift: scan_en and test_mode high, both resets held
    @(negedge clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    window("shift, resets held", 1'b1);

    // capture: scan_en low, test_mode high
    scan_en = 1'b0;
    window("capture, resets held", 1'b1);
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    window("capture, resets released", 1'b1);

    // functional: no gate opens from the first edge after a reset of either domain alone
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    test_mode = 1'b0;
    repeat (4) @(negedge clk);
    ctrl_rst_n = 1'b1;
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    window("functional, after a core reset alone", 1'b0);
    ctrl_rst_n = 1'b0;
    repeat (4) @(negedge clk);
    ctrl_rst_n = 1'b1;
    window("functional, after a control reset alone", 1'b0);

    if (review_gates::gates == 0) $display("ERROR no clock gate cell found");
    if (review_gates::errors == 0 && review_gates::gates > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
