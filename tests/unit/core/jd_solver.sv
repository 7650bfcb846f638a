// stand-in for the solver in the core test, which checks the response and
// residual memories at match and writes the model's x at solve
module jd_solver #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cmd_start,
  input  logic [1:0]  cmd_op,
  input  logic        cmd_pass,
  input  logic [4:0]  cmd_count,
  input  logic [63:0] cmd_codes,
  output logic        busy,
  output logic        done,
  output logic [15:0] excluded,
  output logic        lanes_enable,
  input  logic        lanes_clk,
  output logic        resp_en,
  output logic [7:0]  resp_addr,
  input  logic [47:0] resp_rdata,
  output logic        chip_en,
  output logic [7:0]  chip_addr,
  input  logic [47:0] chip_rdata,
  output logic        f0_en,
  output logic        f0_we,
  output logic [7:0]  f0_addr,
  output logic [63:0] f0_wdata,
  output logic [63:0] f0_wmask,
  input  logic [63:0] f0_rdata,
  output logic        f1_en,
  output logic        f1_we,
  output logic [7:0]  f1_addr,
  output logic [63:0] f1_wdata,
  output logic [63:0] f1_wmask,
  input  logic [63:0] f1_rdata,
  output logic        sym_en,
  output logic        sym_we,
  output logic [7:0]  sym_addr,
  output logic [63:0] sym_wdata,
  output logic [63:0] sym_wmask,
  input  logic [63:0] sym_rdata
);

  logic [63:0] x_first [256];
  logic [63:0] x_second [256];
  logic [47:0] response [256];
  logic [47:0] residual [184];
  logic [31:0] meta [8];
  int          errors = 0;
  int          ops = 0;
  logic [1:0]  expected_op = 2'd0;
  logic        expected_pass = 1'b0;
  int          factor_cycles [16] = '{51, 111, 182, 276, 431, 555, 718, 915, 1241, 1467, 1769, 2110, 2649, 3033,
                                     3509, 4034};
  logic [15:0] active;
  logic [15:0] remaining;
  logic [63:0] list;
  int          list_count;
  logic [1:0]  lanes_seen;

  assign f0_en = 1'b0;
  assign f0_we = 1'b0;
  assign f0_addr = 8'd0;
  assign f0_wdata = 64'd0;
  assign f0_wmask = 64'd0;
  assign f1_en = 1'b0;
  assign f1_we = 1'b0;
  assign f1_addr = 8'd0;
  assign f1_wdata = 64'd0;
  assign f1_wmask = 64'd0;
  assign lanes_enable = busy;

  always @(posedge lanes_clk) begin
    lanes_seen <= {lanes_seen[0], busy};
  end

  task automatic load(input string dir);
    $readmemh({dir, "/x1.hex"}, x_first);
    $readmemh({dir, "/x2.hex"}, x_second);
    $readmemh({dir, "/response.hex"}, response);
    $readmemh({dir, "/residual.hex"}, residual);
    $readmemh({dir, "/meta.hex"}, meta);
    active = 16'hffff >> (16 - meta[4]);
    remaining = active & ~meta[2][15:0] & ~meta[6][15:0];
    list = 64'd0;
    list_count = 0;
    for (int k = 0; k < 16; k++) begin
      if (remaining[k]) begin
        list[4 * list_count +: 4] = 4'(k);
        list_count++;
      end
    end
    expected_op = 2'd0;
    expected_pass = 1'b0;
  endtask

  task automatic check(input logic condition, input string text);
    if (!condition) begin
      errors++;
      $error("solver stand-in: %s", text);
    end
  endtask

  // reads with the 3-cycle latency
  logic [2:0]  chip_read;
  logic [7:0]  chip_word [3];
  logic [2:0]  resp_read;
  logic [7:0]  resp_word [3];
  logic [47:0] chip_words [256];
  logic [47:0] resp_words [256];

  always_ff @(posedge clk) begin
    chip_read <= {chip_read[1:0], chip_en};
    chip_word[0] <= chip_addr;
    chip_word[1] <= chip_word[0];
    chip_word[2] <= chip_word[1];
    resp_read <= {resp_read[1:0], resp_en};
    resp_word[0] <= resp_addr;
    resp_word[1] <= resp_word[0];
    resp_word[2] <= resp_word[1];
    if (chip_read[2]) begin
      chip_words[chip_word[2]] <= chip_rdata;
    end
    if (resp_read[2]) begin
      resp_words[resp_word[2]] <= resp_rdata;
    end
  end

  task automatic read_chips(input logic pass);
    for (int w = 0; w < 184 + 4; w++) begin
      chip_en <= w < 184;
      chip_addr <= 8'(w);
      @(posedge clk);
    end
    chip_en <= 1'b0;
    if (pass) begin
      for (int w = 0; w < 184; w++) begin
        check(chip_words[w] === residual[w], $sformatf("residual word %0d %012h, expected %012h", w, chip_words[w], residual[w]));
      end
    end
  endtask

  task automatic read_responses();
    for (int w = 0; w < 16 * cmd_count + 4; w++) begin
      resp_en <= w < 16 * cmd_count;
      resp_addr <= 8'(w);
      @(posedge clk);
    end
    resp_en <= 1'b0;
    for (int w = 0; w < 16 * cmd_count; w++) begin
      check(resp_words[w] === response[w], $sformatf("response word %0d %012h, expected %012h", w, resp_words[w], response[w]));
    end
  endtask

  task automatic write_symbols(input logic pass, input logic garbage);
    for (int w = 0; w < 176; w++) begin
      sym_en <= 1'b1;
      sym_we <= 1'b1;
      sym_addr <= 8'(w);
      sym_wmask <= {64{1'b1}};
      sym_wdata <= garbage ? {$urandom, $urandom} : (pass ? x_second[w] : x_first[w]);
      @(posedge clk);
    end
    sym_en <= 1'b0;
    sym_we <= 1'b0;
  endtask

  initial begin
    busy = 1'b0;
    done = 1'b0;
    excluded = 16'd0;
    resp_en = 1'b0;
    resp_addr = 8'd0;
    chip_en = 1'b0;
    chip_addr = 8'd0;
    sym_en = 1'b0;
    sym_we = 1'b0;
    sym_addr = 8'd0;
    sym_wdata = 64'd0;
    sym_wmask = 64'd0;
    forever begin
      @(posedge clk);
      done <= 1'b0;
      if (!rst_n) begin
        busy <= 1'b0;
        expected_op = 2'd0;
        expected_pass = 1'b0;
      end else if (cmd_start) begin
        check(!busy, "start while busy");
        check(cmd_op == expected_op && cmd_pass == expected_pass,
              $sformatf("op %0d pass %0d, expected op %0d pass %0d", cmd_op, cmd_pass, expected_op, expected_pass));
        if (cmd_pass) begin
          check(cmd_count == 5'(list_count), $sformatf("pass 2 count %0d, expected %0d", cmd_count, list_count));
          for (int a = 0; a < list_count; a++) begin
            check(cmd_codes[4 * a +: 4] == list[4 * a +: 4], "pass 2 code list");
          end
        end else begin
          check(cmd_count == 5'(meta[4]), "pass 1 count");
          check(cmd_codes == 64'hfedcba9876543210, "pass 1 codes");
        end
        ops++;
        busy <= 1'b1;
        @(posedge clk);
        fork
          begin
            case (cmd_op)
              // fused command in the first pass, match alone in the second
              2'd0: begin
                if (!cmd_pass) begin
                  read_responses();
                end
                read_chips(cmd_pass);
                write_symbols(cmd_pass, 1'b1);
                expected_op = cmd_pass ? 2'd3 : 2'd2;
              end
              // codes outside the pass are marked excluded early in the command. A controller that reads
              // the set unmasked, or before done, then fails the symbol or status checks.
              2'd2: begin
                excluded <= 16'd0;
                repeat (8) @(posedge clk);
                excluded <= cmd_pass ? ~remaining : ~active;
                repeat (factor_cycles[cmd_count - 1] - 3 - 8 - 1) @(posedge clk);
                excluded <= cmd_pass ? meta[7][15:0] | ~remaining : meta[6][15:0] | ~active;
                @(posedge clk);
                expected_op = cmd_pass ? 2'd0 : 2'd3;
              end
              default: begin
                write_symbols(cmd_pass, 1'b0);
                expected_op = !cmd_pass && meta[5] != 0 ? 2'd2 : 2'd0;
                expected_pass = !cmd_pass && meta[5] != 0;
              end
            endcase
          end
          begin
            @(negedge rst_n);
          end
        join_any
        disable fork;
        resp_en <= 1'b0;
        chip_en <= 1'b0;
        sym_en <= 1'b0;
        sym_we <= 1'b0;
        if (!rst_n) begin
          busy <= 1'b0;
          expected_op = 2'd0;
          expected_pass = 1'b0;
          continue;
        end
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
