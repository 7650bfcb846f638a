module jd_input (
  input  logic        clk,
  input  logic        rst_n,

  // chip port
  input  logic        chip_valid,
  output logic        chip_ready,
  input  logic [47:0] chip_data,

  // descriptor port
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [31:0] desc_data,

  // field handover to the core
  output logic        field_ready,
  input  logic        field_take,
  input  logic        field_release,

  // core read port on the buffer in process
  input  logic        core_data_en,
  input  logic [7:0]  core_data_addr,
  output logic [47:0] core_data_rdata,

  // data memories
  output logic        data0_en,
  output logic        data0_we,
  output logic [7:0]  data0_addr,
  output logic [47:0] data0_wdata,
  input  logic [47:0] data0_rdata,
  output logic        data1_en,
  output logic        data1_we,
  output logic [7:0]  data1_addr,
  output logic [47:0] data1_wdata,
  input  logic [47:0] data1_rdata
);

  localparam int CHIP_BEATS = 184;
  localparam int DESC_WORDS = 50;

  logic       head;
  logic [1:0] chips_done;
  logic [1:0] desc_done;
  logic [1:0] taken;
  logic [7:0] chip_count;
  logic [5:0] desc_count;
  logic       chip_buf;
  logic       desc_buf;

  logic       head_next;
  logic [1:0] chips_done_next;
  logic [1:0] desc_done_next;
  logic [1:0] taken_next;
  logic       chip_ready_next;
  logic       chip_buf_next;
  logic       desc_ready_next;
  logic       desc_buf_next;

  logic       chip_write;
  logic       desc_write;
  logic       chip_last;
  logic       desc_last;
  logic [1:0] own;
  logic [1:0] chip_here;
  logic [1:0] desc_here;
  logic [1:0] held_here;
  logic [7:0] desc_addr;
  logic [7:0] write_addr [2];
  logic [47:0] write_data [2];
  logic       hold_full;
  logic       hold_buf;
  logic [7:0] hold_addr;
  logic [31:0] hold_data;
  logic       hold_full_next;
  logic       desc_collide;
  logic       desc_direct;
  logic       hold_write;

  assign chip_write = chip_valid & chip_ready;
  assign desc_write = desc_valid & desc_ready;
  assign chip_last = chip_count == 8'(CHIP_BEATS - 1);
  assign desc_last = desc_count == 6'(DESC_WORDS - 1);

  assign field_ready = chips_done[head] & desc_done[head] & ~taken[head] & ~hold_full;

  // a descriptor word that meets a chip beat on the same buffer waits one
  // cycle in the hold register, and the chip port pauses for its write
  assign desc_collide = desc_write & chip_write & (desc_buf == chip_buf);
  assign desc_direct = desc_write & ~desc_collide;
  assign hold_write = hold_full;
  assign hold_full_next = desc_collide;

  // buffer state after this cycle
  always_comb begin
    head_next = head ^ field_release;
    chips_done_next = chips_done;
    desc_done_next = desc_done;
    taken_next = taken;

    if (chip_write && chip_last) begin
      chips_done_next[chip_buf] = 1'b1;
    end

    if (desc_write && desc_last) begin
      desc_done_next[desc_buf] = 1'b1;
    end

    if (field_take) begin
      taken_next[head] = 1'b1;
    end

    if (field_release) begin
      chips_done_next[head] = 1'b0;
      desc_done_next[head] = 1'b0;
      taken_next[head] = 1'b0;
    end
  end

  // a free buffer has no done flags, so the first buffer in claim order that
  // lacks a port's data is either the oldest claimed one or the next free one
  always_comb begin
    chip_ready_next = 1'b1;
    chip_buf_next = head_next;
    if (chips_done_next[head_next]) begin
      chip_buf_next = ~head_next;
      chip_ready_next = ~chips_done_next[~head_next];
    end

    desc_ready_next = 1'b1;
    desc_buf_next = head_next;
    if (desc_done_next[head_next]) begin
      desc_buf_next = ~head_next;
      desc_ready_next = ~desc_done_next[~head_next];
    end

    if (hold_full_next) begin
      desc_ready_next = 1'b0;
      if (chip_buf_next == desc_buf) begin
        chip_ready_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 1'b0;
      chips_done <= '0;
      desc_done <= '0;
      taken <= '0;
      chip_ready <= 1'b0;
      chip_buf <= 1'b0;
      desc_ready <= 1'b0;
      desc_buf <= 1'b0;
    end else begin
      head <= head_next;
      chips_done <= chips_done_next;
      desc_done <= desc_done_next;
      taken <= taken_next;
      chip_ready <= chip_ready_next;
      chip_buf <= chip_buf_next;
      desc_ready <= desc_ready_next;
      desc_buf <= desc_buf_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_full <= 1'b0;
    end else begin
      hold_full <= hold_full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_collide) begin
      hold_buf <= desc_buf;
      hold_addr <= desc_addr;
      hold_data <= desc_data;
    end
  end

  // word counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_count <= '0;
    end else if (chip_write) begin
      chip_count <= chip_last ? '0 : chip_count + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_count <= '0;
    end else if (desc_write) begin
      desc_count <= desc_last ? '0 : desc_count + 6'd1;
    end
  end

  // memory ports
  assign desc_addr = 8'(CHIP_BEATS) + 8'(desc_count);

  for (genvar b = 0; b < 2; b++) begin : g_port
    assign own[b] = taken[b] | (field_take & (head == 1'(b)));
    assign chip_here[b] = chip_write & (chip_buf == 1'(b));
    assign desc_here[b] = desc_direct & (desc_buf == 1'(b));
    assign held_here[b] = hold_write & (hold_buf == 1'(b));
    assign write_addr[b] = chip_here[b] ? chip_count : (held_here[b] ? hold_addr : desc_addr);
    assign write_data[b] = chip_here[b] ? chip_data : {16'd0, held_here[b] ? hold_data : desc_data};
  end

  assign data0_en = own[0] ? core_data_en : chip_here[0] | desc_here[0] | held_here[0];
  assign data0_we = ~own[0];
  assign data0_addr = own[0] ? core_data_addr : write_addr[0];
  assign data0_wdata = write_data[0];

  assign data1_en = own[1] ? core_data_en : chip_here[1] | desc_here[1] | held_here[1];
  assign data1_we = ~own[1];
  assign data1_addr = own[1] ? core_data_addr : write_addr[1];
  assign data1_wdata = write_data[1];

  assign core_data_rdata = head ? data1_rdata : data0_rdata;

endmodule
