`timescale 1ns / 1ps

// four register-file entries and the control registers that write them, all
// on one scan chain; STYLE 0 writes the entries through an enable on the
// ungated clock (release 1.2), STYLE 1 through entry gates whose test pin is
// test_mode (the RTL), STYLE 2 through entry gates whose test pin is scan_en
module review_capture_bank #(
  parameter int STYLE = 0
) (
  input  logic clk,
  input  logic scan_en,
  input  logic test_mode,
  input  logic scan_in,
  input  logic decode_fault,
  output logic scan_out
);

  localparam int BITS = 4;
  localparam int ENTRIES = 4;

  logic [6:0]         control;
  logic               write;
  logic [1:0]         write_address;
  logic [BITS-1:0]    write_data;
  logic [ENTRIES-1:0] decode;
  logic [BITS-1:0]    entry [ENTRIES];
  logic [ENTRIES-1:0] entry_in;

  assign write = control[0];
  assign write_address = control[2:1];
  assign write_data = control[6:3];

  // a stuck-at-0 fault on the decode of entry 2
  for (genvar e = 0; e < ENTRIES; e++) begin : g_decode
    assign decode[e] = write && write_address == 2'(e) && !(decode_fault && e == 2);
    assign entry_in[e] = e == 0 ? control[6] : entry[e == 0 ? 0 : e - 1][BITS-1];
  end

  // control registers: scan flip-flops on the ungated clock, holding in capture
  always_ff @(posedge clk) begin
    if (scan_en) control <= {control[5:0], scan_in};
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    if (STYLE == 0) begin : g_enable
      always_ff @(posedge clk) begin
        if (scan_en) entry[e] <= {entry[e][BITS-2:0], entry_in[e]};
        else if (decode[e]) entry[e] <= write_data;
      end
    end else begin : g_gated
      logic gclk;

      jd_clock_gate u_gate (
        .clk       (clk),
        .enable    (decode[e]),
        .test_mode (STYLE == 1 ? test_mode : scan_en),
        .gclk      (gclk)
      );

      always_ff @(posedge gclk) begin
        if (scan_en) entry[e] <= {entry[e][BITS-2:0], entry_in[e]};
        else entry[e] <= write_data;
      end
    end
  end

  assign scan_out = entry[ENTRIES-1][BITS-1];

endmodule

module tb_gate_capture;

  localparam int CHAIN = 1 + 2 + 4 + 16;
  localparam int PATTERNS = 200;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b1;
  logic scan_in = 1'b0;
  logic good_out [3];
  logic faulty_out [3];
  int   detected [3];
  int   shift_errors [3];

  always #10 clk = ~clk;

  review_capture_bank #(.STYLE(0)) u_good0 (.clk, .scan_en, .test_mode, .scan_in, .decode_fault(1'b0), .scan_out(good_out[0]));
  review_capture_bank #(.STYLE(0)) u_bad0 (.clk, .scan_en, .test_mode, .scan_in, .decode_fault(1'b1), .scan_out(faulty_out[0]));
  review_capture_bank #(.STYLE(1)) u_good1 (.clk, .scan_en, .test_mode, .scan_in, .decode_fault(1'b0), .scan_out(good_out[1]));
  review_capture_bank #(.STYLE(1)) u_bad1 (.clk, .scan_en, .test_mode, .scan_in, .decode_fault(1'b1), .scan_out(faulty_out[1]));
  review_capture_bank #(.STYLE(2)) u_good2 (.clk, .scan_en, .test_mode, .scan_in, .decode_fault(1'b0), .scan_out(good_out[2]));
  review_capture_bank #(.STYLE(2)) u_bad2 (.clk, .scan_en, .test_mode, .scan_in, .decode_fault(1'b1), .scan_out(faulty_out[2]));

  string names [3] = '{"enable on the ungated clock", "entry gates, test pin on test_mode",
                       "entry gates, test pin on scan_en"};

  initial begin
    logic [CHAIN-1:0] pattern;
    logic [CHAIN-1:0] good [3];
    logic [CHAIN-1:0] faulty [3];
    int               style;

    if (!$value$plusargs("style=%d", style)) style = 1;

    for (int s = 0; s < 3; s++) begin
      detected[s] = 0;
      shift_errors[s] = 0;
    end

    // a flush first: the pattern must come out unchanged in every style
    @(negedge clk);
    scan_en = 1'b1;
    pattern = CHAIN'({$urandom, $urandom});
    for (int b = CHAIN - 1; b >= 0; b--) begin
      scan_in = pattern[b];
      @(negedge clk);
    end
    for (int b = CHAIN - 1; b >= 0; b--) begin
      for (int s = 0; s < 3; s++) if (good_out[s] !== pattern[b]) shift_errors[s]++;
      scan_in = 1'b0;
      @(negedge clk);
    end

    for (int p = 0; p < PATTERNS; p++) begin
      // shift in, capture one edge, shift out
      pattern = CHAIN'({$urandom, $urandom});
      scan_en = 1'b1;
      for (int b = CHAIN - 1; b >= 0; b--) begin
        scan_in = pattern[b];
        @(negedge clk);
      end
      scan_en = 1'b0;
      @(negedge clk);
      scan_en = 1'b1;
      for (int b = CHAIN - 1; b >= 0; b--) begin
        for (int s = 0; s < 3; s++) begin
          good[s][b] = good_out[s];
          faulty[s][b] = faulty_out[s];
        end
        scan_in = 1'b0;
        @(negedge clk);
      end
      for (int s = 0; s < 3; s++) if (good[s] !== faulty[s]) detected[s]++;
    end

    for (int s = 0; s < 3; s++) begin
      $display("%s: flush errors %0d, stuck-at-0 on the decode of entry 2 seen in %0d of %0d patterns", names[s],
               shift_errors[s], detected[s], PATTERNS);
    end

    // the check: the chosen wiring shifts cleanly and one capture shows a stuck-at fault on an entry decode
    if (shift_errors[style] == 0 && detected[style] > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
