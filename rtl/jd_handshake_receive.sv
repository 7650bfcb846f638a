module jd_handshake_receive (
  input  logic clk,
  input  logic rst_n,
  input  logic req,
  output logic ack,
  output logic take
);

  logic req_sync;

  jd_sync u_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (req),
    .q    (req_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req_sync;
    end
  end

  assign take = req_sync & ~ack;

endmodule
