Project checks
==============

The sign-off command judges each level on its own. A few targets of the
requirements and the plan lie outside what it measures, so we check them
with short scripts of our own. Each check is a make target that exits
non-zero on a miss, and a check that cannot run (a missing tool, file or
report, or a line it cannot read) fails as well. ``make checks`` runs them
all.

Every check has a bad input, in ``tests/cases`` or drawn by the check's
own script (the strict antenna check). Its ``-bad`` target runs the
check on that input and passes only when the check fails with the expected
message, so a check that breaks for some other reason does not count as
seen. ``make checks-bad`` runs all of them.

.. list-table::
   :header-rows: 1
   :widths: 16 38 28 18

   * - Check
     - What it measures
     - Bad input
     - Result on the bad input
   * - ``check-four-state``
     - Four-state simulation of the RTL from power-up. No control output of
       the top or of the partition pins is X or Z after the resets.
     - ``four_state_lock_reset_removed.patch`` takes the reset off the
       channel's lock flag in a copy of the RTL
     - fails, ``bunch_valid``, ``bunch_turn`` and ``cfg_valid`` are X
   * - ``check-scan-shift``
     - A pattern shifted through all 20 chains of the stitched netlists,
       with each chain's length measured at its output
     - ``scan_cut_functional_link.sed`` ties the scan input of the
       partition's first stitched flop low, and ``spare_flop_clocked.sed``
       clocks ``spare_m000_sdff_0`` from ``clk_core``
       (``check-scan-shift-spare-bad``)
     - fails, chains 5, 9, 13 and 17 pass no bit, and each instance has
       1,635 flops against chains of 1,634
   * - ``check-tm2-spacing``
     - Space beside TopMetal2 lines wider than 5 um (the kit's TM2.bR) in the
       GDS of each level, or its DEF before the GDS exists
     - ``tm2_too_close.gds`` has two 10 um lines 4 um apart over 100 um
     - fails at that pair only
   * - ``check-utilization``
     - Standard-cell area over the core less the macros, from the routed DEF
       of each level, or the placed one before routing
     - ``utilization_dense.def`` is a two-row block at 87.1%
     - fails, 87.1% against 52.5%
   * - ``check-spare-cells``
     - Spare modules of each level's routed DEF, the largest distance from
       a standard cell to a module, the spare inputs' tie cells and the
       spare outputs
     - ``spare_cells_faults.sed`` takes out module ``spare_m002`` and wires
       a spare inverter's output to a spare NAND2 input of another module
     - fails at 168.1 um, on the wired input and on the wired output
   * - ``check-spare-cells`` with ``SPARE_USED``
     - The same, with the spares that a metal-only change uses left out of
       the tie and open-output items
     - ``spare_cells_wired.sed`` wires the same inverter to the same NAND2
       input; ``spare_cells_used_bad.txt`` lists the inverter but not the
       NAND2, and ``spare_m999_inv_0``, which is no spare
       (``check-spare-cells-used-bad``)
     - passes with both wired cells listed (``spare_cells_used.txt``);
       fails on the unlisted NAND2 input and on the unknown name
   * - ``check-port-nets``
     - The cells on each port net of each level's routed DEF
     - ``port_nets_faults.sed`` puts a spare NAND2 input on the
       ``chan_ready`` net and a spare NOR2 input on the ``cfg_valid`` net
     - fails on both nets
   * - ``check-budget-sources``
     - The port limits of the partition's sign-off configuration against
       the budget file, port group by port group, in both modes
     - ``budget_sources_first.toml`` leaves the configuration entry at its
       first budget
     - fails, ``cfg_gain`` at 5.0 ns against 3.8 ns
   * - ``check-flat-timing``
     - Setup and hold across both levels with extracted parasitics, and the
       delay outside each partition instance against its budget
     - ``flat_timing_4ns.sed`` cuts the core clock to 4 ns in a copy of the
       functional constraints, and ``flat_budget_tight.sed`` holds the
       configuration entry to 1.0 ns in a copy of the slow functional
       figures (``check-flat-budgets-bad``)
     - fails on setup at the slow corner, and on the configuration entry of
       all four instances
   * - ``check-clock-skew``
     - Clock arrival at each partition pin, its insertion delay inside, and
       the skew between the two registers of every boundary path
     - ``clock_skew_late_partition.txt`` is a flat result with ``u_chan3``
       420 ps late
     - fails at 420 ps and at a 455 ps boundary pair
   * - ``check-reset-arrival``
     - Flat timing of each change of ``rst_core_n`` to every reset
       synchronizer's first stage, against that stage's clock, at both
       corners
     - ``reset_arrival_late.sdc`` brings the raw reset 4 ns later at every
       synchronizer
     - fails at all five synchronizers, for falls and rises, with edges up
       to 7.09 ns after a change that may miss it
   * - ``check-reset-delay``
     - Simulation of the routed partition with the delays of each corner
       around 29 core resets, with every change of a DAC port judged
     - ``reset_delay_async_clear.sed`` clears the ``dac_valid`` port
       register from the synchronizer's first flip-flop
     - fails, ``dac_valid`` changes 0.8 ns after an edge and 3.1 ns after a
       fall
   * - ``check-core-reset-delay``
     - Simulation of the routed core, both levels flat, with the delays of
       each corner around 31 core resets, with every change of the four
       channels' DAC ports judged at the core's pins, the edge on which
       each synchronizer takes each fall and rise, and the cycles to
       ``chan_ready`` and core ready
     - ``core_reset_delay_late_chan3.sed`` puts 5 ns on the top's wire that
       brings ``rst_core_n`` to ``u_chan3``, in a copy of the slow SDF
     - fails, ``u_chan3`` takes falls and rises up to 4.5 ns after an edge
       on the second edge after it, past the first more than 3.5 ns after
       it
   * - ``check-ir-split``
     - Static IR drop of the partition and of the top from their sign-off
       reports, against the split of the 3% limit
     - ``ir_split_partition.json`` and ``ir_split_top.json`` give 1.72% and
       1.41%
     - fails, the partition is over 1.5% and the sum over 3%
   * - ``check-strict-antenna`` (on its own, not in ``make checks``)
     - Antenna ratios of the flat GDS by a copy of the kit's deck in which
       a diffusion protects a gate only on the metals that already join it
     - a gate under a Metal1 plate at a ratio of 769, with a diffusion that
       only Metal2 joins (drawn by the script)
     - fails, one marker in each of Ant.b_Metal1 to Ant.b_TopMetal2
   * - ``check-flat-drc`` (on its own, not in ``make checks``)
     - The kit's main DRC rules on the merged flat GDS, with every marker
       sorted into those inside an instance of the kit's SRAMs and the rest
     - two Metal1 shapes 0.1 um apart (drawn by the script)
     - fails, one marker of M1.b outside the SRAMs

Four-state simulation
---------------------

The simulator runs ``tests/cases/four_state_tb.sv`` on the RTL of
``design.json`` with the kit's SRAM and clock-gate models. Registers start
at X. Both resets are low from power-up and held for their minimum lengths,
4 ``clk_core`` cycles and 32 ``clk_fabric`` cycles. The bench then reads
``ID`` in the first cycle after the bus reset, waits for core ready, sets
64-slot turns, a unit coefficient, excitation and one witness bunch for each
beam, turns the tracker on and runs six turns on all four channels.

From the release of each reset, every edge of its clock samples these
signals, and any X or Z fails the run:

- ``ahb_hreadyout`` and ``ahb_hresp``, and ``ahb_hrdata`` of every read;
- ``dac<k>_valid``, ``dac<k>_phase`` and ``dac<k>_kick``;
- at the partition pins, ``chan_ready``, ``reg_ack``, ``reg_sel``,
  ``reg_wr``, ``reg_rd``, ``cfg_valid``, ``bunch_valid``, ``bunch_turn``,
  ``wph_valid``, ``wph_turn``, ``osc_load``, and ``osc_freq`` while it
  loads.

The simulator's command stands in ``tools/four_state.sh``.

Scan shift
----------

``scripts/scan_shift.sh`` builds the top's netlist and the partition's
netlist in Verilator, with cell models that Yosys writes from the kit's
Liberty. The Liberty gives no model of the clock gate, so
``tests/cases/scan_cells.v`` holds our own, with the SRAMs as outputs at
zero, since test mode disables them. The layout tool gives some instances
the name of a net, which Verilator refuses, so those are renamed in copies.

Both clocks run together at 40 ns with ``scan_en`` and ``test_mode`` high.
Each chain takes 2,000 zeros and then 2,000 random bits that start with a
one. The cycle in which that one leaves the chain gives its length, and
every later bit must match. The lengths of each level's chains must add up
to the level's count of scan flops, so no flop is left out of a chain.

Spare flops (``spare_*``) whose clock pin is on a tie cell or a constant
are in no chain, so they are left out of the count. A spare flop that is
clocked is counted like any other flop and named in the report, so a
metal-only change that clocks a spare flop without stitching it fails here.

The routed netlists of release 2.0 give chains of 589, 589, 589 and 89
flops at the top (1,856 flops, 204 tied spare flops left out) and 408, 409,
408 and 409 in each partition instance (1,634 flops, 52 tied spare flops
left out). Release 2.1 clocks the spare flop ``spare_m021_sdff_0`` and
stitches it into the partition's first chain, which the check names and
counts: 409, 409, 408 and 409 of 1,635 flops in each instance, and 20
chains shifted (``make checks-2.1``). With ``spare_flop_clocked.sed`` the
partition netlist holds
1,635 counted flops and the check fails on every instance. The cut link now
passes over the spare flops, whose scan inputs are tied already, and still
stops chains 5, 9, 13 and 17.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` runs in CI on the placed partition
(``make check-floorplan``) and holds it to the floorplan and scan targets.
Its scan items leave out spare flops whose clock pin is driven by a tie
cell, so that the scan flops, the plain flops and the chain total count
functional flops only. A spare flop whose clock pin is on any other net
must be found on a chain, or the chain item fails and names it.

On the placed partition of release 2.0 the chains hold 408, 409, 408 and
409 of 1,634 scan flops, and 52 spare flops are left out. The bad case
(``check-floorplan-spare-bad``) moves the clock pin of ``spare_m000_sdff_0``
from its tie-low net onto ``clk_core`` with ``spare_flop_clocked_def.sed``.
The check then counts 1,635 scan flops and fails with ``spare flop
spare_m000_sdff_0 is clocked but on no chain``.

TopMetal2 spacing
-----------------

The rule holds where one line is wider than 5 um and another TopMetal2 line
runs beside it for over 50 um. ``scripts/tm2_spacing.py`` merges TopMetal2
(134/0 and the pins on 134/2, less the inductor marker 27/0), keeps the
parts wider than 5 um by shrinking and growing it by 2.5 um, and measures
the separation from those parts to all of TopMetal2 where the edges project
onto each other by more than 50 um. It reads the GDS of each level, or its
DEF with the LEF files until the GDS exists, so the power straps and rings
are always included.

Utilization
-----------

Utilization is the area of the standard cells (fill, decap and tap cells
excluded) over the core area less the part of every macro inside it. The
core is the box around all rows. The partition fails outside 51.5% to
52.5%, the figures that round to its 52% target, since its outline is
derived from the routed cell area (plan, section Sizes). The top's core is
set by the strip that the partitions fill, so it only has the upper limit of 60%.

Spare cells
-----------

``scripts/spare_cells.py`` reads the routed DEF of each level with the cell,
SRAM and partition LEF files, which give the pin directions. A spare cell is
named ``spare_m<module>_<kind>_<k>``, and every component with the
``spare_`` prefix must follow that form. For each level it reports the count
of modules and of cells of each kind, and it fails on:

- a standard cell more than 110 um from the nearest module, measured between
  centres, where a module's centre is the mean of its cells' centres and
  standard cells exclude spare, fill, decap, tap and antenna cells and every
  macro and partition;
- a spare input that is open or whose net is not driven by exactly one tie
  cell of its own module;
- a spare output whose net reaches any other pin;
- a spare tie cell with more than 8 loads, the fanout limit of the kit's
  Liberty.

It also writes the list of spare cells for the integration notes, which
the hand-off copies, to ``build/checks/spare_cells_<level>.csv``. It has one
row for each cell with the level, instance, cell, placement point (um) and
orientation. The partition's list is in partition coordinates.

A metal-only change that uses a spare cell moves its inputs off the tie
cells, and the check would then fail on that cell. The change names the
spares that it uses, one instance name a line, in a file that it gives as
``make check-spare-cells SPARE_USED=file`` (option ``--used``). The tie
and open-output items leave those cells out, the distance item still
counts their modules, the check prints the cells in use, and it fails on a
listed name that is a spare cell at no level checked.
``check-spare-cells-used-bad`` passes on a wired partition DEF with both
wired spares listed, and fails with one of them left off the list and an
unknown name on it:

::

      2 spare cells in use: spare_m003_nand2_0 spare_m004_inv_0
    PASS spare-cells tfb_channel
    FAIL spare-cells tfb_channel: spare input spare_m003_nand2_0/A is not on a tie cell of spare_m003 (spare_eco_net driven by spare_m004_inv_0)
    FAIL spare-cells: listed spare spare_m999_inv_0 is a spare cell at no level checked
    EXPECTED FAIL check-spare-cells-used-bad

Our run of ``make check-spare-cells`` on the signed-off partition and top of
release 2.0 took about two seconds for both levels and passed:

.. list-table::
   :header-rows: 1

   * - Level
     - Modules
     - Spare cells
     - Standard cells
     - Largest distance
     - Inputs and outputs checked
   * - ``tfb_channel``
     - 26
     - 520
     - 17,748
     - 98.9 um (``spare_m007``)
     - 936 and 390
   * - ``tfb_core``
     - 97
     - 1,940
     - 14,972
     - 98.4 um (``spare_m096``)
     - 3,492 and 1,455

Each module holds 2 NAND2, 2 NOR2, 2 inverters, an AND2, an OR2, an XOR2, a
MUX2, an AOI21, an OAI21, a buffer, 2 scan flops, a tie-high cell and four
tie-low cells. With ``spare_cells_faults.sed`` (``check-spare-cells-bad``)
the partition has 25 modules, a cell lies 168.1 um from the nearest one, and
the check fails on that distance, on ``spare_m003_nand2_0/A`` (not on a tie
cell of ``spare_m003``) and on ``spare_m004_inv_0/Y`` (drives a load).

Port nets
---------

No gate may load a port net behind its port buffer, so that a change inside
a level leaves its abstract as it is. ``scripts/port_nets.py`` reads the
routed DEF of each level with the LEF files and looks at every connection of
each port's net:

- an output port's net holds the port and one driver, which must be a
  buffer;
- an input port's net holds the port and the buffers that it feeds, and no
  other cell.

A buffer here is any cell with one signal input and one signal output, since
hold and timing repair swap the flow's port buffers for other buffers,
inverters and delay cells. Antenna diodes are allowed on every port net.

The placer buffers every port except the clock inputs and the ports that the
level's constraints hold constant with ``set_case_analysis``. The clock
ports then feed the root buffer of the clock tree, which passes the input
rule. The constant ports (``scan_en`` and ``test_mode`` at both levels) are
read from ``constraints/tfb_channel.sdc`` and ``constraints/tfb_core.sdc``
and left out, and the report lists how many cells each one loads. In the
partition, ``test_mode`` drives a MUX2 select and an inverter directly.

.. list-table::
   :header-rows: 1

   * - Level
     - Inputs checked
     - Outputs checked
     - Left out
     - Result
   * - ``tfb_channel``
     - 94
     - 86
     - ``scan_en`` (1 cell), ``test_mode`` (2 cells)
     - pass
   * - ``tfb_core``
     - 148
     - 126
     - ``scan_en`` (1 cell), ``test_mode`` (1 cell)
     - pass, ``ahb_htrans[0]`` has no load

These are the routed layouts of release 2.0, the same as for the spare
cells. With ``port_nets_faults.sed`` (``check-port-nets-bad``) the check fails
on ``chan_ready``, where a spare NAND2 input sits between the port buffer and
the pin as in release 1.1's ECO, and on ``cfg_valid``, whose port net loads
a spare NOR2 input.

Flat timing
-----------

``scripts/flat_timing.tcl`` runs in OpenSTA, one session for each corner
(``slow_1p08V_125C``, ``fast_1p32V_m40C``) and mode (``func`` and ``shift``
with the top's constraints). It reads both levels' routed netlists from
the sign-off runs (``build/signoff/NAME/layout/final.v``), links the top,
and reads the top's SPEF and the partition's SPEF
(``parasitics/CORNER.spef`` of the same runs) once for each instance with
``-path``. ``FLAT_CHANNEL_OUT`` and ``FLAT_TOP_OUT`` point at other run
folders. Clocks are propagated, and a loaded net without parasitics fails
the run. The layout tool names some buffers and tie cells after the net
that they drive, and OpenSTA then reads an internal node of that net in the
SPEF as a pin of the cell and drops the net's parasitics.
``scripts/flat_names.py`` renames those instances in copies of the netlists
and SPEF files first.

Before the sign-off runs exist, the placed netlists stand in, without
parasitics and with ideal clocks. The summary says so, and those figures are
not sign-off figures.

The run fails on negative setup or hold slack in any corner or mode. For
each instance and port group it also gives the worst delay outside the
partition, in the terms of the partition's budgets:

- for an input, the arrival at the first cell inside the partition, from
  the mean clock arrival of the partition's registers;
- for an output, the delay from the last cell inside the partition up to
  the capture, setup (or hold) included, moved by the capture register's
  distance from that same mean.

The groups and budgets come from the budget file, with the shift-mode
budgets of the scan pins in shift mode, and the raw reset is held to the
top's bound. The run fails on any maximum figure above its budget or
minimum figure below it, for every instance and group, at both corners in
both modes. The maximum at the slow corner in functional mode is the flat
figure of the budget table, and the minimum at the fast corner is its
hold-side figure. ``build/checks/flat/boundary.csv`` holds every figure
with its pin.

Clock skew
----------

The partition budgets count 0.3 ns for the distance between a port register
and the mean clock arrival of its level, and the top's trunk is balanced
against the partition's insertion delay. We therefore hold the two
registers of every boundary path within 300 ps of each other, and each
instance's mean clock arrival within 300 ps of the top's. From the flat
runs, ``scripts/flat_summary.py --skew`` reports for each instance the
arrival at its clock pin, the insertion delay inside it, its mean against
the top's and the worst boundary pair. Every clock arrival is taken midway
between its early and late value, as the means are, so that the 5% derates
do not show as skew. The check fails on placed netlists, which have no clock
tree.

Reset arrival
-------------

The interface specification counts the edges of a core reset from the first
``clk_core`` edge after a change of ``rst_core_n``, and bounds at the core's
pins which edge takes the change (section Clocks and resets). The raw reset
reaches the five synchronizers (the top's ``u_rst_sync`` and each
partition's ``u_reset_sync``) along the strip, 0.7 to 4.4 ns after the pin,
and their clock through the top's and the partition's trees.
``scripts/reset_arrival.tcl``
reads the flat netlists and parasitics of the flat timing, with the
functional clock, its uncertainty and the 5% derates, and reports for each
synchronizer the fall at its first stage's data pin (through the
asynchronous clear of the flip-flop that keeps the fall) against that
stage's setup and hold, and the rise at that flip-flop's clear pin against
its recovery and removal. The functional SDC is not read, because its bound
on the raw reset and its exception for hold would hide the early paths.
``scripts/reset_arrival.py`` turns each pair into the interval of edges that
may take the change, and fails when an edge more than 3.5 ns after a change
may miss it, when an edge before a fall may take it, or when an edge more
than 0.2 ns before a rise may take it.

On the release 2.2 layouts (``make check-reset-arrival``):

.. list-table::
   :header-rows: 1

   * - Change at t
     - Corner
     - No edge before
     - Every edge after
     - Synchronizers
   * - fall
     - slow
     - t + 0.377 ns
     - t + 2.953 ns
     - ``u_chan0``, ``u_chan3``
   * - fall
     - fast
     - t + 0.055 ns
     - t + 1.242 ns
     - ``u_chan0``, ``u_chan3``
   * - rise
     - slow
     - t + 0.112 ns
     - t + 3.089 ns
     - ``u_chan0``, ``u_chan3``
   * - rise
     - fast
     - t - 0.082 ns
     - t + 1.291 ns
     - ``u_chan0``, ``u_chan3``

The first two columns of figures give the earliest synchronizer and the
last, in that order. The window of a rise at ``u_chan0`` at the fast corner
reaches 82 ps before the edge, because removal, the 50 ps hold uncertainty
and the early derate together exceed the reset's lag there.

Reset with delays
-----------------

``make check-reset-delay`` simulates the routed partition netlist with the
kit's cell and SRAM models and the delays of each corner.
``flow/tfb_channel/sdf.tcl`` reads the routed DEF with the functional
constraints, propagated clocks and the SPEF scaled as the sign-off scales
it, and writes one SDF for each corner, with the arcs of the asynchronous
clear pins included. The same session gives the window in which a DAC port
may change, from the earliest arrival at a DAC pin (1.82 ns slow, 0.75 ns
fast, after the edge at the partition's clock pin) to the period less the
DAC output budget (3.48 ns). ``tests/cases/reset_delay_tb.sv`` drives every
input 0.5 ns after the mean clock arrival, locks the channel with one unit
coefficient and a constant gain, and cuts each locked run with a core reset
of 4.48 to 5.48 cycles, 28 falls in all, every 0.1 ns up to 1.5 ns after an
edge and then across the period to 22 ps before the next edge, after the
reset from power-up. Each reset rises 4.0 ns after the fifth edge after its
fall. ``tools/reset_delay.sh`` runs it with the slow SDF's
maximum delays and the fast SDF's minimum delays.

Every bit change of ``dac_kick``, ``dac_valid`` and ``dac_phase`` must lie
in the window. At each edge the ports must show the kick path's value until
the second edge after the first stage takes the fall, and 0 from then on,
and that stage must take the fall at the last edge before it or at the
first after it. The run fails on an unknown port value after the first
reset, on fewer than 20 resets or 2,000 changes, on a reset that cut no
live kick, on SDF entries left unapplied other than the 96 wires to
antenna diodes (which the routed DEF holds and the netlist does not), and on
a timing-check violation outside the reset synchronizer.

On the release 2.2 partition both corners passed in 12 seconds:

.. list-table::
   :header-rows: 1

   * - Corner
     - Port bit changes judged
     - Changes after an edge
     - Falls taken at the edge before them
   * - slow
     - 3,356 in 15,946 cycles
     - 1.918 to 2.196 ns
     - 5, up to 0.4 ns after that edge
   * - fast
     - 3,394 in 15,890 cycles
     - 0.793 to 0.882 ns
     - 3, up to 0.2 ns after that edge

Inside the partition the raw reset reaches the first stage about 0.65 ns
ahead of the clock, so at the partition's own pins an edge can take a fall
that comes just after it, and the ports are then 0 from the second edge
after the fall. In the core the top's reset wiring brings the fall later
than the clock at every synchronizer (section Reset arrival), so this does
not show at the core's pins. The timing checks report two violations at
each corner, at the first synchronizer stage and at the second stage's scan
input on the same net, where the falls near an edge are placed on purpose.
Timing checks only report, so a violation never gives X, and the first
stage always settles cleanly in simulation. The run covers one
configuration (one tap, a constant gain, no excitation, no kick limit,
``STROBE_LATE`` at 0) and always releases the reset mid-cycle. The core's
reset wiring, synchronizer and clock tree are simulated in the check below.

Core reset with delays
----------------------

``make check-core-reset-delay`` simulates the routed core, the top netlist
with the partition netlist under its four instances, with the kit's cell and
SRAM models and the delays of each corner. ``flow/tfb_core/sdf.tcl`` links
both netlists that the sign-off writes (they hold the antenna diodes that
the parasitics name) in one session, reads the top's parasitics and the
partition's under each instance path, scaled as the sign-off scales them,
and writes one flat SDF for each corner with the arcs of the asynchronous
clear pins included. The partitions are timed by their own cells and wires,
so the file holds no arc of the partition's views. The same session gives,
for each channel, the window in which a DAC port may change, from the
earliest to the latest arrival at its pins (3.15 to 3.84 ns slow, 1.28 to
1.56 ns fast, after the edge at the core's clock pin), and fails when the
latest misses the DAC output budget.

``tests/cases/core_reset_delay_tb.sv`` drives the ADC ports 0.5 ns and the
register port 2 ns after the mean clock arrival of their clocks. Before each
lock it writes ``COEF[0]`` of every channel and the gains of the first 14
slots through the register port. It then locks all four channels and cuts
the run with a core reset of 5 to 6 cycles, 31 in all. Six falls lie in the
first 0.5 ns after an edge, 21 in the last 3.5 ns before the next and four
in between. Eight rises lie in the first 0.3 ns after an edge, 20 in the
last 3.5 ns before the next and three in between. A reset rises after the
fifth edge after its fall, or after the sixth where its rise offset is below
its fall offset.

Every bit change of the DAC ports must lie in its channel's window. At each
edge the ports must show the kick path's value until the second edge after
the channel's first stage takes the fall, and 0 from then on until the
channel locks again. Each first stage must take a fall at an edge after it,
and at the latest at the first edge more than 3.5 ns after it. The edge that
takes a rise is read where the first flip-flop's output rises (``held_n``,
and ``stage1`` in the core-ready synchronizer ``u_ready_rst_sync``). It must
be at the latest the first edge more than 3.5 ns after the rise, and never
an edge more than 0.2 ns before it.

In RTL the first edge after a rise takes it, so the specification's 516 and
518 cycles from the cycle of the rise are 515 and 517 edges from the taking
edge. Each ``chan_ready`` must rise exactly 515 edges after its own
channel's taking edge. Core ready waits for the bridge's registered copy of
all four ``chan_ready`` and for the top's clear, which ends two edges
earlier, so it must rise on the later of two edges: 515 edges after
``u_rst_sync`` takes the rise, and 517 edges after the last channel takes
it. A copy of the testbench on the RTL, run once outside the make targets,
gave 516 and 518 cycles for every reset.

The run fails on fewer than 20 resets or 5,000 changes, on a reset that cut
no live kick, on any SDF entry left unapplied, when a synchronizer takes no
rise on the first edge, on fewer ``chan_ready`` or core-ready rises than
resets, and at the slow corner when ``u_chan3`` takes no fall or no rise on
the second edge.

On the release 2.2 layouts both corners passed, in 33 to 54 seconds (slow)
and 27 to 40 seconds (fast) at 0.4 GB:

.. list-table::
   :header-rows: 1

   * - Corner
     - Falls taken on the second edge (``u_chan0`` to ``u_chan3``, ``u_rst_sync``)
     - Rises taken on the second edge (the same, then ``u_ready_rst_sync``)
     - ``chan_ready`` after the cycle of the rise
     - Core ready after the cycle of the rise
     - Port bit changes judged
     - Changes after an edge
   * - slow
     - 5, 9, 13, 16, 9
     - 4, 8, 13, 16, 9, 9
     - 516 cycles in 83, 517 in 41
     - 518 cycles in 15, 519 in 16
     - 12,734
     - 3.311 to 3.660 ns
   * - fast
     - 2, 5, 7, 8, 6
     - 1, 4, 7, 8, 5, 5
     - 516 cycles in 104, 517 in 20
     - 518 cycles in 23, 519 in 8
     - 12,666
     - 1.352 to 1.488 ns

At the slow corner ``u_chan3`` takes a fall or a rise less than about 2.4 ns
ahead of an edge one edge later, and its DAC ports then clear on the fourth
edge after the fall. No rise was taken by the edge before it: at the fast
corner ``u_chan0`` still missed an edge 23 ps after the rise, inside the
82 ps that the reset-arrival check allows. Every switch point lies inside
the interval that the reset-arrival check gives for its synchronizer.

The timing checks report the first stages of the synchronizers as expected,
and recovery at ``held_n`` for rises close to an edge. At the slow corner
they also report setup at the SRAM of beam 0's configuration memory in 20 of
the 31 resets, about three edges after the fall. The synchronized reset
clears the port register of the bunch reports through a long stretch of the
reset tree, and the clear reaches the SRAM's enables 11.1 ns after the edge,
on a path through a clear arc that no timing check covers. Nothing reads the
memories while the core is in reset and the clear engine writes every row
after the release, so this does not show at any port (review row N9). One
report at the slow corner falls on the scan input of
``g_beam[1].u_cfg.bus_pending``, which the scan chain joins to the
core-ready synchronizer's output that the fall clears at once. The script
accepts timing-check reports at the synchronizers (``held_n`` and both
stages of ``u_ready_rst_sync`` included) at any time, before the power-up
resets end, and within five cycles after a fall. It fails on any other, so a
fault that shows only as a timing violation in those places would pass. The
run keeps the register port idle near each reset, covers one configuration
(one tap, all channels locked in step, no excitation, witness or tracker),
and locates each switch point only to the 0.2 ns spacing of the offsets.
The edge that takes a rise is read as the last edge before the first
flip-flop rises, which holds while that flip-flop rises within a period of
its edge (2.22 to 2.33 ns after it at the slow corner). Timing checks only
report, so a first stage always settles cleanly and the simulation shows no
metastability.

IR-drop split
-------------

The drops of the two levels add, so the 3% limit for each rail is shared as
1.5% in the top and 1.5% inside the partition. ``scripts/ir_split.py`` reads
``ir_drop_pct`` from ``build/signoff/tfb_channel/report.json`` and
``build/signoff/tfb_core/report.json``. That figure is the worst rail of its
level, so their sum bounds the drop at any cell of a partition. A missing
report, an early run or a report without the figure fails.

Release 1.1
-----------

``make checks-1.1`` runs every check above on release 1.1: the patched RTL
for the four-state simulation, the ECO's routed partition netlist with
release 1.0's top netlist for the scan shift, the ECO's partition layout and
the top's GDS that carries it, and release 1.1's sign-off runs for flat
timing, clock skew and the IR-drop split. Its results go to
``build/checks/release_1_1``. Three checks belong to the ECO alone.

.. list-table::
   :header-rows: 1
   :widths: 16 38 28 18

   * - Check
     - What it measures
     - Bad input
     - Result on the bad input
   * - ``eco-patch-area``
     - The cell area that the patch adds, new cells less removed ones, from
       the cone comparison of the patched synthesis with release 1.0's
       database, before any layout work, against the room left by the
       utilization window (2,390 um2)
     - the same patch against a budget of 1,000 um2
       (``eco-patch-area-bad``)
     - fails, ``FAIL patch area``
   * - ``eco-lef-check``
     - Every pin of the ECO's partition abstract (name, direction, use,
       layer and shape) and its size against release 1.0's abstract
     - a copy of the ECO's abstract with ``reg_wdata[3]`` moved by one
       track (``eco-lef-check-bad``)
     - fails at that pin
   * - ``handoff-changes``
     - The integration notes' table of hand-off files that differ between
       the two releases' manifests, checked by ``make handoff``
     - ``tests/cases/handoff_changes`` calls a changed GDS unchanged
       (``check-handoff-changes-bad``)
     - fails, the table is not that of the manifests

The patch area is measured with new cells at their synthesized size and new
flip-flops as the scan cell that layout gives them, and removed cells at
their size in the database. The routed area also holds the repair of the
new nets, which the patch area leaves out, so the utilization check on the
routed ECO is the check that binds.

GDS layers
----------

Release 2.1 changes release 2.0's routed partition in metal only, so every
base layer and TopMetal1 must stay exactly as released. ``make
check-gds-layers`` measures this on the two partition GDS files, given as
``GDS_LAYERS_START`` and ``GDS_LAYERS_FINAL``. At commit 2d0fda7 their
defaults are release 2.0's (``build/tfb_channel/final/tfb_channel.gds``)
and release 2.1's (``build/release_2_1/tfb_channel_metal/final/tfb_channel.gds``);
from release 2.2 on, the first path holds release 2.2's partition and no
rule builds the second.

``scripts/gds_layers.py`` runs in KLayout in batch mode. Both files must
have one top cell of the same name, the same database unit and the same
bounding box. For every layer and datatype in either file it then takes the
XOR of the two top cells' shapes as merged regions, with the result of a
flat comparison. KLayout keeps the regions hierarchical while it does so,
so the SRAM arrays are not flattened and a run takes one to two minutes on
one thread. A shape that is cut, joined or moved into another
cell without changing the mask gives no difference. Texts (pin labels)
are compared by string and position, and a text that was renamed or moved
counts once in each file. Text size and orientation, user properties and the
cells below the top are not compared, since none of them reaches a mask.

The layer names come from the kit's layer properties
(``libs.tech/klayout/tech/sg13g2.lyp`` under ``PDK_ROOT``), read at run
time. ``GDS_LAYERS_ALLOW`` lists the layers that may differ. A bare name
(``Metal2``) covers every datatype of its layer number, so the drawing, pin,
text and fill shapes of a mask count as that mask. A dotted name
(``Metal2.pin``) or a number (``10/2``) covers one datatype only. The
default list is Metal1 to Metal5 with Via1 to Via4.

The check prints one line for each layer that differs, with its name,
number, XOR area, shape count and count of unmatched texts, and a summary
of the changed masks. The same lines go to ``build/checks/gds_layers.txt``
for the run record. It fails with ``FAIL gds-layers`` when a layer outside
the list differs, when the top cells, database units or boxes differ, when a
file or the layer properties cannot be read, or when a name in the list is
not in the kit. Otherwise it ends with ``PASS gds-layers``.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Files compared
     - Result
     - Run time
   * - release 2.0's partition against itself
     - passes, 0 of 34 layers differ
     - 61 s
   * - release 2.0's partition against a copy with a 0.2 by 5 um Metal2
       box added at (100, 100)
     - passes, ``Metal2.drawing 10/0`` differs by 0.650 um2 in one shape,
       since the box partly covers existing Metal2
     - 67 s
   * - release 2.0's partition against ``gds_layers_base_change.py``'s
       copy (``check-gds-layers-bad``)
     - fails on ``Activ.drawing 1/0`` (0.777 um2) and
       ``TopMetal1.drawing 126/0`` (1,050.840 um2), and lists the allowed
       Metal2 box (1.000 um2)
     - 68 s with the copy
   * - release 2.0's partition against the routed partition of release 2.1
       in the working build (GDS checksum ``9994792f``)
     - passes, 8 of 34 layers differ (below)
     - 96 to 104 s

The bad input is made at run time from ``GDS_LAYERS_START`` by
``tests/cases/gds_layers_base_change.py``. It adds a 1 um Activ box to the
top cell, moves the first TopMetal1 strap of the top cell 1 um east and
adds a Metal2 box, and the check must fail on the first two only.

On release 2.1 the change reaches Metal2 to Metal5 and Via1 to Via4.
Metal1 and every base layer are unchanged, and no text differs.

.. list-table::
   :header-rows: 1

   * - Layer
     - Number
     - XOR area (um2)
     - Shapes
   * - Metal2.drawing
     - 10/0
     - 81.700
     - 133
   * - Via1.drawing
     - 19/0
     - 1.392
     - 49
   * - Via2.drawing
     - 29/0
     - 5.037
     - 143
   * - Metal3.drawing
     - 30/0
     - 248.476
     - 90
   * - Via3.drawing
     - 49/0
     - 2.346
     - 65
   * - Metal4.drawing
     - 50/0
     - 402.483
     - 42
   * - Via4.drawing
     - 66/0
     - 0.686
     - 19
   * - Metal5.drawing
     - 67/0
     - 69.068
     - 8

We compared the release 2.1 pair and the bad case once more in flat
100 um tiles, and every area and shape count agreed with the hierarchical
run. That flat run did not compare texts.

Kit deck on the flat GDS
------------------------

The sign-off's drc runs take the kit's SRAMs as black boxes at both levels,
and the top's run takes the partitions as black boxes that their own runs
checked, so the merged flat GDS of the hand-off is never run through the
kit's deck as a whole. ``make check-flat-drc`` runs the kit's
``run_drc.py`` on it in six parts, with the main rules and without density
(no fill is drawn) or the extra rules (which ``make top-extra-drc`` runs on
the top's layout and each partition's sign-off on its own), and ``scripts/flat_drc.py`` reads the merged report. A marker counts as the
kit's when it lies in a cell of the kit's SRAM layout or wholly inside the
box of one of the 20 SRAM instances, and any other marker fails the check.

On release 2.2's flat GDS the deck ran for 38 to 45 minutes at 7.5 GB and found
one rule broken, ``metal1_pin_Offgrid``, with 18,944 markers, all inside
the SRAMs: the Metal1 pin shapes of four of the kit's SRAM sub-cells
(``RSC_IHPSG13_WLDRVX4``, ``RSC_IHPSG13_WLDRVX8``, ``RSC_IHPSG13_CBUFX8``
and ``RM_IHPSG13_1P_BLDRV``) lie off the 5 nm grid in the kit's own
layout. No marker lies outside the SRAMs. LVS of the flat GDS as a whole is
not run.

Strict antenna deck
-------------------

The layout tool's antenna check reads the top with the partitions as
abstracts, and by the sign-off command's own notes on this kit its antenna
check does not judge the nets that cross a partition's edge either. The
kit's antenna deck, run on the flat GDS, takes a net as protected by a diode as soon as any diffusion joins it, even
where only an upper metal joins it; such a net is then held to the
with-diode limit (Ant.e, a ratio of 20,000) on every metal. A partition
input whose gates lie inside the partition, driven from the top on its
own metals, can so pass the deck on the lower metals where the process
sees an unprotected gate.

``make check-strict-antenna`` runs ``scripts/strict_antenna.py`` on the
flat GDS (``STRICT_ANTENNA_GDS``, by default the build's
``build/tfb_core/final/tfb_core_flat.gds``). The script derives a copy of
the kit's ``antenna.drc`` in the build folder, read from ``PDK_ROOT`` at
run time, with three edits: the diode flag of every net is 0, so every net
is held to the without-diode limit (Ant.b, 200); each metal's ratio is
taken as 0 for a net that already has more than 0.16 um2 of diffusion
joined at that metal, and counts in full where it has not; and the deck
finds its rule files in the kit's folder. Each edit must match the kit's
deck exactly once, or the check fails before it runs. KLayout runs the
copy in batch mode, and the check fails on any marker, on a report that
lacks one of the seven metal ratio rules, or when the deck stops.

``check-strict-antenna-bad`` draws a layout with one NMOS gate of 0.13 by
1.0 um whose poly joins a 10 by 10 um Metal1 plate (a ratio of 769), and a
1 um2 diffusion that joins the plate only through Metal2. The kit's own
deck gives no marker on it; the strict copy fails with one marker in each
of Ant.b_Metal1 to Ant.b_TopMetal2.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Flat GDS
     - Result
     - Run time
   * - release 2.0, ``build/tfb_core/final/tfb_core_flat.gds`` at 48d9414
     - passes, no marker in 31 rules
     - 26 min
   * - release 2.1, ``build/release_2_1/tfb_core_metal/final/tfb_core_flat.gds`` at 48d9414
     - passes, no marker in 31 rules
     - 26 min
   * - release 2.2, ``build/tfb_core/final/tfb_core_flat.gds`` at 99d70bb
     - passes, no marker in 31 rules
     - 22 min
   * - release 2.3, ``build/tfb_core/final/tfb_core_flat.gds`` at 2d21c7a
     - passes, no marker in 31 rules
     - 22 min
   * - ``check-strict-antenna-bad``
     - fails, 7 markers in 7 rules
     - 3 s

The runs of releases 2.0 and 2.1 were made in the working checkout at the
layouts of commit 48d9414, beside other runs; the clean clone of that
commit rebuilt both flat GDS files with the same checksums (run record of
release 2.1, section Clean clone). Release 2.2's ran in the working
checkout on the flat GDS that the clean clone of 99d70bb rebuilt with the
same checksum (run record of release 2.2, section Clean clone), and release
2.3's in the working checkout on the layout of 2d21c7a. The check runs on its own, not in ``make
checks``, since a run takes about half an hour.

The deck does not show every antenna fault: on release 2.2's top it gave
no marker, on the flat GDS and on the top GDS with the partitions as
cells, where a measure of the GDS with the macros' metal and gates read
248 against 200 at one gate on TopMetal1 (run record of release 2.3). The
top's flow therefore keeps every gate within half its limit by the layout
tool's own check, and stops where it cannot.

Metal density
-------------

No metal fill is drawn at either level, so the kit's density rules cannot
be met by the block itself, and they are measured rather than checked.
``make report-density`` runs the kit's ``density.drc`` on the flat GDS
(``DENSITY_GDS``), keeps the deck's density table and counts its markers
by rule (``scripts/rdb_counts.py``). It fails only when the deck does not
run, its table lacks a layer or its report does not parse.

On release 2.0's flat GDS (commit 48d9414's layout, 22 minutes):

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Layer
     - Density
     - Kit's range
     - Markers
   * - Activ
     - 30.14%
     - 35% to 55%
     - global minimum (AFil.g)
   * - GatPoly
     - 19.58%
     - at least 15%
     - none
   * - Metal1
     - 27.55%
     - 35% to 60%
     - global minimum (M1.j)
   * - Metal2
     - 19.71%
     - 35% to 60%
     - global minimum, 27 windows of 800 um (M2Fil.h)
   * - Metal3
     - 23.04%
     - 35% to 60%
     - global minimum, 22 windows
   * - Metal4
     - 24.71%
     - 35% to 60%
     - global minimum, 12 windows
   * - Metal5
     - 14.53%
     - 35% to 60%
     - global minimum, 39 windows
   * - TopMetal1
     - 9.51%
     - 25% to 70%
     - global minimum (TM1.c)
   * - TopMetal2
     - 18.90%
     - 25% to 70%
     - global minimum (TM2.c)

No layer exceeds a maximum, globally or in a window. Every minimum is left
to the fill of chip integration. Release 2.1's flat GDS gives the same
table within 0.02 points (Metal3 23.05%, Metal4 24.73%) and the same
108 markers.
