include = "signoff/hatchetfish_jd.limits.toml"
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/hatchetfish_jd.v"
def = "$flow/eco/hatchetfish_jd.def"
gds = "$flow/eco/hatchetfish_jd.gds"

# the 137 MHz block of the specification, on release 4.0's layout, which is
# closed at the 150 MHz grade (signoff/hatchetfish_jd_150.toml)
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
reason = "synthesis numbers the rows of the builder's tap arrays and partial sums apart from the RTL reader, so the rtl check finds no partner for the first tap row and the last partial sums, and the next tap row then differs (r12, r56); a part of an array listed alone leaves the rest of it without a partner (r56), so each array is listed whole; make signoff proves the routed netlist equal to the RTL with the flow's own equivalence check"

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

# goals of release 4.0 at 137 MHz beside the locked limits

# setup: no margin given away against release 3.0 (0.22296 ns, r38), in
# either mode
[[goal]]
figure = "setup_slack_ns"
min = 0.22296

# hold met after the uncertainty that the limits give, in either mode
[[goal]]
figure = "hold_slack_ns"
min = 0.0

# power on the sustained workload: release 3.0's 63.26 mW (r38) plus 4% for
# the sizing that the faster layout takes
[[goal]]
figure = "power_mw"
max = 65.8

# release 3.0's 93,101 synthesized cells (r38) plus 5%
[[goal]]
figure = "synth_cells"
max = 97756

# the worst field of releases 1.2 to 3.0 (bench_field_cycles, r26 to r38):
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

# the kit's extra DRC rules are left out, as at a release of this size; they
# run once on the closed layout by a sign-off run of its own (runs/)
[decks]
extra_rules = false
