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
