module jd_output (
  input  logic        clk,
  input  logic        rst_n,

  // from the core
  input  logic        core_sym_valid,
  input  logic [39:0] core_sym_data,
  output logic        core_sym_ready,
  output logic        sym_last_accepted,

  // symbol port
  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [39:0] sym_data
);

  logic        skid_valid;
  logic [39:0] skid_data;
  logic        accept;
  logic        advance;

  assign accept = core_sym_valid & core_sym_ready;
  assign advance = ~sym_valid | sym_ready;
  assign sym_last_accepted = sym_valid & sym_ready & sym_data[37];

  // port register, fed from the skid entry first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_data <= '0;
    end else if (advance) begin
      if (skid_valid) begin
        sym_valid <= 1'b1;
        sym_data <= skid_data;
      end else begin
        sym_valid <= accept;
        if (accept) begin
          sym_data <= core_sym_data;
        end
      end
    end
  end

  // skid entry takes the symbol that arrives while the port stalls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_data <= '0;
    end else if (advance) begin
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
      skid_data <= core_sym_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_sym_ready <= 1'b0;
    end else begin
      core_sym_ready <= advance | ~(skid_valid | accept);
    end
  end

endmodule
