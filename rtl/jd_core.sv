module jd_core #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        field_ready,
  output logic        field_take,
  output logic        field_release,
  output logic        core_data_en,
  output logic [7:0]  core_data_addr,
  input  logic [47:0] core_data_rdata,

  output logic        core_sym_valid,
  output logic [39:0] core_sym_data,
  input  logic        core_sym_ready,
  input  logic        sym_last_accepted,

  input  logic [15:0] cfg_thr,
  input  logic [15:0] cfg_floor,
  input  logic        cfg_valid,
  output logic        status_valid,
  output logic [63:0] status_data,
  input  logic        status_ready,

  output logic        response_en,
  output logic        response_we,
  output logic [7:0]  response_addr,
  output logic [47:0] response_wdata,
  output logic [47:0] response_wmask,
  input  logic [47:0] response_rdata,

  output logic        residual_en,
  output logic        residual_we,
  output logic [7:0]  residual_addr,
  output logic [47:0] residual_wdata,
  output logic [47:0] residual_wmask,
  input  logic [47:0] residual_rdata,

  output logic        factor0_en,
  output logic        factor0_we,
  output logic [7:0]  factor0_addr,
  output logic [63:0] factor0_wdata,
  output logic [63:0] factor0_wmask,
  input  logic [63:0] factor0_rdata,

  output logic        factor1_en,
  output logic        factor1_we,
  output logic [7:0]  factor1_addr,
  output logic [63:0] factor1_wdata,
  output logic [63:0] factor1_wmask,
  input  logic [63:0] factor1_rdata,

  output logic        symbol_en,
  output logic        symbol_we,
  output logic [7:0]  symbol_addr,
  output logic [63:0] symbol_wdata,
  output logic [63:0] symbol_wmask,
  input  logic [63:0] symbol_rdata
);

  logic        control_data_en;
  logic [7:0]  control_data_addr;
  logic        solver_start;
  logic [1:0]  solver_op;
  logic        solver_pass;
  logic [4:0]  solver_count;
  logic [63:0] solver_codes;
  logic        solver_busy;
  logic        solver_done;
  logic [15:0] solver_excluded;
  logic        builder_start;
  logic        builder_busy;
  logic        decision_start;
  logic        decision_busy;
  logic        cancel_start;
  logic        cancel_busy;
  logic        cancel_symbol_next;
  logic        out_start;
  logic        out_busy;
  logic        out_reading;
  logic [15:0] out_send;
  logic [15:0] out_zero;
  logic        out_second;
  logic        out_first;
  logic        out_last;
  logic [4:0]  code_count;
  logic [15:0] cells;
  logic [15:0] qam;
  logic [15:0] threshold;
  logic [15:0] qam_floor;
  logic [15:0] excluded_first;
  logic [15:0] detected;

  logic        builder_clk;
  logic        decision_clk;
  logic        cancel_clk;
  logic        lanes_clk;
  logic        lanes_enable;

  logic        builder_data_en;
  logic [7:0]  builder_data_addr;
  logic        builder_response_en;
  logic [7:0]  builder_response_addr;
  logic [47:0] builder_response_wdata;

  logic        decision_symbol_en;
  logic [7:0]  decision_symbol_addr;
  logic        decision_residual_en;
  logic [7:0]  decision_residual_addr;
  logic [15:0] decision_residual_wdata;

  logic        cancel_data_en;
  logic [7:0]  cancel_data_addr;
  logic        cancel_response_en;
  logic [7:0]  cancel_response_addr;
  logic        cancel_residual_en;
  logic        cancel_residual_we;
  logic [7:0]  cancel_residual_addr;
  logic [47:0] cancel_residual_wdata;
  logic        cancel_symbol_en;
  logic [7:0]  cancel_symbol_addr;

  logic        out_symbol_en;
  logic [7:0]  out_symbol_addr;

  logic        solver_response_en;
  logic [7:0]  solver_response_addr;
  logic        solver_chip_en;
  logic [7:0]  solver_chip_addr;
  logic [47:0] solver_chip_rdata;
  logic        solver_response_request;
  logic        solver_chip_request;
  logic        solver_symbol_request;
  logic        solver_symbol_en;
  logic        solver_symbol_we;
  logic [7:0]  solver_symbol_addr;
  logic [63:0] solver_symbol_wdata;
  logic [63:0] solver_symbol_wmask;

  jd_field_ctrl u_field_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .field_ready       (field_ready),
    .field_take        (field_take),
    .field_release     (field_release),
    .data_en           (control_data_en),
    .data_addr         (control_data_addr),
    .data_rdata        (core_data_rdata[31:0]),
    .cfg_thr           (cfg_thr),
    .cfg_floor         (cfg_floor),
    .cfg_valid         (cfg_valid),
    .status_valid      (status_valid),
    .status_data       (status_data),
    .status_ready      (status_ready),
    .sym_last_accepted (sym_last_accepted),
    .solver_start      (solver_start),
    .solver_op         (solver_op),
    .solver_pass       (solver_pass),
    .solver_count      (solver_count),
    .solver_codes      (solver_codes),
    .solver_done       (solver_done),
    .solver_excluded   (solver_excluded),
    .builder_start     (builder_start),
    .builder_busy      (builder_busy),
    .decision_start    (decision_start),
    .decision_busy     (decision_busy),
    .detected          (detected),
    .cancel_start      (cancel_start),
    .cancel_busy       (cancel_busy),
    .out_start         (out_start),
    .out_busy          (out_busy),
    .out_reading       (out_reading),
    .out_send          (out_send),
    .out_zero          (out_zero),
    .out_second        (out_second),
    .out_first         (out_first),
    .out_last          (out_last),
    .code_count        (code_count),
    .cells             (cells),
    .qam               (qam),
    .threshold         (threshold),
    .qam_floor         (qam_floor),
    .excluded_first    (excluded_first)
  );

  // unit clocks
  jd_clock_gate u_builder_gate (
    .clk       (clk),
    .enable    (builder_start || builder_busy),
    .scan_en   (scan_en),
    .gclk      (builder_clk)
  );

  jd_clock_gate u_decision_gate (
    .clk       (clk),
    .enable    (decision_start || decision_busy),
    .scan_en   (scan_en),
    .gclk      (decision_clk)
  );

  jd_clock_gate u_cancel_gate (
    .clk       (clk),
    .enable    (cancel_start || cancel_busy),
    .scan_en   (scan_en),
    .gclk      (cancel_clk)
  );

  jd_clock_gate u_lanes_gate (
    .clk       (clk),
    .enable    (lanes_enable),
    .scan_en   (scan_en),
    .gclk      (lanes_clk)
  );

  jd_builder u_builder (
    .clk            (builder_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (builder_start),
    .code_count     (code_count),
    .cells          (cells),
    .busy           (builder_busy),
    .data_en        (builder_data_en),
    .data_addr      (builder_data_addr),
    .data_rdata     (core_data_rdata[31:0]),
    .response_en    (builder_response_en),
    .response_addr  (builder_response_addr),
    .response_wdata (builder_response_wdata)
  );

  jd_decision u_decision (
    .clk            (decision_clk),
    .rst_n          (rst_n),
    .start          (decision_start),
    .code_count     (code_count),
    .qam            (qam),
    .excluded       (excluded_first),
    .threshold      (threshold),
    .qam_floor      (qam_floor),
    .busy           (decision_busy),
    .detected       (detected),
    .symbol_en      (decision_symbol_en),
    .symbol_addr    (decision_symbol_addr),
    .symbol_rdata   (symbol_rdata),
    .residual_en    (decision_residual_en),
    .residual_addr  (decision_residual_addr),
    .residual_wdata (decision_residual_wdata)
  );

  jd_cancel u_cancel (
    .clk            (cancel_clk),
    .rst_n          (rst_n),
    .start          (cancel_start),
    .detected       (detected),
    .qam            (qam),
    .busy           (cancel_busy),
    .symbol_next    (cancel_symbol_next),
    .data_en        (cancel_data_en),
    .data_addr      (cancel_data_addr),
    .data_rdata     (core_data_rdata),
    .response_en    (cancel_response_en),
    .response_addr  (cancel_response_addr),
    .response_rdata (response_rdata),
    .residual_en    (cancel_residual_en),
    .residual_we    (cancel_residual_we),
    .residual_addr  (cancel_residual_addr),
    .residual_wdata (cancel_residual_wdata),
    .residual_rdata (residual_rdata),
    .symbol_en      (cancel_symbol_en),
    .symbol_addr    (cancel_symbol_addr),
    .symbol_rdata   (symbol_rdata)
  );

  jd_out_engine u_out_engine (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (out_start),
    .send_codes     (out_send),
    .zero_codes     (out_zero),
    .second_pass    (out_second),
    .mark_first     (out_first),
    .mark_last      (out_last),
    .hold           (cancel_symbol_next),
    .busy           (out_busy),
    .reading        (out_reading),
    .symbol_en      (out_symbol_en),
    .symbol_addr    (out_symbol_addr),
    .symbol_rdata   (symbol_rdata),
    .core_sym_valid (core_sym_valid),
    .core_sym_data  (core_sym_data),
    .core_sym_ready (core_sym_ready)
  );

  jd_solver #(
    .LANES (LANES)
  ) u_solver (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cmd_start    (solver_start),
    .cmd_op       (solver_op),
    .cmd_pass     (solver_pass),
    .cmd_count    (solver_count),
    .cmd_codes    (solver_codes),
    .busy         (solver_busy),
    .done         (solver_done),
    .excluded     (solver_excluded),
    .lanes_enable (lanes_enable),
    .lanes_clk    (lanes_clk),
    .resp_en      (solver_response_en),
    .resp_addr    (solver_response_addr),
    .resp_rdata   (response_rdata),
    .chip_en      (solver_chip_en),
    .chip_addr    (solver_chip_addr),
    .chip_rdata   (solver_chip_rdata),
    .f0_en        (factor0_en),
    .f0_we        (factor0_we),
    .f0_addr      (factor0_addr),
    .f0_wdata     (factor0_wdata),
    .f0_wmask     (factor0_wmask),
    .f0_rdata     (factor0_rdata),
    .f1_en        (factor1_en),
    .f1_we        (factor1_we),
    .f1_addr      (factor1_addr),
    .f1_wdata     (factor1_wdata),
    .f1_wmask     (factor1_wmask),
    .f1_rdata     (factor1_rdata),
    .sym_en       (solver_symbol_en),
    .sym_we       (solver_symbol_we),
    .sym_addr     (solver_symbol_addr),
    .sym_wdata    (solver_symbol_wdata),
    .sym_wmask    (solver_symbol_wmask),
    .sym_rdata    (symbol_rdata)
  );

  // memory ports, one user at a time
  assign solver_chip_rdata = solver_pass ? residual_rdata : core_data_rdata;
  assign solver_response_request = solver_busy && solver_response_en;
  assign solver_chip_request = solver_busy && solver_chip_en;
  assign solver_symbol_request = solver_busy && solver_symbol_en;

  assign core_data_en = control_data_en || builder_data_en || cancel_data_en || (solver_chip_request && !solver_pass);
  assign core_data_addr = (control_data_en ? control_data_addr : 8'd0)
                        | (builder_data_en ? builder_data_addr : 8'd0)
                        | (cancel_data_en ? cancel_data_addr : 8'd0)
                        | (solver_chip_request && !solver_pass ? solver_chip_addr : 8'd0);

  assign response_en = builder_response_en || cancel_response_en || solver_response_request;
  assign response_we = builder_response_en;
  assign response_addr = (builder_response_en ? builder_response_addr : 8'd0)
                       | (cancel_response_en ? cancel_response_addr : 8'd0)
                       | (solver_response_request ? solver_response_addr : 8'd0);
  assign response_wdata = builder_response_wdata;
  assign response_wmask = {48{1'b1}};

  assign residual_en = decision_residual_en || cancel_residual_en || (solver_chip_request && solver_pass);
  assign residual_we = decision_residual_en || (cancel_residual_en && cancel_residual_we);
  assign residual_addr = (decision_residual_en ? decision_residual_addr : 8'd0)
                       | (cancel_residual_en ? cancel_residual_addr : 8'd0)
                       | (solver_chip_request && solver_pass ? solver_chip_addr : 8'd0);
  assign residual_wdata = decision_residual_en ? {32'd0, decision_residual_wdata} : cancel_residual_wdata;
  assign residual_wmask = {48{1'b1}};

  assign symbol_en = solver_symbol_request || decision_symbol_en || cancel_symbol_en || out_symbol_en;
  assign symbol_we = solver_symbol_request && solver_symbol_we;
  assign symbol_addr = (solver_symbol_request ? solver_symbol_addr : 8'd0)
                     | (decision_symbol_en ? decision_symbol_addr : 8'd0)
                     | (cancel_symbol_en ? cancel_symbol_addr : 8'd0)
                     | (out_symbol_en ? out_symbol_addr : 8'd0);
  assign symbol_wdata = solver_symbol_wdata;
  assign symbol_wmask = solver_symbol_wmask;

`ifndef SYNTHESIS
  // port sharing checks
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking) begin
      assert ($onehot0({control_data_en, builder_data_en, cancel_data_en, solver_chip_request && !solver_pass}))
        else $error("data memory requested by two units");
      assert ($onehot0({builder_response_en, cancel_response_en, solver_response_request}))
        else $error("response memory requested by two units");
      assert ($onehot0({decision_residual_en, cancel_residual_en, solver_chip_request && solver_pass}))
        else $error("residual memory requested by two units");
      assert ($onehot0({solver_symbol_request, decision_symbol_en, cancel_symbol_en, out_symbol_en}))
        else $error("symbol memory requested by two units");
      assert (!((cancel_busy || out_reading) && (solver_symbol_request || solver_chip_request || solver_response_request)))
        else $error("solver used a shared memory while the cancel or output 1 ran");
    end
  end
`endif

endmodule
