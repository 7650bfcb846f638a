include = "signoff/hatchetfish_jd.limits.toml"
design = "$eco/src/design.json"

# the release's routed stage and the ECO's folder, as make eco2-signoff
# passes them
[vars]
release = "build/flow/eco"
eco = "build/flow/eco2"

[files]
synth = "$eco/synth/hatchetfish_jd.v"
def = "$eco/layout/hatchetfish_jd.def"
gds = "$eco/layout/hatchetfish_jd.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
reason = "scan chains are stitched after the first global placement; the ECO moves the clock gates' test pins onto scan_en, which the patched RTL gives them too"

[[retimed]]
registers = ["u_core.u_builder.*"]
reason = "synthesis joins the rows of the builder's tap arrays and read-index pipeline, so their bits carry other names than the RTL reader gives them; a register list given to synthesis names them alike but changes the layout's input, so the entry stays until the next layout; the ECO leaves the builder unchanged, and make eco2-signoff proves the routed netlist equal to the patched RTL with the flow's own equivalence check"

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

# a metal-only ECO of release 2.0's routed layout: cells, places, clock tree,
# ports and pins stay, and the layers above Metal3 keep their wires
[frozen]
start = "$release/hatchetfish_jd.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the rerouted nets are held to Metal1 to Metal3 and every other net is held as drawn, so the ECO changes the masks of Metal1 to Metal3, Via1 and Via2 alone"

# goals of release 2.1 beside the locked limits

# a metal-only change: no cell is added, removed, resized or moved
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

# release 2.0's slack: setup as r29 recorded it in runs/signoff.csv
# (0.17095 ns, reported as +0.171), hold as reported (+0.089 ns; r29 recorded
# 0.089019); the test pins are constant in both modes, so a loss would come
# from rerouted neighbours
[[goal]]
figure = "setup_slack_ns"
min = 0.17095

[[goal]]
figure = "hold_slack_ns"
min = 0.089

# release 2.0's 63.68 mW on the sustained workload (r29)
[[goal]]
figure = "power_mw"
max = 63.70

# the worst field of release 2.0 (bench_field_cycles, r29)
[[goal]]
figure = "bench_field_cycles"
min = 23531
max = 23531

# the kit's extra DRC rules are left out, as at the release; make
# eco2-drc-extra runs them on the ECO's GDS by a sign-off run of its own
[decks]
extra_rules = false
