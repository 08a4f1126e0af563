Release 2.1: the late DAC strobe in metal only
===============================================

Release 2.1 adds ``DAC_CTRL`` and its ``STROBE_LATE`` bit to release 2.0's
routed partition with the partition's spare cells, in metal only. The
change is ``make metal-gds``: it starts from release 2.0's routed database,
rebuilt by release 2.0's own rules, and only once that partition's GDS has
the released checksum (``5f3c1d8c...0787073cd1``). From there to the final
GDS it takes 18 seconds on four threads, and it repeats bit for bit (GDS
``9994792f...df0cae1805c7`` in two runs). The top keeps every layer of
release 2.0, and its GDS gets the partition's new cell.

.. image:: tfb_channel_metal_spares.png

The picture is the routed partition of release 2.1 with its spare modules in
red (``make metal-picture``). The three used modules are ``spare_m019`` and
``spare_m021`` in the column at x = 999 um beside the register block, and
``spare_m012`` at (861, 195) beside the DAC port registers at the south
edge.

The change
----------

``flow/tfb_channel_metal/plan.py`` reads the start's cells and nets from a
query of the database (``query.tcl``) and plans the change:

- The register side takes the two modules nearest the centre of the
  register block's inputs (``spare_m021`` at 26 um, ``spare_m019``), the
  DAC side the module nearest the ``dac_phase`` and kick-age registers
  (``spare_m012``).
- Each gate takes the free spare of its kind nearest the cells that feed
  it. The address decode, the write with its hold mux, the read term and
  the mux into ``reg_rdata[0]``'s D take 15 cells, the DAC side 3, and the
  ``STROBE_LATE`` register is the module's scan flop ``spare_m021_sdff_0``.
  The long net to the DAC side leaves through ``spare_m021_buf_0`` (drive 4).
- The read term needs the memory's idle term (no ``read_pending`` and no
  read in flight). The plan finds the partition's own NOR4 of those four
  registers by query and uses its output. A first plan built the term from
  spares and put ``read_flight[2]`` at 9 loads against Liberty's limit of 8.
- ``kick_age[1]`` is kept inverted in the layout (its register resets to 0
  for an age of 2), so the age is 0 where ``kick_age[0]`` is low and that
  register's output is high: an inverter and a NOR2.
- The register's clock joins the nearest leaf of the core tree that no clock
  gate drives, that clocks no port register, that has fewer than 8 loads and
  that lies at the tree's usual depth (six buffers, as 176 of the ungated
  leaves). A first plan took the nearest leaf, four buffers deep, which
  arrives about 0.3 ns early. The bit's reset and scan enable arrive late in
  the cycle, and the recovery check of its reset missed by 0.025 ns at the
  flow's slow corner. With the leaf at the usual depth the check has the
  slack of the other registers of the block.
- The reset joins the nearest ``u_regs`` reset net of the synchronized core
  reset, and the register joins the scan chain at the link that costs the
  least wire, between ``u_regs.g_coef[0].coef_word[12]`` and
  ``coef_word[14]``. Port registers' outputs are not used as links.

The plan makes 18 nets and 62 pin connections. ``connect.tcl`` applies it:
no cell is added, removed, resized or moved, and the cell count is checked.

Route
-----

Nets that lost a pin (12: the tie nets of the used spares, ``net1150``
that fed ``dac_phase``'s D, ``reg_rdata[0]``'s old D net, and the scan link)
lose their wire, since it still reaches a pin that is now on another net.
The other start nets keep theirs. New nets and start nets that only ran on
Metal2 to Metal4 keep to those layers (a layer range for each net, which
the routers keep to), and the six start nets that already ran on Metal5
are left free. Antennas are cured by metal bridges only, so no diode or
repeater is added. Both settings are the layout tool's own options, in its
hooks in ``tools/``.

The first tries routed with an incremental global route. Its guides for
the new nets led the detailed router into the spare modules' crowded
Metal2, and the violations grew from 1,149 to over 10,000 without falling,
also with the router's high effort, other seeds and the changed nets routed
first. A small trial with the DAC side alone closed only after 2.5 minutes.
A fresh global route of all nets gives guides that agree with the kept
wires: the detailed route then starts at 3 to 14 violations and closes in
about 1.4 seconds.

The router moved three untouched nets to make way. Of the 40 start nets
that gained a pin, four that ran on Metal5 (``u_regs.addr_pin[0]``,
``[1]``, ``[3]`` and the idle term ``_00349_``) got their new branch or a
split segment on Metal5, and ``net1150`` and ``reg_rdata[0]``'s old D net,
which lost a pin, were routed again without their old Metal5 wire. That is
why Metal5 and Via4 differ from release 2.0 (Masks below). None of it was
needed for an antenna: ``check_antennas`` found no violation.

Timing at the flow's estimate
-----------------------------

The partition's final timing report (``flow/tfb_channel/final_timing.tcl``)
is release 2.0's to the picosecond:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Slow setup
     - +0.177 ns
     - +0.178 ns
   * - Slow hold
     - +0.196 ns
     - +0.196 ns
   * - Fast setup
     - +1.137 ns
     - +1.140 ns
   * - Fast hold
     - +0.012 ns
     - +0.012 ns

No path through the change is among the worst, so no hold buffer was
needed and no spare buffer was used for hold. The decode path from
``u_regs.addr_pin[5]`` through seven spare gates to ``reg_rdata[0]`` has
5.06 ns of slack at the slow corner.

Masks
-----

``make check-gds-layers`` compares release 2.0's and release 2.1's
partition GDS layer by layer (Project checks, section GDS layers):

::

    Metal2 (81.700 um2, 133 shapes), Via1 (49 shapes), Via2 (143),
    Metal3 (248.476 um2, 90), Via3 (65), Metal4 (402.483 um2, 42),
    Via4 (19), Metal5 (69.068 um2, 8)
    PASS gds-layers

Every base layer, Metal1, TopVia1, TopMetal1, TopVia2, TopMetal2 and every
text are unchanged. The change aimed at Metal1 to Metal4 and their vias;
Metal5 and Via4 differ on the six start nets above.

The ``STROBE_LATE`` nets
------------------------

``make metal-strobe-net`` reads both nets of the bit on the final database
with the partition sign-off's slow parasitics (``slow_1p08V_125C.spef``):

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Loads
     - Routed length
     - Capacitance
     - Slew at the loads
     - Antenna
   * - ``u_regs.strobe_late``
     - ``spare_m021_sdff_0/Q`` (``sdfrbpq_1``)
     - hold mux, read NAND, drive-4 buffer, next scan flop
     - 176 um
     - 0.048 pF
     - 0.318 ns
     - no violation
   * - ``u_output.strobe_late``
     - ``spare_m021_buf_0/X`` (``buf_4``)
     - the strobe mux's select in ``spare_m012``
     - 653 um
     - 0.134 pF
     - 0.242 ns
     - no violation

The long net runs on Metal2 to Metal4. Its worst antenna ratio is that of
the mux's select pin, well inside the rule, so no jump to Metal5 was needed.

Sign-off
--------

Whole runs in the working checkout, each with eight threads, the partition
first since the top's run takes its report as the partition's judgement:

::

    SIGNOFF PASS tfb_channel_metal: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS tfb_core_metal: 31 passed; not applicable: rebuilt, faults, record

They wrote release 2.1's rows of ``runs/signoff.csv`` (``--record``), so
their record check is not applicable. Both ran on the design inputs of
commit bd5c29d, which put ``+test=strobe_late`` into the bench lists; later
commits change scripts that give the same layout bit for bit, and
documents. The partition's run took 31 minutes, the top's 34.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Partition setup, slow corner
     - +0.460 ns
     - +0.460 ns
   * - Partition hold, fast corner
     - +0.058 ns
     - +0.058 ns
   * - Top setup, hold
     - +0.201 ns, +0.105 ns
     - +0.201 ns, +0.105 ns
   * - Partition power (workload)
     - 14.48 mW
     - 14.48 mW
   * - Both levels' power
     - 70.9 mW
     - 70.9 mW
   * - IR drop, partition and top
     - 0.114%, 0.061%
     - 0.114%, 0.061%
   * - Cells over both levels (the sign-off's count)
     - 66,743
     - 66,799
   * - Partition frozen: cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0 (21 cells listed), 49 nets rerouted
   * - Top frozen
     - 
     - nothing changed, 0 nets rerouted, every layer kept
   * - Partition coverage, core bench alone (binding at a release)
     - 99.2%, 98.5%
     - 99.2%, 98.6%
   * - Partition coverage with ``tfb_channel_tb``
     - 100%, 100%
     - 100% (503 lines), 100% (212 branches)
   * - Partition mutants with ``tfb_channel_tb``
     - 29 of 30, 20 of 20
     - 29 of 30 (2 proved equivalent), 20 of 20
   * - Partition mutants, core bench alone
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Top coverage
     - 99.35%, 98.60%
     - 99.36%, 98.63%
   * - Top mutants
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

Release runs (``--release``, every check, nothing open, figures compared
with the record) followed on the same inputs:

::

    SIGNOFF PASS tfb_channel_metal: 32 passed; not applicable: levels, faults
    SIGNOFF PASS tfb_core_metal: 32 passed; not applicable: rebuilt, faults

The partition's release run took 20 minutes, the top's 30, with the whole
runs' figures. The partition's judges the partition with
the core's bench alone: coverage 99.2% of lines and 98.6% of branches,
mutants 27 of 30 and 19 of 20, whose survivors 23, 24 and 107 the
partition's own testbench catches in the whole run, as in release 2.0.

The cell count of the sign-off rises by 14 in each partition instance
because it counts the wired spares as logic. The survivors are release
2.0's: 16, 18 and 21 at the top and 14 in the partition, with the reasons
of the verification plan (section Mutants). The frozen check allows the 21
cells of the generated except list (18 spares and 3 start cells) and finds
no cell added, removed, resized or moved.

Project checks
--------------

``make checks-2.1`` in the working checkout on these runs (12.5 minutes):

::

    PASS lef-pins: 184 pins and the size equal release 2.0's
    PASS four-state
    PASS scan-shift: 20 chains
    PASS tm2-spacing 2 layouts
    PASS utilization tfb_channel 52.2% (18366 cells, 266838 um2, ...), limits 51.5% to 52.5%
    PASS utilization tfb_core 24.2% (17655 cells, 272688 um2, ...), limits 0.0% to 60.0%
    PASS spare-cells tfb_channel
    PASS spare-cells tfb_core
    PASS port-nets tfb_channel
    PASS port-nets tfb_core
    PASS budget-sources 66 port patterns of 13 groups in two modes agree with ...
    PASS flat-timing 4 corner and mode runs
    PASS clock-skew within 300 ps in 4 corner and mode runs
    PASS ir-split partition 0.114 % + top 0.061 % = 0.175 %
    PASS gds-layers tfb_channel: 8 of 34 layers differ, all allowed

- The scan-shift check counts the clocked spare flop ``spare_m021_sdff_0``
  on a chain: the partition's chains hold 409, 409, 408 and 409 flops in
  each instance (release 2.0: 408, 409, 408 and 409), the top's 589, 589,
  589 and 89.
- The spare-cell check takes the plan's list of the 18 used spares and
  leaves them out of its tie and open-output items; every standard cell is
  still within 110 um of a module.
- Flat timing of both levels and all four instances: setup +0.176 ns and
  hold +0.045 ns, every figure within its revised budget, least margin
  0.120 ns (an ``osc`` input's hold at the fast corner), all as release
  2.0's. Clock skew across a partition pin 135 ps (slow) and 57 ps (fast).

Hand-off
--------

``make handoff`` wrote and read back release 2.0's and release 2.1's 69
files each, checked release 2.1's partition LEF against release 2.0's
(184 pins and the size equal; the files are the same byte for byte) and the
integration notes' two tables of changed files. Against release 2.0, 20 of
34 hand-off files differ: the partition's GDS, netlist, parasitics, three
timing views and four port-share files, and the core's GDS, flat GDS and
three timing views; the core's three SPEF files differ in their date line
only. Both LEFs, the core's netlist, the constraints, the budgets and the
spare-cell lists are unchanged.

Clean clone
-----------

A clone of 48d9414 with no ``build/`` folder ran ``make signoff`` from
09:08: release 2.0's partition and top to GDS with their release runs and
``make checks`` (89 minutes), then ``make signoff-2.1
METAL_SIGNOFF_MODE=--release`` (59 minutes: the change from the checksum
gate to the partition GDS within one minute, the partition's release run
22 minutes, the top's 25, ``make checks-2.1`` 12), then ``make
signoff-1x``. Sign-off runs took eight threads, layout steps four. Release
2.0's and 2.1's four verdicts, in the order of the run:

::

    SIGNOFF PASS tfb_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS tfb_core: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF PASS tfb_channel_metal: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS tfb_core_metal: 31 passed; not applicable: lock, rebuilt, faults

All four are release runs (``--release``). The clone's GDS files have the
checksums of the working checkout's:

.. list-table::
   :header-rows: 1

   * - GDS
     - SHA-256
   * - release 2.0, partition
     - ``5f3c1d8cfe9c7f738da4d33e122f24bcf9c929104b97332671afd40787073cd1``
   * - release 2.0, top
     - ``f39939e60a721712fd5deb53be601b379ba183fba465c806e798af6e8313dcf6``
   * - release 2.0, flat
     - ``a8de859b9a121130dded50a049639933810616a6455623b142296e0147f692ab``
   * - release 2.1, partition
     - ``9994792fb1a63e3c8e7f89745e5f48973174fe480f5f35c8e739df0cae1805c7``
   * - release 2.1, top
     - ``6e2d19eb432afd3f0a4865adf915ca63a5ba862171b034355aeb983f95d09c3b``
   * - release 2.1, flat
     - ``bcc3c025d0955f2c75717a49d573a27e4e75fbed89bcb8000054e1a100f89ab9``

Release 2.0's partition and top GDS are the released ones, so release 2.1's
change started on its gate. The release runs gave the working checkout's
figures: setup +0.460 and +0.201 ns, hold +0.058 and +0.105 ns at both
releases, power 70.9 mW, coverage at the top 99.36% and 98.63% for release
2.1, mutant survivors 16, 18 and 21 at the top and 14, 23, 24 and 107 in
release 2.1's partition with the core's bench, as in the release runs
above. The clone redrew the partition's picture with the spares used, and
it equals the committed one.

The lock check is not applicable in the clone, which has no locked limits
beside it. In the working checkout at 48d9414, ``signoff run --only lock``
passed for ``tfb_channel``, ``tfb_core`` (2 of 2 items), ``tfb_channel_metal``
and ``tfb_core_metal`` (1 of 1).

Every project check passed in the clone: ``make checks`` on release 2.0 and
``make checks-2.1`` on release 2.1 (LEF pins, four-state, scan shift
through 20 chains, TopMetal2 spacing, utilization 52.2% and 24.2%, spare
cells with the used list, port nets, budget sources, flat timing with setup
+0.176 and hold +0.045 ns in both releases, clock skew 135 and 57 ps,
IR-drop split 0.175%, and the changed masks Metal2 to Metal5 and Via1 to
Via4, the same areas as in section Masks).

Then ``make signoff-1x`` added the worktree of e8e2631 under
``build/release_1x`` and ran that commit's ``make signoff`` there on an
empty build folder of its own, in 153 minutes (159 in the clean clone of
release 2.0). Its four verdicts, release 1.0's whole runs and release
1.1's release runs:

::

    SIGNOFF PASS tfb_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS tfb_core: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF PASS tfb_channel_eco: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS tfb_core_eco: 31 passed; not applicable: lock, rebuilt, faults

and ``make check-release-1x`` at the end:

::

    PASS checksum of release 1.0's partition GDS 450f086785e2e734aa3ef257d1b444ccde3131f3df649ea1c99675e0375448c6
    PASS checksum of release 1.1's ECO GDS 1e390c3d9461792349eb27c72dea76c731d6f76577e0d038635ab2ecce9ecab3
    PASS tfb_channel: SIGNOFF PASS, 29 checks
    PASS tfb_core: SIGNOFF PASS, 30 checks
    PASS tfb_channel_eco: SIGNOFF PASS, 31 checks, release run
    PASS tfb_core_eco: SIGNOFF PASS, 31 checks, release run
    PASS release 1.1's frozen counts: placement: frozen.except allows 214 changes; netlist: frozen.except allows 674 changes
    PASS releases 1.0 and 1.1

The worktree's own ``make signoff`` ran its checks of both releases and
ended without error. The whole ``make signoff`` took 5 h 01 min (09:08 to
14:09) and ended with exit status 0.

``make handoff`` in the clone then took 93 s:

::

    PASS handoff: 69 files in build/handoff/release_2_0/manifest.txt
    PASS handoff-changes: doc/integration.rst lists 34 files, 27 of them not unchanged
    PASS handoff: 69 files in build/handoff/release_2_1/manifest.txt
    PASS lef-pins: 184 pins and the size equal release 2.0's
    PASS handoff-changes: doc/integration.rst lists 34 files, 20 of them not unchanged

Both manifests equal the working checkout's in every file but the six SPEF
files of each, whose ``*DATE`` lines differ and whose bodies are equal;
release 2.1's partition LEF is release 2.0's byte for byte.

``make -k checks-bad`` in the clone, beside release 1.1's top run, took
5 minutes, and all 17 bad inputs of that commit failed as expected
(``EXPECTED FAIL`` from ``check-four-state-bad`` to
``check-gds-layers-bad``). The strict antenna check and its bad input came
after that commit (project checks, section Strict antenna deck).

Not checked
-----------

- Metal density against the kit's limits: no fill is drawn, and the kit's
  density deck measured every layer under its minimum and none over its
  maximum on release 2.1's flat GDS (project checks, section Metal density).
- The kit's extra DRC rules on release 2.1's top; the partition's own
  whole run ran them on its GDS (drc PASS).
