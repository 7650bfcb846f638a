`timescale 1ns / 1ps

// four register-file entries and the control registers that write them, all
// on one scan chain; STYLE 0 writes the entries through an enable on the
// ungated clock (release 1.2), STYLE 1 through entry gates whose test pins are
// wired as the block wires those of lane 0's register file, STYLE 2 through
// entry gates whose test pin is scan_en
module review_capture_bank #(
  parameter int STYLE = 0
) (
  input  logic       clk,
  input  logic       shift,
  input  logic       scan_en,
  input  logic [3:0] block_pin,
  input  logic       serial_in,
  input  logic       decode_fault,
  output logic       serial_out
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
    if (shift) control <= {control[5:0], serial_in};
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    if (STYLE == 0) begin : g_enable
      always_ff @(posedge clk) begin
        if (shift) entry[e] <= {entry[e][BITS-2:0], entry_in[e]};
        else if (decode[e]) entry[e] <= write_data;
      end
    end else begin : g_gated
      logic gclk;

      jd_clock_gate u_gate (clk, decode[e], STYLE == 1 ? block_pin[e] : scan_en, gclk);

      always_ff @(posedge gclk) begin
        if (shift) entry[e] <= {entry[e][BITS-2:0], entry_in[e]};
        else entry[e] <= write_data;
      end
    end
  end

  assign serial_out = entry[ENTRIES-1][BITS-1];

endmodule

module tb_gate_capture;

  localparam int CHAIN = 7 + 16;
  localparam int PATTERNS = 200;
  localparam real HALF = 10.0;

  // block ports; only the test pins of lane 0's register file are used
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ctrl_clk = 1'b0;
  logic        ctrl_rst_n = 1'b0;
  logic        chip_valid = 1'b0;
  logic        chip_ready;
  logic [47:0] chip_data = '0;
  logic        desc_valid = 1'b0;
  logic        desc_ready;
  logic [31:0] desc_data = '0;
  logic        sym_valid;
  logic        sym_ready = 1'b0;
  logic [39:0] sym_data;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        done_irq;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  hatchetfish_jd u_block (.clk(1'b0), .ctrl_clk(1'b0), .*);

  logic [3:0] block_pin;

  assign block_pin[0] = u_block.u_core.u_solver.g_lane[0].u_lane.g_entry[0].u_gate.u_cell.SCE;
  assign block_pin[1] = u_block.u_core.u_solver.g_lane[0].u_lane.g_entry[1].u_gate.u_cell.SCE;
  assign block_pin[2] = u_block.u_core.u_solver.g_lane[0].u_lane.g_entry[2].u_gate.u_cell.SCE;
  assign block_pin[3] = u_block.u_core.u_solver.g_lane[0].u_lane.g_entry[3].u_gate.u_cell.SCE;

  // shift drives the scan flip-flops; the block's scan_en follows it after +lag ns
  logic shift = 1'b0;
  logic serial_in = 1'b0;
  logic good_out [3];
  logic faulty_out [3];
  real  lag = 0.0;
  real  settle = HALF;

  always @(shift) begin
    automatic logic value = shift;
    if (lag > 0.0) begin
      fork
        #(lag) scan_en = value;
      join_none
    end else begin
      scan_en = value;
    end
  end

  for (genvar s = 0; s < 3; s++) begin : g_style
    review_capture_bank #(.STYLE(s)) u_good (.clk, .shift, .scan_en, .block_pin, .serial_in, .decode_fault(1'b0),
                                             .serial_out(good_out[s]));
    review_capture_bank #(.STYLE(s)) u_bad (.clk, .shift, .scan_en, .block_pin, .serial_in, .decode_fault(1'b1),
                                            .serial_out(faulty_out[s]));
  end

  string names [3] = '{"enable on the ungated clock", "entry gates, test pin as the block wires it",
                       "entry gates, test pin on scan_en"};

  // one clock pulse, inputs change while the clock is low
  task automatic pulse();
    #(HALF) clk = 1'b1;
    #(HALF) clk = 1'b0;
  endtask

  // shift changes settle ns before the next rising edge; beyond HALF the clock stays low that long
  task automatic set_shift(input logic value);
    if (settle < HALF) #(HALF - settle);
    shift = value;
    #(settle) clk = 1'b1;
    #(HALF) clk = 1'b0;
  endtask

  // chain contents after one capture edge: entry e loads the write data if decoded, else keeps
  function automatic logic [CHAIN-1:0] captured(input logic [CHAIN-1:0] loaded);
    logic [CHAIN-1:0] result;
    result = loaded;
    if (loaded[0]) result[7 + 4 * loaded[2:1] +: 4] = loaded[6:3];
    return result;
  endfunction

  initial begin
    logic [CHAIN-1:0] pattern;
    logic [CHAIN-1:0] expected;
    logic [CHAIN-1:0] good [3];
    logic [CHAIN-1:0] faulty [3];
    int               detected [3];
    int               shift_errors [3];
    int               kept_wrong [3];
    int               loaded_wrong [3];
    int               loads;
    int               style;

    if (!$value$plusargs("style=%d", style)) style = 1;
    void'($value$plusargs("lag=%f", lag));
    void'($value$plusargs("settle=%f", settle));
    #1 $display("test pins of lane 0's entries 3 to 0 in capture: %b", block_pin);

    for (int s = 0; s < 3; s++) begin
      detected[s] = 0;
      shift_errors[s] = 0;
      kept_wrong[s] = 0;
      loaded_wrong[s] = 0;
    end
    loads = 0;

    // a flush first: the pattern must come out unchanged in every style
    pattern = CHAIN'({$urandom, $urandom});
    serial_in = pattern[CHAIN-1];
    set_shift(1'b1);
    for (int b = CHAIN - 2; b >= 0; b--) begin
      serial_in = pattern[b];
      pulse();
    end
    $display("test pins of lane 0's entries 3 to 0 in shift: %b", block_pin);
    for (int b = CHAIN - 1; b >= 0; b--) begin
      for (int s = 0; s < 3; s++) if (good_out[s] !== pattern[b]) shift_errors[s]++;
      serial_in = 1'b0;
      pulse();
    end

    for (int p = 0; p < PATTERNS; p++) begin
      // shift in, capture one edge, shift out
      pattern = CHAIN'({$urandom, $urandom});
      for (int b = CHAIN - 1; b >= 0; b--) begin
        serial_in = pattern[b];
        pulse();
      end
      set_shift(1'b0);
      expected = captured(pattern);
      if (pattern[0]) loads++;
      for (int b = CHAIN - 1; b >= 0; b--) begin
        for (int s = 0; s < 3; s++) begin
          good[s][b] = good_out[s];
          faulty[s][b] = faulty_out[s];
        end
        serial_in = 1'b0;
        if (b == CHAIN - 1) set_shift(1'b1);
        else pulse();
      end

      for (int s = 0; s < 3; s++) begin
        if (good[s] !== faulty[s]) detected[s]++;
        for (int e = 0; e < 4; e++) begin
          if (good[s][7 + 4 * e +: 4] !== expected[7 + 4 * e +: 4]) begin
            if (pattern[0] && pattern[2:1] == 2'(e)) loaded_wrong[s]++;
            else kept_wrong[s]++;
          end
        end
        if (good[s][6:0] !== pattern[6:0]) shift_errors[s]++;
      end
    end

    $display("scan_en %0.1f ns before the capture edge, at the gates %0.1f ns later; %0d of %0d patterns write",
             settle, lag, loads, PATTERNS);
    for (int s = 0; s < 3; s++) begin
      $display("%s: shift errors %0d, entries changed without a write %0d, writes missed %0d, stuck-at-0 on the decode of entry 2 seen in %0d of %0d patterns",
               names[s], shift_errors[s], kept_wrong[s], loaded_wrong[s], detected[s], PATTERNS);
    end

    // the check: the chosen wiring shifts cleanly, each capture edge loads exactly the decoded entry, and a
    // stuck-at fault on an entry decode shows
    if (shift_errors[style] == 0 && kept_wrong[style] == 0 && loaded_wrong[style] == 0 && detected[style] > 0)
      $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
