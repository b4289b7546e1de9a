include = "signoff/sos_part.limits.toml"
design = "designs/sos_part.json"

[files]
synth = "build/sos_part/synth/synth.v"
def = "build/sos_part/results/ihp-sg13g2/sos_part/base/6_final.def"
gds = "build/sos_part/results/ihp-sg13g2/sos_part/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# port budgets of the partition: its row ports split the core period with the
# registers of the bands, its load pins leave the top the wire from the band's
# load slices, and its scan pins carry the block's budget plus the top's wire
# to the partition
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15
against = "mean"

[[timing.port]]
name = "part_id*"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ld_*"
input_ns = [0.0, 6.3]

[[timing.port]]
name = "cmd_*"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "psum_*"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# SRAM read data pins, held to the SDC's design limit
[[timing.macro_pin]]
name = ["u_lane*.u_bank.u_ram_*.u_macro/A_DOUT*"]
reason = "The SRAM Liberty states the read data load limit as 6.4e-14 in picofarads, which no wire can meet. The read data nets carry about 10 fF against the 64 fF that is meant."

[[mode]]
name = "func"
sdc = ["constraints/sos_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sos_part_shift.sdc"]

# test mode passes the reset pin straight to every flop during scan
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "in scan shift the tester drives the reset pin, which test_mode takes past the synchronizer to every flop"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage"]
reason = "the top's core reset reaches the two stages of the partition's own synchronizer alone, which asserts it asynchronously and releases it on clk"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the four chains are stitched after the first global placement"

# the partition on its own ports: command spacing and data lines between
# transfers that the top never produces, a reset with commands in flight, and
# a run in test_mode, where rst_n passes the synchronizer
[[extra_bench]]
top = "sos_part_tb"
files = ["tb/sos_part_tb.sv"]
plusargs = ["+seed=1", "+seed=2 +test_mode=1"]

# DRC runs the kit's main and extra rules in every plain whole run of this
# level; a release run leaves the extra rules out, as the sign-off command
# does at a release of over 10,000 cells. The density rules are left out,
# since the block carries no metal fill
