module hatchetfish_jd #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,

  input  logic        chip_valid,
  output logic        chip_ready,
  input  logic [47:0] chip_data,
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [31:0] desc_data,
  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [39:0] sym_data,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        done_irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic        core_rst_n;
  logic        ctrl_sync_rst_n;

  logic        field_ready;
  logic        field_take;
  logic        field_release;
  logic        core_data_en;
  logic [7:0]  core_data_addr;
  logic [47:0] core_data_rdata;

  logic        core_sym_valid;
  logic [39:0] core_sym_data;
  logic        core_sym_ready;
  logic        sym_last_accepted;

  logic        cfg_req;
  logic [31:0] cfg_xfer_data;
  logic        cfg_ack;
  logic [15:0] cfg_thr;
  logic [15:0] cfg_floor;
  logic        cfg_valid;
  logic        status_valid;
  logic [63:0] status_data;
  logic        status_ready;
  logic        status_req;
  logic [63:0] status_xfer_data;
  logic        status_ack;

  logic        data0_en;
  logic        data0_we;
  logic [7:0]  data0_addr;
  logic [47:0] data0_wdata;
  logic [47:0] data0_rdata;
  logic        data1_en;
  logic        data1_we;
  logic [7:0]  data1_addr;
  logic [47:0] data1_wdata;
  logic [47:0] data1_rdata;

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

  logic        unused_scan;

  // the flow stitches the scan chains; scan_en also opens every clock gate
  // while the chains shift, and the gates follow their enables in capture
  assign scan_out = '0;
  assign unused_scan = ^scan_in;

  // resets
  jd_reset_sync u_ctrl_reset (
    .clk      (ctrl_clk),
    .rst_n_in (ctrl_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ctrl_sync_rst_n)
  );

  jd_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  // control domain
  jd_regs #(
    .LANES(LANES)
  ) u_regs (
    .clk             (ctrl_clk),
    .rst_n           (ctrl_sync_rst_n),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .done_irq        (done_irq),
    .cfg_req         (cfg_req),
    .cfg_xfer_data   (cfg_xfer_data),
    .cfg_ack         (cfg_ack),
    .status_req      (status_req),
    .status_xfer_data(status_xfer_data),
    .status_ack      (status_ack)
  );

  // core domain
  jd_link u_link (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cfg_req         (cfg_req),
    .cfg_xfer_data   (cfg_xfer_data),
    .cfg_ack         (cfg_ack),
    .cfg_thr         (cfg_thr),
    .cfg_floor       (cfg_floor),
    .cfg_valid       (cfg_valid),
    .status_valid    (status_valid),
    .status_data     (status_data),
    .status_ready    (status_ready),
    .status_req      (status_req),
    .status_xfer_data(status_xfer_data),
    .status_ack      (status_ack)
  );

  jd_input u_input (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .chip_valid     (chip_valid),
    .chip_ready     (chip_ready),
    .chip_data      (chip_data),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .field_ready    (field_ready),
    .field_take     (field_take),
    .field_release  (field_release),
    .core_data_en   (core_data_en),
    .core_data_addr (core_data_addr),
    .core_data_rdata(core_data_rdata),
    .data0_en       (data0_en),
    .data0_we       (data0_we),
    .data0_addr     (data0_addr),
    .data0_wdata    (data0_wdata),
    .data0_rdata    (data0_rdata),
    .data1_en       (data1_en),
    .data1_we       (data1_we),
    .data1_addr     (data1_addr),
    .data1_wdata    (data1_wdata),
    .data1_rdata    (data1_rdata)
  );

  jd_output u_output (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .core_sym_valid   (core_sym_valid),
    .core_sym_data    (core_sym_data),
    .core_sym_ready   (core_sym_ready),
    .sym_last_accepted(sym_last_accepted),
    .sym_valid        (sym_valid),
    .sym_ready        (sym_ready),
    .sym_data         (sym_data)
  );

  jd_core #(
    .LANES(LANES)
  ) u_core (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .field_ready      (field_ready),
    .field_take       (field_take),
    .field_release    (field_release),
    .core_data_en     (core_data_en),
    .core_data_addr   (core_data_addr),
    .core_data_rdata  (core_data_rdata),
    .core_sym_valid   (core_sym_valid),
    .core_sym_data    (core_sym_data),
    .core_sym_ready   (core_sym_ready),
    .sym_last_accepted(sym_last_accepted),
    .cfg_thr          (cfg_thr),
    .cfg_floor        (cfg_floor),
    .cfg_valid        (cfg_valid),
    .status_valid     (status_valid),
    .status_data      (status_data),
    .status_ready     (status_ready),
    .response_en      (response_en),
    .response_we      (response_we),
    .response_addr    (response_addr),
    .response_wdata   (response_wdata),
    .response_wmask   (response_wmask),
    .response_rdata   (response_rdata),
    .residual_en      (residual_en),
    .residual_we      (residual_we),
    .residual_addr    (residual_addr),
    .residual_wdata   (residual_wdata),
    .residual_wmask   (residual_wmask),
    .residual_rdata   (residual_rdata),
    .factor0_en       (factor0_en),
    .factor0_we       (factor0_we),
    .factor0_addr     (factor0_addr),
    .factor0_wdata    (factor0_wdata),
    .factor0_wmask    (factor0_wmask),
    .factor0_rdata    (factor0_rdata),
    .factor1_en       (factor1_en),
    .factor1_we       (factor1_we),
    .factor1_addr     (factor1_addr),
    .factor1_wdata    (factor1_wdata),
    .factor1_wmask    (factor1_wmask),
    .factor1_rdata    (factor1_rdata),
    .symbol_en        (symbol_en),
    .symbol_we        (symbol_we),
    .symbol_addr      (symbol_addr),
    .symbol_wdata     (symbol_wdata),
    .symbol_wmask     (symbol_wmask),
    .symbol_rdata     (symbol_rdata)
  );

  // memories
  jd_sram_256x48 u_data0 (
    .clk      (clk),
    .scan_en  (scan_en),
    .en       (data0_en),
    .we       (data0_we),
    .addr     (data0_addr),
    .wdata    (data0_wdata),
    .wmask    ('1),
    .rdata    (data0_rdata)
  );

  jd_sram_256x48 u_data1 (
    .clk      (clk),
    .scan_en  (scan_en),
    .en       (data1_en),
    .we       (data1_we),
    .addr     (data1_addr),
    .wdata    (data1_wdata),
    .wmask    ('1),
    .rdata    (data1_rdata)
  );

  jd_sram_256x48 u_response (
    .clk      (clk),
    .scan_en  (scan_en),
    .en       (response_en),
    .we       (response_we),
    .addr     (response_addr),
    .wdata    (response_wdata),
    .wmask    (response_wmask),
    .rdata    (response_rdata)
  );

  jd_sram_256x48 u_residual (
    .clk      (clk),
    .scan_en  (scan_en),
    .en       (residual_en),
    .we       (residual_we),
    .addr     (residual_addr),
    .wdata    (residual_wdata),
    .wmask    (residual_wmask),
    .rdata    (residual_rdata)
  );

  jd_sram_256x64 u_factor0 (
    .clk      (clk),
    .scan_en  (scan_en),
    .en       (factor0_en),
    .we       (factor0_we),
    .addr     (factor0_addr),
    .wdata    (factor0_wdata),
    .wmask    (factor0_wmask),
    .rdata    (factor0_rdata)
  );

  jd_sram_256x64 u_factor1 (
    .clk      (clk),
    .scan_en  (scan_en),
    .en       (factor1_en),
    .we       (factor1_we),
    .addr     (factor1_addr),
    .wdata    (factor1_wdata),
    .wmask    (factor1_wmask),
    .rdata    (factor1_rdata)
  );

  jd_sram_256x64 u_symbol (
    .clk      (clk),
    .scan_en  (scan_en),
    .en       (symbol_en),
    .we       (symbol_we),
    .addr     (symbol_addr),
    .wdata    (symbol_wdata),
    .wmask    (symbol_wmask),
    .rdata    (symbol_rdata)
  );

endmodule
