`timescale 1ns / 1ps

module tb_jd_output;

  localparam int SYMBOLS = 3000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        core_sym_valid = 1'b0;
  logic [39:0] core_sym_data = '0;
  logic        core_sym_ready;
  logic        sym_last_accepted;
  logic        sym_valid;
  logic        sym_ready = 1'b0;
  logic [39:0] sym_data;

  always #3.65 clk = ~clk;

  jd_output dut (
    .clk(clk), .rst_n(rst_n),
    .core_sym_valid(core_sym_valid), .core_sym_data(core_sym_data), .core_sym_ready(core_sym_ready),
    .sym_last_accepted(sym_last_accepted),
    .sym_valid(sym_valid), .sym_ready(sym_ready), .sym_data(sym_data)
  );

  int errors = 0;
  int sent = 0;
  int received = 0;
  int lasts_sent = 0;
  int lasts_seen = 0;
  int send_rate;
  int take_rate;
  int reset_at;
  bit reset_done = 1'b0;
  logic [39:0] expected [$];
  logic rst_n_last = 1'b0;
  logic sym_ready_last = 1'b0;
  logic held_valid = 1'b0;
  logic [39:0] held_data = '0;
  int full_rate_cycles = 0;

  function automatic logic [39:0] symbol(int n);
    return {1'b0, 2'(($urandom_range(9) == 0) ? 1 : 0), 37'({$urandom, $urandom})};
  endfunction

  // core side
  always @(posedge clk) begin
    if (!rst_n) begin
      core_sym_valid <= 1'b0;
    end else begin
      if (core_sym_valid && core_sym_ready) begin
        expected.push_back(core_sym_data);
        sent++;
      end
      if (!core_sym_valid || core_sym_ready) begin
        if (sent < SYMBOLS && $urandom_range(99) < send_rate) begin
          core_sym_valid <= 1'b1;
          core_sym_data <= symbol(sent);
        end else begin
          core_sym_valid <= 1'b0;
        end
      end
    end
  end

  // demapper side
  always @(posedge clk) begin
    if ((!rst_n || !rst_n_last) && (sym_valid || core_sym_ready)) begin
      $error("valid or ready high during reset or in the release cycle");
      errors++;
    end
    if (held_valid && rst_n && rst_n_last && (!sym_valid || sym_data !== held_data)) begin
      $error("symbol changed before it was accepted");
      errors++;
    end
    if (sym_last_accepted !== (sym_valid && sym_ready && sym_data[37])) begin
      $error("sym_last_accepted %b for a transfer %b with bit 37 %b", sym_last_accepted, sym_valid && sym_ready,
             sym_data[37]);
      errors++;
    end
    if (sym_valid && sym_ready) begin
      if (expected.size() == 0) begin
        $error("symbol %h that was not sent", sym_data);
        errors++;
      end else begin
        if (sym_data !== expected[0]) begin
          $error("symbol %0d: %h, expected %h", received, sym_data, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
      end
      received++;
      if (sym_data[37]) lasts_seen++;
    end
    if (sym_ready_last && rst_n && rst_n_last && !core_sym_ready) begin
      $error("core stalled while the port takes every cycle");
      errors++;
    end
    held_valid <= sym_valid && !sym_ready;
    held_data <= sym_data;
    rst_n_last <= rst_n;
    sym_ready_last <= sym_ready;
    sym_ready <= $urandom_range(99) < take_rate;
  end

  initial begin
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    send_rate = 20 + $urandom_range(80);
    take_rate = 20 + $urandom_range(80);
    $display("send rate %0d take rate %0d", send_rate, take_rate);
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    if (reset_at > 0) begin
      wait (sent == reset_at);
      #2.1;
      rst_n = 1'b0;
      expected.delete();
      repeat (3) @(posedge clk);
      rst_n <= 1'b1;
      reset_done = 1'b1;
    end
    wait (sent == SYMBOLS / 2);
    take_rate = 100;
    wait (sent == SYMBOLS * 3 / 4);
    take_rate = 30;
  end

  initial begin
    fork
      begin
        wait (sent == SYMBOLS && expected.size() == 0);
        repeat (5) @(posedge clk);
      end
      begin
        #1ms;
        $error("watchdog: sent %0d received %0d", sent, received);
        errors++;
      end
    join_any
    if (expected.size() != 0 || sent != SYMBOLS) errors++;
    $display("sent %0d received %0d", sent, received);
    if (errors == 0 && (reset_at == 0 || reset_done)) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
