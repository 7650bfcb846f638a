`timescale 1ns / 1ps

package review_gates;
  typedef enum int {CLOSED, OPEN, FOLLOW} window_t;

  logic    pin = 1'b0;
  logic    sample = 1'b0;
  logic    counting = 1'b0;
  logic    check = 1'b0;
  window_t expect_window = CLOSED;
  int      cycles = 0;
  int      gates = 0;
  int      enabled_gates = 0;
  int      errors = 0;
endpackage

// bound into every clock gate cell of the block
module review_gate_probe (
  input logic CLK,
  input logic SCE,
  input logic GATE,
  input logic GCLK
);

  int edges = 0;
  int enabled = 0;

  initial review_gates::gates++;

  always @(posedge GCLK) begin
    if (review_gates::counting) edges++;
  end

  // the latch closes on the rising edge with the enable of the low phase
  always @(posedge CLK) begin
    if (review_gates::counting && GATE === 1'b1) enabled++;
  end

  always @(posedge review_gates::sample) begin
    if (SCE !== review_gates::pin) begin
      if (review_gates::errors < 10) $display("ERROR %m: SCE %b while the test pin's port is %b", SCE, review_gates::pin);
      review_gates::errors++;
    end
  end

  always @(posedge review_gates::check) begin
    if (enabled > 0) review_gates::enabled_gates++;
    case (review_gates::expect_window)
      review_gates::OPEN: begin
        if (edges != review_gates::cycles) begin
          if (review_gates::errors < 10) begin
            $display("ERROR %m: %0d gated edges in %0d cycles, every edge expected", edges, review_gates::cycles);
          end
          review_gates::errors++;
        end
      end
      review_gates::FOLLOW: begin
        if (edges != enabled) begin
          if (review_gates::errors < 10) begin
            $display("ERROR %m: %0d gated edges, %0d edges with the enable high", edges, enabled);
          end
          review_gates::errors++;
        end
      end
      default: begin
        if (edges != 0) begin
          if (review_gates::errors < 10) $display("ERROR %m: %0d gated edges, none expected", edges);
          review_gates::errors++;
        end
      end
    endcase
    edges = 0;
    enabled = 0;
  end

endmodule

bind sg13g2_slgcp_1 review_gate_probe u_probe (.CLK(CLK), .SCE(SCE), .GATE(GATE), .GCLK(GCLK));

// +pin=scan_en or +pin=test_mode (release 2.0): the port that every gate's test pin follows
module tb_test_mode_gates;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ctrl_clk = 1'b0;
  logic        ctrl_rst_n = 1'b0;
  logic        chip_valid = 1'b0;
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
  string       pin = "scan_en";

  always #10 clk = ~clk;
  always #10 ctrl_clk = ~ctrl_clk;

  hatchetfish_jd u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ctrl_clk   (ctrl_clk),
    .ctrl_rst_n (ctrl_rst_n),
    .chip_valid (chip_valid),
    .chip_ready (chip_ready),
    .chip_data  ({16'h5a5a, 32'h0123_4567}),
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

  always_comb review_gates::pin = pin == "scan_en" ? scan_en : test_mode;

  // test pins are compared in the high phase, away from the input changes at the falling edge
  always @(posedge clk) begin
    #5 review_gates::sample = 1'b1;
    #1 review_gates::sample = 1'b0;
  end

  // count the gated edges of every gate over a window of clk cycles, from the falling edge at which the
  // window is called, so the first edge after a change of the inputs is counted
  task automatic window(input string label, input review_gates::window_t expected);
    int start_errors;
    start_errors = review_gates::errors;
    review_gates::expect_window = expected;
    review_gates::enabled_gates = 0;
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
    $display("%s: %0d gates, %0d with the enable high, %0d errors", label, review_gates::gates,
             review_gates::enabled_gates, review_gates::errors - start_errors);
  endtask

  initial begin
    review_gates::window_t capture;
    review_gates::window_t capture_idle;

    void'($value$plusargs("pin=%s", pin));
    if (pin != "test_mode" && pin != "scan_en") begin
      $display("ERROR unknown test pin port %s", pin);
      $display("BENCH FAIL");
      $finish;
    end
    capture = pin == "scan_en" ? review_gates::FOLLOW : review_gates::OPEN;
    capture_idle = pin == "scan_en" ? review_gates::CLOSED : review_gates::OPEN;
    $display("test pins on %s", pin);

    // shift: scan_en and test_mode high, both resets held
    @(negedge clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    window("shift, resets held", review_gates::OPEN);

    // capture: scan_en low, test_mode high
    scan_en = 1'b0;
    window("capture, resets held", capture);
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    window("capture, resets released", capture);

    // capture with chip beats offered: the data memory's request gate opens
    chip_valid = 1'b1;
    window("capture, chip beats offered", capture);
    chip_valid = 1'b0;

    // capture: a reset of either domain alone, straight from the pin
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    window("capture, after a core reset alone", capture_idle);
    ctrl_rst_n = 1'b0;
    repeat (4) @(negedge clk);
    ctrl_rst_n = 1'b1;
    window("capture, after a control reset alone", capture_idle);

    // functional: no gate opens from the first edge after a reset of either domain alone
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    test_mode = 1'b0;
    repeat (4) @(negedge clk);
    ctrl_rst_n = 1'b1;
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    window("functional, after a core reset alone", review_gates::CLOSED);
    ctrl_rst_n = 1'b0;
    repeat (4) @(negedge clk);
    ctrl_rst_n = 1'b1;
    window("functional, after a control reset alone", review_gates::CLOSED);

    if (review_gates::gates == 0) $display("ERROR no clock gate cell found");
    if (review_gates::errors == 0 && review_gates::gates > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
