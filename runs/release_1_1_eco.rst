Release 1.1: the kick-limit ECO
===============================

Release 1.1 adds ``KICK_LIMIT`` (``r`` = 0x06) and ``ERROR`` bit 3 to each
channel (interface specification, section Release 1.1: kick limit). It came
in as an ECO on release 1.0's routed partition. ``rtl/`` and ``tb/`` stay as
frozen, the RTL and testbench changes are the patches in ``eco/``, and the
partition's layout was patched by the scripted stages of
``flow/tfb_channel_eco`` (``eco/partition.mk``). The top's routed database
was not touched.

Start database
--------------

The ECO starts from ``6_final.odb`` of the partition's base flow, the
database that release 1.0's GDS was streamed from. ``make`` rebuilds it from
the unchanged files. The GDS streamed from it in the working checkout has
the SHA-256 checksum ``450f0867...5448c6``, which is the checksum of
``tfb_channel/tfb_channel.gds`` in the manifest of release 1.0's hand-off,
made in a clean clone of b55c50a. So the start database is release 1.0's.

The change and its area
-----------------------

The partition's outline is frozen, and the utilization window (51.5% to
52.5%) leaves 2,393 um2 over release 1.0's routed cell area of 257,106 um2
(494,283 um2 of core less the SRAMs). The 16 flops of ``KICK_LIMIT``, the
flop of ``ERROR`` bit 3 and the new clock gate take 1,111 um2 of that as
scan cells, so the limit itself had about 1,280 um2 with its repair.

``make eco-patch-area`` measures the patch before any layout work: the
changed registers' cones in the patched synthesis, against release 1.0's
database, new cells at their synthesized size and removed cells at their
size in the database. Each formulation was taken through synthesis and
this comparison:

.. list-table::
   :header-rows: 1

   * - Formulation of the limit
     - Patched synthesis (cells)
     - Patch area (um2)
   * - Folded into the E8 saturation, bounds compared with the 21-bit sum
     - 14,850
     - 2,610
   * - At the DAC port registers (E9), -L by an adder
     - 14,709
     - 2,497
   * - At E9, two comparisons by sign, -L by flipping the bits above the
       lowest set bit
     - 14,700
     - 2,475
   * - At E9, one comparison of the magnitude less one for a negative kick
       (the release)
     - 14,800
     - 2,447

At E8 the patched cones took the adder and the saturation with them, and
the limit sat behind release 1.0's kick path. At E9 the kick comes from a
register, E8 stays as it was, and the limit has the whole cycle. A higher
synthesis effort gave 2,415 um2, within the spread of the draw, and was not
kept. No formulation met 2,390 um2, so the patch area stays in the pending
list. The routed partition still meets the window, as below.

Logic patch
-----------

The cone comparison found these registers changed: ``dac_kick[15:0]`` and
``reg_rdata[15:0]`` by their cones, and ``kick_limit[15:0]``,
``error_flags[3]`` and the clock gate ``u_limit_gate`` as new. Another 559
register pins were restructured by the new synthesis but proved equal
(random simulation, then ABC's ``cec`` where simulation could not tell
them apart; simulation alone had missed ``dac_kick[15]``, which differs only
with a limit of 0). The copied cones reuse 325 start nets, and 214 start
cells died and were swept. The new flops are ``sg13g2_sdfrbpq_1``, stitched
into the partition's second chain, which grows from 404 to 420 flops (the
others stay at 404, 405 and 405). The scan-shift check passes with them.
The gate's clock comes from the leaf of ``u_regs.g_coef[3]``'s gate, and
``error_flags[3]`` from another leaf, since the leaf of ``error_flags[2]``
already drives 8 sinks, the kit's fanout limit.

Placement, area and routing
---------------------------

Every start cell stayed locked through placement and repair. The new
registers and their gate went as one group into the free channel between
the history SRAMs, with two leaf buffers, which left their gated branch
short enough to need no hold buffer (earlier trials with the registers
spread out took 66 to 105). The new gates were spread over free sites next
to their fan-in by an incremental global placement with the start cells
fixed, and then legalized.

After repair the cell area was 259,757 um2 (52.55%), 298 um2 over the
window. The area stage then gave 32 start cells whose outputs had over
1.5 ns of setup slack the next smaller size of their kind, in place, each
kept only if its output stayed at 1.0 ns of slack or more with no slew or
load limit broken. That recovered 303 um2. The clock tree, port registers
and paths to ports were left out.

Global routing was incremental: the wires of the 789 nets whose pins
changed were destroyed (391 of them had wires), and only those were routed
again. The router ended with no violation, and no antenna fault was found,
so no diode was added. Fill cells went back into the free sites.

.. image:: tfb_channel_eco_patch.png
   :width: 300

The picture (``make eco-picture``) shows the part of the partition that
the ECO touched, from the DAC port registers at the south edge to the
register block, with new gates in magenta, new registers in orange and the
new clock gate in green, and the SRAMs to the west. The read-back's gates
lie next to ``reg_rdata`` in the upper part, and the limit's next to the DAC
port registers at the bottom. The new registers sit in the channel between
two SRAMs, west of the register block, so the 16 bits of the limit cross
about 700 um of the column to reach the limit's gates.

Partition results
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Cells at synthesis
     - 14,624
     - 14,796
   * - Placed cells
     - 17,831
     - 18,008
   * - Cell area (utilization)
     - 257,106 um2 (52.0%)
     - 259,454 um2 (52.49%)
   * - Setup, slow corner
     - +0.363 ns
     - +0.374 ns
   * - Hold, fast corner
     - +0.060 ns
     - +0.073 ns
   * - Static IR drop
     - 0.086%
     - 0.086%
   * - Clock skew at the registers
     - 76 ps
     - 115 ps
   * - Wire length
     - 840,140 um
     - 885,530 um
   * - Power, bench workload
     - 14.69 mW
     - 14.69 mW

The sign-off run's frozen check gives 391 cells added, 214 removed, 32
resized, none moved, and 1,293 nets rerouted. It keeps ports, pins, pin
order, outline, placement and the netlist, with an except list that names
those cells and the 37 start cells whose pins were joined to new nets (the
changed registers' inputs, the scan links of the new registers and loads of
start nets that moved to new buffers). The list is generated from both
releases' DEF (``make eco-frozen``), and the run's rebuilt check compares
the committed copy with it. The partition's abstract equals release 1.0's
pin for pin (``make eco-lef-check``: 184 pins and the size), except for
``chan_ready``'s antenna figures.

With the flow's own constraints, which leave the scan controls free in one
session, the final report reads -0.122 ns on the reset recovery of
``kick_limit`` from ``test_mode``. Each sign-off mode holds ``test_mode``
constant, and both pass.

The cone copy took ``chan_ready``, which the ``STATUS`` read-back needs, from
the partition's output net behind its port buffer rather than from the
register in front of it, so one ECO gate (``eco_170``) hangs on that port
net. It is the only port net that the patch touched. The abstract therefore
gives ``chan_ready`` a gate area and antenna ratios that it did not have,
and the LEF file differs from release 1.0's there, while every pin's shape,
layer, direction and use, and the size, are equal. The top's sign-off and
the flat check time the pin with that load, and pass.

A second build of every ECO stage from the patched synthesis, in a folder
of its own (``make eco-frozen ECO=build/eco_repro``, 74 s), gave a GDS with
the same checksum (``1e390c3d...ecab3``) and the same frozen table.

Sign-off of the partition
-------------------------

``signoff run signoff/tfb_channel_eco.toml`` (whole run, ``--record``,
commit 0067743 with the record written by this run) gave SIGNOFF PASS with
31 checks, from equivalence with the patched synthesis and with the patched
RTL to DRC, LVS and IR drop:

::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        39 of 39 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
    figures: ... setup_slack_ns=0.37385 hold_slack_ns=0.072608 ...
    SIGNOFF PASS tfb_channel_eco: 31 passed; not applicable: levels, faults, record

The top
-------

The top's routed database was not opened for change. Its release 1.1 DEF is
release 1.0's, read in a session with the ECO's partition abstract and
written again, so that the top's wires must still meet the partition's
pins. The sign-off command refuses to compare a layout with itself, and
the written file differs from release 1.0's only in the order of its rows.
Its GDS is release 1.0's with the partition's cell cleared and drawn again
from the ECO's GDS. Drawing release 1.0's own partition in the same way
gives a layout that KLayout's comparison finds equal to release 1.0's top
GDS. The top's timing views were written again with the ECO's partition
views.

``signoff run signoff/tfb_core_eco.toml`` (whole run, ``--record``, commit
9220d04) gave SIGNOFF PASS with 31 checks. Its frozen check keeps ports,
pins, pin order, outline, placement, base layers, the netlist and every
metal and via layer from Metal1 to TopMetal2, and finds no change. The
levels check took the partition's run above.

::

    PASS  frozen       20 of 20 items passed
    PASS  levels       1 of 1 items passed
    figures: ... setup_slack_ns=0.10436 hold_slack_ns=0.10899 ...
    SIGNOFF PASS tfb_core_eco: 31 passed; not applicable: rebuilt, faults, record

No report called for a change of the top, so the top has no ECO of its own.

Both levels
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Run
   * - Partition setup / hold
     - +0.363 / +0.060 ns
     - +0.374 / +0.073 ns
     - partition sign-off
   * - Top setup / hold
     - +0.127 / +0.105 ns
     - +0.104 / +0.109 ns
     - top sign-off
   * - Flat setup, slow corner
     - +0.237 ns
     - +0.237 ns
     - ``make checks-1.1``
   * - Flat hold, fast corner
     - +0.044 ns
     - +0.061 ns
     - ``make checks-1.1``
   * - Least margin to a port budget
     - 0.114 ns (``osc``, ``u_chan1``, fast hold)
     - 0.113 ns (the same)
     - ``make checks-1.1``
   * - Skew across a partition pin
     - 112 ps slow, 39 ps fast
     - 109 ps slow, 38 ps fast
     - ``make checks-1.1``
   * - IR drop, partition + top
     - 0.086% + 0.079%
     - 0.086% + 0.079%
     - ``make checks-1.1``
   * - Power, bench workload, both levels
     - 71.9 mW
     - 71.9 mW
     - top sign-off
   * - Cells over both levels
     - 66,177
     - 66,813
     - top sign-off

The thinnest margin of release 1.0 was flat hold at the fast corner,
+0.044 ns. After the ECO it is +0.061 ns, and every instance's figure lies
within its revised budget in every group, at both corners in both modes.
The mean clock arrival at the partition's registers moved by 1 ps at the
fast corner and 2 to 3 ps at the slow corner (0.563 to 0.564 ns and 1.330
to 1.332 ns in ``u_chan0``), since the ECO added two leaf buffers and one
sink to the partition's tree.

``make checks-1.1`` passed every check on release 1.1 (four-state
simulation, scan shift through 20 chains, TopMetal2 spacing, utilization,
budget sources, flat timing, clock skew and the IR-drop split, and the
partition's pins against release 1.0's). Its first run failed the IR-drop
split on the names of release 1.1's reports, which the check compared with
release 1.0's names. The check now takes the names as arguments (commit
e8e2631).

Hand-off
--------

``make handoff-1.0 handoff-1.1`` in the working checkout collected both
releases, 62 files each, and every view was read back and linked. Of the 31
files that are handed off, 10 are unchanged: the constraints, the budget
file and table, the integration notes, the top's LEF and its netlist.
Three are the top's SPEF, which differ only in their date line. The other
18 changed: every view of the partition (its LEF only in the ``chan_ready``
antenna figures above), the top's GDS, the flat GDS and the top's Liberty.
The integration notes of commit e8e2631 (section Release 1.1) carry the
table.

Clean clone
-----------

``make signoff`` ran in a fresh clone of e8e2631 whose ``build/`` was an
empty folder, in 126 minutes (four threads for each sign-off run). The
clone was made at f905379 and moved forward to e8e2631 before its release
1.1 steps began, and the only change between the two was the IR-drop
split's report names in ``checks-1.1``. It rebuilt release 1.0 from
synthesis to GDS and signed it off, took release 1.1's ECO from that
database and signed it off with release runs, and ran every project check
of both releases:

::

    SIGNOFF PASS tfb_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS tfb_core: 30 passed; not applicable: lock, frozen, rebuilt, faults
    cells added 391, removed 214, resized 32, rewired 37, moved 0
    SIGNOFF PASS tfb_channel_eco: 31 passed; not applicable: lock, levels, faults
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS tfb_core_eco: 31 passed; not applicable: lock, rebuilt, faults
    PASS lef-pins: 184 pins and the size equal release 1.0's
    PASS utilization tfb_channel 52.5% (18008 cells, 259454 um2, ...), limits 51.5% to 52.5%
    PASS flat-timing 4 corner and mode runs
    PASS clock-skew within 300 ps in 4 corner and mode runs
    PASS ir-split partition 0.086 % + top 0.079 % = 0.165 %

The lock check had no locked folder to compare with in the clone, so it
reads not applicable. The record checks of both release runs matched
``runs/signoff.csv`` (19 of 19 figures). At the partition's release run
the mutants are judged by the core's testbench alone, 27 of 30 and 19 of
20 in control logic (survivors 14, 23, 24 and 107), the same counts as
release 1.0's release run.
The rebuilt ECO's GDS has the working checkout's checksum, and the
partition's GDS of release 1.0 that of release 1.0's hand-off. After the
run the clone moved forward to b5db46d, which changed only documents, for
``make handoff``: both releases, 62 files each, and the comparison table
holds. Every file of both manifests equals the working checkout's except
the SPEF files, whose date lines differ.

Not run
-------

- No release run of either level ran in the working checkout. The clean
  clone's ``make signoff`` ran them.
- The kit's extra DRC rules were not run on release 1.1's top layout (the
  top's runs leave them out, and release runs above 10,000 cells do too).
  The partition's whole run in the working checkout ran them and passed.
- Metal density was not checked, as for release 1.0.
