module jd_out_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [15:0] send_codes,
  input  logic [15:0] zero_codes,
  input  logic        second_pass,
  input  logic        mark_first,
  input  logic        mark_last,
  input  logic        hold,
  output logic        busy,
  output logic        reading,
  output logic        symbol_en,
  output logic [7:0]  symbol_addr,
  input  logic [63:0] symbol_rdata,
  output logic        core_sym_valid,
  output logic [39:0] core_sym_data,
  input  logic        core_sym_ready
);

  // a symbol is outstanding for five cycles from its request to its transfer
  localparam int DEPTH = 5;

  // symbol tag: {first, last, pass, code, zero, odd half}
  typedef logic [8:0] tag_t;

  logic        running;
  logic [15:0] todo;
  logic [3:0]  code;
  logic [3:0]  index;
  logic [4:0]  symbol;
  logic        first;
  logic        last_code;
  logic [3:0]  slot;

  logic [2:0]  read_valid;
  tag_t        read_tag [3];
  tag_t        request_tag;

  logic [38:0] queue [DEPTH];
  logic [38:0] entry;
  logic [38:0] queue_next [DEPTH];
  logic [DEPTH-1:0] queue_load;
  logic [2:0]  level;
  logic [2:0]  count;
  logic [1:0]  inflight;
  logic        pop;
  logic        issue;

  function automatic logic [3:0] lowest(input logic [15:0] mask);
    logic [3:0] found;
    found = 4'd0;
    for (int k = 15; k >= 0; k--) begin
      if (mask[k]) begin
        found = 4'(k);
      end
    end
    return found;
  endfunction

  assign last_code = (todo & ~(16'd1 << code)) == 16'd0;

  assign pop = core_sym_valid && core_sym_ready;
  assign inflight = 2'(read_valid[0]) + 2'(read_valid[1]) + 2'(read_valid[2]);
  assign issue = running && !hold && 3'(inflight) + count + 3'(symbol_en) - 3'(pop) < 3'(DEPTH);
  assign slot = second_pass ? index : code;
  assign reading = running || symbol_en || read_valid != 3'd0;
  assign busy = reading || count != 3'd0;

  // symbol order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      todo <= 16'd0;
      code <= 4'd0;
      index <= 4'd0;
      symbol <= 5'd0;
      first <= 1'b0;
      symbol_en <= 1'b0;
      symbol_addr <= 8'd0;
      request_tag <= 9'd0;
    end else begin
      symbol_en <= 1'b0;
      if (start) begin
        running <= send_codes != 16'd0;
        todo <= send_codes;
        code <= lowest(send_codes);
        index <= 4'd0;
        symbol <= 5'd0;
        first <= mark_first;
      end else if (issue) begin
        symbol_en <= 1'b1;
        symbol_addr <= {symbol, slot[3:1]};
        request_tag <= {first, mark_last && last_code && symbol == 5'd21, second_pass, code, zero_codes[code], slot[0]};
        first <= 1'b0;
        if (symbol == 5'd21) begin
          symbol <= 5'd0;
          todo[code] <= 1'b0;
          code <= lowest(todo & ~(16'd1 << code));
          index <= index + 4'd1;
          if (last_code) begin
            running <= 1'b0;
          end
        end else begin
          symbol <= symbol + 5'd1;
        end
      end
    end
  end

  // read latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 3'd0;
      for (int s = 0; s < 3; s++) begin
        read_tag[s] <= 9'd0;
      end
      count <= 3'd0;
      core_sym_valid <= 1'b0;
    end else begin
      read_valid <= {read_valid[1:0], symbol_en};
      read_tag[0] <= request_tag;
      read_tag[1] <= read_tag[0];
      read_tag[2] <= read_tag[1];
      count <= level + 3'(read_valid[2]);
      core_sym_valid <= level + 3'(read_valid[2]) != 3'd0;
    end
  end

  always_comb begin
    entry[38:32] = read_tag[2][8:2];
    if (read_tag[2][1]) begin
      entry[31:0] = 32'd0;
    end else if (read_tag[2][0]) begin
      entry[31:0] = symbol_rdata[63:32];
    end else begin
      entry[31:0] = symbol_rdata[31:0];
    end
  end

  assign level = count - 3'(pop);

  // queue, shifted on each pop
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      if (read_valid[2] && level == 3'(e)) begin
        queue_load[e] = 1'b1;
        queue_next[e] = entry;
      end else if (e < DEPTH - 1) begin
        queue_load[e] = pop;
        queue_next[e] = queue[(e + 1) % DEPTH];
      end else begin
        queue_load[e] = 1'b0;
        queue_next[e] = entry;
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_queue
    logic entry_clk;

    jd_clock_gate u_gate (
      .clk       (clk),
      .enable    (queue_load[e]),
      .scan_en   (scan_en),
      .gclk      (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        queue[e] <= 39'd0;
      end else begin
        queue[e] <= queue_next[e];
      end
    end
  end

  assign core_sym_data = {1'b0, queue[0]};

endmodule
