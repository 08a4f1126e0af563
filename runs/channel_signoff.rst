Partition sign-off
==================

This run takes ``tfb_channel`` from the placed database to a signed-off GDS,
timing views for the top at three corners, and the layout picture
``runs/tfb_channel.png``. ``make channel-signoff`` rebuilds it from the
committed files. The flow is deterministic: two builds from a cleared work
folder gave the same DEF, netlist and GDS, byte for byte.

Stages
------

Runtimes are wall-clock on 4 threads. Slack before sign-off is the flow's,
with the sign-off corner spread and both modes at once
(``constraints/tfb_channel_flow.sdc``), so its worst setup path (test_mode
into the SRAM enables) is one that neither mode times. The last row is
sign-off's, after extraction, in each mode at each corner.

.. list-table::
   :header-rows: 1

   * - Stage
     - Runtime
     - Setup WNS
     - Hold WNS
     - Overflow
     - Std-cell area
   * - Synthesis
     - 4 s (CPU)
     - -
     - -
     - -
     - 14,628 cells
   * - Floorplan, placement, scan
     - 5 s
     - +0.66 ns
     - -
     - -
     - -
   * - Clock tree and repair
     - 4 s
     - +0.716 ns
     - +0.100 ns
     - -
     - 250,110 um2
   * - Global route and repair
     - 6 s
     - +0.299 ns
     - +0.103 ns
     - 0 (184 gcell edges over the adjusted capacity)
     - 254,384 um2
   * - Detailed route, fill cells
     - 5 s
     - -
     - -
     - 0 router violations
     - 254,384 um2
   * - GDS and final report
     - 9 s
     - +0.530 ns
     - +0.062 ns
     - -
     - 254,395 um2
   * - Sign-off
     - 15 to 17 min
     - +1.001 ns (func, slow)
     - +0.057 ns (func, fast)
     - -
     - 254,395 um2 (52.9%)

The utilization is the standard-cell area over the core less the SRAMs. The
global route exceeds the capacity that the layer adjustments leave it (65%
of Metal2 and 50% of Metal3 are kept for the detailed router) on 184 gcell
edges, all with free tracks. They lie where the two logic bands open into the
logic column and over the west end of the SRAM column. The detailed router
cleared its 712 first-pass violations in seven passes. Lower adjustments
(0.35, 0.25 and 0.15) left two such edges and routed just as cleanly, so we
kept the values that larger IHP blocks were routed with.

The clock tree clocks the four SRAMs about 0.9 ns before the registers. Read
data then has that much more time to its register, and the write and address
paths into the SRAMs need less hold padding. The registers alone spread by
0.099 ns at the slow corner, and the registers on port paths lie within
0.056 ns of the mean arrival (1.53 ns).

SRAM input hold
---------------

After hold repair at both corners with a margin of 0.1 ns, the earliest data
arrival and the hold slack at each SRAM input pin group are as follows, from
the routed design with the sign-off corner spread
(``build/tfb_channel/final/sram_inputs.txt`` lists every pin).

.. list-table::
   :header-rows: 1

   * - Pins (4 SRAMs)
     - Timed
     - Slow: earliest arrival / hold slack
     - Fast: earliest arrival / hold slack
   * - ``A_DIN``
     - 240
     - 1.847 / +0.188 ns
     - 0.768 / +0.062 ns
   * - ``A_ADDR``
     - 36
     - 1.857 / +0.325 ns
     - 0.772 / +0.111 ns
   * - ``A_MEN``
     - 4
     - 2.176 / +0.965 ns
     - 0.869 / +0.320 ns
   * - ``A_WEN``
     - 4
     - 1.881 / +0.807 ns
     - 0.783 / +0.278 ns
   * - ``A_REN``
     - 4
     - 1.960 / +0.742 ns
     - 0.812 / +0.259 ns

The other 848 SRAM inputs are tied (mask, BIST, spare data bits and
``A_DLY``) or the clock. Hold repair inserted 264 cells: 136 delay cells
(``sg13g2_dlygate4sd1_1`` to ``sd3_1``) and 128 buffers, and 252 buffers and
delay cells stand in front of the timed SRAM pins. The plan expected 300 to
500. The early SRAM clock takes up part of the hold that the SRAMs need.

Antenna diodes at the inputs
----------------------------

A whole sign-off run of the top found its wires into two partition inputs
over the antenna ratio (227 and 251 against 200). The abstract gave those
pins only the gate area of their input buffers. Each data input of the
partition now has an ``sg13g2_antennanp`` beside its pin, 95 in all, placed
before the global route. The abstract gives every input 2.02 um2 of diffusion
area, which the top's antenna check counts for all four instances.

Sign-off
--------

The first whole run passed every check but ``record``, which compares a
run's figures with ``runs/signoff.csv`` and found no row for the partition.
The run with the input diodes was made with ``--record``, which wrote that
row:

::

    PASS  slack        39 of 39 items passed, 736 s
    PASS  electrical   19 of 19 items passed, 736 s
    PASS  clocks       10 of 10 items passed, 826 s
    PASS  lvs          10 of 10 items passed, 428 s
    PASS  gatesim      22 of 22 items passed, 928 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=2.544e+05 wire_length_um=9.4945e+05 power_mw=14.808
      period_ns=8.333 setup_slack_ns=1.0013 hold_slack_ns=0.057496 ...
    SIGNOFF PASS tfb_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

A second run through ``make channel-signoff``, on a rebuild that gave the
same DEF and GDS, compared its figures with that row:

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tfb_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Power is 14.8 mW on the bench's workload at the typical corner, and the
static drop 0.094% of the supply (1.13 mV on VSS) against the 1.5% share of
the partition. DRC ran the kit's main and extra rules (862 KLayout rules)
with no marker. The design's mutants and coverage passed on the top's bench
(27 of 30 and 18 of 20 caught, 99.2% of lines).

Not checked here: metal density (the configuration does not ask for it), the
strict antenna deck at the top, and flat timing across both levels.
