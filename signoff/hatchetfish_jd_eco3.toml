include = "signoff/hatchetfish_jd.limits.toml"
design = "$eco/src/design.json"

# the release's routed stage and the ECO's folder, as make eco3-signoff
# passes them
[vars]
release = "build/flow/eco"
eco = "build/flow/eco3"

[files]
synth = "$eco/synth/hatchetfish_jd.v"
def = "$eco/layout/hatchetfish_jd.def"
gds = "$eco/layout/hatchetfish_jd.gds"

# release 4.1 as the 137 MHz block of the specification: release 4.0's layout
# with revision 3 of the register block in metal
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "7.30" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "7.30" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[timing.macro_pin]]
name = ["u_data0.u_macro/A_DOUT[*]", "u_data1.u_macro/A_DOUT[*]", "u_response.u_macro/A_DOUT[*]", "u_residual.u_macro/A_DOUT[*]", "u_symbol.u_macro/A_DOUT[*]", "u_factor0.u_macro/A_DOUT[*]", "u_factor1.u_macro/A_DOUT[*]"]
reason = "the SRAM views give read data a capacitance limit of 6.4e-14 pF, below any wire; the SDC holds these pins to 0.064 pF, the end of the views' load tables"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[retimed]]
registers = ["u_core.u_builder.tap_i", "u_core.u_builder.tap_q", "u_core.u_builder.partial_i", "u_core.u_builder.partial_q"]
reason = "synthesis numbers the rows of the builder's tap arrays and partial sums apart from the RTL reader, so the rtl check finds no partner for the first tap row and the last partial sums, and the next tap row then differs (r12, r56); a part of an array listed alone leaves the rest of it without a partner (r56), so each array is listed whole; make eco3-signoff also runs the project's own proof of the ECO's routed netlist against the patched RTL, whose verdict the run record gives"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "register addresses are word addresses"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through the two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "ctrl_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds the resets while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_cfg_send.req", "u_link.u_cfg_receive.ack", "u_link.u_status_send.req", "u_regs.u_status_receive.ack"]
reason = "request and acknowledge of the configuration and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_cfg_send.xfer_data", "u_link.u_status_send.xfer_data"]
reason = "handshake data, held while the request is high and taken under the synchronized request"

# a metal-only ECO of release 4.0's routed layout: cells, places, clock tree,
# ports and pins stay, and the layers from Via4 up keep their wires
[frozen]
start = "$release/hatchetfish_jd.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_101_dff_0", "spare_92_dff_0"]
reason = "the two spare flip-flops join ctrl_clk leaves as the registers of IRQ_STATUS[1] and IRQ_ENABLE[1] (floorplan document, Metal ECO); no tree cell changes. The rerouted nets are held to Metal1 to Metal4, and three of them were wired on Metal4, so Metal1 to Metal4 and Via1 to Via3 change"

# goals of release 4.1 beside the locked limits

# a metal-only change: no cell is added, removed, resized or moved; the
# rerouted nets are recorded
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted_count"
value = "nets_rerouted"

# release 4.0's slack at 137 MHz (r44: setup 0.678772 ns, hold 0.048948 ns),
# rounded down: a loss comes from rerouted neighbours and is mended
[[goal]]
figure = "setup_slack_ns"
min = 0.678

[[goal]]
figure = "hold_slack_ns"
min = 0.048

# release 4.0's 64.57 mW on the sustained workload (r44) plus 0.1 mW
[[goal]]
figure = "power_mw"
max = 64.67

# release 4.0's 94,867 synthesized cells plus the bound of release 4.0,
# release 3.0's 93,101 (r38) plus 5%
[[goal]]
figure = "synth_cells"
max = 97756

# the worst field of releases 1.2 to 4.0 (bench_field_cycles, r26 to r44):
# the schedule does not move
[[goal]]
figure = "bench_field_cycles"
min = 23531
max = 23531

# energy of the worst field in uJ: power times the field's cycles at the
# period, recorded
[[goal]]
figure = "field_energy_uj"
value = "power_mw * bench_field_cycles * period_ns * 1e-6"

# the kit's extra DRC rules are left out, as at the release; make
# eco3-drc-extra runs them on the ECO's GDS by a sign-off run of its own
[decks]
extra_rules = false
