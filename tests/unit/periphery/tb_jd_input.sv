`timescale 1ns / 1ps

module tb_jd_input;

  localparam int FIELDS = 10;
  localparam int BEATS = 184;
  localparam int WORDS = 50;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        chip_valid = 1'b0;
  logic        chip_ready;
  logic [47:0] chip_data = '0;
  logic        desc_valid = 1'b0;
  logic        desc_ready;
  logic [31:0] desc_data = '0;
  logic        field_ready;
  logic        field_take = 1'b0;
  logic        field_release = 1'b0;
  logic        core_data_en = 1'b0;
  logic [7:0]  core_data_addr = '0;
  logic [47:0] core_data_rdata;
  logic        data0_en, data0_we, data1_en, data1_we;
  logic [7:0]  data0_addr, data1_addr;
  logic [47:0] data0_wdata, data1_wdata, data0_rdata, data1_rdata;

  always #3.65 clk = ~clk;

  jd_input dut (
    .clk(clk), .rst_n(rst_n),
    .chip_valid(chip_valid), .chip_ready(chip_ready), .chip_data(chip_data),
    .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_data(desc_data),
    .field_ready(field_ready), .field_take(field_take), .field_release(field_release),
    .core_data_en(core_data_en), .core_data_addr(core_data_addr), .core_data_rdata(core_data_rdata),
    .data0_en(data0_en), .data0_we(data0_we), .data0_addr(data0_addr), .data0_wdata(data0_wdata),
    .data0_rdata(data0_rdata),
    .data1_en(data1_en), .data1_we(data1_we), .data1_addr(data1_addr), .data1_wdata(data1_wdata),
    .data1_rdata(data1_rdata)
  );

  jd_sram_256x48 u_data0 (.clk(clk), .scan_en(1'b0), .en(data0_en), .we(data0_we), .addr(data0_addr),
                          .wdata(data0_wdata), .wmask('1), .rdata(data0_rdata));
  jd_sram_256x48 u_data1 (.clk(clk), .scan_en(1'b0), .en(data1_en), .we(data1_we), .addr(data1_addr),
                          .wdata(data1_wdata), .wmask('1), .rdata(data1_rdata));

  // test data
  logic [47:0] chips [FIELDS][BEATS];
  logic [31:0] descs [FIELDS][WORDS];

  int mode;
  int reset_at;
  int chip_rate;
  int desc_rate;
  int core_gap;
  int errors = 0;
  int checked_fields = 0;
  int collisions = 0;
  int stalls = 0;
  int late_words = 0;

  // source positions; a reset moves both to the start of field `base`
  int base = 0;
  int chip_field = 0;
  int chip_beat = 0;
  int desc_field = 0;
  int desc_word = 0;
  bit rst_seen = 1'b0;

  function automatic bit desc_may_start(int field);
    case (mode)
      1: return 1'b1;
      2: return chip_field > field;
      3: return (chip_field > field + 1) || (chip_field == field + 1 && chip_beat > 0) || field == FIELDS - 1;
      default: return 1'b1;
    endcase
  endfunction

  function automatic bit chip_may_start(int field);
    // in mode 1 chips lag so that descriptors are offered first
    if (mode == 1) return desc_field > field || (desc_field == field && desc_valid);
    return 1'b1;
  endfunction

  // chip source
  always @(posedge clk) begin
    if (!rst_n) begin
      chip_valid <= 1'b0;
      chip_field = base;
      chip_beat = 0;
    end else begin
      if (chip_valid && chip_ready) begin
        chip_beat++;
        if (chip_beat == BEATS) begin
          chip_beat = 0;
          chip_field++;
        end
      end
      if (!chip_valid || chip_ready) begin
        if (chip_field < FIELDS && (chip_beat > 0 || chip_may_start(chip_field)) &&
            $urandom_range(99) < chip_rate) begin
          chip_valid <= 1'b1;
          chip_data <= chips[chip_field][chip_beat];
        end else begin
          chip_valid <= 1'b0;
          chip_data <= {$urandom, $urandom};
        end
      end
    end
  end

  // descriptor source
  always @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      desc_field = base;
      desc_word = 0;
    end else begin
      if (desc_valid && desc_ready) begin
        if (chip_field > desc_field + 1 || (chip_field == desc_field + 1 && chip_beat > 0)) late_words++;
        desc_word++;
        if (desc_word == WORDS) begin
          desc_word = 0;
          desc_field++;
        end
      end
      if (!desc_valid || desc_ready) begin
        if (desc_field < FIELDS && (desc_word > 0 || desc_may_start(desc_field)) &&
            $urandom_range(99) < desc_rate) begin
          desc_valid <= 1'b1;
          desc_data <= descs[desc_field][desc_word];
        end else begin
          desc_valid <= 1'b0;
          desc_data <= $urandom;
        end
      end
    end
  end

  // stream rules and arbitration
  logic rst_n_last = 1'b0;
  logic chip_valid_last = 1'b0;
  logic desc_valid_last = 1'b0;
  logic collided = 1'b0;
  logic collided_buf = 1'b0;
  always @(posedge clk) begin
    if ((!rst_n || !rst_n_last) && (chip_ready || desc_ready)) begin
      $error("ready high during reset or in the release cycle");
      errors++;
    end
    if (collided && (desc_ready || (chip_ready && dut.chip_buf == collided_buf))) begin
      $error("port ready in the cycle after a collision on buffer %0d", collided_buf);
      errors++;
    end
    collided <= chip_valid && chip_ready && desc_valid && desc_ready && dut.chip_buf == dut.desc_buf;
    collided_buf <= dut.desc_buf;
    if (chip_valid && chip_ready && desc_valid && desc_ready && dut.chip_buf == dut.desc_buf) begin
      collisions++;
    end
    if (rst_n && rst_n_last && !chip_ready) begin
      stalls++;
    end
    rst_n_last <= rst_n;
  end

  // core model: takes fields in order and reads every word back
  int core_field = 0;
  bit busy = 1'b0;
  int issued = 0;
  int returned = 0;
  int wait_cycles = 0;
  logic [2:0] pending = '0;
  logic [7:0] pending_addr [3];

  always @(posedge clk) begin
    field_take <= 1'b0;
    field_release <= 1'b0;
    core_data_en <= 1'b0;
    if (!rst_n) begin
      busy = 1'b0;
      pending = '0;
      core_field = base;
      wait_cycles = 0;
    end else begin
      if (pending[2]) begin
        if (pending_addr[2] < BEATS) begin
          if (core_data_rdata !== chips[core_field][pending_addr[2]]) begin
            $error("field %0d beat %0d: read %h, expected %h", core_field, pending_addr[2], core_data_rdata,
                   chips[core_field][pending_addr[2]]);
            errors++;
          end
        end else if (core_data_rdata !== {16'd0, descs[core_field][pending_addr[2] - BEATS]}) begin
          $error("field %0d word %0d: read %h, expected %h", core_field, pending_addr[2] - BEATS,
                 core_data_rdata, descs[core_field][pending_addr[2] - BEATS]);
          errors++;
        end
        returned++;
      end
      pending = {pending[1:0], core_data_en};
      pending_addr[2] = pending_addr[1];
      pending_addr[1] = pending_addr[0];
      pending_addr[0] = core_data_addr;

      if (!busy) begin
        if (field_ready && !field_take && wait_cycles == 0) begin
          field_take <= 1'b1;
          busy = 1'b1;
          issued = 0;
          returned = 0;
          // the first read may go out with the take
          if ($urandom_range(1)) begin
            core_data_en <= 1'b1;
            core_data_addr <= 8'd0;
            issued = 1;
          end
        end else if (wait_cycles > 0) begin
          wait_cycles--;
        end
      end else if (issued < BEATS + WORDS) begin
        if ($urandom_range(99) < 80) begin
          core_data_en <= 1'b1;
          core_data_addr <= 8'(issued);
          issued++;
        end
      end else if (!field_take && returned == BEATS + WORDS && !pending) begin
        field_release <= 1'b1;
        busy = 1'b0;
        checked_fields++;
        core_field++;
        wait_cycles = $urandom_range(core_gap);
      end
    end
  end

  // core reset in the middle of a field
  initial begin
    if (!$value$plusargs("mode=%d", mode)) mode = 0;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    chip_rate = mode == 4 ? 100 : 30 + $urandom_range(70);
    desc_rate = mode == 4 ? 100 : 20 + $urandom_range(80);
    core_gap = mode == 4 ? 3000 : 200;
    for (int f = 0; f < FIELDS; f++) begin
      for (int i = 0; i < BEATS; i++) chips[f][i] = {$urandom, $urandom};
      for (int i = 0; i < WORDS; i++) descs[f][i] = $urandom;
    end
    $display("mode %0d chip_rate %0d desc_rate %0d reset_at %0d", mode, chip_rate, desc_rate, reset_at);
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    if (reset_at > 0) begin
      wait (chip_field == 2 && chip_beat == reset_at);
      #1.3;
      rst_n = 1'b0;
      rst_seen = 1'b1;
      base = 4;
      $display("core reset at field 2 beat %0d, desc field %0d word %0d, core field %0d", reset_at,
               desc_field, desc_word, core_field);
      repeat (2) @(posedge clk);
      rst_n <= 1'b1;
    end
  end

  initial begin
    fork
      begin
        wait (core_field == FIELDS && !busy);
        repeat (10) @(posedge clk);
      end
      begin
        #3ms;
        $error("watchdog: core at field %0d, chips at %0d/%0d, descriptors at %0d/%0d", core_field,
               chip_field, chip_beat, desc_field, desc_word);
        errors++;
      end
    join_any
    $display("fields checked %0d, collisions %0d, chip stall cycles %0d, descriptor words after the next field's chips %0d",
             checked_fields, collisions, stalls, late_words);
    if (errors == 0 && core_field == FIELDS && (reset_at == 0 || rst_seen)) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
