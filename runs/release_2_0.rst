Release 2.0: kick limit in the source, spare cells at both levels
==================================================================

Release 2.0 rebuilds both levels from the RTL with release 1.1's kick limit
in ``rtl/`` and ``tb/``, spare cells at both levels and a partition widened
to keep 52% utilization. Releases 1.0 and 1.1 moved to a worktree of
e8e2631, and were rebuilt there from an empty build folder. The layout
work and the first sign-off runs below were made in the working checkout;
the release was then signed off by ``make signoff`` on a clean clone of
ceba3bf (next section).

Clean clone
-----------

A clone of ceba3bf with no ``build/`` folder ran ``make signoff`` from
22:04 to 01:57 (3 h 56 min; sign-off runs on four threads, layout on
four): release 2.0's partition and top to GDS and their release runs, its
``make checks``, then ``make signoff-1x``. Its six sign-off verdicts, in
the order of the run:

::

    SIGNOFF PASS tfb_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS tfb_core: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF PASS tfb_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS tfb_core: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF PASS tfb_channel_eco: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS tfb_core_eco: 31 passed; not applicable: lock, rebuilt, faults

The first two are release 2.0's release runs (``--release``), the next
two release 1.0's whole runs and the last two release 1.1's release runs,
both in the worktree. Release 2.0's part took 74 minutes to the end of its
checks, the worktree's 159. Release 2.0's partition and top GDS and DEF
have the checksums of the working checkout's (partition GDS
``5f3c1d8c...0787073cd1``, top GDS ``f39939e6...8313dcf6``), so the
layouts of the runs below and of the extra-rule drc run are the clean
clone's. The release runs gave the whole runs' figures: setup +0.460 and
+0.201 ns, hold +0.058 and +0.105 ns, IR drop 0.114% and 0.061%, power
70.9 mW. They judge the partition with the core's bench alone: coverage
99.19% of lines and 98.53% of branches, mutants 27 of 30 and 19 of 20,
whose survivors the partition's own testbench catches in the whole run
(verification plan, section Mutants).

The lock check is not applicable in the clone, which has no locked limits
beside it to compare with. In the working checkout at ceba3bf, whose
``signoff/`` the clone holds, ``signoff run signoff/tfb_channel.toml
--only lock`` and the same for ``tfb_core`` gave ``PASS  lock  2 of 2
items passed`` at both levels.

Every check of ``make checks`` passed in the clone (four-state, scan shift
through 20 chains, TopMetal2 spacing, utilization 52.2% and 24.2%, spare
cells 26 and 97 modules, port nets, budget sources, flat timing with setup
+0.176 and hold +0.045 ns, clock skew 135 and 57 ps, IR-drop split
0.175%), and so did ``make check-release-1x`` at its end:

::

    PASS checksum of release 1.0's partition GDS 450f086785e2e734aa3ef257d1b444ccde3131f3df649ea1c99675e0375448c6
    PASS checksum of release 1.1's ECO GDS 1e390c3d9461792349eb27c72dea76c731d6f76577e0d038635ab2ecce9ecab3
    PASS tfb_channel: SIGNOFF PASS, 29 checks
    PASS tfb_core: SIGNOFF PASS, 30 checks
    PASS tfb_channel_eco: SIGNOFF PASS, 31 checks, release run
    PASS tfb_core_eco: SIGNOFF PASS, 31 checks, release run
    PASS release 1.1's frozen counts: placement: frozen.except allows 214 changes; netlist: frozen.except allows 674 changes
    PASS releases 1.0 and 1.1

``make handoff`` in the clone then took 46 s:

::

    PASS handoff: 69 files in build/handoff/release_2_0/manifest.txt
    PASS handoff-changes: doc/integration.rst lists 34 files, 27 of them not unchanged

Its manifest equals the working checkout's in every file but the six
SPEF files, whose ``*DATE`` lines differ and whose bodies are equal.

``make -k checks-bad`` in the clone after the hand-off took 5 minutes, and
all 15 bad inputs failed as expected (``EXPECTED FAIL`` from
``check-four-state-bad`` to ``check-release-1x-bad``).

Releases 1.0 and 1.1 in their worktree
--------------------------------------

``make signoff-1x`` added the worktree of e8e2631 under ``build/release_1x``
and ran that commit's ``make signoff`` there, on an empty build folder of
its own. In the working checkout it took 133 minutes to the hand-off, and
159 minutes in the clean clone above, with four sign-off runs on four
threads each and the same verdicts:

::

    SIGNOFF PASS tfb_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS tfb_core: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF PASS tfb_channel_eco: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS tfb_core_eco: 31 passed; not applicable: lock, rebuilt, faults

Every project check of both releases passed (``make checks`` and ``make
checks-1.1`` of that commit). That commit's ``make handoff`` wrote both
manifests (62 files each) and then failed on its last step, a comparison
table that its integration notes gained only in a later commit. The rule
now calls ``handoff-1.0 handoff-1.1`` alone. ``make check-release-1x``
then read the worktree's results:

::

    PASS checksum of release 1.0's partition GDS 450f086785e2e734aa3ef257d1b444ccde3131f3df649ea1c99675e0375448c6
    PASS checksum of release 1.1's ECO GDS 1e390c3d9461792349eb27c72dea76c731d6f76577e0d038635ab2ecce9ecab3
    PASS release 1.1's frozen counts: placement: frozen.except allows 214 changes; netlist: frozen.except allows 674 changes
    PASS releases 1.0 and 1.1

The lock check there is not applicable, because the worktree has no locked
limits beside it. Its copies are the limits of releases 1.0 and 1.1.
``make ci-signoff-1x``, release 1.1's own continuous-integration step run
in the worktree, passed in 7 minutes, and in 9 minutes within ``bash
.ci/run``.

Spare cells
-----------

The first spare modules were left free in detailed placement. In the
partition's logic bands, legalization moved them up to 77 um off their
anchors, and after the SRAM hold change below one cell came out 111.1 um
from its nearest module (``make check-spare-cells``). Each module is now
laid out in rows of up to 40 um inside its block of rows, on the site grid
and in its rows' orientation, and locked before detailed placement, so that
the logic moves instead. Blocks narrower than the scan flop (an 8 um sliver
of rows beside the top region) get none, and the rows are taken less the
hard placement blockages around the top's SRAMs.

.. list-table::
   :header-rows: 1

   * - Level
     - Modules
     - Cells
     - Largest distance to a module
   * - ``tfb_channel``
     - 26, all locked
     - 520
     - 98.9 um
   * - ``tfb_core``
     - 97, all locked
     - 1,940
     - 98.4 um

.. image:: tfb_channel_spares.png
   :width: 500

The routed partition (``runs/tfb_channel_spares.png``, from its GDS and
DEF): the SRAM column to the west with the two logic bands between the
SRAM pairs, the logic column to the east, and the 26 modules in red.

.. image:: tfb_core_spares.png
   :width: 100%

The routed strip (``runs/tfb_core_spares.png``, from the merged flat GDS
and the top's DEF) with the top's 97 modules in red: two rows along the
corridors, a column in the west strip, and a grid over the top region
around its SRAMs.

The top needs about twice the plan's estimate of 50 modules, because its
corridors are 5.3 mm long and a module serves about 200 um of a corridor at
110 um of reach (plan, section Sizes).

Outline
-------

At release 1.0's outline the partition with its spares came to 265,510 um2
of cells, 53.7%, over the window. The core is now 15.84 um wider (1065.12
um), the strip 63.36 um longer, and the partition is at 52.2%
(266,838 um2). The dies are 1,129,359 um2 and 6,650,952 um2, under the
goals of 1,140,000 and 6,720,000 um2. The kick limit's 16 registers were
placed by the placer at x = 898 to 945 um, y = 507 to 590 um, beside the
register block, 340 to 490 um north of the DAC port registers (about 700 um
in release 1.1).

SRAM hold and the top's slew
----------------------------

The first layouts had +0.031 ns of hold in the partition and +0.019 ns flat,
both at ``u_phasor.u_even.u_macro/A_DIN[0]`` at the fast corner. The routed
hold at the SRAM data inputs is up to 0.07 ns under the estimate that the
repair after the tree works with. The flow's own constraints now give the
SRAM clock pins 0.05 ns more hold uncertainty, which the repair keeps in
hand, and the routed partition has +0.058 ns there (105 to 122 delay
cells, setup unchanged).

On the next top layout sign-off's electrical check failed on the slew of
the configuration SRAMs' ``A_ADDR[6]`` (0.629 and 0.605 ns against
0.595 ns), two pins driven by an ``o21ai_1`` over 14 um of wire. The top's
electrical repair now keeps 10% under the limits, as the partition's does,
and the check passes.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``make channel-signoff SIGNOFF_MODE=--record``, whole
     - cc3fe36
     - SIGNOFF PASS, 29 checks (42 minutes)
   * - ``make top-signoff SIGNOFF_MODE=--record``, whole
     - 3d4f624
     - SIGNOFF PASS, 30 checks (41 minutes)
   * - ``signoff run signoff/tfb_channel.toml --release``
     - b4f7502
     - SIGNOFF PASS, 30 checks, nothing open (35 minutes)
   * - ``signoff run signoff/tfb_core.toml --release``
     - 525fb63
     - SIGNOFF PASS, 31 checks, nothing open (43 minutes)
   * - ``make top-extra-drc`` (the kit's extra rules, one core)
     - 301876c (layout of c1d7266)
     - SIGNOFF FAIL: the extra-rule deck hit the 180-minute time-out
       (16:28 to 19:28, beside the other runs); the base decks then
       passed (2 of 3 items, 0 violations in ``front``)
   * - ``make top-extra-drc`` again, time-outs times 8, beside the clean
       clone's ``make signoff``
     - ceba3bf (layout of c1d7266)
     - drc PASS, 3 of 3 items (60 minutes); the extra-rule deck ended in
       36 minutes at 2.6 GB with 0 violations
   * - ``bash .ci/run``, clean clone, empty home folder
     - 525fb63
     - 8 passed, 0 failed (32 minutes beside a release run)

The release runs' verdicts and the top's checks:

::

    SIGNOFF PASS tfb_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tfb_core: 31 passed; not applicable: frozen, rebuilt, faults

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  structure    7 of 7 items passed, 12 s
    PASS  antenna      1 of 1 items passed, 35 s
    PASS  equiv        6 of 6 items passed, 383 s
    PASS  grid         7 of 7 items passed, 818 s
    PASS  crossings    8 of 8 items passed, 935 s
    PASS  rtl          6 of 6 items passed, 1840 s
    PASS  lvs          12 of 12 items passed, 1959 s
    PASS  placement    3 of 3 items passed, 2124 s
    PASS  parasitics   3 of 3 items passed, 2148 s
    PASS  electrical   19 of 19 items passed, 2148 s
    PASS  slack        48 of 48 items passed, 2148 s
    PASS  corners      12 of 12 items passed, 2148 s
    PASS  drc          3 of 3 items passed, 2276 s
    PASS  routing      6 of 6 items passed, 2292 s
    PASS  coverage     3 of 3 items passed, 2293 s
    PASS  bench        16 of 16 items passed, 2294 s
    PASS  power        4 of 4 items passed, 2304 s
    PASS  ir           2 of 2 items passed, 2339 s
    PASS  macros       15 of 15 items passed, 2346 s
    PASS  clocks       16 of 16 items passed, 2358 s
    PASS  constrained  19 of 19 items passed, 2358 s
    PASS  sdc          21 of 21 items passed, 2358 s
    PASS  exceptions   3 of 3 items passed, 2358 s
    PASS  gatesim      24 of 24 items passed, 2399 s
    PASS  mutants      2 of 2 items passed, 2586 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s

The release runs wrote to ``build/signoff_release`` so that ``make checks``
and ``make handoff`` could read the whole runs in ``build/signoff`` at the
same time. ``make handoff`` wrote 69 files and read every view back.

Margins against release 1.0
---------------------------

Setup and hold at each level come from the whole runs, flat timing from
``make check-flat-timing`` on those runs. Release 1.0's figures are those
of the worktree's runs, which equal its release record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 2.0
     - Change
   * - Partition setup, slow corner
     - +0.363 ns
     - +0.460 ns
     - +0.097 ns
   * - Partition hold, fast corner
     - +0.060 ns
     - +0.058 ns
     - -0.002 ns
   * - Top setup, slow corner
     - +0.127 ns
     - +0.201 ns
     - +0.074 ns
   * - Top hold, fast corner
     - +0.105 ns
     - +0.105 ns
     - 0
   * - Flat setup, slow corner
     - +0.237 ns
     - +0.176 ns
     - -0.061 ns
   * - Flat hold, fast corner
     - +0.044 ns
     - +0.045 ns
     - +0.001 ns
   * - Least margin to a budget (flat)
     - 0.114 ns
     - 0.120 ns
     - +0.006 ns
   * - Clock skew across the levels, slow and fast
     - 112 and 39 ps
     - 135 and 57 ps
     - +23 and +18 ps

Two margins shrank:

- The partition's hold, by 2 ps. Its worst hold path is still the phasor
  SRAM's ``A_DIN[0]`` at the fast corner (``u_phasor.write_data[0]``, no
  cell between the flop's inverters and the pin), and the routed hold at
  SRAM data inputs falls short of the repair's estimate by up to 0.07 ns.
  The 0.05 ns that the repair now keeps at the SRAM clock pins took it from
  +0.031 ns, on the first layout of the wider partition, to +0.058 ns.
- Flat setup, by 61 ps. Its worst path in release 2.0 runs inside the top
  region, from the tune-log SRAM of beam 0 (at y = 624 um) to the
  ``u_log.bus_rdata`` registers about 210 um north of it, in the band
  below the configuration SRAMs (+0.176 ns flat, +0.201 ns at the top's
  sign-off). In release 1.0 this path was not the worst, so it had at
  least +0.237 ns flat. The top region kept its width and its SRAMs'
  places, but its rows now hold locked spare modules and its electrical
  repair keeps 10% under the limits, and its cells were placed anew
  around both. We did not separate the two causes. Release 1.0's worst
  top paths, the TopMetal2 wires from the outer partitions, which the
  plan expected to bind again, gained slack (below).

The top's worst setup paths at its sign-off, slow corner, functional mode:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Slack
   * - ``g_beam[0].u_log.u_sram.u_macro``
     - ``g_beam[0].u_log.bus_rdata[3]``
     - +0.201 ns
   * - ``g_beam[0].u_log.u_sram.u_macro``
     - ``g_beam[0].u_log.bus_rdata[0]``
     - +0.209 ns
   * - ``g_beam[0].u_log.u_sram.u_macro``
     - ``g_beam[0].u_log.bus_rdata[1]``
     - +0.269 ns
   * - ``g_beam[0].u_log.u_sram.u_macro``
     - ``g_beam[0].u_log.bus_rdata[23]``
     - +0.276 ns
   * - ``g_beam[0].u_log.u_sram.u_macro``
     - ``g_beam[0].u_log.bus_rdata[10]``
     - +0.290 ns
   * - ``rst_core_n``
     - ``u_chan3`` (bounded reset path)
     - +0.332 ns
   * - ``u_chan3``
     - ``dac3_kick[3]``
     - +0.365 ns

The TopMetal2 wires that bound release 1.0's top (``u_chan0`` to
``g_beam[0].u_cfg.slot_q[5]`` at +0.127 ns and ``u_chan3`` to
``u_bridge.reg_rdata_q[57]`` at +0.134 ns) are not among the five worst
clock paths of release 2.0's top, so they have more than +0.290 ns there.
In flat timing, where the partitions' own delays replace their budgets,
``u_chan0/u_input.bunch_slot[0]`` to ``g_beam[0].u_cfg.slot_q[0]`` has
+5.834 ns and ``u_chan3/u_regs.reg_rdata[7]`` to
``u_bridge.reg_rdata_q[55]`` +5.922 ns.

Project checks
--------------

``make checks`` on the whole runs (four-state, scan shift, TopMetal2
spacing, utilization, spare cells, port nets and budget sources on the
layouts, then flat timing, clock skew and the IR-drop split):

::

    PASS four-state
    PASS scan-shift: 20 chains
    PASS tm2-spacing 2 layouts
    PASS utilization tfb_channel 52.2% (18366 cells, 266838 um2, over core 1111218 um2 less 4 macros 600410 um2), limits 51.5% to 52.5%
    PASS utilization tfb_core 24.2% (17655 cells, 272688 um2, over core 6105093 um2 less 8 macros 4977080 um2), limits 0.0% to 60.0%
    PASS spare-cells tfb_channel
    PASS spare-cells tfb_core
    PASS port-nets tfb_channel
    PASS port-nets tfb_core
    PASS budget-sources 66 port patterns of 13 groups in two modes agree with signoff/tfb_channel.limits.toml, signoff/tfb_channel.toml
    corner  mode     setup WNS  setup TNS   hold WNS   hold TNS
    fast    func         3.680      0.000      0.045      0.000
    fast    shift        7.273      0.000      0.121      0.000
    slow    func         0.176      0.000      0.208      0.000
    slow    shift        5.995      0.000      0.371      0.000
    PASS flat-timing 4 corner and mode runs
    PASS clock-skew within 300 ps in 4 corner and mode runs
    PASS ir-split partition 0.114 % + top 0.061 % = 0.175 %

The scan-shift check shifted a pattern through all 20 chains (top 589,
589, 589 and 89 flops, each partition 408, 409, 408 and 409). The spare
flops, which have tied clocks, are on none of them.

``make checks-bad`` on the same runs: all 15 bad inputs failed with the
expected message (four-state, scan shift, scan shift with a clocked spare
flop, floor plan with a clocked spare flop, TopMetal2 spacing,
utilization, spare cells, port nets, budget sources, flat timing, flat
budgets, clock skew, IR-drop split, hand-off comparison and the releases
1.0 and 1.1 check). The flat-budget case reads the flat results of ``make
checks`` and failed to start in a separate check folder without them; it
was then run in the folder of ``make checks`` and failed as expected.

Extra DRC rules at the top
--------------------------

The kit's extra DRC rules on release 2.0's top layout ran in a drc run of
their own twice (``make top-extra-drc``, one core). The first, at 301876c,
timed out in the extra-rule deck beside other runs:

::

    ERROR drc          2 of 3 items passed, 20080 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)
    SIGNOFF FAIL tfb_core (not signed off): 0 passed; failed: drc

The second, at ceba3bf with every time-out eight times the default and
beside the clean clone's ``make signoff``, passed in 60 minutes (excerpt of
its log; the deck's own log reads ``Number of DRC errors for maximum rule
set: 0`` after 2153 s, at 2.6 GB):

::

    PASS  drc          3 of 3 items passed, 3589 s
            note: black boxes, not checked inside: tfb_channel (passed in build/signoff/tfb_channel/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

The partitions are black boxes in that run; each partition's own sign-off
runs the extra rules on its GDS. The layout is the clean clone's (same
checksums).

Not checked
-----------

- Metal density at either level, since no metal fill is drawn.
- The lock check inside the clean clone's runs, which found no locked
  limits beside the clone (Clean clone above); it passed in the working
  checkout at the same commit.
