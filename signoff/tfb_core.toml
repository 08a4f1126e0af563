include = "signoff/tfb_core.limits.toml"
design = "design.json"

[files]
synth = "build/tfb_core/synth/tfb_core.v"
def = "build/tfb_core/final/tfb_core.def"
gds = "build/tfb_core/final/tfb_core.gds"

# A release run of a design this size leaves the extra rules out by itself,
# and in whole runs beside the other decks they were killed by the memory
# limit in both runs that tried. The partition's own sign-off runs them on
# its GDS, and a drc run alone on one core (make top-extra-drc) runs them on
# the top's layout.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/tfb_core.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tfb_core_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "tfb_channel"
lef = "build/tfb_channel/views/tfb_channel.lef"
gds = "build/tfb_channel/final/tfb_channel.gds"
lib = { slow = "build/tfb_channel/views/tfb_channel_slow.lib", typical = "build/tfb_channel/views/tfb_channel_typ.lib", fast = "build/tfb_channel/views/tfb_channel_fast.lib" }

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite NONSEQ and SEQ transfers are served alike; htrans[1] alone tells a transfer from IDLE and BUSY"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_chan0.rst_core_n", "u_chan1.rst_core_n", "u_chan2.rst_core_n", "u_chan3.rst_core_n"]
modes = ["func"]
reason = "each partition takes the raw core reset into its own two-stage synchronizer, which the partition's sign-off judges as a reset crossing"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req", "u_bridge.ack", "u_bridge.core_ready"]
reason = "four-phase request and acknowledge between the bus and the core, and the core-ready level, each through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_write", "u_ahb.req_wdata", "u_ahb.req_addr"]
to = ["u_bridge.cmd_write", "u_bridge.cmd_wdata", "u_bridge.cmd_addr"]
reason = "request direction, address and data are held while the request is open and are taken only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.ack_rdata"]
to = ["u_ahb.hrdata"]
reason = "read data is held while the acknowledge is high and is taken only after the synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "raw core reset, released through two-stage synchronizers in the top and in each channel"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that scan controls the reset directly"

# The bus reset is timed with the AHB-Lite inputs
[[timing.port]]
name = "rst_fabric_n"
input_ns = [0.0, 11.0]

# Test ports in functional mode, where case analysis holds the chains still
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Shift mode at 40 ns keeps the functional budgets of the data ports
[[timing.port]]
name = "adc*"
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "dac*"
modes = ["shift"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# The zero-start run of test=resets left the twelve-run list for
# test=kick_limit. Its random-start twin stays there and runs the same
# checks, and this run keeps the zero start judged as well. test=offsets
# left the list for test=strobe_late, so that a run that counts at a
# release sets STROBE_LATE under traffic; offsets covers no line or branch
# that the other runs leave, and still runs here.
[[extra_bench]]
top = "tfb_core_tb"
files = [
  "tb/tfb_model_pkg.sv",
  "tb/tfb_core_tb.sv",
]
plusargs = ["+test=resets", "+test=offsets"]
