module jd_regs #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // register port
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        done_irq,

  // configuration to the core
  output logic        cfg_req,
  output logic [31:0] cfg_xfer_data,
  input  logic        cfg_ack,

  // field status from the core
  input  logic        status_req,
  input  logic [63:0] status_xfer_data,
  output logic        status_ack
);

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CONFIG = 6'h01;
  localparam logic [5:0] ADDR_LAST_CODES = 6'h02;
  localparam logic [5:0] ADDR_LAST_FIELD = 6'h03;
  localparam logic [5:0] ADDR_IRQ_STATUS = 6'h04;
  localparam logic [5:0] ADDR_IRQ_ENABLE = 6'h05;

  localparam logic [31:0] ID_VALUE = {16'h4A44, 8'd2, 8'(LANES)};

  logic [15:0] config_thr;
  logic [15:0] config_floor;
  logic [31:0] last_codes;
  logic [31:0] last_field;
  logic        irq_status;
  logic        irq_enable;
  logic        access;
  logic        write_access;
  logic [5:0]  word;
  logic [31:0] read_value;
  logic        status_take;
  logic        irq_status_next;
  logic        irq_enable_next;
  logic        cfg_ready;
  logic        unused_bits;

  // register port
  assign access = reg_req & ~reg_ack;
  assign write_access = access & reg_write;
  assign word = reg_addr[7:2];
  assign unused_bits = ^reg_addr[1:0];

  always_comb begin
    case (word)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_CONFIG:     read_value = {config_floor, config_thr};
      ADDR_LAST_CODES: read_value = last_codes;
      ADDR_LAST_FIELD: read_value = last_field;
      ADDR_IRQ_STATUS: read_value = {31'd0, irq_status};
      ADDR_IRQ_ENABLE: read_value = {31'd0, irq_enable};
      default:         read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= access;
      reg_rdata <= (access && !reg_write) ? read_value : '0;
    end
  end

  // writable registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_thr <= 16'h0040;
      config_floor <= 16'h00A8;
    end else if (write_access && word == ADDR_CONFIG) begin
      config_thr <= reg_wdata[15:0];
      config_floor <= reg_wdata[31:16];
    end
  end

  // a status arriving with a clear keeps the bit set
  assign irq_status_next = status_take | (irq_status & ~(write_access && word == ADDR_IRQ_STATUS && reg_wdata[0]));
  assign irq_enable_next = (write_access && word == ADDR_IRQ_ENABLE) ? reg_wdata[0] : irq_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 1'b0;
      irq_enable <= 1'b0;
      done_irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      done_irq <= irq_status_next & irq_enable_next;
    end
  end

  // field status receive
  jd_handshake_receive u_status_receive (
    .clk  (clk),
    .rst_n(rst_n),
    .req  (status_req),
    .ack  (status_ack),
    .take (status_take)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_codes <= '0;
      last_field <= '0;
    end else if (status_take) begin
      last_codes <= status_xfer_data[31:0];
      last_field <= status_xfer_data[63:32];
    end
  end

  // configuration send, repeated without pause
  jd_handshake_send #(
    .WIDTH(32)
  ) u_cfg_send (
    .clk      (clk),
    .rst_n    (rst_n),
    .load     (cfg_ready),
    .data     ({config_floor, config_thr}),
    .ready    (cfg_ready),
    .req      (cfg_req),
    .xfer_data(cfg_xfer_data),
    .ack      (cfg_ack)
  );

endmodule
