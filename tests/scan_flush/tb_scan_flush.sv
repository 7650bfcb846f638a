`timescale 1ns/1ps

module tb_scan_flush;

  // chain lengths, polarities, domains and patterns, written by the scan flush script
  `include "scan_flush_setup.svh"

  // shift mode runs both clocks at 50 MHz. ctrl_clk is offset by 7 ns so that
  // no edges of the two domains coincide, because nothing on the tester ties
  // their phases together.
  localparam realtime PERIOD = 20ns;
  localparam realtime CTRL_OFFSET = 7ns;

  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  int finished = 0;

  // the tester holds both resets inactive while it shifts, and test_mode
  // passes them straight to the flip-flops
  hatchetfish_jd dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .ctrl_clk   (ctrl_clk),
    .ctrl_rst_n (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .chip_valid (1'b0),
    .chip_data  ('0),
    .chip_ready (),
    .desc_valid (1'b0),
    .desc_data  ('0),
    .desc_ready (),
    .sym_valid  (),
    .sym_ready  (1'b0),
    .sym_data   (),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   ('0),
    .reg_wdata  ('0),
    .reg_rdata  (),
    .reg_ack    (),
    .done_irq   ()
  );

  // clocks
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(CTRL_OFFSET);
    forever #(PERIOD / 2) ctrl_clk = ~ctrl_clk;
  end

  // shift and compare, a block for each chain
  for (genvar i = 0; i < CHAINS; i++) begin : chain
    wire shift_clock = ON_CTRL_CLK[i] ? ctrl_clk : clk;
    int shifted = 0;
    int compared = 0;
    int mismatches = 0;
    int rises = 0;
    int falls = 0;
    logic expected;
    logic previous;

    initial scan_in[i] = PATTERN[i][0];

    always @(posedge shift_clock) shifted++;

    // PATTERN[i][n] is taken at edge n + 1, so after n edges a chain of
    // LENGTH[i] flip-flops shows bit n - LENGTH[i] at scan_out
    always @(negedge shift_clock) begin
      if (TRACED[i] && shifted >= LENGTH[i] && shifted <= CYCLES) begin
        expected = PATTERN[i][shifted - LENGTH[i]] ^ INVERTED[i];
        if (scan_out[i] !== expected) begin
          mismatches++;
          if (mismatches <= 4)
            $error("chain %0d cycle %0d: scan_out is %b, expected %b", i, shifted, scan_out[i], expected);
        end
        if (compared > 0 && previous === 1'b0 && scan_out[i] === 1'b1) rises++;
        if (compared > 0 && previous === 1'b1 && scan_out[i] === 1'b0) falls++;
        previous = scan_out[i];
        compared++;
      end
      if (shifted < CYCLES)
        scan_in[i] = PATTERN[i][shifted];

      // every bit seen at scan_out has passed each flip-flop of the chain, so
      // a rise and a fall here mean that every flip-flop switched both ways
      if (shifted == CYCLES) begin
        if (TRACED[i] && mismatches == 0 && (rises == 0 || falls == 0))
          $error("chain %0d: %0d rises and %0d falls in the compared stream", i, rises, falls);
        if (TRACED[i])
          $display("scan chain %0d: length %0d, compared %0d, mismatches %0d, rises %0d, falls %0d, %s",
                   i, LENGTH[i], compared, mismatches, rises, falls,
                   (mismatches == 0 && rises > 0 && falls > 0) ? "passed" : "failed");
        finished++;
      end
    end
  end

  // end of run
  initial begin
    fork
      wait (finished == CHAINS);
      #(PERIOD * (CYCLES + 4)) $error("shift stopped with %0d of %0d chains finished", finished, CHAINS);
    join_any
    $finish;
  end

endmodule
