module tb_core;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        field_ready = 1'b0;
  logic        field_take;
  logic        field_release;
  logic        core_data_en;
  logic [7:0]  core_data_addr;
  logic [47:0] core_data_rdata;
  logic        core_sym_valid;
  logic [39:0] core_sym_data;
  logic        core_sym_ready = 1'b0;
  logic        sym_last_accepted = 1'b0;
  logic [15:0] cfg_thr = 16'd0;
  logic [15:0] cfg_floor = 16'd0;
  logic        cfg_valid = 1'b0;
  logic        status_valid;
  logic [63:0] status_data;
  logic        status_ready = 1'b0;

  logic        response_en;
  logic        response_we;
  logic [7:0]  response_addr;
  logic [47:0] response_wdata;
  logic [47:0] response_wmask;
  logic [47:0] response_rdata;
  logic        residual_en;
  logic        residual_we;
  logic [7:0]  residual_addr;
  logic [47:0] residual_wdata;
  logic [47:0] residual_wmask;
  logic [47:0] residual_rdata;
  logic        factor0_en;
  logic        factor0_we;
  logic [7:0]  factor0_addr;
  logic [63:0] factor0_wdata;
  logic [63:0] factor0_wmask;
  logic [63:0] factor0_rdata;
  logic        factor1_en;
  logic        factor1_we;
  logic [7:0]  factor1_addr;
  logic [63:0] factor1_wdata;
  logic [63:0] factor1_wmask;
  logic [63:0] factor1_rdata;
  logic        symbol_en;
  logic        symbol_we;
  logic [7:0]  symbol_addr;
  logic [63:0] symbol_wdata;
  logic [63:0] symbol_wmask;
  logic [63:0] symbol_rdata;

  logic [39:0] expected [352];
  logic [31:0] meta [9];
  int          received = 0;
  int          errors = 0;
  int          stall = 0;
  int          fields = 0;
  int          reset_at = 0;
  int          cycle = 0;
  int          take_cycle = 0;
  int          last_cycle = 0;
  int          phase_cycles [string];
  logic        in_field = 1'b0;
  logic [63:0] status_loaded;
  string       reset_state;

  always #5 clk = !clk;

  logic        scan_en = 1'b0;

  jd_core #(.LANES(4)) dut (.*);

  tb_memory #(.WIDTH(48)) data_memory (
    .clk   (clk),
    .en    (core_data_en),
    .we    (1'b0),
    .addr  (core_data_addr),
    .wdata (48'd0),
    .wmask (48'd0),
    .rdata (core_data_rdata)
  );

  tb_memory #(.WIDTH(48)) response_memory (
    .clk   (clk),
    .en    (response_en),
    .we    (response_we),
    .addr  (response_addr),
    .wdata (response_wdata),
    .wmask (response_wmask),
    .rdata (response_rdata)
  );

  tb_memory #(.WIDTH(48)) residual_memory (
    .clk   (clk),
    .en    (residual_en),
    .we    (residual_we),
    .addr  (residual_addr),
    .wdata (residual_wdata),
    .wmask (residual_wmask),
    .rdata (residual_rdata)
  );

  tb_memory #(.WIDTH(64)) factor0_memory (
    .clk   (clk),
    .en    (factor0_en),
    .we    (factor0_we),
    .addr  (factor0_addr),
    .wdata (factor0_wdata),
    .wmask (factor0_wmask),
    .rdata (factor0_rdata)
  );

  tb_memory #(.WIDTH(64)) factor1_memory (
    .clk   (clk),
    .en    (factor1_en),
    .we    (factor1_we),
    .addr  (factor1_addr),
    .wdata (factor1_wdata),
    .wmask (factor1_wmask),
    .rdata (factor1_rdata)
  );

  tb_memory #(.WIDTH(64)) symbol_memory (
    .clk   (clk),
    .en    (symbol_en),
    .we    (symbol_we),
    .addr  (symbol_addr),
    .wdata (symbol_wdata),
    .wmask (symbol_wmask),
    .rdata (symbol_rdata)
  );

  // one user per memory port
  always @(posedge clk) begin
    if (rst_n) begin
      if (32'(dut.control_data_en) + 32'(dut.builder_data_en) + 32'(dut.cancel_data_en)
          + 32'(dut.solver_chip_request && !dut.solver_pass) > 1) begin
        $error("data port conflict");
      end
      if (32'(dut.builder_response_en) + 32'(dut.cancel_response_en) + 32'(dut.solver_response_request) > 1) begin
        $error("response port conflict");
      end
      if (32'(dut.decision_residual_en) + 32'(dut.cancel_residual_en) + 32'(dut.solver_chip_request && dut.solver_pass) > 1) begin
        $error("residual port conflict");
      end
      if (32'(dut.solver_symbol_request) + 32'(dut.decision_symbol_en) + 32'(dut.cancel_symbol_en) + 32'(dut.out_symbol_en) > 1) begin
        $error("symbol port conflict");
      end
      if (in_field) begin
        phase_cycles[dut.u_field_ctrl.state.name()]++;
      end
    end
  end

  // the second exclusion set loads only at the take and at the end of factor 2, so its gate held open shows
  logic [15:0] excluded_second_held;
  logic        excluded_second_load = 1'b0;

  always @(negedge clk) begin
    if (rst_n && !excluded_second_load && dut.u_field_ctrl.excluded_second !== excluded_second_held) begin
      $error("excluded_second changed outside the take and factor 2's end");
    end
    excluded_second_load = dut.u_field_ctrl.field_start ||
                           (dut.u_field_ctrl.state.name() == "CANCEL" && dut.u_field_ctrl.solver_done);
    excluded_second_held = dut.u_field_ctrl.excluded_second;
  end

  always @(posedge clk) if ($test$plusargs("trace") && (response_en || core_data_en)) $display("%0d resp en=%b we=%b a=%0d d=%012h data en=%b a=%0d rd=%012h st=%s", cycle, response_en, response_we, response_addr, response_wdata, core_data_en, core_data_addr, core_data_rdata, dut.u_field_ctrl.state.name());

  // demapper side
  always @(posedge clk) begin
    cycle++;
    if (field_take) begin
      take_cycle = cycle;
    end
    if (sym_last_accepted) begin
      last_cycle = cycle;
    end
    if (status_valid) begin
      status_loaded = status_data;
    end
    sym_last_accepted <= 1'b0;
    if (core_sym_valid && core_sym_ready && rst_n) begin
      if (received >= 352 || core_sym_data !== expected[received]) begin
        if (errors < 20) begin
          $display("symbol %0d: %010h, expected %010h", received, core_sym_data, expected[received]);
        end
        errors++;
      end
      received++;
      if (core_sym_data[37]) begin
        sym_last_accepted <= 1'b1;
      end
    end
    core_sym_ready <= $urandom_range(99) >= stall;
    status_ready <= $urandom_range(99) >= stall / 2;
  end

  task automatic run_field(input string dir, input int cut);
    logic [63:0] status;
    int wait_cycles;
    $readmemh({dir, "/data.hex"}, data_memory.array);
    $readmemh({dir, "/symbols.hex"}, expected);
    $readmemh({dir, "/meta.hex"}, meta);
    dut.u_solver.load(dir);
    cfg_thr <= meta[0][15:0];
    cfg_floor <= meta[8][15:0];
    cfg_valid <= 1'b1;
    received = 0;
    field_ready <= 1'b1;
    wait_cycles = 0;
    while (!field_take) begin
      @(posedge clk);
      wait_cycles++;
      if (wait_cycles > 1000) begin
        $fatal(1, "field not taken");
      end
    end
    in_field = 1'b1;
    field_ready <= 1'b0;
    if (cut > 0) begin
      repeat (cut) @(posedge clk);
      reset_state = $sformatf("%s, solver busy %0d, cancel busy %0d, out reading %0d",
                              dut.u_field_ctrl.state.name(), dut.solver_busy, dut.cancel_busy, dut.out_reading);
      rst_n <= 1'b0;
      cfg_valid <= 1'b0;
      repeat (5) @(posedge clk);
      rst_n <= 1'b1;
      in_field = 1'b0;
      fields = 0;
      $display("core reset %0d cycles into %s, in %s", cut, dir, reset_state);
      return;
    end
    wait_cycles = 0;
    while (!(status_valid && field_release)) begin
      @(posedge clk);
      wait_cycles++;
      if (wait_cycles > 100000) begin
        $fatal(1, "field does not finish");
      end
      if (field_release != status_valid) begin
        $error("status and release apart");
      end
    end
    in_field = 1'b0;
    fields++;
    @(posedge clk);
    status = status_loaded;
    if (received != int'(meta[1])) begin
      $display("%0d symbols, expected %0d", received, meta[1]);
      errors++;
    end
    if (status[15:0] !== meta[2][15:0] || status[31:16] !== meta[3][15:0]) begin
      $display("status codes %08h, expected detected %04h excluded %04h", status[31:0], meta[2][15:0], meta[3][15:0]);
      errors++;
    end
    if (status[63:48] !== 16'(fields)) begin
      $display("field count %0d, expected %0d", status[63:48], fields);
      errors++;
    end
    if (int'(status[47:32]) != last_cycle - take_cycle + 1) begin
      $display("field cycles %0d, testbench counted %0d", status[47:32], last_cycle - take_cycle + 1);
      errors++;
    end
    if (dut.u_solver.errors != 0) begin
      errors += dut.u_solver.errors;
      dut.u_solver.errors = 0;
    end
    $display("FIELD %s K=%0d second=%0d cycles=%0d symbols=%0d errors=%0d", dir, meta[4], meta[5], status[47:32], received, errors);
  endtask

  initial begin
    string dir;
    void'($value$plusargs("stall=%d", stall));
    void'($value$plusargs("reset_at=%d", reset_at));
    scan_en = $test$plusargs("scan_en");
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    for (int f = 0; f < 8; f++) begin
      if ($value$plusargs($sformatf("dir%0d=%%s", f), dir)) begin
        if (f == 0 && reset_at > 0) begin
          run_field(dir, reset_at);
        end
        run_field(dir, 0);
      end
    end
    foreach (phase_cycles[name]) begin
      $display("PHASE %s %0d", name, phase_cycles[name]);
    end
    $display("RESULT core fields=%0d errors=%0d", fields, errors);
    if (errors != 0 || fields == 0) begin
      $error("core mismatch");
    end
    $finish;
  end

  initial begin
    #100ms;
    $fatal(1, "watchdog");
  end

endmodule
