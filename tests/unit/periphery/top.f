+define+FUNCTIONAL
rtl/jd_sync.sv
rtl/jd_reset_sync.sv
rtl/jd_clock_gate.sv
rtl/jd_sram_256x48.sv
rtl/jd_sram_256x64.sv
rtl/jd_handshake_send.sv
rtl/jd_handshake_receive.sv
rtl/jd_link.sv
rtl/jd_regs.sv
rtl/jd_input.sv
rtl/jd_output.sv
rtl/hatchetfish_jd.sv
tests/unit/periphery/jd_core_standin.sv
tests/unit/periphery/sg13g2_slgcp_1.sv
