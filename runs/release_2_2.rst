Release 2.2: the core reset on clock edges
==========================================

Release 2.2 mends the core reset's assertion at the DAC ports and lays
both levels out anew. These are the runs that decided it, in order.

The fault
---------

Up to release 2.1 a fall of ``rst_core_n`` cleared every core-domain
register at once through each level's reset tree. The DAC port registers
of a channel therefore cleared between ``clk_core`` edges, each bit when
the clear reached it, and no check timed those clears. In the RTL the
ports fell in the same instant as the reset, and in the layout over the
spread of the reset tree's delays, in which a DAC edge could take a word
that is neither the kick nor 0 (0x7F00 for a kick of 0xFF00 whose bit 15
has already cleared).

First draft: both edges through two stages
------------------------------------------

The first draft passed the raw reset through two plain stages at every
level, so that every register enters reset on the second edge after the
fall, with the DAC port registers still cleared through their clear pins.
Three runs of the core's bench failed on it as they should, since their
model cleared at once (``core_reset``, ``resets`` from a random start and
``kick_limit``). The bench's case with ``clk_core`` stopped under a core
reset also showed that core ready then no longer fell, so an access during
the stop waited for the core: the core-ready level got back a synchronizer
of the old kind, which clears at once.

The draft's routed partition was then timed with the timing tool's clear
arcs turned on, which the sign-off leaves off. The clear of the port
registers comes from the synchronizer's second stage through eight buffers
of the reset tree:

::

    Startpoint: u_reset_sync.stage2$_DFF_P_ (clocked by clk_core)
    Endpoint: dac_kick[15] (output port clocked by clk_core)
       1.166    clock network delay (propagated)
       0.362    1.529 v u_reset_sync.stage2$_DFF_P_/Q
       ...      (mux and eight buffers of the reset tree)
       0.289    3.158 v u_output.dac_kick[15]$_DFFE_PP0P_/Q
       0.186    3.344 v output113/X
               -4.850    output external delay
               -0.111    slack (VIOLATED)

So even on a clock edge, a clear through the tree reached the port 0.111 ns
after the partition's DAC budget, unseen by the sign-off's slack checks.

Review and the fix
------------------

The design review of release 2.2 (rows N1 to N7) found the same case at
the port registers, a reset that comes and goes while ``clk_core`` is
stopped, which two plain stages never see, and a short pulse that one
level misses. The fix:

- Each synchronizer keeps a fall in a first flip-flop with an asynchronous
  clear and passes it through two plain stages. The registers enter reset
  on the second edge after the fall and leave it on the third after the
  rise (``chan_ready`` 516 cycles after the release, one more than before).
- The DAC port registers clear synchronously on the next edge. On the
  routed partition of release 2.2 no clear arc reaches a DAC port with the
  clear arcs on, and the synchronous clear of the port registers has 6.0 ns
  of setup slack.

The bench now judges the DAC ports at every edge around a reset and fails
on any change between edges (verification plan, section Runs). On a copy
of the RTL with release 2.1's synchronizer its ``core_reset`` run ends
with ``BENCH FAIL: 56 mismatches``, and on a copy whose port registers
clear through their clear pins again with 136 mismatches, the first
``dac0 changes to kick 0 valid 0 phase 0 between clk_core edges, 3.000 ns
after the last``.

Partition outline
-----------------

At release 2.0's outline the partition of release 2.2 came out at 52.8%,
over the 52.5% bar: its synthesis is 202 cells and 919 um2 larger than that
of release 2.1's patched RTL, most of it from a different mapping of the
same logic, and the routed area follows. The routed area at a few core
widths, each from the flow to GDS:

.. list-table::
   :header-rows: 1

   * - Core wider than release 2.0's by
     - Routed cell area
     - Utilization
   * - 0 um
     - 269,912 um2
     - 52.8%
   * - 4.80 um
     - 270,318 um2
     - 52.4%
   * - 5.76 um
     - 268,413 um2
     - 51.9%
   * - 6.24 um
     - 270,868 um2
     - 52.4%
   * - 6.72 um
     - 270,030 um2
     - 52.1%
   * - 8.16 um
     - 267,033 um2
     - 51.4%

The area moves by about 1% with the width, since the repair follows the
placement. We took 5.76 um, the narrowest width in the middle of the band:
core 1070.88 x 1043.28 um, die 1080.48 x 1050.84 um (1,135,408 um2).

Top
---

The top's first layout on the wider partition failed the sign-off's
electrical check at one configuration SRAM address pin:

::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst
      g_beam[1].u_cfg.u_sram.u_macro/A_ADDR[7] 0.6522 ns (at most 0.5952)

The pin's driver is an ``o21ai_1`` 51 um away, but its input ``A2`` came
at 1.5 ns over a 494 um net from an ``a22oi_1`` shared by both beams'
address logic. The flow's repair left that net alone, since it is inside
the cells' own 2.5 ns, and reported the SRAM pin as one it could not mend.
A design-wide limit of 1.0 ns in the flow cured the pin but buffered 402
nets, and the top then missed setup by 0.010 ns on a partition read-data
pin and an SRAM output's capacitance by 0.14 fF, so it was dropped. The
flow now buffers only the nets into drivers of SRAM inputs that are over
0.6 ns on the global route (23 nets), and the electrical check passes.

That layout missed setup by 0.005 ns at sign-off on the bridge's read-data
mux (``u_bridge.cmd_addr[9]`` to ``u_bridge.ack_rdata[4]``), which the
flow's routed timing had at +0.124 ns. The top's setup repair margin went
from 0.2 to 0.3 ns for that gap, and the top's timing passed: setup
+0.169 ns, hold +0.129 ns.

Whole runs
----------

The whole runs of both levels (``--record``, eight threads) ran on the
layouts of commit 99d70bb while the core's bench was still being extended:

::

    SIGNOFF FAIL tfb_channel (not signed off): 28 passed; failed: gatesim; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL tfb_core (not signed off): 29 passed; failed: levels; not applicable: frozen, rebuilt, faults, record

The partition's ``gatesim`` compiled the bench after its ``bench`` check,
in the middle of an edit, and its ``core_reset`` run stopped on that copy's
own stimulus check (``the tracker has not run before the clock stops``);
the top's ``levels`` then read the partition's FAIL. On the finished bench
``signoff run signoff/tfb_channel.toml --only gatesim`` passed, 24 of 24
items. Every other check passed, with these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.0
   * - Partition setup and hold slack
     - +0.378 ns, +0.099 ns
     - +0.460 ns, +0.058 ns
   * - Top setup and hold slack
     - +0.169 ns, +0.129 ns
     - +0.201 ns, +0.105 ns
   * - Flat setup and hold slack, least budget margin
     - +0.241 ns, +0.094 ns, 0.114 ns
     - +0.176 ns, +0.045 ns, 0.120 ns
   * - Clock skew across the levels (slow, fast)
     - 142 ps, 56 ps
     - 135 ps, 57 ps
   * - IR drop, partition + top
     - 0.093% + 0.079%
     - 0.114% + 0.061%
   * - Power, workload
     - 71.4 mW
     - 70.9 mW
   * - Cell area, partition and top
     - 268,413 and 274,747 um2
     - 266,838 and 272,688 um2
   * - Coverage, top (lines, branches)
     - 99.37%, 98.65%
     - 99.35%, 98.60%

The flat figures, skew and IR drop come from ``make checks`` on these
runs, which passed, and ``make -k checks-bad`` failed on all 18 bad inputs
as expected. Mutant survivors are those of release 2.0: 16, 18 and 21 at
the top, and 14 in the partition with its own testbench.

Clean clone
-----------

A clone of 99d70bb with no ``build/`` folder ran ``make signoff`` from
00:25 to 01:23 (58 minutes): both levels from RTL to GDS, the partition's
release run on eight threads, its views, the top's release run on eight
threads, its views, the flat GDS and the pictures, then ``make checks``.

::

    SIGNOFF PASS tfb_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS tfb_core: 30 passed; not applicable: lock, frozen, rebuilt, faults

The release runs compared their figures with the whole runs' record
(``record``, 19 of 19 items at each level) and allowed nothing open. The
lock check has no locked limits beside a clone; ``signoff run --only lock``
passed at both levels in the working checkout at 99d70bb. Every project
check passed, with the whole runs' figures (flat setup +0.241 and hold
+0.094 ns, skew 142 and 56 ps, IR drop 0.093% + 0.079%, utilization 51.9%
and 24.3%, scan shift through 20 chains). ``make handoff`` then wrote and
read back 69 files in 34 seconds. The clone's GDS files are those of the
working checkout:

.. list-table::
   :header-rows: 1

   * - GDS
     - SHA-256
   * - partition
     - ``f99741127583109ea2864ba9e5d947087628caf28bfa04f2b428d0ea32e64467``
   * - top
     - ``7f703025facda8b95ab0d3ea6659cab6c32e3b96e1259ba5e252d09d05f99b9d``
   * - flat
     - ``ef12c340050a06f2abf3dc86bb5139c6405567772fbe612dc3d058f2606fb418``

A clone of 108a0b9 with no ``build/`` folder, where the core's bench starts
``clk_fabric`` at the phase that ``+seed=N`` draws and the project checks
hold the reset arrival and the partition's simulation with delays, ran
``make signoff`` again in 60 minutes, beside other runs. Both release runs
gave SIGNOFF PASS (29 and 30 checks, ``record`` 19 of 19 at each level),
every project check passed with the same figures, and the three GDS files
have the checksums above. Brought to 55cbfe1, the same clone ran ``make
signoff`` once more, which rebuilt nothing and ran the project checks with
the core's simulation with delays in 13 minutes, all passed, and ``make
handoff`` wrote and read back 69 files. Brought to 00237bf, whose top
sign-off configuration differs in a comment, it ran the top's release run
anew (SIGNOFF PASS, 30 checks, 71.37 mW) and every project check, all
passed, in 48 minutes beside a DRC run. ``make -k checks-bad`` in the
working checkout, on the files of 108a0b9, failed on all 20 bad inputs as
expected, and the core's simulation with delays failed on its own bad input
at 77ad9b9.

The kit's density deck on the flat GDS (``make report-density``, working
checkout) measured every layer under its global minimum, as in release 2.0
(Metal1 27.5%, Metal5 14.4%, TopMetal1 10.0%), with 101 window misses on
Metal2 to Metal5 and no maximum exceeded. The strict antenna deck (``make
check-strict-antenna``) found no marker in 31 rules on the flat GDS in 22
minutes. The top's drc run with the kit's extra rules (``make
top-extra-drc``, working checkout at 55cbfe1) passed with 0 violations in
862 rules in 64 minutes on one core. The kit's main rules on the flat GDS
as a whole (``make check-flat-drc``) found 18,944 markers of one rule,
``metal1_pin_Offgrid``, all inside the SRAMs, whose sub-cells
``RSC_IHPSG13_WLDRVX4``, ``RSC_IHPSG13_WLDRVX8``, ``RSC_IHPSG13_CBUFX8`` and
``RM_IHPSG13_1P_BLDRV`` draw Metal1 pins off the 5 nm grid, and none
elsewhere (38 and 45 minutes in two runs, 7.5 GB). Not run on release 2.2: LVS of the flat
GDS as a whole.

Reset timing in the layout
--------------------------

After the release we simulated the routed partition with the delays of
each corner around core resets (``make check-reset-delay``, on the layout
of 99d70bb). The first draft of that testbench counted the edges at the
partition's clock pin and failed on 5 of 28 falls at the slow corner and 3
at the fast one: a fall up to 0.4 ns (slow) or 0.2 ns (fast) after an edge
cleared the DAC ports on the second edge after it, not the third. Inside
the partition the raw reset reaches the first synchronizer stage's data pin
about 0.65 ns before the clock does (0.49 ns against 1.14 ns at the slow
corner), so the edge before the fall takes it there. The ports still
changed only 1.92 to 2.20 ns (slow) and 0.79 to 0.88 ns (fast) after an
edge, and never later than the third edge.

At the core's pins the top's reset wiring along the strip turns the lead
into a lag. Flat timing of the raw reset to all five first stages (``make
check-reset-arrival``) gave:

.. list-table::
   :header-rows: 1

   * - Change at t
     - Corner
     - Reset at the first stage
     - No edge takes it before
     - An edge takes it after
   * - fall
     - slow
     - 1.899 to 4.332 ns
     - t + 0.377 ns (``u_chan0``)
     - t + 2.953 ns (``u_chan3``)
   * - fall
     - fast
     - 0.732 to 1.702 ns
     - t + 0.055 ns
     - t + 1.242 ns
   * - rise
     - slow
     - 1.903 to 4.379 ns
     - t + 0.112 ns
     - t + 3.089 ns
   * - rise
     - fast
     - 0.724 to 1.701 ns
     - t - 0.082 ns
     - t + 1.291 ns

So at the core's pins a fall less than 3 ns ahead of an edge enters reset
one edge later than the interface specification counted, which it had
allowed only for a fall inside the first stage's setup or hold window, and
a rise within 82 ps after an edge can be taken by that edge at the fast
corner. The design needs no change: the DAC ports still change only at
edges, and the fourth edge after a fall remains the latest at which they
clear. The specification now counts from the first edge after a change and
bounds which edge takes it at the core's pins (at the latest the first more
than 3.5 ns after it, for a fall never an edge before it, for a rise never
one more than 0.2 ns before it), and ``check-reset-arrival`` holds the
layout to those bounds (review row N8). The partition's simulation now
reads the edge on which its first stage takes the fall and judges the ports
from there, and it requires that edge to be the last one before the fall or
the first after it.

A simulation of the whole routed core with one flat SDF for each corner
(``make check-core-reset-delay``, 31 resets with falls and rises near
edges, all four channels locked and kicking) then showed the lag at the
core's pins:

.. list-table::
   :header-rows: 1

   * - Corner
     - Falls taken on the second edge (``u_chan0`` to ``u_chan3``, ``u_rst_sync``)
     - Rises taken on the second edge (the same, then ``u_ready_rst_sync``)
     - ``chan_ready`` after the cycle of the rise
     - DAC changes after an edge
   * - slow
     - 5, 9, 13, 16, 9
     - 4, 8, 13, 16, 9, 9
     - 516 cycles in 83, 517 in 41
     - 3.311 to 3.660 ns
   * - fast
     - 2, 5, 7, 8, 6
     - 1, 4, 7, 8, 5, 5
     - 516 cycles in 104, 517 in 20
     - 1.352 to 1.488 ns

Every switch point lies inside the reset-arrival interval of its
synchronizer, no edge before a fall or a rise took it, the DAC ports of a
channel whose first stage missed the first edge cleared on the fourth edge,
and every ``chan_ready`` rose 515 edges after the edge that its own
synchronizer took the rise on. The first draft of this testbench released
each reset only after its locked run had ended, so its resets lasted 7.5 to
10.5 cycles where the text said 4.5 to 5.5; both simulations now release
the reset from the task that lowers it (5 to 6 cycles in the core, 4.48 to
5.48 in the partition). The run
also reported setup violations at the SRAM of beam 0's configuration memory
in 20 resets at the slow corner: the synchronized reset clears the port
register of the bunch reports late in the reset tree, and the clear reaches
the SRAM's enables 11.1 ns after the edge through a clear arc that no
timing check covers. The memory is rewritten after every reset, so we
changed nothing (review row N9). Not run: a metastable first stage, which
the simulator's report-only timing checks cannot give, and a rise taken by
the edge before it, which the layout did not give.
