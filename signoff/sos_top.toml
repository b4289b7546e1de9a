include = "signoff/sos_top.limits.toml"
design = "designs/sos_top.json"
# the die is near 10 mm2, so every tool gets three times its time-out
patience = 3

[files]
synth = "build/sos_top/synth/synth.v"
def = "build/sos_top/results/ihp-sg13g2/sos_top/base/6_final.def"
gds = "build/sos_top/results/ihp-sg13g2/sos_top/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "sos_part"
lef = "build/sos_part/views/sos_part.lef"
gds = "build/sos_part/views/sos_part.gds"
report = "build/signoff/sos_part/report.json"
lib = { slow = "build/sos_part/views/sos_part_slow.lib", typical = "build/sos_part/views/sos_part_typ.lib", fast = "build/sos_part/views/sos_part_fast.lib" }

# drivers and loads of the pins that the locked budgets leave out
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15

# scan pins in functional mode and the functional interfaces in shift keep
# the budgets of their other mode, where the period allows
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "load_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# score map read data pins, held to the SDC's design limit
[[timing.macro_pin]]
name = ["u_num_map.u_macro/A_DOUT*", "u_den_map.u_macro/A_DOUT*"]
reason = "The SRAM Liberty states the read data load limit as 6.4e-14 in picofarads, which no wire can meet. The score maps' read data nets carry at most 6.5 fF at the slow corner on the routed, extracted top (run elec-1), against the 64 fF that is meant."

# inputs that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "The register port takes byte addresses of 32-bit registers, and the interface ignores address bits 1:0."

[[allow]]
what = "unread_input"
names = ["cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "No register is wider than 18 bits, so write data bits 31:18 reach no register."

[[allow]]
what = "unread_input"
names = ["desc_data[5]", "desc_data[6]", "desc_data[7]", "desc_data[8]", "desc_data[9]", "desc_data[10]", "desc_data[11]", "desc_data[12]", "desc_data[13]", "desc_data[14]", "desc_data[15]"]
reason = "Descriptor bits 15:5 are not used by the interface's descriptor format."

[[mode]]
name = "func"
sdc = ["constraints/sos_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sos_top_shift.sdc"]

# test mode passes both reset pins straight to every flop during scan
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "reg_rst_n"]
reason = "in scan shift the tester drives both reset pins, which test_mode takes past the synchronizers to every flop"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
to = ["u_reset_sync.stage", "u_regs.u_port_reset.stage", "u_regs.u_request_reset.stage"]
reason = "both reset pins reach the two stages of three synchronizers alone: the core reset's in clk, and in reg_clk the port reset's and the request reset's, which either pin asserts"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_level", "u_regs.done_level"]
reason = "the register port's request level into clk and its done level into reg_clk, each through a two-stage sos_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_write", "u_regs.held_addr", "u_regs.held_wdata", "u_regs.read_hold"]
reason = "the request's address and write data, and the read data, are held steady while the synchronized request or done level enables their capture"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# The main rules run in full, in the release run too. The extra rules are
# left out, as at a release of a design of over 10,000 cells, since on this die
# they alone take most of an hour. The whole deck with the extra rules ran once
# (make drc-full-top) on the top of commit 49c4c95 and found no marker.
[decks]
extra_rules = false
