module jd_link (
  input  logic        clk,
  input  logic        rst_n,

  // configuration from the register block
  input  logic        cfg_req,
  input  logic [31:0] cfg_xfer_data,
  output logic        cfg_ack,
  output logic [15:0] cfg_thr,
  output logic [15:0] cfg_floor,
  output logic        cfg_valid,

  // field status to the register block
  input  logic        status_valid,
  input  logic [63:0] status_data,
  output logic        status_ready,
  output logic        status_req,
  output logic [63:0] status_xfer_data,
  input  logic        status_ack
);

  logic cfg_take;

  // configuration receive
  jd_handshake_receive u_cfg_receive (
    .clk  (clk),
    .rst_n(rst_n),
    .req  (cfg_req),
    .ack  (cfg_ack),
    .take (cfg_take)
  );

  // the copy keeps its value through a core reset, cfg_valid says whether it is current
  always_ff @(posedge clk) begin
    if (cfg_take) begin
      cfg_thr <= cfg_xfer_data[15:0];
      cfg_floor <= cfg_xfer_data[31:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else if (cfg_take) begin
      cfg_valid <= 1'b1;
    end
  end

  // status send
  jd_handshake_send #(
    .WIDTH(64)
  ) u_status_send (
    .clk      (clk),
    .rst_n    (rst_n),
    .load     (status_valid),
    .data     (status_data),
    .ready    (status_ready),
    .req      (status_req),
    .xfer_data(status_xfer_data),
    .ack      (status_ack)
  );

endmodule
