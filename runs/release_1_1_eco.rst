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
