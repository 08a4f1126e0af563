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

# Partition budgets: the revised budgets of the budget table in the port
# budgets of the channel partition. The first entry that names a port binds,
# and the last entry holds the least budgets for the rest.
[[timing.port]]
name = "adc_*"
input_ns = [0.0, 5.25]

[[timing.port]]
name = "dac_*"
output_ns = [0.0, 4.85]

[[timing.port]]
name = "cfg_gain*"
input_ns = [0.0, 3.8]

[[timing.port]]
name = "cfg_excite"
input_ns = [0.0, 3.8]

[[timing.port]]
name = "cfg_witness"
input_ns = [0.0, 3.8]

[[timing.port]]
name = "osc_*"
input_ns = [0.0, 2.4]

[[timing.port]]
name = "reg_*"
input_ns = [0.0, 5.55]

[[timing.port]]
name = "chan_id*"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "wph_*"
output_ns = [-0.1, 1.7]

[[timing.port]]
name = "chan_ready"
output_ns = [-0.1, 1.45]

# In shift mode the core's scan ports give the tester 8 ns, so the scan
# pins' budgets are 6 ns larger there.
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 12.25]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 12.25]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 12.25]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.1, 11.3]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 6.25]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 6.25]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 6.25]

[[timing.port]]
name = "scan_out*"
output_ns = [-0.1, 5.3]

[[timing.port]]
name = "*"
input_ns = [0.0, 1.55]
output_ns = [-0.1, 1.35]
driver = "sg13g2_buf_2"
load_ff = 15

# The partition testbench drives the register bus as fast as the
# partition's ports allow, which the top never does
[[extra_bench]]
top = "tfb_channel_tb"
files = ["tb/tfb_model_pkg.sv", "tb/tfb_channel_tb.sv"]
plusargs = ["+seed=1"]

# The zero-start run of test=resets left the twelve-run list for
# test=kick_limit. Its random-start twin stays there and runs the same
# checks, and this run keeps the zero start judged as well. test=offsets
# left the list for test=strobe_late, so that a run that counts at a
# release sets STROBE_LATE under traffic; offsets covers no line or branch
# that the other runs leave, and still runs here.
[[extra_bench]]
top = "tfb_core_tb"
files = [
  "rtl/common/tfb_reset_sync_async.sv",
  "rtl/common/tfb_sram_512x32.sv",
  "rtl/top/core_ahb_slave.sv",
  "rtl/top/core_cfg_mem.sv",
  "rtl/top/core_clear.sv",
  "rtl/top/core_reg_bridge.sv",
  "rtl/top/core_serial_multiply.sv",
  "rtl/top/core_track_engine.sv",
  "rtl/top/core_track_regs.sv",
  "rtl/top/core_tune_log.sv",
  "rtl/top/core_witness_sum.sv",
  "rtl/top/tfb_core.sv",
  "tb/tfb_model_pkg.sv",
  "tb/tfb_core_tb.sv",
]
plusargs = ["+test=resets", "+test=offsets"]
