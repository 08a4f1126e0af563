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
same in functional and shift mode except for the scan pins (see Shift
mode). The flat figures give, for each instance,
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

Shift mode
----------

In shift mode the core's scan ports give the tester a fifth of the 40 ns
shift period (8 ns), against 2 ns in functional mode. The scan pins'
budgets are therefore 6 ns larger in shift mode, 12.25 ns for
``scan_en``, ``test_mode`` and ``scan_in`` and 11.3 ns for ``scan_out``.
Every other group has the same budget in both modes. The partition's shift
paths still have more than 20 ns of the period inside it.

Holding the budgets at the top
------------------------------

The budgets live in one file, ``constraints/tfb_channel_budgets.tcl``,
which the partition's SDCs read as port delays and the top's SDCs read as
bounds on each instance's pins. ``make check-budget-sources`` holds the
partition's sign-off configuration to the same figures.

The top times a partition by its timing view, whose check at an input pin
already holds the partition's own delay from the pin to its register, and
whose clock-to-output arc holds its delay to an output pin. A bound on the
top's share alone therefore has to add the partition's share of the cycle
back. After each routed layout, the partition's views step times the
partition with its own SDCs, one mode and one corner per session, and
writes for each pin the cycle less its budget and its slack, which is the
time that the partition takes behind the pin. The top's SDCs then bound
every path through a pin of each instance:

- to the pin's maximum budget plus the partition's late share (slow
  corner), by ``set_max_delay``;
- to the pin's minimum budget plus the partition's early share (fast
  corner), by ``set_min_delay``.

A path that meets the bound keeps the top within the budget whatever the
partition does with its own part of the cycle. Paths from the ``dac`` and
``scan_out`` pins end at the core's own ports, where a path delay drops the
latency of the port's reference pin. Those bounds count from the
partition's clock pin without latencies instead, as budget plus the
partition's clock-to-output time, so they take the top's clock as balanced
with the partition's. The flat check measures the real offset. The sign-off
command notes that the core's ADC, DAC and scan ports are then timed by the
bounds alone. Each bound includes the port's own delay, which the
requirements fix.

With the bounds in place, the top's first route missed by 0.036 ns on
``u_chan0/cfg_valid``, where one scan flop drove 372 fF of wire at 1.18 ns
of slew (run record of the budget closure). Every wire from the top into an
outer partition now starts at an ``sg13g2_buf_8`` at the top region's edge,
kept from resizing, as the outer partitions' outputs end at a repeater
there.

Flat run with the revised budgets
---------------------------------

The second flat timing run put ``u_chan0``'s ``cfg_valid`` at 1.717 ns and
its configuration entry at 4.330 ns, 0.167 ns and 0.530 ns over their
revised budgets, because the top had been placed and routed again with
nothing to hold its share. The figures below come from the flat run after
the top was re-closed against the bounds above, on both levels' sign-off
netlists with extracted parasitics (``make check-flat-timing``, run record
of the budget closure). Maximum figures are at the slow corner in
functional mode, and the minimum column gives the least figure of the four
instances at the fast corner. The check compares every figure with its
budget at both corners in both modes, and none is beyond it. Flat setup
slack was +0.237 ns (slow, functional) and hold slack +0.044 ns (fast,
functional).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Revised budget
     - ``u_chan0``
     - ``u_chan1``
     - ``u_chan2``
     - ``u_chan3``
     - Least minimum
   * - ``adc_*``
     - in
     - 5.25
     - 4.901
     - 4.374
     - 4.323
     - 4.847
     - 0.228
   * - ``dac_*``
     - out
     - 4.85
     - 4.570
     - 4.527
     - 4.512
     - 4.574
     - 0.284
   * - ``cfg_valid``
     - in
     - 1.55
     - 1.189
     - 0.883
     - 0.937
     - 1.306
     - 0.172
   * - ``cfg_gain[13:0]``, ``cfg_excite``, ``cfg_witness``
     - in
     - 3.8
     - 3.121
     - 2.284
     - 1.720
     - 2.623
     - 0.206
   * - ``bunch_*``
     - out
     - 1.35
     - 0.936
     - 0.362
     - 0.286
     - 0.749
     - 0.076
   * - ``wph_*``
     - out
     - 1.7
     - 1.118
     - 0.371
     - 0.341
     - 0.980
     - 0.069
   * - ``osc_*``
     - in
     - 2.4
     - 1.893
     - 1.477
     - 1.231
     - 1.729
     - 0.114
   * - ``reg_sel``, ``reg_wr``, ``reg_rd``, ``reg_addr``, ``reg_wdata``
     - in
     - 5.55
     - 4.684
     - 2.427
     - 2.432
     - 4.077
     - 0.139
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1.35
     - 0.808
     - 0.274
     - 0.322
     - 0.876
     - 0.068
   * - ``chan_ready``
     - out
     - 1.45
     - 0.806
     - 0.262
     - 0.309
     - 0.720
     - 0.068
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``
     - in
     - 6.25
     - 4.313
     - 4.177
     - 4.710
     - 5.316
     - 0.358
   * - ``scan_out[3:0]``
     - out
     - 5.3
     - 2.521
     - 3.314
     - 3.644
     - 4.067
     - 0.112
   * - ``rst_core_n``
     - bound
     - 6
     - 2.312
     - 3.957
     - 4.828
     - 5.051
     - -

In shift mode the scan groups read 6 ns more, 11.312 ns at most against
12.25 and 10.067 ns against 11.3, and every other group as in functional
mode. ``chan_id`` is tied at the top and has no path.

Every input is driven by an ``sg13g2_buf_2`` and every output loaded with
15 fF, at both levels. The top's timing views of the partition are written
without the driving cell, so that the top counts its own drivers only once.

Each port of the partition has its buffer next to its pin, and each output's
is an ``sg13g2_buf_4``. With the first budgets, placement had left the
output buffers beside their registers, up to 700 um inside, so that the
outer instances' ``wph_i`` pins saw up to 365 fF of wire against the 300 fF
that an ``sg13g2_buf_1`` allows. The partition's own wire to the pin is now
buffered inside it, and the pin driver takes up to 1.2 pF.

Flat run of release 2.2
-----------------------

Release 2.2 is laid out anew at both levels with the same budgets. Its
flat run (``make check-flat-timing`` on both levels' sign-off netlists with
extracted parasitics, run record of release 2.2) gives the figures below,
in the same form as above, and none is beyond its budget. Flat setup slack
is +0.241 ns (slow, functional) and hold slack +0.094 ns (fast,
functional), and the least margin to a budget is 0.114 ns (a ``reg_*``
input's hold at ``u_chan2``).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Revised budget
     - ``u_chan0``
     - ``u_chan1``
     - ``u_chan2``
     - ``u_chan3``
     - Least minimum
   * - ``adc_*``
     - in
     - 5.25
     - 4.995
     - 4.267
     - 4.265
     - 4.906
     - 0.234
   * - ``dac_*``
     - out
     - 4.85
     - 4.406
     - 4.481
     - 4.486
     - 4.436
     - 0.225
   * - ``cfg_valid``
     - in
     - 1.55
     - 1.170
     - 0.876
     - 0.930
     - 1.199
     - 0.186
   * - ``cfg_gain[13:0]``, ``cfg_excite``, ``cfg_witness``
     - in
     - 3.8
     - 3.226
     - 2.574
     - 2.193
     - 2.588
     - 0.194
   * - ``bunch_*``
     - out
     - 1.35
     - 0.867
     - 0.335
     - 0.309
     - 0.768
     - 0.103
   * - ``wph_*``
     - out
     - 1.7
     - 1.096
     - 0.356
     - 0.292
     - 0.941
     - 0.080
   * - ``osc_*``
     - in
     - 2.4
     - 1.804
     - 1.384
     - 1.341
     - 1.766
     - 0.131
   * - ``reg_sel``, ``reg_wr``, ``reg_rd``, ``reg_addr``, ``reg_wdata``
     - in
     - 5.55
     - 4.660
     - 2.392
     - 2.119
     - 3.996
     - 0.114
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1.35
     - 0.716
     - 0.304
     - 0.305
     - 0.832
     - 0.088
   * - ``chan_ready``
     - out
     - 1.45
     - 0.648
     - 0.262
     - 0.286
     - 0.705
     - 0.092
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``
     - in
     - 6.25
     - 4.722
     - 4.207
     - 4.027
     - 5.357
     - 0.355
   * - ``scan_out[3:0]``
     - out
     - 5.3
     - 2.474
     - 3.413
     - 3.949
     - 4.082
     - 0.124
   * - ``rst_core_n``
     - bound
     - 6
     - 1.751
     - 2.428
     - 3.521
     - 4.006
     - -
