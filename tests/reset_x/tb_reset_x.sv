`timescale 1ns / 1ps

module tb_reset_x;

  localparam realtime CLK_HALF = 3.65;
  localparam realtime CTRL_HALF = 8.138;
  localparam realtime CTRL_START = 2.0;
  localparam realtime RESET_AT = 0.5;
  localparam realtime SETTLE = 0.1;
  localparam realtime EDGE_MARGIN = 0.5;
  localparam int MIN_HOLD_CYCLES = 4;
  localparam int MIN_CYCLES = 100;
  localparam int SYNC_STAGES = 2;
  localparam int REPORT_LIMIT = 10;

  logic        clk = 1'b0;
  logic        ctrl_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ctrl_rst_n = 1'b1;
  logic        chip_ready;
  logic        desc_ready;
  logic        sym_valid;
  logic [39:0] sym_data;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        done_irq;
  logic [7:0]  scan_out;

  // clocks
  always #CLK_HALF clk = ~clk;

  initial begin
    #CTRL_START;
    forever #CTRL_HALF ctrl_clk = ~ctrl_clk;
  end

  // every input idle
  hatchetfish_jd dut (
    .clk(clk), .rst_n(rst_n), .ctrl_clk(ctrl_clk), .ctrl_rst_n(ctrl_rst_n),
    .chip_valid(1'b0), .chip_ready(chip_ready), .chip_data(48'd0),
    .desc_valid(1'b0), .desc_ready(desc_ready), .desc_data(32'd0),
    .sym_valid(sym_valid), .sym_ready(1'b1), .sym_data(sym_data),
    .reg_req(1'b0), .reg_ack(reg_ack), .reg_write(1'b0), .reg_addr(8'd0), .reg_wdata(32'd0),
    .reg_rdata(reg_rdata), .done_irq(done_irq),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  real core_release;
  real ctrl_release;
  int  cycles = 400;
  bit  gate;
  bit  armed;
  int  errors;
  int  checks;
  int  reported [string];
  int  core_edges;
  logic [4:0] start_state;

  assign start_state = {chip_ready, desc_ready, sym_valid, reg_ack, done_irq};

  // data outputs, for information
  real sym_data_known = -1.0;
  real reg_rdata_known = -1.0;
  real scan_out_known = -1.0;

  task automatic report(input string name, input string text);
    errors++;
    if (!reported.exists(name)) reported[name] = 0;
    if (reported[name] < REPORT_LIMIT) begin
      $error("%s", text);
    end else if (reported[name] == REPORT_LIMIT) begin
      $display("further messages on %s suppressed", name);
    end
    reported[name]++;
  endtask

  task automatic check_control(input string name, input logic value, input bit held, input bit pin_held,
                               input string domain);
    string phase = pin_held ? "during" : "in the release cycle of";
    if (held && value !== 1'b0) begin
      report(name, $sformatf("%s is %b at %.3f ns %s the %s reset, must be 0", name, value, $realtime, phase,
                             domain));
    end else if (!held && $isunknown(value)) begin
      report(name, $sformatf("%s is %b at %.3f ns after the %s reset release", name, value, $realtime, domain));
    end
  endtask

  function automatic real known_from(input real since, input bit unknown);
    if (unknown) return -1.0;
    return since < 0.0 ? $realtime : since;
  endfunction

  task automatic sample();
    bit core_held = rst_n !== 1'b1;
    bit ctrl_held = ctrl_rst_n !== 1'b1;
    bit ready_held = core_held || core_edges <= SYNC_STAGES;

    checks++;

    check_control("chip_ready", chip_ready, ready_held, core_held, "core");
    check_control("desc_ready", desc_ready, ready_held, core_held, "core");
    check_control("sym_valid", sym_valid, core_held, core_held, "core");
    check_control("reg_ack", reg_ack, ctrl_held, ctrl_held, "control");
    check_control("done_irq", done_irq, ctrl_held, ctrl_held, "control");

    // read data is 0 whenever no acknowledge is given
    if (reg_ack === 1'b0 && reg_rdata !== 32'd0) begin
      report("reg_rdata", $sformatf("reg_rdata is %h at %.3f ns with reg_ack low, must be 0",
                                    reg_rdata, $realtime));
    end

    // the chains exist only in the netlist
    if (!gate && scan_out !== 8'd0) begin
      report("scan_out", $sformatf("scan_out is %b at %.3f ns in the RTL, must be 0", scan_out, $realtime));
    end

    sym_data_known = known_from(sym_data_known, $isunknown(sym_data));
    reg_rdata_known = known_from(reg_rdata_known, $isunknown(reg_rdata));
    scan_out_known = known_from(scan_out_known, $isunknown(scan_out));
  endtask

  // ready also stays low in the cycle in which the synchronized reset is released
  always @(posedge clk) begin
    core_edges = rst_n === 1'b1 ? core_edges + 1 : 0;
  end

  // every edge of either clock, once the outputs have settled
  always @(clk) begin
    #SETTLE;
    if (armed) sample();
  end

  always @(ctrl_clk) begin
    #SETTLE;
    if (armed) sample();
  end

  // a release on a rising edge would race the synchronizer in a zero-delay run
  function automatic void check_release(input string name, input real release_at, input realtime start,
                                        input realtime half);
    real offset = release_at - start - half;
    real period = 2.0 * half;
    real distance = offset - period * $floor(offset / period);
    if (release_at < RESET_AT + MIN_HOLD_CYCLES * period) begin
      $fatal(1, "%s released at %.3f ns, before %0d of its clock cycles", name, release_at, MIN_HOLD_CYCLES);
    end
    if (distance < EDGE_MARGIN || period - distance < EDGE_MARGIN) begin
      $fatal(1, "%s released at %.3f ns, within %.1f ns of a rising clock edge", name, release_at, EDGE_MARGIN);
    end
  endfunction

  task automatic show_data(input string name, input string bits, input real since);
    int unknown = 0;
    string known = since < 0.0 ? "never" : $sformatf("%.3f", since);
    foreach (bits[i]) begin
      unknown += bits[i] inside {"x", "z", "X", "Z"};
    end
    $display("DATA %s unknown=%0d/%0d known_from=%s value=%s", name, unknown, bits.len(), known, bits);
  endtask

  initial begin
    if (!$value$plusargs("core_release=%f", core_release) || !$value$plusargs("ctrl_release=%f", ctrl_release)) begin
      $fatal(1, "+core_release=NS and +ctrl_release=NS are both required");
    end
    void'($value$plusargs("cycles=%d", cycles));
    if (cycles < MIN_CYCLES) begin
      $fatal(1, "a window of %0d cycles after the release is too short, %0d needed", cycles, MIN_CYCLES);
    end
    gate = $test$plusargs("gate");
    check_release("rst_n", core_release, 0.0, CLK_HALF);
    check_release("ctrl_rst_n", ctrl_release, CTRL_START, CTRL_HALF);
    $display("RUN core_release=%.3f ctrl_release=%.3f cycles=%0d netlist=%0d", core_release, ctrl_release,
             cycles, gate);

    // assert, release, then watch both domains
    fork
      begin
        #(RESET_AT - SETTLE);
        foreach (start_state[i]) begin
          if (!$isunknown(start_state[i])) begin
            report("start", $sformatf("control outputs are %b before reset, so the run did not start unknown",
                                      start_state));
            break;
          end
        end
        $display("START chip_ready=%b desc_ready=%b sym_valid=%b reg_ack=%b done_irq=%b", start_state[4],
                 start_state[3], start_state[2], start_state[1], start_state[0]);
        #SETTLE;
        rst_n = 1'b0;
        ctrl_rst_n = 1'b0;
        #SETTLE;
        armed = 1'b1;
        sample();
      end
      begin
        #core_release;
        rst_n = 1'b1;
      end
      begin
        #ctrl_release;
        ctrl_rst_n = 1'b1;
      end
    join

    fork
      repeat (cycles) @(posedge clk);
      repeat (cycles) @(posedge ctrl_clk);
    join
    #(2 * SETTLE);

    $display("CONTROL chip_ready=%b desc_ready=%b sym_valid=%b reg_ack=%b done_irq=%b", chip_ready,
             desc_ready, sym_valid, reg_ack, done_irq);
    show_data("sym_data", $sformatf("%b", sym_data), sym_data_known);
    show_data("reg_rdata", $sformatf("%b", reg_rdata), reg_rdata_known);
    show_data("scan_out", $sformatf("%b", scan_out), scan_out_known);
    $display("RESULT checks=%0d errors=%0d", checks, errors);
    $finish;
  end

endmodule
