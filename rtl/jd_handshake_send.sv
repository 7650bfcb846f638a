module jd_handshake_send #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             load,
  input  logic [WIDTH-1:0] data,
  output logic             ready,
  output logic             req,
  output logic [WIDTH-1:0] xfer_data,
  input  logic             ack
);

  logic       ack_sync;
  logic [4:0] holdoff;
  logic       armed;

  jd_sync u_ack_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (ack),
    .q    (ack_sync)
  );

  // hold the request low for 16 cycles after a reset, by then the synchronized
  // acknowledge shows the receiver's real level and a stale one is not taken
  // as the answer to a new request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= '0;
    end else if (!armed) begin
      holdoff <= holdoff + 5'd1;
    end
  end

  assign armed = holdoff[4];
  assign ready = armed & ~req & ~ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else if (load && ready) begin
      req <= 1'b1;
    end else if (ack_sync) begin
      req <= 1'b0;
    end
  end

  // no reset, so a reset here never changes data that the receiver samples
  always_ff @(posedge clk) begin
    if (load && ready) begin
      xfer_data <= data;
    end
  end

endmodule
