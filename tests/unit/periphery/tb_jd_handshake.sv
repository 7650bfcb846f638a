`timescale 1ns / 1ps

module tb_jd_handshake;

  logic        clk = 1'b0;
  logic        ctrl_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ctrl_rst_n = 1'b0;
  logic        core_rst_n;
  logic        ctrl_sync_rst_n;

  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        done_irq;

  logic        cfg_req;
  logic [31:0] cfg_xfer_data;
  logic        cfg_ack;
  logic [15:0] cfg_thr;
  logic [15:0] cfg_floor;
  logic        cfg_valid;
  logic        status_valid = 1'b0;
  logic [63:0] status_data = '0;
  logic        status_ready;
  logic        status_req;
  logic [63:0] status_xfer_data;
  logic        status_ack;

  real clk_half = 3.65;
  real ctrl_half = 8.138;

  initial begin
    #($urandom_range(1000) / 100.0);
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    #($urandom_range(1600) / 100.0);
    forever #(ctrl_half) ctrl_clk = ~ctrl_clk;
  end

  jd_reset_sync u_ctrl_reset (.clk(ctrl_clk), .rst_n_in(ctrl_rst_n), .test_mode(1'b0),
                              .rst_n_out(ctrl_sync_rst_n));
  jd_reset_sync u_core_reset (.clk(clk), .rst_n_in(rst_n), .test_mode(1'b0), .rst_n_out(core_rst_n));

  jd_regs #(.LANES(5)) u_regs (
    .clk(ctrl_clk), .rst_n(ctrl_sync_rst_n),
    .reg_req(reg_req), .reg_ack(reg_ack), .reg_write(reg_write), .reg_addr(reg_addr),
    .reg_wdata(reg_wdata), .reg_rdata(reg_rdata), .done_irq(done_irq),
    .cfg_req(cfg_req), .cfg_xfer_data(cfg_xfer_data), .cfg_ack(cfg_ack),
    .status_req(status_req), .status_xfer_data(status_xfer_data), .status_ack(status_ack)
  );

  jd_link u_link (
    .clk(clk), .rst_n(core_rst_n),
    .cfg_req(cfg_req), .cfg_xfer_data(cfg_xfer_data), .cfg_ack(cfg_ack),
    .cfg_thr(cfg_thr), .cfg_floor(cfg_floor), .cfg_valid(cfg_valid),
    .status_valid(status_valid), .status_data(status_data), .status_ready(status_ready),
    .status_req(status_req), .status_xfer_data(status_xfer_data), .status_ack(status_ack)
  );

  string test;
  int errors = 0;
  int cfg_arrivals = 0;
  int status_arrivals = 0;
  int statuses_sent = 0;
  int resets_core = 0;
  int resets_ctrl = 0;
  bit config_seen [logic [31:0]];
  bit status_seen [logic [63:0]];
  logic [63:0] last_sent = '0;
  realtime last_sent_time = 0;
  bit last_sent_arrived = 1'b1;
  realtime last_reset_time = 0;
  bit running = 1'b1;
  bit force_send = 1'b0;

  // register port master
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    do @(posedge ctrl_clk); while (!reg_ack);
    rdata = reg_rdata;
    reg_req <= 1'b0;
    @(posedge ctrl_clk);
  endtask

  task automatic write_config(input logic [31:0] value);
    logic [31:0] unused;
    config_seen[value] = 1'b1;
    reg_access(1'b1, 8'h04, value, unused);
  endtask

  // resets, asserted at any time and released through the synchronizers
  task automatic reset_core(input real offset);
    #(offset);
    rst_n = 1'b0;
    resets_core++;
    last_reset_time = $realtime;
    #($urandom_range(1, 3000) / 100.0);
    rst_n = 1'b1;
  endtask

  task automatic reset_ctrl(input real offset);
    #(offset);
    ctrl_rst_n = 1'b0;
    resets_ctrl++;
    last_reset_time = $realtime;
    config_seen[32'h00A8_0040] = 1'b1;
    #($urandom_range(1, 4000) / 100.0);
    ctrl_rst_n = 1'b1;
  endtask

  // core side: statuses whenever the link can take one
  always @(posedge clk) begin
    status_valid <= 1'b0;
    if (status_valid && status_ready) begin
      last_sent = status_data;
      last_sent_time = $realtime;
      last_sent_arrived = 1'b0;
      status_seen[status_data] = 1'b1;
      statuses_sent++;
    end
    if (core_rst_n && status_ready && !status_valid && (force_send || (running && $urandom_range(99) < 3))) begin
      force_send = 1'b0;
      status_valid <= 1'b1;
      status_data <= {$urandom, $urandom};
    end
  end

  // the core copy is always a value that CONFIG held
  logic cfg_valid_last = 1'b0;
  bit cfg_taken = 1'b0;
  always @(posedge clk) begin
    if (u_link.cfg_take) begin
      cfg_arrivals++;
      if (!config_seen.exists(cfg_xfer_data)) begin
        $error("core took configuration %h, which CONFIG never held", cfg_xfer_data);
        errors++;
      end
    end
    if (!core_rst_n) begin
      cfg_taken = 1'b0;
    end else if (cfg_valid && !cfg_taken) begin
      $error("core copy valid after a core reset before any transfer arrived");
      errors++;
    end
    if (u_link.cfg_take) cfg_taken = 1'b1;
    if (cfg_valid && !cfg_valid_last && core_rst_n && !config_seen.exists({cfg_floor, cfg_thr})) begin
      $error("core copy %h became valid, but CONFIG never held it", {cfg_floor, cfg_thr});
      errors++;
    end
    cfg_valid_last <= cfg_valid;
  end

  // the status registers always hold a whole status that was sent, or zero
  always @(posedge ctrl_clk) begin
    logic [63:0] held;
    held = {u_regs.last_field, u_regs.last_codes};
    if (held != '0 && !status_seen.exists(held)) begin
      $error("status registers hold %h, which was never sent", held);
      errors++;
    end
    if (u_regs.status_take) begin
      status_arrivals++;
      if (!status_seen.exists(status_xfer_data)) begin
        $error("register block took status %h, which was never sent", status_xfer_data);
        errors++;
      end
      if (status_xfer_data == last_sent) last_sent_arrived = 1'b1;
    end
    if (!last_sent_arrived && last_sent_time > last_reset_time && $realtime - last_sent_time > 1000.0) begin
      $error("status %h sent at %0t did not arrive", last_sent, last_sent_time);
      errors++;
      last_sent_arrived = 1'b1;
    end
  end

  // a sender that comes out of reset keeps its request low and its data still for 16 cycles,
  // and never starts while it sees the acknowledge high
  int core_quiet = 0;
  logic [63:0] status_hold;
  always @(posedge clk) begin
    if (!core_rst_n) begin
      core_quiet = 0;
      status_hold = status_xfer_data;
    end else if (core_quiet < 16) begin
      if (status_req || status_xfer_data !== status_hold) begin
        $error("status sender active %0d cycles after reset", core_quiet);
        errors++;
      end
      core_quiet++;
    end
    if (core_rst_n && u_link.u_status_send.ready && status_ack && u_link.u_status_send.ack_sync === 1'b1) begin
      $error("status sender ready while it sees the acknowledge");
      errors++;
    end
  end

  int ctrl_quiet = 0;
  logic [31:0] cfg_hold;
  always @(posedge ctrl_clk) begin
    if (!ctrl_sync_rst_n) begin
      ctrl_quiet = 0;
      cfg_hold = cfg_xfer_data;
    end else if (ctrl_quiet < 16) begin
      if (cfg_req || cfg_xfer_data !== cfg_hold) begin
        $error("configuration sender active %0d cycles after reset", ctrl_quiet);
        errors++;
      end
      ctrl_quiet++;
    end
  end

  // after a quiet spell the core copy equals CONFIG
  task automatic check_settled();
    repeat (60) @(posedge ctrl_clk);
    if (!cfg_valid || {cfg_floor, cfg_thr} !== {u_regs.config_floor, u_regs.config_thr}) begin
      $error("core copy %h valid %b, CONFIG %h", {cfg_floor, cfg_thr}, cfg_valid, {u_regs.config_floor, u_regs.config_thr});
      errors++;
    end
  endtask

  task automatic run_random();
    logic [31:0] value;
    repeat (400) begin
      case ($urandom_range(9))
        0, 1, 2: write_config($urandom);
        3: begin
          reg_access(1'b0, 8'h08, '0, value);
          reg_access(1'b1, 8'h10, 32'd1, value);
        end
        4: fork
          reset_core($urandom_range(3000) / 100.0);
        join_none
        5: fork
          reset_ctrl($urandom_range(3000) / 100.0);
        join_none
        6: check_settled();
        default: repeat ($urandom_range(40)) @(posedge ctrl_clk);
      endcase
    end
  endtask

  // resets timed against the receiver's first sight of a request
  task automatic run_tear();
    repeat (150) begin
      int side;
      int cycles;
      side = $urandom_range(3);
      cycles = $urandom_range(2);
      if (side < 2) begin
        write_config($urandom);
        @(posedge u_link.u_cfg_receive.u_req_sync.stage1);
        repeat (cycles) @(posedge clk);
        if (side == 0) reset_ctrl($urandom_range(730) / 100.0);
        else reset_core($urandom_range(730) / 100.0);
      end else begin
        @(posedge u_regs.u_status_receive.u_req_sync.stage1);
        repeat (cycles) @(posedge ctrl_clk);
        if (side == 2) reset_core($urandom_range(1628) / 100.0);
        else reset_ctrl($urandom_range(1628) / 100.0);
      end
      check_settled();
    end
  endtask

  // a short core reset after the register block has acknowledged a status
  task automatic run_stale();
    repeat (60) begin
      force_send = 1'b1;
      wait (!force_send);
      @(posedge status_ack);
      #($urandom_range(500) / 100.0);
      rst_n = 1'b0;
      resets_core++;
      last_reset_time = $realtime;
      #0.5;
      rst_n = 1'b1;
      @(posedge clk);
      force_send = 1'b1;
      wait (!force_send);
      @(posedge clk);
      last_reset_time = 0;
      repeat (300) @(posedge clk);
      if (!last_sent_arrived) begin
        $error("status %h sent at %0t after a short core reset was lost", last_sent, last_sent_time);
        errors++;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "random";
    config_seen[32'h00A8_0040] = 1'b1;
    #50;
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    repeat (4) @(posedge ctrl_clk);
    case (test)
      "tear": run_tear();
      "stale": begin
        running = 1'b0;
        run_stale();
      end
      default: run_random();
    endcase
    running = 1'b0;
    check_settled();
    $display("config arrivals %0d, statuses sent %0d, arrived %0d, core resets %0d, control resets %0d",
             cfg_arrivals, statuses_sent, status_arrivals, resets_core, resets_ctrl);
    if (test == "stale" && status_arrivals != statuses_sent) begin
      $error("%0d statuses sent, %0d arrived", statuses_sent, status_arrivals);
      errors++;
    end
    if (statuses_sent < 20 || cfg_arrivals < 20) begin
      $error("too little traffic");
      errors++;
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #20ms;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
