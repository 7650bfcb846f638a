include = "signoff/hatchetfish_jd.limits.toml"
design = "$eco/src/design.json"

# the release's routed stage and the ECO's folder, as make eco1-signoff
# passes them
[vars]
release = "build/flow/eco"
eco = "build/flow/eco1"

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
reason = "scan chains are stitched after the first global placement, and the ECO's new flip-flops are stitched into them"

[[retimed]]
registers = ["u_core.u_builder.*"]
reason = "synthesis joins the rows of the builder's tap arrays and read-index pipeline, so their bits carry other names than the RTL reader gives them; a register list given to synthesis names them alike but changes the layout's input; the ECO leaves the builder unchanged"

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

# the ECO against the release's routed layout; the new flip-flops and the
# copies of clock leaf buffers that drive them join the clock tree, and the
# patch removes the old cone cells that only fed changed registers
[frozen]
start = "$release/hatchetfish_jd.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the 64 flip-flops of the floor (u_regs.config_floor, u_regs.u_cfg_send.xfer_data[31:16], u_link.cfg_floor, u_core.u_field_ctrl.qam_floor) and eco1_CLK_buffer_1 to 4, copies of full clock leaf buffers, are added to the clock tree; the other names are the release's cells in the old cones of the changed registers, which the patch removes"
# printed by make eco1-except: 68 cells added to the clock tree, 190 removed
except = [
    "eco1_CLK_buffer_1",
    "eco1_CLK_buffer_2",
    "eco1_CLK_buffer_3",
    "eco1_CLK_buffer_4",
    "u_core.u_field_ctrl.qam_floor[0]$_DFFE_PP0P_",
    "u_core.u_field_ctrl.qam_floor[10]$_DFFE_PP0P_",
    "u_core.u_field_ctrl.qam_floor[11]$_DFFE_PP0P_",
    "u_core.u_field_ctrl.qam_floor[12]$_DFFE_PP0P_",
    "u_core.u_field_ctrl.qam_floor[13]$_DFFE_PP0P_",
    "u_core.u_field_ctrl.qam_floor[14]$_DFFE_PP0P_",
    "u_core.u_field_ctrl.qam_floor[15]$_DFFE_PP0P_",
    "u_core.u_field_ctrl.qam_floor[1]$_DFFE_PP0P_",
    "u_core.u_field_ctrl.qam_floor[2]$_DFFE_PP0P_",
    "u_core.u_field_ctrl.qam_floor[3]$_DFFE_PP0P_",
    "u_core.u_field_ctrl.qam_floor[4]$_DFFE_PP0P_",
    "u_core.u_field_ctrl.qam_floor[5]$_DFFE_PP0P_",
    "u_core.u_field_ctrl.qam_floor[6]$_DFFE_PP0P_",
    "u_core.u_field_ctrl.qam_floor[7]$_DFFE_PP0P_",
    "u_core.u_field_ctrl.qam_floor[8]$_DFFE_PP0P_",
    "u_core.u_field_ctrl.qam_floor[9]$_DFFE_PP0P_",
    "u_link.cfg_floor[0]$_DFFE_PP_",
    "u_link.cfg_floor[10]$_DFFE_PP_",
    "u_link.cfg_floor[11]$_DFFE_PP_",
    "u_link.cfg_floor[12]$_DFFE_PP_",
    "u_link.cfg_floor[13]$_DFFE_PP_",
    "u_link.cfg_floor[14]$_DFFE_PP_",
    "u_link.cfg_floor[15]$_DFFE_PP_",
    "u_link.cfg_floor[1]$_DFFE_PP_",
    "u_link.cfg_floor[2]$_DFFE_PP_",
    "u_link.cfg_floor[3]$_DFFE_PP_",
    "u_link.cfg_floor[4]$_DFFE_PP_",
    "u_link.cfg_floor[5]$_DFFE_PP_",
    "u_link.cfg_floor[6]$_DFFE_PP_",
    "u_link.cfg_floor[7]$_DFFE_PP_",
    "u_link.cfg_floor[8]$_DFFE_PP_",
    "u_link.cfg_floor[9]$_DFFE_PP_",
    "u_regs.config_floor[0]$_DFFE_PP0P_",
    "u_regs.config_floor[10]$_DFFE_PP0P_",
    "u_regs.config_floor[11]$_DFFE_PP0P_",
    "u_regs.config_floor[12]$_DFFE_PP0P_",
    "u_regs.config_floor[13]$_DFFE_PP0P_",
    "u_regs.config_floor[14]$_DFFE_PP0P_",
    "u_regs.config_floor[15]$_DFFE_PP0P_",
    "u_regs.config_floor[1]$_DFFE_PP0P_",
    "u_regs.config_floor[2]$_DFFE_PP0P_",
    "u_regs.config_floor[3]$_DFFE_PP1P_",
    "u_regs.config_floor[4]$_DFFE_PP0P_",
    "u_regs.config_floor[5]$_DFFE_PP1P_",
    "u_regs.config_floor[6]$_DFFE_PP0P_",
    "u_regs.config_floor[7]$_DFFE_PP1P_",
    "u_regs.config_floor[8]$_DFFE_PP0P_",
    "u_regs.config_floor[9]$_DFFE_PP0P_",
    "u_regs.u_cfg_send.xfer_data[16]$_DFFE_PP_",
    "u_regs.u_cfg_send.xfer_data[17]$_DFFE_PP_",
    "u_regs.u_cfg_send.xfer_data[18]$_DFFE_PP_",
    "u_regs.u_cfg_send.xfer_data[19]$_DFFE_PP_",
    "u_regs.u_cfg_send.xfer_data[20]$_DFFE_PP_",
    "u_regs.u_cfg_send.xfer_data[21]$_DFFE_PP_",
    "u_regs.u_cfg_send.xfer_data[22]$_DFFE_PP_",
    "u_regs.u_cfg_send.xfer_data[23]$_DFFE_PP_",
    "u_regs.u_cfg_send.xfer_data[24]$_DFFE_PP_",
    "u_regs.u_cfg_send.xfer_data[25]$_DFFE_PP_",
    "u_regs.u_cfg_send.xfer_data[26]$_DFFE_PP_",
    "u_regs.u_cfg_send.xfer_data[27]$_DFFE_PP_",
    "u_regs.u_cfg_send.xfer_data[28]$_DFFE_PP_",
    "u_regs.u_cfg_send.xfer_data[29]$_DFFE_PP_",
    "u_regs.u_cfg_send.xfer_data[30]$_DFFE_PP_",
    "u_regs.u_cfg_send.xfer_data[31]$_DFFE_PP_",
    "_096448_",
    "_097011_",
    "_097031_",
    "_097032_",
    "_097033_",
    "_097034_",
    "_097035_",
    "_097036_",
    "_097050_",
    "_097052_",
    "_097053_",
    "_097054_",
    "_097055_",
    "_097056_",
    "_097058_",
    "_097060_",
    "_097062_",
    "_097063_",
    "_097064_",
    "_097066_",
    "_097067_",
    "_097069_",
    "_097070_",
    "_097072_",
    "_097074_",
    "_097075_",
    "_097076_",
    "_097078_",
    "_111772_",
    "_111773_",
    "_111774_",
    "_111775_",
    "_111800_",
    "_112775_",
    "_122144_",
    "_122145_",
    "_122146_",
    "_122147_",
    "_122148_",
    "_122149_",
    "_122150_",
    "_122151_",
    "_122152_",
    "_122153_",
    "_122154_",
    "_122155_",
    "_122156_",
    "_122157_",
    "_122158_",
    "_122518_",
    "_122519_",
    "_122520_",
    "_122521_",
    "_122522_",
    "_122523_",
    "_137149_",
    "_137152_",
    "_149321_",
    "_163488_",
    "_163490_",
    "_163491_",
    "_163508_",
    "_163710_",
    "_163714_",
    "_163902_",
    "_163903_",
    "_172317_",
    "_172323_",
    "_172324_",
    "_172325_",
    "_172326_",
    "_172327_",
    "_172328_",
    "_172329_",
    "_172330_",
    "_172331_",
    "_172332_",
    "_172333_",
    "_172334_",
    "_172335_",
    "_172340_",
    "_172341_",
    "_172344_",
    "_172345_",
    "_172346_",
    "_172347_",
    "_172348_",
    "_172349_",
    "_172350_",
    "_172351_",
    "_172352_",
    "_172353_",
    "_172354_",
    "_172355_",
    "_172356_",
    "_172357_",
    "_172358_",
    "_172359_",
    "_172360_",
    "_172361_",
    "_172362_",
    "_172363_",
    "_172364_",
    "_172365_",
    "_172366_",
    "_172367_",
    "_172368_",
    "_172369_",
    "_172370_",
    "_172371_",
    "_172372_",
    "_172373_",
    "_172374_",
    "_172375_",
    "_172376_",
    "_172377_",
    "_172378_",
    "_172379_",
    "_172380_",
    "_172381_",
    "_172382_",
    "_172383_",
    "_172384_",
    "_172385_",
    "_172386_",
    "_172387_",
    "_172388_",
    "_172389_",
    "_172390_",
    "_172391_",
    "_172392_",
    "_172393_",
    "_172394_",
    "_172395_",
    "_172396_",
    "_172397_",
    "_172398_",
    "_172399_",
    "_172400_",
    "_172401_",
    "_172402_",
    "_172403_",
    "_172404_",
    "_172405_",
    "_172406_",
    "_172407_",
    "_172408_",
    "_172409_",
    "_172410_",
    "_172411_",
    "_172412_",
    "_172413_",
    "_172414_",
    "_172415_",
    "_172416_",
    "_172417_",
    "_172418_",
    "_172419_",
    "_172420_",
    "_172421_",
    "_172422_",
    "_172423_",
    "_172424_",
    "_172425_",
    "_172426_",
    "_172427_",
    "_172428_",
    "_172429_",
    "_178547_",
    "_178548_",
    "_178549_",
    "_178550_",
    "_178551_",
    "_182057_",
    "_182058_",
    "_182059_",
    "_182060_",
    "_182061_",
    "rebuffer18259",
    "rebuffer18261",
    "rebuffer18262",
    "rebuffer18275",
    "rebuffer18276",
    "rebuffer18277",
    "rebuffer18278",
    "rebuffer18279",
    "rebuffer22323",
    "rebuffer34133",
    "rebuffer34134",
    "rebuffer34135",
]

# no cell of the release moves or changes its size
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the patched cones and their buffers: 367 cone cells and 64 flip-flops, 16
# buffers of reg_wdata[31:16], which the release left unread, and at most 113
# buffers of repair and copies of clock and scan enable buffers (a quarter of
# the cones)
[[goal]]
figure = "cells_added"
max = 560

# the throughput of the release (bench_field_cycles 23531 in runs/signoff.csv)
[[goal]]
figure = "field_cycles_change"
value = "bench_field_cycles - 23531"
min = 0
max = 0

# the kit's extra DRC rules are left out, as at the release
[decks]
extra_rules = false
