Port budgets of the channel partition
=====================================

Every top-facing port of ``tfb_channel`` is registered at its pin inside the
partition and driven from, or captured in, a register of the top. Each
boundary path is therefore one wire between two registers, and it must fit in
one ``clk_core`` cycle at the slow corner (1.08 V, 125 C) with 5% derates:
8.333 ns less 0.25 ns of setup uncertainty leaves 8.083 ns. A budget splits
that cycle into the part outside the partition (the input or output delay in
``constraints/tfb_channel.sdc``) and the part inside it. All delays count from
the mean clock arrival at the registers of the level that is timed.

The same constraint set holds in all four placed contexts, so the first
budgets are derived for the outer instances ``u_chan0`` and ``u_chan3``, whose
registers lie 1.5 to 2.1 mm from the top's registers.

Derivation
----------

We take the outer instance's route as 2.1 mm on TopMetal2 with two
``sg13g2_buf_8`` repeaters, and the figures below from the kit's slow
Liberty and technology LEF, with the 5% derate.

* TopMetal2 at its 2 um width has 7.3 ohm per mm. With neighbours at the
  minimum spacing a segment of 1 mm carries about 0.21 pF, so the wire's own
  RC stays under 5 ps and the repeaters set the delay.
* The top's launch register (``sg13g2_dfrbpq_2``) gives 0.31 ns from clock to
  output, and each repeater into 1 mm of wire 0.26 to 0.31 ns.
* The capture register needs 0.26 ns of setup as a plain flop and up to
  0.41 ns as a scan flop.
* A port register may sit up to 0.3 ns from the mean clock arrival of its
  level, which the sign-off clock check allows, and we count that on each side.
* About 300 signals cross ``u_chan1`` against about 220 free TopMetal2
  tracks, so part of the buses detour through a corridor: up to 0.5 mm and
  one repeater more, about 0.4 ns.
* A partition output is buffered for a 15 fF load, and driving the first
  wire segment of the top instead costs it about 0.3 ns more.

With these, an input path from the top needs at most 2.1 ns outside the
partition (launch 0.31, repeaters 0.57, detour 0.4, vias and pin descent 0.1,
skew 0.3, with a further 0.4 ns of margin for the top's own placement) and
0.9 ns inside (port buffer 0.2, pin wire, scan flop setup 0.41, skew 0.3). An
output path needs 1.3 ns inside (clock to output, port buffer, wire to the
pin, skew) and 2.3 ns outside (pin driver into the real load 0.3, repeaters
and detour 1.0, vias 0.1, setup 0.26, skew 0.3, with the same margin). Of the
8.083 ns, 4.5 to 5 ns are spare. We give the outside 5.0 ns and the inside
3.08 ns, because only the top's share changes from one instance to another,
and the inner instances need far less of it. The partition then keeps its pin
registers within a few hundred microns of their pins without being pressed.

The ADC and DAC ports connect straight to the core's own ports across the
40 um corridor. Their budgets are the top's (3.3 ns and 3.75 ns) plus 0.3 ns
for the top's port buffer and the corridor wire.

Hold is checked at the fast corner. An input may change as soon as the mean
clock edge, since the top's clock-to-output and any wire only add delay, so
its minimum delay is 0. An output must stay 0.1 ns after the edge, which
covers the hold time of the top's capture register. The partition's fastest
clock-to-output at the fast corner is 0.17 ns, before its clock tree.

The raw reset ``rst_core_n`` is asynchronous and has no clocked budget. Its
paths are bounded instead: 2.0 ns inside the partition to the two stages of
its reset synchronizer and 6.0 ns at the top, so that the whole strip stays
within 8 ns. In shift mode, where ``test_mode`` bypasses the synchronizers and
the reset reaches every register, the bounds are 10 ns inside and 20 ns at the
top, well inside the 40 ns shift period.

Budget table
------------

Budgets are in ns as maximum and minimum delay outside the partition, the
same in functional and shift mode. The flat figures give, for each instance,
the worst delay outside the partition that flat timing measures with
extracted parasitics, and the revised budget follows from the worst instance.
The flat figures come from the first flat timing run
(``make check-flat-timing``) on the routed partition and the routed top of
the session's sign-off databases, slow corner, functional mode, with
extracted parasitics. Flat setup slack was +0.177 ns and hold +0.048 ns, so
every instance met timing with the first budgets, although the outer
instances' ADC, DAC, register-request and scan-input figures exceed them.

The revised budget is the worst instance's figure plus 0.3 ns, rounded up
to 0.05 ns. The partition was re-closed with it (run record of the
partition's re-close), and both levels signed off again before flat timing
ran a second time.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - First budget
     - Flat ``u_chan0``
     - Flat ``u_chan1``
     - Flat ``u_chan2``
     - Flat ``u_chan3``
     - Revised budget
   * - ``adc_data[13:0]``, ``adc_valid``, ``adc_turn``, ``adc_phase``
     - in
     - north
     - 3.6 / 0.0
     - 4.852
     - 3.937
     - 4.006
     - 4.918
     - 5.25
   * - ``dac_kick[15:0]``, ``dac_valid``, ``dac_phase``
     - out
     - south
     - 4.05 / 0.0
     - 4.497
     - 4.539
     - 4.536
     - 4.504
     - 4.85
   * - ``cfg_valid``
     - in
     - east
     - 5.0 / 0.0
     - 1.249
     - 0.920
     - 1.159
     - 1.136
     - 1.55
   * - ``cfg_gain[13:0]``, ``cfg_excite``, ``cfg_witness``
     - in
     - east
     - 5.0 / 0.0
     - 3.464
     - 2.535
     - 1.857
     - 3.228
     - 3.8
   * - ``bunch_valid``, ``bunch_turn``, ``bunch_slot[9:0]``
     - out
     - east
     - 5.0 / -0.1
     - 0.990
     - 0.268
     - 0.273
     - 1.002
     - 1.35
   * - ``wph_valid``, ``wph_turn``, ``wph_i[15:0]``, ``wph_q[15:0]``
     - out
     - east
     - 5.0 / -0.1
     - 1.397
     - 0.540
     - 0.588
     - 1.262
     - 1.7
   * - ``osc_load``, ``osc_freq[23:0]``
     - in
     - east
     - 5.0 / 0.0
     - 2.059
     - 1.235
     - 1.315
     - 1.687
     - 2.4
   * - ``reg_sel``, ``reg_wr``, ``reg_rd``, ``reg_addr[7:0]``, ``reg_wdata[15:0]``
     - in
     - east
     - 5.0 / 0.0
     - 4.969
     - 3.038
     - 4.617
     - 5.250
     - 5.55
   * - ``reg_ack``, ``reg_rdata[15:0]``
     - out
     - east
     - 5.0 / -0.1
     - 1.014
     - 0.242
     - 0.236
     - 0.963
     - 1.35
   * - ``chan_ready``
     - out
     - east
     - 5.0 / -0.1
     - 0.787
     - 0.330
     - 0.361
     - 1.150
     - 1.45
   * - ``chan_id[1:0]``
     - in
     - east
     - 5.0 / 0.0
     -
     -
     -
     -
     -
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``
     - in
     - east
     - 5.0 / 0.0
     - 4.699
     - 4.408
     - 5.147
     - 5.933
     - 6.25
   * - ``scan_out[3:0]``
     - out
     - east
     - 5.0 / -0.1
     - 3.608
     - 4.915
     - 4.996
     - 4.300
     - 5.3
   * - ``rst_core_n``
     - in
     - east
     - bound 2.0 (shift 10.0)
     -
     -
     -
     -
     -
   * - ``clk_core``
     - in
     - east
     - clock
     -
     -
     -
     -
     -

Second flat run
---------------

The second flat timing run (``make check-flat-timing``) read both levels'
sign-off netlists and extracted parasitics after the re-close, at the slow
and fast corners in both modes. Setup slack was +0.374 ns (slow, functional)
and hold slack +0.060 ns (fast, functional), so every instance meets timing
at both corners. The figures below are the worst delay outside the
partition at the slow corner in functional mode.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Revised budget
     - ``u_chan0``
     - ``u_chan1``
     - ``u_chan2``
     - ``u_chan3``
     - Within budget
   * - ``adc_*``
     - in
     - 5.25
     - 4.334
     - 3.774
     - 3.751
     - 4.513
     - yes
   * - ``dac_*``
     - out
     - 4.85
     - 4.542
     - 4.497
     - 4.496
     - 4.471
     - yes
   * - ``cfg_valid``
     - in
     - 1.55
     - 1.717
     - 1.057
     - 1.176
     - 1.190
     - no, ``u_chan0`` 0.167 over
   * - ``cfg_gain[13:0]``, ``cfg_excite``, ``cfg_witness``
     - in
     - 3.8
     - 4.330
     - 2.591
     - 1.676
     - 3.420
     - no, ``u_chan0`` 0.530 over
   * - ``bunch_*``
     - out
     - 1.35
     - 1.182
     - 0.219
     - 0.219
     - 0.788
     - yes
   * - ``wph_*``
     - out
     - 1.7
     - 1.390
     - 0.311
     - 0.291
     - 1.314
     - yes
   * - ``osc_*``
     - in
     - 2.4
     - 1.964
     - 1.125
     - 1.310
     - 1.640
     - yes
   * - ``reg_sel``, ``reg_wr``, ``reg_rd``, ``reg_addr``, ``reg_wdata``
     - in
     - 5.55
     - 4.458
     - 2.400
     - 2.894
     - 5.124
     - yes
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1.35
     - 0.925
     - 0.246
     - 0.240
     - 0.768
     - yes
   * - ``chan_ready``
     - out
     - 1.45
     - 1.039
     - 0.248
     - 0.177
     - 0.886
     - yes
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``
     - in
     - 6.25
     - 4.702
     - 4.972
     - 4.770
     - 5.446
     - yes
   * - ``scan_out[3:0]``
     - out
     - 5.3
     - 2.439
     - 3.797
     - 4.478
     - 4.154
     - yes

Two groups of ``u_chan0`` are over their revised budgets: ``cfg_valid`` by
0.167 ns and the configuration entry by 0.530 ns, against 1.249 and
3.464 ns in the first flat run. The top was placed and routed again on the
new views, and nothing at the top holds its share to the partition's budget,
since the top times the partition by its views alone. The partition's own
paths behind these pins are short, so flat timing still passes. The requirements allow one
revision, and the budgets stay as revised. A chip that reuses the partition
in another placement should hold its top to these budgets.

Every input is driven by an ``sg13g2_buf_2`` and every output loaded with
15 fF, at both levels. The top's timing views of the partition are written
without the driving cell, so that the top counts its own drivers only once.

Each port of the partition has its buffer next to its pin, and each output's
is an ``sg13g2_buf_4``. With the first budgets, placement had left the
output buffers beside their registers, up to 700 um inside, so that the
outer instances' ``wph_i`` pins saw up to 365 fF of wire against the 300 fF
that an ``sg13g2_buf_1`` allows. The partition's own wire to the pin is now
buffered inside it, and the pin driver takes up to 1.2 pF.
