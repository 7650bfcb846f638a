`timescale 1ns/1ps

module tb_netlist_capture;

  // chains, the shift pattern of each state and the sample task, written
  // by the capture script
  `include "gate_capture_setup.svh"

  localparam realtime PERIOD = 20ns;

  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // the register port stays idle but in the states that the script solves
  // for an ECO's flip-flops, which capture a write or a read
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  logic [REGISTERS-1:0] q;
  logic [REGISTERS-1:0] d;
  logic [GATES-1:0] gate;
  logic [GATES-1:0] sce;

  // test_mode stays 1 through shift and capture, and the resets pass
  // straight to the flip-flops with it
  hatchetfish_jd dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .ctrl_clk   (ctrl_clk),
    .ctrl_rst_n (1'b1),
    .test_mode  (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .chip_valid (1'b0),
    .chip_data  ('0),
    .chip_ready (),
    .desc_valid (1'b0),
    .desc_data  ('0),
    .desc_ready (),
    .sym_valid  (),
    .sym_ready  (1'b0),
    .sym_data   (),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (),
    .reg_ack    (),
    .done_irq   ()
  );

  task automatic report(input int state, input string label);
    sample(q, d, gate, sce);
    $write("SAMPLE %0d %s Q ", state, label);
    for (int i = 0; i < REGISTERS; i++) $write("%b", q[i]);
    $write("\nSAMPLE %0d %s D ", state, label);
    for (int i = 0; i < REGISTERS; i++) $write("%b", d[i]);
    $write("\nSAMPLE %0d %s GATE ", state, label);
    for (int i = 0; i < GATES; i++) $write("%b", gate[i]);
    $write("\nSAMPLE %0d %s SCE ", state, label);
    for (int i = 0; i < GATES; i++) $write("%b", sce[i]);
    $write("\n");
  endtask

  initial begin
    for (int state = 0; state < STATES; state++) begin
      // load: of a domain's E edges, the bit of edge k ends E - 1 - k places
      // from the scan input; ctrl_clk rises 7 ns after clk, as in shift mode
      scan_en = 1'b1;
      {reg_req, reg_write, reg_addr, reg_wdata} = '0;
      #(PERIOD);
      for (int k = 0; k < SHIFT_CYCLES; k++) begin
        for (int i = 0; i < CHAINS; i++)
          scan_in[i] = PATTERN[state][i][k];
        #(PERIOD / 4);
        if (k < CLK_EDGES) clk = 1'b1;
        #(PERIOD / 4);
        clk = 1'b0;
        #2ns;
        if (k < CTRL_EDGES) ctrl_clk = 1'b1;
        #(PERIOD / 4);
        ctrl_clk = 1'b0;
        #(PERIOD / 4 - 2ns);
      end

      // capture with both clocks low: one edge of clk, then one of ctrl_clk,
      // so each domain is sampled just before its own edge
      scan_en = 1'b0;
      {reg_req, reg_write, reg_addr, reg_wdata} = REGISTER_PORT[state];
      #(PERIOD);
      report(state, "before");
      clk = 1'b1;
      #(PERIOD / 4);
      report(state, "clk");
      clk = 1'b0;
      #(PERIOD / 4);
      ctrl_clk = 1'b1;
      #(PERIOD / 4);
      report(state, "ctrl_clk");
      ctrl_clk = 1'b0;
    end
    #(PERIOD);
    $display("CAPTURE DONE");
    $finish;
  end

endmodule
