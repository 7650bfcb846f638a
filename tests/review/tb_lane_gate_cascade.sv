`timescale 1ns / 1ps

// register-file entries behind entry gates, which sit behind the lane array's
// gate; the reference bank is written through an enable, as in release 1.2;
// +delay=1 feeds the entry gates an enable one cycle late
module tb_lane_gate_cascade;

  localparam int ENTRIES = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        finish = 1'b0;
  logic        issue = 1'b0;
  logic        issue_high = 1'b0;
  logic [1:0]  issue_pair = '0;
  logic [31:0] issue_data = '0;

  always #3.65 clk = ~clk;

  // control side on the ungated clock
  logic        busy;
  logic        write_low;
  logic        write_high;
  logic [1:0]  write_pair;
  logic [31:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      write_low <= 1'b0;
      write_high <= 1'b0;
      write_pair <= '0;
    end else begin
      if (start) busy <= 1'b1;
      else if (finish) busy <= 1'b0;
      write_low <= issue;
      write_high <= issue_high;
      write_pair <= issue_pair;
    end
  end

  always_ff @(posedge clk) write_data <= issue_data;

  // gated bank
  int                 delay = 0;
  logic               write_low_late;
  logic               write_high_late;
  logic [1:0]         write_pair_late;
  logic               gate_low;
  logic               gate_high;
  logic [1:0]         gate_pair;
  logic               lanes_clk;
  logic [ENTRIES-1:0] entry_clk;
  logic [31:0]        entry [ENTRIES];

  // clock, enable, test pin, gated clock
  jd_clock_gate u_lanes_gate (clk, busy, 1'b0, lanes_clk);

  always_ff @(posedge clk) begin
    write_low_late <= write_low;
    write_high_late <= write_high;
    write_pair_late <= write_pair;
  end

  assign gate_low = delay != 0 ? write_low_late : write_low;
  assign gate_high = delay != 0 ? write_high_late : write_high;
  assign gate_pair = delay != 0 ? write_pair_late : write_pair;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    jd_clock_gate u_entry_gate (
      lanes_clk,
      (e % 2 == 0 ? gate_low : gate_high) && gate_pair == 2'(e / 2),
      1'b0,
      entry_clk[e]
    );

    always_ff @(posedge entry_clk[e]) entry[e] <= write_data;
  end

  // reference bank
  logic [31:0] reference [ENTRIES];

  always_ff @(posedge lanes_clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if ((e % 2 == 0 ? write_low : write_high) && write_pair == 2'(e / 2)) reference[e] <= write_data;
    end
  end

  int mismatches = 0;
  int compared = 0;

  task automatic compare(input string label);
    @(negedge clk);
    for (int e = 0; e < ENTRIES; e++) begin
      compared++;
      if (entry[e] !== reference[e]) begin
        $display("%s: entry %0d holds %h, reference %h", label, e, entry[e], reference[e]);
        mismatches++;
      end
    end
  endtask

  // one write, applied on the falling edge so that it reaches the control registers at the next edge
  task automatic request(input bit low, input bit high, input int pair, input logic [31:0] data);
    issue = low;
    issue_high = high;
    issue_pair = 2'(pair);
    issue_data = data;
    @(negedge clk);
    issue = 1'b0;
    issue_high = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("delay=%d", delay)) delay = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // fill with busy held, then check the bank against the reference
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    for (int p = 0; p < ENTRIES / 2; p++) request(1'b1, 1'b1, p, $urandom);
    compare("fill");

    // the earliest write after the lane gate opens: start and the write's issue in one cycle,
    // so busy and the entry enable are both first valid in the same cycle
    finish = 1'b1;
    @(negedge clk);
    finish = 1'b0;
    repeat (3) @(negedge clk);
    start = 1'b1;
    issue = 1'b1;
    issue_pair = 2'd1;
    issue_data = 32'h1111_0001;
    @(negedge clk);
    start = 1'b0;
    issue = 1'b0;
    compare("write issued with start");
    request(1'b0, 1'b1, 1, 32'h2222_0003);
    compare("write in the first cycle of the lane clock");

    // single entries and pair writes back to back
    for (int i = 0; i < 200; i++) begin
      bit low;
      bit high;
      low = $urandom_range(1);
      high = $urandom_range(1);
      request(low, high, $urandom_range(3), $urandom);
    end
    compare("back to back");

    // core reset in mid-traffic, then a write in the first cycle after the release
    issue = 1'b1;
    issue_pair = 2'd2;
    issue_data = 32'h3333_0004;
    #2 rst_n = 1'b0;
    @(negedge clk);
    issue = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    start = 1'b1;
    issue = 1'b1;
    issue_pair = 2'd3;
    issue_data = 32'h4444_0006;
    @(negedge clk);
    start = 1'b0;
    issue = 1'b0;
    compare("first write after a core reset");

    $display("%0d comparisons, %0d mismatches", compared, mismatches);
    if (mismatches == 0 && compared > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
