# PORT BUDGETS OF THE CHANNEL PARTITION
# Revised budgets of the budget table (Port budgets of the channel
# partition, section Budget table), in ns outside the partition, counted
# from the mean clock arrival at the partition's registers. The partition's
# SDCs give them as port delays, and the top's SDCs hold each instance's
# pins to them.
#   group       direction  max    min   ports
set tfb_channel_budgets {
  adc         in          5.25   0.0   {adc_data[*] adc_valid adc_turn adc_phase}
  dac         out         4.85   0.0   {dac_kick[*] dac_valid dac_phase}
  cfg_valid   in          1.55   0.0   {cfg_valid}
  cfg_bus     in          3.8    0.0   {cfg_gain[*] cfg_excite cfg_witness}
  bunch       out         1.35  -0.1   {bunch_valid bunch_turn bunch_slot[*]}
  wph         out         1.7   -0.1   {wph_valid wph_turn wph_i[*] wph_q[*]}
  osc         in          2.4    0.0   {osc_load osc_freq[*]}
  reg_in      in          5.55   0.0   {reg_sel reg_wr reg_rd reg_addr[*] reg_wdata[*]}
  reg_out     out         1.35  -0.1   {reg_ack reg_rdata[*]}
  chan_ready  out         1.45  -0.1   {chan_ready}
  chan_id     in          5.0    0.0   {chan_id[*]}
  test_in     in          6.25   0.0   {scan_en test_mode scan_in[*]}
  scan_out    out         5.3   -0.1   {scan_out[*]}
}

# SHIFT MODE
# The core's scan ports give the tester a fifth of the 40 ns shift period
# (8 ns) against 2 ns in functional mode, so the scan pins take 6 ns more in
# shift mode. Every other group keeps its budget.
#   group       max    min
set tfb_channel_shift_budgets {
  test_in     {12.25  0.0}
  scan_out    {11.3  -0.1}
}

# RAW RESET BOUNDS
# rst_core_n has no clocked budget. Its paths are bounded by mode, inside
# the partition up to its reset synchronizer, and at the top from the
# core's port to every partition pin.
set tfb_channel_reset_inside {func 2.0 shift 10.0}
set tfb_channel_reset_top {func 6.0 shift 20.0}
