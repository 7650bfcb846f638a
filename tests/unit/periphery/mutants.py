#!/usr/bin/env python3
import os
import shutil
import subprocess
import sys

ROOT = os.getcwd()
OUT = os.path.join(ROOT, "build/periphery/mutants")
HERE = "tests/unit/periphery"
SRAM = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
KIT = ["-DFUNCTIONAL"] + [os.path.join(SRAM, name) for name in (
    "RM_IHPSG13_1P_256x48_c2_bm_bist.v", "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
HANDSHAKE = ["jd_sync.sv", "jd_reset_sync.sv", "jd_handshake_send.sv", "jd_handshake_receive.sv",
             "jd_link.sv", "jd_regs.sv"]

BENCHES = {
    "tb_jd_input": (KIT, ["jd_input.sv", "jd_sram_256x48.sv", "jd_clock_gate.sv"], [f"{HERE}/sg13g2_slgcp_1.sv"]),
    "tb_jd_output": ([], ["jd_output.sv"], []),
    "tb_jd_regs": ([], HANDSHAKE, []),
    "tb_jd_handshake": ([], HANDSHAKE, []),
    "tb_jd_wrappers": (KIT, ["jd_sram_256x48.sv", "jd_sram_256x64.sv", "jd_reset_sync.sv", "jd_sync.sv",
                             "jd_clock_gate.sv"], [f"{HERE}/sg13g2_slgcp_1.sv"]),
}

# file, text, replacement, bench, plusargs
MUTANTS = [
    ("jd_input.sv", "      if (chip_buf_next == desc_buf) begin",
     "      if (1'b0) begin", "tb_jd_input", ["+mode=1"]),
    ("jd_input.sv", "      desc_buf_next = ~head_next;", "      desc_buf_next = head_next;",
     "tb_jd_input", ["+mode=3"]),
    ("jd_input.sv", "  assign chip_last = chip_count == 8'(CHIP_BEATS - 1);",
     "  assign chip_last = chip_count == 8'(CHIP_BEATS - 2);", "tb_jd_input", ["+mode=0"]),
    ("jd_input.sv", "      chip_ready <= 1'b0;\n      chip_buf <= 1'b0;",
     "      chip_ready <= 1'b1;\n      chip_buf <= 1'b0;", "tb_jd_input", ["+mode=0", "+reset_at=100"]),
    ("jd_input.sv", "    assign own[b] = taken[b] | (field_take & (head == 1'(b)));",
     "    assign own[b] = taken[b];", "tb_jd_input", ["+mode=4"]),
    ("jd_input.sv", "  assign core_data_rdata = head ? data1_rdata : data0_rdata;",
     "  assign core_data_rdata = data0_rdata;", "tb_jd_input", ["+mode=4"]),
    ("jd_output.sv", "      core_sym_ready <= advance | ~(skid_valid | accept);",
     "      core_sym_ready <= 1'b1;", "tb_jd_output", []),
    ("jd_output.sv", "  assign sym_last_accepted = sym_valid & sym_ready & sym_data[37];",
     "  assign sym_last_accepted = sym_valid & sym_data[37];", "tb_jd_output", []),
    ("jd_output.sv", "    end else if (advance) begin\n      skid_valid <= 1'b0;",
     "    end else if (sym_ready) begin\n      skid_valid <= 1'b0;", "tb_jd_output", []),
    ("jd_regs.sv", "  assign irq_status_next = status_take | (irq_status & ~(write_access && word == ADDR_IRQ_STATUS && reg_wdata[0]));",
     "  assign irq_status_next = (status_take | irq_status) & ~(write_access && word == ADDR_IRQ_STATUS && reg_wdata[0]);",
     "tb_jd_regs", []),
    ("jd_regs.sv", "  assign access = reg_req & ~reg_ack;", "  assign access = reg_req;", "tb_jd_regs", []),
    ("jd_regs.sv", "      reg_rdata <= (access && !reg_write) ? read_value : '0;",
     "      reg_rdata <= access ? read_value : '0;", "tb_jd_regs", []),
    ("jd_regs.sv", "{16'h4A44, 8'd2, 8'(LANES)}", "{16'h4A44, 8'd1, 8'(LANES)}", "tb_jd_regs", []),
    ("jd_regs.sv", "      done_irq <= irq_status_next & irq_enable_next;", "      done_irq <= irq_status & irq_enable;",
     "tb_jd_regs", []),
    ("jd_regs.sv", "      config_thr <= 16'h0040;", "      config_thr <= 16'h0041;", "tb_jd_regs", []),
    ("jd_regs.sv", "      config_floor <= 16'h00A8;", "      config_floor <= 16'h00A9;", "tb_jd_regs", []),
    ("jd_regs.sv", "      config_floor <= reg_wdata[31:16];", "      config_floor <= reg_wdata[15:0];", "tb_jd_regs", []),
    ("jd_regs.sv", "{config_floor, config_thr}),", "{16'h00A8, config_thr}),", "tb_jd_handshake", ["+test=random"]),
    ("jd_link.sv", "      cfg_floor <= cfg_xfer_data[31:16];", "      cfg_floor <= cfg_xfer_data[15:0];", "tb_jd_handshake",
     ["+test=random"]),
    ("jd_handshake_send.sv", "  assign armed = holdoff[4];", "  assign armed = 1'b1;", "tb_jd_handshake",
     ["+test=stale"]),
    ("jd_handshake_send.sv", "  assign armed = holdoff[4];", "  assign armed = holdoff[2];", "tb_jd_handshake",
     ["+test=stale"]),
    ("jd_handshake_send.sv", "  always_ff @(posedge clk) begin\n    if (load && ready) begin",
     "  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) xfer_data <= '0;\n    else if (load && ready) begin",
     "tb_jd_handshake", ["+test=tear"]),
    ("jd_handshake_receive.sv", "  assign take = req_sync & ~ack;", "  assign take = req_sync;", "tb_jd_handshake",
     ["+test=stale"]),
    ("jd_link.sv", "      cfg_valid <= 1'b0;\n    end else if", "      cfg_valid <= 1'b1;\n    end else if",
     "tb_jd_handshake", ["+test=random"]),
    ("jd_sync.sv", "      q <= stage1;", "      q <= d;", "tb_jd_wrappers", []),
    ("jd_reset_sync.sv", "  assign rst_n_out = test_mode ? rst_n_in : stage2;",
     "  assign rst_n_out = test_mode ? stage2 : rst_n_in;", "tb_jd_wrappers", []),
    ("jd_reset_sync.sv", "      stage2 <= stage1;", "      stage2 <= 1'b1;", "tb_jd_wrappers", []),
    ("jd_sram_256x64.sv", "    read_q <= en_q & ~we_q;", "    read_q <= en & ~we;", "tb_jd_wrappers", []),
    ("jd_sram_256x48.sv", "    .enable    (en),", "    .enable    (1'b1),", "tb_jd_wrappers", []),
    ("jd_sram_256x64.sv", "    .enable    (en),", "    .enable    (1'b1),", "tb_jd_wrappers", []),
    ("jd_sram_256x48.sv", "    .enable    (read_q),", "    .enable    (1'b1),", "tb_jd_wrappers", []),
    ("jd_sram_256x64.sv", "    .enable    (read_q),", "    .enable    (1'b1),", "tb_jd_wrappers", []),
]


def run(number, mutant):
    name, text, replacement, bench, plusargs = mutant
    folder = os.path.join(OUT, str(number))
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    source = open(os.path.join(ROOT, "rtl", name)).read()
    if source.count(text) != 1:
        return "not applied"
    kit, files, extra = BENCHES[bench]
    for rtl in files:
        body = open(os.path.join(ROOT, "rtl", rtl)).read()
        if rtl == name:
            body = body.replace(text, replacement)
        open(os.path.join(folder, rtl), "w").write(body)
    command = ["verilator", "--binary", "--timing", "-j", os.environ.get("JOBS", "4"), "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--Mdir", os.path.join(folder, "obj"), "--top-module", bench]
    command += kit + [os.path.join(folder, rtl) for rtl in files] + extra + [f"{HERE}/{bench}.sv"]
    build = subprocess.run(command, capture_output=True, text=True)
    if build.returncode != 0:
        return "build failed"
    try:
        result = subprocess.run([os.path.join(folder, "obj", "V" + bench)] + plusargs + ["+verilator+seed+1"],
                                capture_output=True, text=True, timeout=300)
        log = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        return "caught (time-out)"
    open(os.path.join(folder, "run.log"), "w").write(log)
    lines = [line for line in log.splitlines() if not line.startswith("- ")]
    if result.returncode == 0 and lines and lines[-1] == "BENCH PASS":
        return "SURVIVED"
    return "caught"


def main():
    missed = 0
    chosen = [int(word) for word in sys.argv[1:]] or range(len(MUTANTS))
    for number in chosen:
        mutant = MUTANTS[number]
        verdict = run(number, mutant)
        if not verdict.startswith("caught"):
            missed += 1
        print(f"{number:2d} {mutant[0]:24s} {mutant[3]:16s} {' '.join(mutant[4]):22s} {verdict}")
    print(f"{len(chosen) - missed} of {len(chosen)} caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
