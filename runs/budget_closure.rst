Budget closure and partition outline
====================================

The signed design left the top free to use more than a partition pin's
budget, since the top timed the partitions by their views alone, and in
the second flat run ``u_chan0``'s ``cfg_valid`` and configuration entry
were 0.167 ns and 0.530 ns over their revised budgets. The routed partition
was also at 53.9% utilization against 52%. These runs fixed both, on the
frozen RTL.

Partition outline
-----------------

The outline was widened with the height kept, and each width was taken
through the partition's whole flow to its routed database (about 40 s a
run). The routed cell area moves with the outline, so the width was chosen
by its routed figure.

.. list-table::
   :header-rows: 1

   * - Core width (um)
     - Routed cell area (um2)
     - Utilization
     - Flow's worst setup slack (ns)
   * - 1036.80 (signed design)
     - 259,191
     - 53.9%
     - -
   * - 1046.40
     - 257,518
     - 52.4%
     - +0.144
   * - 1047.36
     - 258,000
     - 52.4%
     - +0.187
   * - 1048.32
     - 255,538
     - 51.8%
     - +0.051
   * - 1049.28
     - 257,106
     - 52.0%
     - +0.165
   * - 1050.24
     - 256,636
     - 51.8%
     - +0.134
   * - 1053.12
     - 255,417
     - 51.3%
     - +0.196

The partition is 1049.28 um of core wide, and its die 1058.88 x
1050.84 um (1,112,700 um2 against the goal of 1,125,000). A rerun gave the
same database. The flow's figure includes the free scan controls of its
flow SDC, and the partition's sign-off timing on this layout gave +0.363 ns
setup and +0.060 ns hold.

Bounds at the top
-----------------

The first route of the top with the partition pins bounded (budget plus the
partition's share, budget table section Holding the budgets at the top)
gave three kinds of miss, read from the route stage's boundary report:

::

    dac3_kick[2] (output)     1.798    3.789   -1.991 (VIOLATED)
    scan_out[16] (output)     4.352    6.464   -2.112 (VIOLATED)
    inst7492/A (sg13g2_antennanp)  2.580  3.446  -0.866 (VIOLATED)
    u_chan0/cfg_valid (tfb_channel)  3.450  3.486  -0.036 (VIOLATED)

- On paths to the core's output ports, the path delay dropped the latency of
  the port's reference pin (2.41 ns) from the required time while the output
  delay kept it. The flat figure of that ``dac3_kick`` path was 4.35 ns,
  within its 4.85 ns budget. These bounds now count from the partition's
  clock pin without latencies (budget plus clock to output).
- Antenna diodes on a partition output's net became path ends of the bound.
  The bounds on outputs now end at registers and ports clocked by
  ``clk_core``.
- ``u_chan0/cfg_valid`` was a real miss: the top's scan flop drove 372 fF
  of wire over ``u_chan1`` at 1.18 ns of slew, and the wire is kept whole so
  that no repeater lands over a partition.

The wires into an outer partition then got an ``sg13g2_buf_8`` driver at the
top region's edge, level with the pin. The next route met +0.018 ns in the
flow, but the top's sign-off timing read -0.128 ns on
``u_regs.osc_freq[16]`` to ``u_chan0``: repair had sized the driver down to
``sg13g2_buf_2``, which drove 436 fF at 1.37 ns of slew. With the driver
kept from resizing the flow reached +0.185 ns and sign-off timing passed.

A trial that gave the core's scan ports 2 ns in shift mode, so that the
scan pins' functional budgets would hold there, failed the sign-off
command's sdc check, which asks for a fifth of the shift period at a port.
The ports keep 8 ns, and the scan pins' shift budgets are 6 ns larger
(budget table, section Shift mode).

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed design
     - After
   * - Partition utilization
     - 53.9%
     - 52.0%
   * - Top sign-off timing, setup / hold
     - +0.505 / +0.107 ns
     - +0.127 / +0.105 ns
   * - Flat setup / hold
     - +0.374 / +0.060 ns
     - +0.237 / +0.044 ns
   * - ``u_chan0`` ``cfg_valid`` against 1.55 ns
     - 1.717 ns
     - 1.189 ns
   * - ``u_chan0`` configuration entry against 3.8 ns
     - 4.330 ns
     - 3.121 ns
   * - Least margin to a budget, any instance, group, corner and mode
     - 0.530 ns over
     - 0.114 ns within (``osc`` minimum, ``u_chan1``, fast)

The figures after come from the sign-off runs' timing checks alone
(``--only slack,electrical,clocks,sdc,constrained,exceptions``) and the flat
check on their netlists. The whole sign-off runs of the same layouts that
followed (SIGNOFF PASS at both levels, 29 and 30 checks) and ``make checks``
on their outputs gave the same figures. The flat check was seen to
fail on a budget tightened below the figures (``make check-flat-budgets-bad``),
and the budget sources check on a configuration left at a first budget
(``make check-budget-sources-bad``).
