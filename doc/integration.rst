Integration notes
=================

``tfb_core`` is the whole digital core of the damper processor. It is a hard
macro shaped as a long strip, placed between the ADC receiver bank on the
north side and the kicker DAC drivers on the south side. From west to east it
holds the partitions ``u_chan0`` and ``u_chan1``, the top's own region, and
``u_chan2`` and ``u_chan3``, all four instances of ``tfb_channel``. Ports,
registers and their behaviour are in the interface specification.

These notes describe release 2.3. Release 2.0 holds the kick limit of
release 1.1 (interface specification, section Release 1.1: kick limit) in
its own source, and spare cells at both levels for later metal-only
changes. Release 2.1 added the late DAC strobe (interface specification,
section Release 2.1: late DAC strobe) to release 2.0 in metal only, with
those spare cells. Release 2.2 holds the late strobe in its source, takes
the core reset on clock edges (section Resets) and is laid out anew in
every layer, so every hand-off file changes against release 2.1, and both
outlines grow (the partition by 5.76 um, the strip with it). Release 2.3
lays out the top again with antenna diodes beside every SRAM input and
every gate over half its antenna limit, on release 2.2's partition: the
top's layout, netlist, parasitics and timing views and the flat GDS
change, and the partition's files, the outline and the pins do not. The sections
Changes from release 2.0 and Changes from releases 1.0 and 1.1 compare the
releases before it; their tables were written by ``make
handoff-changes-2.1`` and ``make handoff-changes`` at commit 2d0fda7.

Outline and pins
----------------

The tables below are generated from the top's and the partition's LEF by
``scripts/handoff_pins.py`` (``make handoff-pins``), so a new layout only
needs a rerun. ``make handoff`` fails while they differ from the LEF.
Positions are in um from the lower-left corner of the macro, along x on the
north and south edges and along y on the west edge, and give the centres of
the first and last pin of each group.

.. begin tables from the LEF

.. list-table::
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
   * - ``tfb_core``
     - 5487.36
     - 1217.16
   * - ``tfb_channel``
     - 1080.48
     - 1050.84

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Layer
     - Shape (um)
     - From (um)
     - To (um)
   * - west
     - ``scan_en``
     - 1
     - Metal3
     - 1.00 x 0.20
     - 57.54
     - 57.54
   * - west
     - ``scan_in[19:0]``
     - 20
     - Metal3
     - 1.00 x 0.20
     - 70.14
     - 304.08
   * - west
     - ``scan_out[19:0]``
     - 20
     - Metal3
     - 1.00 x 0.20
     - 316.26
     - 550.20
   * - west
     - ``test_mode``
     - 1
     - Metal3
     - 1.00 x 0.20
     - 562.38
     - 562.38
   * - west
     - ``clk_core``
     - 1
     - Metal3
     - 1.00 x 0.20
     - 593.46
     - 593.46
   * - west
     - ``clk_fabric``
     - 1
     - Metal3
     - 1.00 x 0.20
     - 603.54
     - 603.54
   * - west
     - ``rst_core_n``
     - 1
     - Metal3
     - 1.00 x 0.20
     - 613.62
     - 613.62
   * - west
     - ``rst_fabric_n``
     - 1
     - Metal3
     - 1.00 x 0.20
     - 623.70
     - 623.70
   * - west
     - ``ahb_hwrite``
     - 1
     - Metal3
     - 1.00 x 0.20
     - 651.42
     - 651.42
   * - west
     - ``ahb_hwdata[31:0]``
     - 32
     - Metal3
     - 1.00 x 0.20
     - 657.30
     - 835.38
   * - west
     - ``ahb_htrans[1:0]``
     - 2
     - Metal3
     - 1.00 x 0.20
     - 840.84
     - 846.72
   * - west
     - ``ahb_hsize[2:0]``
     - 3
     - Metal3
     - 1.00 x 0.20
     - 852.60
     - 863.94
   * - west
     - ``ahb_hsel``
     - 1
     - Metal3
     - 1.00 x 0.20
     - 869.82
     - 869.82
   * - west
     - ``ahb_hresp``
     - 1
     - Metal3
     - 1.00 x 0.20
     - 875.28
     - 875.28
   * - west
     - ``ahb_hreadyout``
     - 1
     - Metal3
     - 1.00 x 0.20
     - 881.16
     - 881.16
   * - west
     - ``ahb_hready``
     - 1
     - Metal3
     - 1.00 x 0.20
     - 887.04
     - 887.04
   * - west
     - ``ahb_hrdata[31:0]``
     - 32
     - Metal3
     - 1.00 x 0.20
     - 892.92
     - 1071.00
   * - west
     - ``ahb_haddr[15:0]``
     - 16
     - Metal3
     - 1.00 x 0.20
     - 1076.46
     - 1162.56
   * - north
     - ``adc0_*``
     - 17
     - Metal2
     - 0.20 x 1.00
     - 889.44
     - 958.56
   * - north
     - ``adc1_*``
     - 17
     - Metal2
     - 0.20 x 1.00
     - 1998.72
     - 2067.84
   * - north
     - ``adc2_*``
     - 17
     - Metal2
     - 0.20 x 1.00
     - 3438.72
     - 3507.84
   * - north
     - ``adc3_*``
     - 17
     - Metal2
     - 0.20 x 1.00
     - 4548.00
     - 4617.12
   * - south
     - ``dac0_*``
     - 18
     - Metal2
     - 0.20 x 1.00
     - 889.44
     - 962.88
   * - south
     - ``dac1_*``
     - 18
     - Metal2
     - 0.20 x 1.00
     - 1998.72
     - 2072.16
   * - south
     - ``dac2_*``
     - 18
     - Metal2
     - 0.20 x 1.00
     - 3434.40
     - 3507.84
   * - south
     - ``dac3_*``
     - 18
     - Metal2
     - 0.20 x 1.00
     - 4543.68
     - 4617.12

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Shapes
     - Direction
     - Width (um)
     - x (um)
     - y (um)
   * - ``VDD``
     - TopMetal1
     - 137
     - vertical
     - 2.00, 4.00, 10.00
     - 10.32 to 5477.04
     - 11.58 to 1205.58
   * - ``VDD``
     - TopMetal2
     - 10
     - horizontal
     - 5.00, 10.00
     - 10.32 to 5477.04
     - 11.58 to 1205.58
   * - ``VSS``
     - TopMetal1
     - 132
     - vertical
     - 2.00, 4.00, 10.00
     - 25.32 to 5462.04
     - 11.58 to 1205.58
   * - ``VSS``
     - TopMetal2
     - 10
     - horizontal
     - 5.00, 10.00
     - 10.32 to 5477.04
     - 26.58 to 1190.58

.. end tables from the LEF

- Channel k's ``adc<k>_*`` pins lie on the north edge directly over that
  channel's partition, and its ``dac<k>_*`` pins on the south edge directly
  under it. The receiver bank and the DAC drivers should be placed to
  match, since the ADC and DAC budgets assume short wires there.
- The register port, both clocks, both resets and the test pins enter on
  the west edge. No pin lies on the east edge.
- Signals may not be routed over the core. Every layer is used inside it.

Supply and IR drop
------------------

Power enters on the TopMetal2 ring and the horizontal TopMetal2 straps, with
the TopMetal1 straps below them, as the supply table above shows. Every shape
of ``VDD`` and ``VSS`` is a supply pin and was a feed point of the drop
analysis, so the chip's grid should join the ring and the straps along their
whole length.

The specification allows a static IR drop of 3% per rail. Because the drops
of the two levels add, we split it into 1.5% for the top's ring and straps
and 1.5% inside each partition, and ``make check-ir-split`` holds each level
to its share. Both figures count from the ring, so the drop of the chip's
own grid up to the ring is not part of these 3%. Release 2.2's grid is drawn
by the same scripts over its wider outline, and its sign-off runs applied
the same limits. The table gives the figures of release 2.2's whole
sign-off runs, with release 2.0's beside them:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Worst rail, release 2.2
     - Release 2.0
   * - ``tfb_core`` (ring and straps)
     - 1.5%
     - 0.079% (0.95 mV)
     - 0.061% (0.73 mV)
   * - ``tfb_channel``
     - 1.5%
     - 0.093% (1.12 mV)
     - 0.114% (1.37 mV)

Clocks and the bunch phase
--------------------------

- ``clk_core`` (120 MHz) and ``clk_fabric`` (50 MHz) are asynchronous to
  each other. In scan shift both run at 25 MHz.
- The ADC receivers and the DAC drivers run on the 40 MHz bunch clock,
  ``clk_core`` divided by three. The core does not take that clock. Each
  channel takes the bunch phase on ``adc<k>_phase`` instead and gives the
  DAC phase on ``dac<k>_phase``. The receiver bank must present each sample
  with its phase strobe in one ``clk_core`` cycle.
- For a sample on the ADC port in cycle c, ``dac<k>_kick`` and
  ``dac<k>_valid`` hold the kick in cycles c+10 to c+12, and the DAC driver
  must take it within those three cycles. ``dac<k>_phase`` is 1 in c+10, or
  in c+11 when the channel's ``STROBE_LATE`` bit is set (interface
  specification, section Release 2.1: late DAC strobe). The late strobe
  gives a driver that latches on its rising edge a full cycle of setup and
  hold on the kick.
- The core builds its own clock tree from the west-edge pins to every
  partition.

Resets
------

- ``rst_core_n`` may be asserted asynchronously and must last at least four
  ``clk_core`` cycles with the clock running. The core synchronizes both its
  assertion and its release, at the top and again inside each partition, so
  the core-domain registers enter reset on the second ``clk_core`` edge
  after the fall (the third at the latest) and leave it on the third edge
  after the rise. A fall while ``clk_core`` is stopped is kept until the
  clock runs. The raw reset reaches the synchronizers along the strip, so
  at the core's pins a change of ``rst_core_n`` is taken at the latest by
  the first edge more than 3.5 ns after it, a fall never by an edge before
  it, and a rise never by an edge more than 0.2 ns before it (interface
  specification, section Clocks and resets). The counts from a rise below
  may therefore differ by one cycle. The DAC ports change only at
  ``clk_core`` edges and are 0 from the third edge after the fall (the
  fourth at the latest). From power-up
  they are undefined until then, so the DAC drivers must not take kicks
  before the first reset with ``clk_core`` running has reached them. The
  core-ready level alone falls at once, so the register port ends transfers
  with ERROR even while ``clk_core`` is stopped.
- ``rst_fabric_n`` is the AHB bus reset. It must be released in step with
  ``clk_fabric`` and last at least 32 ``clk_fabric`` cycles. The slave takes
  a transfer in the first cycle after release.
- After a core reset the core clears its memories. Each channel's
  ``chan_ready`` rises 516 ``clk_core`` cycles after the cycle in which
  ``rst_core_n`` rises, the core-ready level 518 cycles after it, and
  ``STATUS`` bit 0 (address 0x0004) on the second ``clk_fabric`` edge after
  that. Core-domain transfers end with ERROR until then.

Timing budgets at the core's ports
----------------------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max / min)
     - Output delay (max / min)
   * - ``adc<k>_*``
     - ``clk_core``
     - 3.3 / 0.0 ns
     -
   * - ``dac<k>_*``
     - ``clk_core``
     -
     - 3.75 / 0.0 ns
   * - ``ahb_*``, ``rst_fabric_n``
     - ``clk_fabric``
     - 11.0 / 0.0 ns
     - 11.0 / 0.0 ns
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk_core`` (bit 3 ``clk_fabric``)
     - 2.0 / 0.0 ns
     - 2.0 / 0.0 ns

Ports are timed with an ``sg13g2_buf_2`` driver and a 15 fF load, and the
delays count from the mean clock arrival at the core's port registers. The
functional values are those of the table; the shift-mode constraints give
their own. ``rst_core_n`` is not timed to a clock. Its paths are bounded by
a maximum delay from the port, which the budget file sets for each mode.

Partition pins
--------------

The partition is closed once for all four placements. Each of its pins has a
budget for the delay outside it, given in Port budgets of the channel
partition, section Budget table, and the top's constraints hold every pin of
every instance to it. The hand-off gives the same table as a CSV file for
scripts. A chip that reuses the partition in another placement should hold
its own top to the budgets.

No gate loads a port net of either level behind its port buffer, apart
from ``scan_en`` and ``test_mode``, which the constraints hold constant. A
pin's gate area and antenna figures in the LEF are therefore those of its
buffer, and a change inside a level leaves its abstract as it is.

Test
----

- ``scan_in[19:0]`` and ``scan_out[19:0]`` carry 20 chains: bits 3:0 the
  top's own (chain 3 on ``clk_fabric``), bits 4k+7:4k+4 those of channel k.
  Every chain holds one clock domain.
- ``test_mode`` bypasses the core's reset synchronizers and disables every
  SRAM, and ``scan_en`` selects shift. Both must be 0 in functional mode.
- The spare flops are on no chain (see Spare cells), so the chains hold the
  functional flops only: 409 in each of the partition's four chains, and
  591, 591, 589 and 89 in the top's (release 2.0: 408, 409, 408 and 409,
  and 589, 589, 589 and 89).
- There is no memory BIST. Memory test is by functional access through the
  register port.

SRAMs
-----

The core holds 20 single-port SRAMs of the kit: four
``RM_IHPSG13_1P_512x64_c2_bm_bist`` in each partition, and two
``RM_IHPSG13_1P_512x32_c2_bm_bist`` and two of the 512x64 at the top. Every
macro sits behind a wrapper that ties its pins as follows:

.. list-table::
   :header-rows: 1

   * - Pins
     - Setting
   * - ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``
     - 0, so the BIST port is never selected
   * - ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - 0
   * - ``A_DLY``
     - 1, the read delay setting that the datasheet asks for
   * - ``A_BM``
     - all ones, so every write writes the whole word
   * - ``A_REN``
     - the inverse of ``A_WEN``
   * - ``A_MEN``
     - low in ``test_mode``

Fill and density
----------------

Both levels place filler cells in their rows but draw no metal fill. The
chip's fill must therefore cover the whole core. The kit's density deck,
run on the flat GDS of release 2.2 (``make report-density``, project
checks, section Metal density), measured Activ 30.1%, Metal1 27.5%, Metal2
19.7%, Metal3 23.1%, Metal4 24.8%, Metal5 14.4%, TopMetal1 10.0% and
TopMetal2 19.5%: every one under its global minimum (35%, or 25% for the
top metals), and 101 windows of 800 um on Metal2 to Metal5 under the
window minimum. No layer exceeds a maximum. Releases 2.0 and 2.1 gave
figures within 0.6 points of these. The fill must bring each layer to its
minimum without touching the block's wires.

A strict copy of the kit's antenna deck, which counts a diffusion as a
diode only on the metals that already join it, found no marker on the
flat GDS of releases 2.0, 2.1, 2.2 and 2.3 (``make check-strict-antenna``).
It does not show every fault: a measure of release 2.2's top GDS with the
macros' metal and gates read one gate at 248 against 200 on TopMetal1. In
release 2.3 every gate of the top stands within half its limit by the
layout tool's check, and every SRAM input has a diode; the partition's
gates are release 2.2's, 8 of them over 90% of their limit by that check
(release notes, section Release 2.3).

Hand-off views
--------------

``make handoff`` collects the views of release 2.3 in
``build/handoff/release_2_3``. Layouts and abstracts come from the level
flows, the netlists and parasitics from each level's sign-off run, and the
spare-cell lists from the spare-cell check on each level's routed DEF.
Before it copies anything, the target checks that both sign-off reports
passed and that every layout and view they read is unchanged, so the views
are those of the signed-off databases. It then reads each view back, and
only then writes ``manifest.txt`` with the SHA-256 checksum of every file in
the folder (``sha256sum -c manifest.txt`` checks a copy). ``origin.txt``
gives the source of each file and what each SDC reads at run time.

Releases 1.0 and 1.1 are handed off by their own commit in a worktree of
it (``make handoff-1x``), into ``build/release_1x/tree/build/handoff``.

.. list-table::
   :header-rows: 1

   * - View
     - ``tfb_core``
     - ``tfb_channel``
   * - GDS
     - ``tfb_core/tfb_core.gds``, and ``tfb_core_flat.gds`` with the
       partitions merged in
     - ``tfb_channel/tfb_channel.gds``
   * - LEF
     - ``tfb_core/tfb_core.lef``
     - ``tfb_channel/tfb_channel.lef``
   * - Liberty (slow, typ, fast)
     - ``tfb_core/tfb_core_CORNER.lib``
     - ``tfb_channel/tfb_channel_CORNER.lib``
   * - Netlist
     - ``tfb_core/tfb_core.v``
     - ``tfb_channel/tfb_channel.v``
   * - SPEF (slow, typ, fast)
     - ``tfb_core/tfb_core_CORNER.spef``
     - ``tfb_channel/tfb_channel_CORNER.spef``
   * - Spare cells
     - ``tfb_core/tfb_core_spare_cells.csv``
     - ``tfb_channel/tfb_channel_spare_cells.csv``
   * - Constraints
     - ``constraints/tfb_core.sdc`` (functional), ``tfb_core_shift.sdc``
     - ``constraints/tfb_channel.sdc``, ``tfb_channel_shift.sdc``
   * - Budgets
     -
     - ``constraints/tfb_channel_budgets.tcl``, ``tfb_channel_budgets.csv``
       (group, direction, max_ns, min_ns, ports) and ``budgets.rst``

These notes are handed off beside the views as ``integration.rst``, with
the list of both levels' spare cells that they include,
``spare_cells.csv``.

The netlists are the ones that sign-off judged. Each run writes its netlist
from the routed database that it times, with the cells that have no signal
pin (fillers, taps and decaps) left out. The top's netlist instances the
partition by its module name, ``tfb_channel``, so it links against either
the partition's Liberty or its netlist.

Each sign-off run extracts its level once with the kit's nominal rules and
writes the three corners from that extraction, with the capacitance scaled
in the SPEF header (1.12 slow, 1.0 typical, 0.88 fast) and the resistance
at its nominal value. All three corners exist at both levels, so nothing is
extracted for the hand-off.

Each Liberty view is written with one corner loaded, from the functional
constraints without the ports' driving cell, and it times the partitions by
their own views. The writer leaves out exceptions with ``-to`` or
``-through``. In these constraints those are the bounds between the two
clocks inside the core and the bounds on the partitions' pins, which no
port arc passes through.

The SDCs need these files at run time:

- ``/opt/signoff/sdc.tcl``, the port-budget procedures installed with
  the sign-off tool, which are not part of the hand-off.
- ``tfb_channel_budgets.tcl`` in the same folder as the SDC.
  ``PROJECT_DIR`` may name a project folder with a ``constraints`` folder
  instead.
- For the top, the partition's Liberty view and pin-share files in the
  folder that ``CHANNEL_VIEWS`` names (``build/tfb_channel/views`` by
  default). Point it at the hand-off's ``tfb_channel`` folder. Where that
  folder holds no partition Liberty, the top's SDC leaves the partition pins
  without budgets.

Checks
------

``make handoff`` reads every view back in a fresh session of the open
timing tool or OpenROAD, and fails without a manifest if one cannot be read:

- every Liberty view, which must hold exactly the block's cell;
- every LEF, read after the technology LEF, which must hold a block with a
  shape on every pin and both supplies;
- each netlist with its SPEF at every corner and the kit's libraries of that
  corner, with no unresolved cell and no loaded net without parasitics;
- the top linked with the partition's Liberty at each corner, with every pin
  of ``u_chan0`` to ``u_chan3`` connected;
- both netlists linked flat at the slow corner, with the partition's SPEF
  under each instance;
- each SDC on its level's netlist at the slow corner;
- the pin names of each level's Liberty views, LEF and netlist, which must
  agree, and the pin tables of these notes against the LEF;
- each level's spare-cell list, which must name exactly the spare instances
  of its netlist with their cells, and the list in these notes, which must
  be both levels' lists. A missing list fails the hand-off.

Each level's sign-off run (setup and hold at the slow and fast corners, DRC,
LVS, antennas, power grid and IR drop) and the flat timing run across both
levels are the checks of the design itself. The hand-off does not repeat
them. These were not checked:

- metal density against the kit's limits, since no fill is drawn (it is
  measured, section Fill and density);
- LVS of the merged flat GDS as a whole, since the top's LVS takes the
  partition as a black box that passed its own run; the kit's main DRC
  rules ran on the flat GDS (``make check-flat-drc``) and found markers
  only inside the kit's SRAMs (Project checks, section Kit deck on the flat
  GDS);
- the kit's extra DRC rules at the top in the whole and release runs,
  which leave them out; they passed in a drc run of their own on release
  2.2's top layout (``make top-extra-drc``, run record of release 2.2), as
  on releases 2.0 and 1.0;
- timing with the hand-off's SDCs, which the read-back only loads;
- the GDS files, which the hand-off copies and checksums but does not read;
- the locations in the spare-cell lists, which the spare-cell check takes
  from the routed DEF and the hand-off does not compare with the GDS.

Changes from release 2.0
------------------------

Release 2.1 changes the partition's metal and via masks only. Every base
layer, Metal1, TopMetal1 and TopMetal2 of the partition are those of
release 2.0, and the top's own layout is release 2.0's in every layer, so a
wafer lot held before the first metal can take release 2.1. The outline,
the pins and their shapes, the port budgets and the supply grid are those
of release 2.0 at both levels.

- ``DAC_CTRL`` at ``r`` = 0x05 is new in each channel. With its reset
  value every port, register and kick is as in release 2.0, so software
  that does not write it needs no change.
- The change uses 18 spare cells of three spare modules of the partition,
  which are the same cells in all four instances (Used spare cells below).
  The new ``STROBE_LATE`` register is stitched into the partition's scan
  chain that runs from ``u_regs.g_coef[0].coef_word[12]`` to
  ``u_regs.g_coef[0].coef_word[14]``, so that chain is one flop longer in
  each instance.
- The partition's masks that differ from release 2.0 are Metal2, Metal3,
  Metal4, Metal5 and Via1 to Via4, measured layer by layer on the two GDS
  files (``make check-gds-layers``; Project checks, section GDS layers).
  Metal5 and Via4 change where start nets that already ran on Metal5 were
  routed again or joined (run record of release 2.1).

The table below lists every hand-off file of releases 2.0 and 2.1 with the
result of comparing its checksum in the two manifests, as the table under
Changes from releases 1.0 and 1.1 does. It is generated by ``make
handoff-changes-2.1``, and ``make handoff`` fails while it differs from the
manifests.

.. begin release 2.1 comparison from the manifests

.. list-table::
   :header-rows: 1

   * - File
     - Release 2.1 against 2.0
   * - ``constraints/budgets.rst``
     - unchanged
   * - ``constraints/tfb_channel.sdc``
     - unchanged
   * - ``constraints/tfb_channel_budgets.csv``
     - unchanged
   * - ``constraints/tfb_channel_budgets.tcl``
     - unchanged
   * - ``constraints/tfb_channel_shift.sdc``
     - unchanged
   * - ``constraints/tfb_core.sdc``
     - unchanged
   * - ``constraints/tfb_core_shift.sdc``
     - unchanged
   * - ``integration.rst``
     - unchanged
   * - ``spare_cells.csv``
     - unchanged
   * - ``tfb_channel/tfb_channel.gds``
     - changed
   * - ``tfb_channel/tfb_channel.lef``
     - unchanged
   * - ``tfb_channel/tfb_channel.v``
     - changed
   * - ``tfb_channel/tfb_channel_fast.lib``
     - changed
   * - ``tfb_channel/tfb_channel_fast.spef``
     - changed
   * - ``tfb_channel/tfb_channel_share_func_fast.tcl``
     - changed
   * - ``tfb_channel/tfb_channel_share_func_slow.tcl``
     - changed
   * - ``tfb_channel/tfb_channel_share_shift_fast.tcl``
     - changed
   * - ``tfb_channel/tfb_channel_share_shift_slow.tcl``
     - changed
   * - ``tfb_channel/tfb_channel_slow.lib``
     - changed
   * - ``tfb_channel/tfb_channel_slow.spef``
     - changed
   * - ``tfb_channel/tfb_channel_spare_cells.csv``
     - unchanged
   * - ``tfb_channel/tfb_channel_typ.lib``
     - changed
   * - ``tfb_channel/tfb_channel_typ.spef``
     - changed
   * - ``tfb_core/tfb_core.gds``
     - changed
   * - ``tfb_core/tfb_core.lef``
     - unchanged
   * - ``tfb_core/tfb_core.v``
     - unchanged
   * - ``tfb_core/tfb_core_fast.lib``
     - changed
   * - ``tfb_core/tfb_core_fast.spef``
     - the date line only
   * - ``tfb_core/tfb_core_flat.gds``
     - changed
   * - ``tfb_core/tfb_core_slow.lib``
     - changed
   * - ``tfb_core/tfb_core_slow.spef``
     - the date line only
   * - ``tfb_core/tfb_core_spare_cells.csv``
     - unchanged
   * - ``tfb_core/tfb_core_typ.lib``
     - changed
   * - ``tfb_core/tfb_core_typ.spef``
     - the date line only

.. end release 2.1 comparison from the manifests

Used spare cells
~~~~~~~~~~~~~~~~

Release 2.1 uses these spare cells of the partition. Locations are the
cells' centres in the partition's coordinates, in um. The list is generated
from the change's plan (``make metal-spares-list``).

.. csv-table:: Spare cells used by release 2.1
   :file: spare_cells_release_2_1.csv
   :header-rows: 1

Modules ``spare_m019`` and ``spare_m021`` are the two nearest the register
block's inputs and ``spare_m012`` the one nearest the DAC port registers.
Of the partition's 390 spare gates and flops, 372 are left: 8 in
``spare_m019``, 7 in ``spare_m021``, 12 in ``spare_m012`` and every cell of
the other 23 modules. All 97 modules of the top are unused.

Changes from releases 1.0 and 1.1
---------------------------------

Release 2.0 may change every mask. Against release 1.1 the chip sees these
changes:

- The kick limit is ordinary logic of the partition. ``KICK_LIMIT`` at
  ``r`` = 0x06 and ``ERROR`` bit 3 behave as in release 1.1, so software
  written for release 1.1 needs no change. For release 1.0 they are new
  (interface specification, section Release 1.1: kick limit).
- The partition is 15.84 um wider (1074.72 um against 1058.88 um), and the
  core 63.36 um longer (5464.32 um against 5400.96 um), with both heights
  unchanged. The west edge and the pins of channel 0 stay where they were.
  The ``adc<k>_*`` and ``dac<k>_*`` groups of channels 1, 2 and 3 move east
  with their partitions, by 15.84, 47.52 and 63.36 um, and the supply
  straps reach the new east edge. Pin names, order, layers and shapes are
  unchanged.
- In release 1.1 a gate of the ECO loaded the partition's ``chan_ready``
  net behind its port buffer, which gave that pin a gate area and antenna
  ratios in the LEF. In release 2.0 only the port buffer loads it, as in
  release 1.0.
- Both levels hold spare cells (Spare cells below), and the hand-off
  carries their lists.

The table below lists every hand-off file of releases 1.1 and 2.0 with
the result of comparing its checksum in the two manifests. The integrator
must replace every file marked changed and add every file marked new. A
SPEF whose only difference is its date line carries the same parasitics.
The read-back logs, pin lists and origin list describe the hand-off run
rather than the design, and are left out. The table is generated from the
manifests by ``scripts/handoff_changes.py`` (``make handoff-changes``),
which takes the release names from the hand-off folders, and ``make
handoff`` fails while it differs from them.

The constraint files are the same in releases 1.0, 1.1 and 2.0, and every
view that changed from release 1.0 to 1.1 changes again, so an integrator
coming from release 1.0 replaces the same files.

.. begin release comparison from the manifests

.. list-table::
   :header-rows: 1

   * - File
     - Release 2.0 against 1.1
   * - ``constraints/budgets.rst``
     - unchanged
   * - ``constraints/tfb_channel.sdc``
     - unchanged
   * - ``constraints/tfb_channel_budgets.csv``
     - unchanged
   * - ``constraints/tfb_channel_budgets.tcl``
     - unchanged
   * - ``constraints/tfb_channel_shift.sdc``
     - unchanged
   * - ``constraints/tfb_core.sdc``
     - unchanged
   * - ``constraints/tfb_core_shift.sdc``
     - unchanged
   * - ``integration.rst``
     - changed
   * - ``spare_cells.csv``
     - new in release 2.0
   * - ``tfb_channel/tfb_channel.gds``
     - changed
   * - ``tfb_channel/tfb_channel.lef``
     - changed
   * - ``tfb_channel/tfb_channel.v``
     - changed
   * - ``tfb_channel/tfb_channel_fast.lib``
     - changed
   * - ``tfb_channel/tfb_channel_fast.spef``
     - changed
   * - ``tfb_channel/tfb_channel_share_func_fast.tcl``
     - changed
   * - ``tfb_channel/tfb_channel_share_func_slow.tcl``
     - changed
   * - ``tfb_channel/tfb_channel_share_shift_fast.tcl``
     - changed
   * - ``tfb_channel/tfb_channel_share_shift_slow.tcl``
     - changed
   * - ``tfb_channel/tfb_channel_slow.lib``
     - changed
   * - ``tfb_channel/tfb_channel_slow.spef``
     - changed
   * - ``tfb_channel/tfb_channel_spare_cells.csv``
     - new in release 2.0
   * - ``tfb_channel/tfb_channel_typ.lib``
     - changed
   * - ``tfb_channel/tfb_channel_typ.spef``
     - changed
   * - ``tfb_core/tfb_core.gds``
     - changed
   * - ``tfb_core/tfb_core.lef``
     - changed
   * - ``tfb_core/tfb_core.v``
     - changed
   * - ``tfb_core/tfb_core_fast.lib``
     - changed
   * - ``tfb_core/tfb_core_fast.spef``
     - changed
   * - ``tfb_core/tfb_core_flat.gds``
     - changed
   * - ``tfb_core/tfb_core_slow.lib``
     - changed
   * - ``tfb_core/tfb_core_slow.spef``
     - changed
   * - ``tfb_core/tfb_core_spare_cells.csv``
     - new in release 2.0
   * - ``tfb_core/tfb_core_typ.lib``
     - changed
   * - ``tfb_core/tfb_core_typ.spef``
     - changed

.. end release comparison from the manifests

Spare cells
-----------

Each level holds spare modules for a later metal-only change. A module is
placed on a regular grid over the level's standard-cell rows, and every
standard cell of the level lies within 110 um of a module's centre, which
the spare-cell check (``make check-spare-cells``) measures on each routed
level. The partition holds 26 modules and the top 97, which cover its
region, the corridors beside the partitions and the west strip. Each
module is locked in its place, so that the logic was legalized around it. A module
takes 288 um2 and holds these 20 cells:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a module
     - Partition
     - Top
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - 2
     - 52
     - 194
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 2
     - 52
     - 194
   * - ``inv``
     - ``sg13g2_inv_1``
     - 2
     - 52
     - 194
   * - ``and2``
     - ``sg13g2_and2_1``
     - 1
     - 26
     - 97
   * - ``or2``
     - ``sg13g2_or2_1``
     - 1
     - 26
     - 97
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - 1
     - 26
     - 97
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
     - 26
     - 97
   * - ``aoi21``
     - ``sg13g2_a21oi_1``
     - 1
     - 26
     - 97
   * - ``oai21``
     - ``sg13g2_o21ai_1``
     - 1
     - 26
     - 97
   * - ``buf``
     - ``sg13g2_buf_4``
     - 1
     - 26
     - 97
   * - ``sdff``
     - ``sg13g2_sdfrbpq_1`` (scan flop, asynchronous reset)
     - 2
     - 52
     - 194
   * - ``tiehi``
     - ``sg13g2_tiehi``
     - 1
     - 26
     - 97
   * - ``tielo``
     - ``sg13g2_tielo``
     - 4
     - 104
     - 388

A spare cell is named ``spare_m<module>_<kind>_<k>``, for example
``spare_m014_nand2_1``. Every input is on a tie cell of its own module and
every output is open. A module has one tie-high and four tie-low cells
because the kit's Liberty fanout limit of 8 holds for tie cells too, and a
module's gates and flops have 36 inputs. The flops have ``CLK``, ``D``,
``SCD`` and ``SCE`` tied low and ``RESET_B`` tied high, so they are in no
clock tree and on no scan chain. The gates and tie cells are
``dont_touch``. The flops are not, because the clock tree builder stops at
a ``dont_touch`` flop.

Using a spare cell
~~~~~~~~~~~~~~~~~~

A metal-only change keeps every cell in its place and rewires spare cells
into the logic:

- The change moves each used spare's inputs from its tie cells onto the
  logic and connects its output. The tie cells stay, with their other
  loads.
- The change's sign-off configuration keeps the layout in its ``[frozen]``
  table, and the table's except list names every spare that the change
  uses, by its instance name.
- A spare flop that the change clocks is stitched into a scan chain of its
  clock domain in the same change. The scan-shift and floorplan checks fail
  on a clocked spare flop that is on no chain.
- The spare-cell check fails on a used spare, since its inputs are no longer
  on its tie cells and its output drives a load. The change therefore gives
  the check the list of the spares that it uses (``make check-spare-cells
  SPARE_USED=file``, one instance name a line; Project checks, section
  Spare cells).
- A change of the partition is a change of all four instances, which are
  one cell.

Spare-cell list
~~~~~~~~~~~~~~~

The list below gives every spare cell of both levels with its placement
point (the lower-left corner of the placed cell, in um) and orientation.
The partition's cells are in the partition's own coordinates, which hold
for each of its four instances in the orientation of that instance
(``u_chan2`` and ``u_chan3`` are mirrored about the vertical axis), and the
top's cells in the core's coordinates. The list is generated, by ``make
handoff-spares``, from the lists that the spare-cell check writes for each
level, and ``make handoff`` fails while it differs from the handed-off
lists.

.. csv-table:: Spare cells of releases 2.0 and 2.1
   :file: spare_cells.csv
   :header-rows: 1
