include = "signoff/tfb_channel.limits.toml"
design = "designs/tfb_channel.json"

[files]
synth = "build/tfb_channel/synth/tfb_channel.v"
def = "build/tfb_channel/final/tfb_channel.def"
gds = "build/tfb_channel/final/tfb_channel.gds"

[[mode]]
name = "func"
sdc = ["constraints/tfb_channel.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tfb_channel_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The bench is the top's, which holds the configuration memories
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "raw core reset, released through the partition's own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer so that scan controls the reset directly"

# Partition budgets, derived for the outer instance in doc/budgets.rst
[[timing.port]]
name = "adc_*"
input_ns = [0.0, 3.6]

[[timing.port]]
name = "dac_*"
output_ns = [0.0, 4.05]

[[timing.port]]
name = "*"
input_ns = [0.0, 5.0]
output_ns = [-0.1, 5.0]
driver = "sg13g2_buf_2"
load_ff = 15
