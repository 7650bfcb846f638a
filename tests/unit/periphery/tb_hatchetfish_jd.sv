`timescale 1ns / 1ps

module tb_hatchetfish_jd;

  localparam int FIELDS = 8;
  localparam int BEATS = 184;
  localparam int WORDS = 50;
  localparam int SYMBOLS = 22;

  logic        clk = 1'b0;
  logic        ctrl_clk = 1'b0;
  logic        rst_n = 1'b0;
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
  logic [7:0]  scan_out;

  always #3.65 clk = ~clk;

  initial begin
    #($urandom_range(1600) / 100.0);
    forever #8.138 ctrl_clk = ~ctrl_clk;
  end

  hatchetfish_jd dut (
    .clk(clk), .rst_n(rst_n), .ctrl_clk(ctrl_clk), .ctrl_rst_n(ctrl_rst_n),
    .chip_valid(chip_valid), .chip_ready(chip_ready), .chip_data(chip_data),
    .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_data(desc_data),
    .sym_valid(sym_valid), .sym_ready(sym_ready), .sym_data(sym_data),
    .reg_req(reg_req), .reg_ack(reg_ack), .reg_write(reg_write), .reg_addr(reg_addr),
    .reg_wdata(reg_wdata), .reg_rdata(reg_rdata), .done_irq(done_irq),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  string test;
  int errors = 0;
  logic [47:0] chips [FIELDS][BEATS];
  logic [31:0] descs [FIELDS][WORDS];
  logic [47:0] signatures [FIELDS];
  logic [31:0] config_value = 32'h00A8_0040;

  // sources, restarted at field `base` by a core reset
  int base = 0;
  int chip_field = 0;
  int chip_beat = 0;
  int desc_field = 0;
  int desc_word = 0;
  bit core_in_reset;

  assign core_in_reset = !dut.core_rst_n;

  always @(posedge clk) begin
    if (core_in_reset) begin
      chip_valid <= 1'b0;
      chip_field = base;
      chip_beat = 0;
    end else begin
      if (chip_valid && chip_ready) begin
        chip_beat++;
        if (chip_beat == BEATS) begin
          chip_beat = 0;
          chip_field++;
        end
      end
      if (!chip_valid || chip_ready) begin
        chip_valid <= chip_field < FIELDS && $urandom_range(99) < 70;
        if (chip_field < FIELDS) chip_data <= chips[chip_field][chip_beat];
      end
    end
  end

  always @(posedge clk) begin
    if (core_in_reset) begin
      desc_valid <= 1'b0;
      desc_field = base;
      desc_word = 0;
    end else begin
      if (desc_valid && desc_ready) begin
        desc_word++;
        if (desc_word == WORDS) begin
          desc_word = 0;
          desc_field++;
        end
      end
      if (!desc_valid || desc_ready) begin
        desc_valid <= desc_field < FIELDS && $urandom_range(99) < 60;
        if (desc_field < FIELDS) desc_data <= descs[desc_field][desc_word];
      end
    end
  end

  // demapper: after a core reset it drops symbols up to the next first-symbol mark
  int sym_field = 0;
  int sym_index = 0;
  int fields_out = 0;
  bit resync = 1'b0;
  logic rst_n_last = 1'b0;
  always @(posedge clk) begin
    sym_ready <= $urandom_range(99) < 80;
    if ((core_in_reset || !rst_n_last) && (chip_ready || desc_ready || sym_valid)) begin
      $error("port active during core reset or in its release cycle");
      errors++;
    end
    if (scan_out !== 8'd0) begin
      $error("scan_out %h", scan_out);
      errors++;
    end
    rst_n_last <= !core_in_reset;
    if (core_in_reset) begin
      resync = 1'b1;
      sym_field = base;
    end else if (sym_valid && sym_ready) begin
      if (sym_data[38]) begin
        resync = 1'b0;
        sym_index = 0;
      end
      if (!resync) begin
        logic [39:0] expected;
        expected[39] = 1'b0;
        expected[38] = sym_index == 0;
        expected[37] = sym_index == SYMBOLS - 1;
        expected[36:32] = '0;
        case (sym_index)
          0: expected[31:0] = signatures[sym_field][31:0];
          1: expected[31:0] = {16'd0, signatures[sym_field][47:32]};
          2: expected[31:0] = config_value;
          default: expected[31:0] = 32'(sym_index);
        endcase
        if (sym_data !== expected) begin
          $error("field %0d symbol %0d: %h, expected %h", sym_field, sym_index, sym_data, expected);
          errors++;
        end
        sym_index++;
        if (sym_data[37]) begin
          sym_field++;
          fields_out++;
        end
      end
    end
  end

  // register port
  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    do @(posedge ctrl_clk); while (!reg_ack);
    rdata = reg_rdata;
    reg_req <= 1'b0;
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    access(1'b0, addr, '0, rdata);
    if (rdata !== value) begin
      $error("read %02h: %h, expected %h", addr, rdata, value);
      errors++;
    end
  endtask

  // the access starts in the first control cycle after the given reset is released
  task automatic access_after_release(input bit core);
    logic [31:0] rdata;
    if (core) begin
      wait (!dut.core_rst_n);
      wait (dut.core_rst_n);
      @(posedge ctrl_clk);
    end else begin
      wait (!dut.ctrl_sync_rst_n);
      wait (dut.ctrl_sync_rst_n);
    end
    reg_req <= 1'b1;
    reg_write <= 1'b0;
    reg_addr <= 8'h00;
    repeat (2) @(posedge ctrl_clk);
    if (!reg_ack || reg_rdata !== 32'h4A44_0204) begin
      $error("access after %s reset: ack %b data %h", core ? "core" : "control", reg_ack, reg_rdata);
      errors++;
    end
    reg_req <= 1'b0;
    @(posedge ctrl_clk);
  endtask

  // after each field: status registers and interrupt
  int statuses = 0;
  int field_count = 0;
  always @(posedge ctrl_clk) begin
    if (dut.u_regs.status_take) begin
      statuses++;
    end
  end

  task automatic check_status();
    logic [31:0] rdata;
    wait (done_irq);
    field_count++;
    access(1'b0, 8'h0C, '0, rdata);
    if (rdata[31:16] !== 16'(field_count) || rdata[15:0] == 0) begin
      $error("LAST_FIELD %h after field %0d", rdata, field_count);
      errors++;
    end
    expect_read(8'h08, config_value);
    expect_read(8'h10, 1);
    access(1'b1, 8'h10, 1, rdata);
    @(posedge ctrl_clk);
    if (done_irq) begin
      $error("done_irq after clear");
      errors++;
    end
  endtask

  initial begin
    logic [31:0] rdata;
    if (!$value$plusargs("test=%s", test)) test = "flow";
    for (int f = 0; f < FIELDS; f++) begin
      signatures[f] = '0;
      for (int i = 0; i < BEATS; i++) begin
        chips[f][i] = {$urandom, $urandom};
        signatures[f] = {signatures[f][46:0], signatures[f][47]} ^ chips[f][i];
      end
      for (int i = 0; i < WORDS; i++) begin
        descs[f][i] = $urandom;
        signatures[f] = {signatures[f][46:0], signatures[f][47]} ^ {16'd0, descs[f][i]};
      end
    end

    // both resets released apart; the core holds fields until its copy is valid
    #30 ctrl_rst_n = 1'b1;
    #($urandom_range(2000, 500));
    rst_n = 1'b1;
    expect_read(8'h00, 32'h4A44_0204);
    config_value = 32'h0099_1234;
    access(1'b1, 8'h04, config_value, rdata);
    access(1'b1, 8'h14, 1, rdata);

    case (test)
      "core_reset": begin
        check_status();
        wait (chip_field == 2 && chip_beat == 100);
        #1.7;
        rst_n = 1'b0;
        base = 3;
        #10 rst_n = 1'b1;
        access_after_release(1'b1);
        field_count = 0;
        repeat (FIELDS - 3) check_status();
      end
      "ctrl_reset": begin
        check_status();
        wait (chip_field == 2 && chip_beat == 30);
        fork
          access_after_release(1'b0);
          begin
            #1.1 ctrl_rst_n = 1'b0;
            #40 ctrl_rst_n = 1'b1;
          end
        join
        expect_read(8'h04, 32'h00A8_0040);
        expect_read(8'h14, 0);
        access(1'b1, 8'h04, config_value, rdata);
        access(1'b1, 8'h14, 1, rdata);
        // the field in flight may have reported during the reset
        wait (statuses >= 2);
        access(1'b0, 8'h0C, '0, rdata);
        field_count = int'(rdata[31:16]);
        access(1'b1, 8'h10, 1, rdata);
        repeat (FIELDS - field_count) check_status();
      end
      default: repeat (FIELDS) check_status();
    endcase

    wait (sym_field == FIELDS);
    repeat (20) @(posedge clk);
    $display("fields out %0d, statuses %0d", fields_out, statuses);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog: chips at %0d/%0d, descriptors at %0d/%0d, symbols at field %0d", chip_field, chip_beat,
           desc_field, desc_word, sym_field);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
