include = "signoff/tfb_core.limits.toml"
design = "design.json"

[files]
synth = "build/tfb_core/synth/tfb_core.v"
def = "build/tfb_core/final/tfb_core.def"
gds = "build/tfb_core/final/tfb_core.gds"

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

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
