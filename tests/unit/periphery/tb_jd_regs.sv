`timescale 1ns / 1ps

module tb_jd_regs;

  logic        ctrl_clk = 1'b0;
  logic        ctrl_rst_n = 1'b0;
  logic        rst_n;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        done_irq;
  logic        cfg_req;
  logic [31:0] cfg_xfer_data;
  logic        cfg_ack = 1'b0;
  logic        status_req = 1'b0;
  logic [63:0] status_xfer_data = '0;
  logic        status_ack;

  always #8.138 ctrl_clk = ~ctrl_clk;

  jd_reset_sync u_reset (.clk(ctrl_clk), .rst_n_in(ctrl_rst_n), .test_mode(1'b0), .rst_n_out(rst_n));

  jd_regs #(.LANES(6)) dut (
    .clk(ctrl_clk), .rst_n(rst_n),
    .reg_req(reg_req), .reg_ack(reg_ack), .reg_write(reg_write), .reg_addr(reg_addr),
    .reg_wdata(reg_wdata), .reg_rdata(reg_rdata), .done_irq(done_irq),
    .cfg_req(cfg_req), .cfg_xfer_data(cfg_xfer_data), .cfg_ack(cfg_ack),
    .status_req(status_req), .status_xfer_data(status_xfer_data), .status_ack(status_ack)
  );

  int errors = 0;
  int accesses = 0;
  int coincidences = 0;
  int take_cycle;
  int write_cycle;

  // a receiver on the configuration link
  logic [2:0] cfg_delay = '0;
  always @(posedge ctrl_clk) begin
    cfg_delay <= {cfg_delay[1:0], cfg_req};
    cfg_ack <= cfg_delay[2];
  end

  // port protocol, checked in every cycle
  logic expect_ack = 1'b0;
  logic rst_n_last = 1'b0;
  logic reg_write_last = 1'b0;
  always @(posedge ctrl_clk) begin
    if (!rst_n && reg_ack) begin
      $error("acknowledge during reset");
      errors++;
    end
    if (rst_n && rst_n_last && reg_ack !== expect_ack) begin
      $error("acknowledge %b, expected %b", reg_ack, expect_ack);
      errors++;
    end
    if ((!reg_ack || reg_write_last) && reg_rdata !== '0) begin
      $error("read data %h outside a read acknowledge", reg_rdata);
      errors++;
    end
    if (done_irq !== (dut.irq_status & dut.irq_enable)) begin
      $error("done_irq %b with status %b enable %b", done_irq, dut.irq_status, dut.irq_enable);
      errors++;
    end
    if (reg_ack) accesses++;
    expect_ack <= reg_req && !reg_ack && rst_n;
    reg_write_last <= reg_write;
    rst_n_last <= rst_n;
  end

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

  task automatic write(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    access(1'b1, addr, value, rdata);
  endtask

  // a status from the core, with its four phases driven here
  task automatic send_status(input logic [63:0] value);
    status_xfer_data <= value;
    status_req <= 1'b1;
    wait (status_ack);
    @(posedge ctrl_clk);
    status_req <= 1'b0;
    wait (!status_ack);
    @(posedge ctrl_clk);
  endtask

  localparam logic [31:0] ID = 32'h4A44_0206;

  task automatic check_reset_values();
    expect_read(8'h00, ID);
    expect_read(8'h04, 32'h00A8_0040);
    expect_read(8'h08, 0);
    expect_read(8'h0C, 0);
    expect_read(8'h10, 0);
    expect_read(8'h14, 0);
  endtask

  task automatic reset_control();
    @(posedge ctrl_clk);
    #3;
    ctrl_rst_n = 1'b0;
    repeat (3) @(posedge ctrl_clk);
    #5;
    ctrl_rst_n = 1'b1;
  endtask

  initial begin
    logic [31:0] rdata;
    int first;

    repeat (3) @(posedge ctrl_clk);
    ctrl_rst_n = 1'b1;
    wait (rst_n);

    // an access in the first cycle after release
    reg_req <= 1'b1;
    reg_write <= 1'b0;
    reg_addr <= 8'h00;
    repeat (2) @(posedge ctrl_clk);
    if (!reg_ack || reg_rdata !== ID) begin
      $error("first access after reset: ack %b data %h", reg_ack, reg_rdata);
      errors++;
    end
    reg_req <= 1'b0;
    @(posedge ctrl_clk);

    check_reset_values();

    // fields and ignored bits
    write(8'h04, 32'hFFFF_1234);
    expect_read(8'h04, 32'hFFFF_1234);
    write(8'h04, 32'h5A3C_0000);
    expect_read(8'h04, 32'h5A3C_0000);
    write(8'h07, 32'h0000_00AA);
    expect_read(8'h05, 32'h0000_00AA);
    write(8'h00, '1);
    write(8'h08, '1);
    write(8'h0C, '1);
    write(8'h14, 32'hFFFF_FFFE);
    expect_read(8'h14, 0);
    write(8'h14, 32'h1);
    expect_read(8'h14, 1);
    write(8'h10, '1);
    for (int a = 8'h18; a < 256; a += 4) begin
      write(8'(a), '1);
      expect_read(8'(a), 0);
      expect_read(8'(a + 1), 0);
    end
    expect_read(8'h00, ID);
    expect_read(8'h04, 32'hAA);
    expect_read(8'h08, 0);
    expect_read(8'h0C, 0);
    expect_read(8'h10, 0);
    expect_read(8'h14, 1);

    // status arrival, interrupt and clear
    send_status(64'h0123_4567_89AB_CDEF);
    expect_read(8'h08, 32'h89AB_CDEF);
    expect_read(8'h0C, 32'h0123_4567);
    expect_read(8'h10, 1);
    if (!done_irq) begin
      $error("done_irq low with status and enable set");
      errors++;
    end
    write(8'h10, 32'hFFFF_FFFE);
    expect_read(8'h10, 1);
    write(8'h14, 0);
    if (done_irq) begin
      $error("done_irq high with enable clear");
      errors++;
    end
    write(8'h14, 1);
    write(8'h10, 1);
    expect_read(8'h10, 0);
    if (done_irq) begin
      $error("done_irq high after clear");
      errors++;
    end

    // A status arriving with a clear in the same cycle keeps the bit. Inputs
    // change on falling edges here, and events are given by the rising edge
    // at which they act.
    for (int lead = 0; lead < 5; lead++) begin
      write(8'h10, 1);
      @(negedge ctrl_clk);
      status_xfer_data <= {32'h5555_0000 | lead, 32'hAAAA_0000 | lead};
      status_req <= 1'b1;
      take_cycle = -1;
      write_cycle = -1;
      for (int cycle = 0; take_cycle < 0 || write_cycle < 0; cycle++) begin
        if (cycle == lead) begin
          reg_req <= 1'b1;
          reg_write <= 1'b1;
          reg_addr <= 8'h10;
          reg_wdata <= 32'h1;
        end
        @(negedge ctrl_clk);
        if (dut.status_take) take_cycle = cycle + 1;
        if (reg_ack) begin
          write_cycle = cycle;
          reg_req <= 1'b0;
        end
      end
      wait (status_ack);
      @(posedge ctrl_clk);
      status_req <= 1'b0;
      wait (!status_ack);
      @(posedge ctrl_clk);
      $display("lead %0d: arrival at edge %0d, clear at edge %0d", lead, take_cycle, write_cycle);
      if (take_cycle == write_cycle) coincidences++;
      expect_read(8'h10, take_cycle >= write_cycle ? 1 : 0);
    end

    // accesses back to back with the request kept high
    reg_req <= 1'b1;
    reg_write <= 1'b1;
    reg_addr <= 8'h04;
    reg_wdata <= 32'h1111;
    do @(posedge ctrl_clk); while (!reg_ack);
    reg_write <= 1'b0;
    first = 0;
    @(posedge ctrl_clk);
    if (reg_ack) begin
      $error("acknowledge in two cycles running");
      errors++;
    end
    @(posedge ctrl_clk);
    if (!reg_ack || reg_rdata !== 32'h1111) begin
      $error("second access: ack %b data %h", reg_ack, reg_rdata);
      errors++;
    end
    reg_addr <= 8'h00;
    @(posedge ctrl_clk);
    @(posedge ctrl_clk);
    if (!reg_ack || reg_rdata !== ID) begin
      $error("third access: ack %b data %h", reg_ack, reg_rdata);
      errors++;
    end
    reg_req <= 1'b0;
    @(posedge ctrl_clk);

    // a request held through reset is acknowledged once, right after release
    write(8'h14, 1);
    reg_req <= 1'b1;
    reg_write <= 1'b0;
    reg_addr <= 8'h14;
    reset_control();
    wait (rst_n);
    first = 0;
    do begin
      @(posedge ctrl_clk);
      first++;
    end while (!reg_ack);
    if (first != 2 || reg_rdata !== 0) begin
      $error("held request acknowledged %0d cycles after reset, data %h", first, reg_rdata);
      errors++;
    end
    reg_req <= 1'b0;
    @(posedge ctrl_clk);
    check_reset_values();

    // a write in the first cycle after release
    reset_control();
    wait (rst_n);
    reg_req <= 1'b1;
    reg_write <= 1'b1;
    reg_addr <= 8'h04;
    reg_wdata <= 32'h7777;
    repeat (2) @(posedge ctrl_clk);
    if (!reg_ack) begin
      $error("write in the first cycle after reset not acknowledged");
      errors++;
    end
    reg_req <= 1'b0;
    expect_read(8'h04, 32'h7777);

    if (coincidences == 0) begin
      $error("no status arrived together with a clear");
      errors++;
    end
    $display("accesses %0d", accesses);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #1ms;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
