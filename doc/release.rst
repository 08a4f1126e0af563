Releases
========

Release 2.3
-----------

Release 2.3 lays the top out again with antenna diodes. In release 2.2's
routed top a delay cell's input (``hold6214/A``, net ``net4334``), 223 um
from its driver on TopMetal1 and TopMetal2, stood at a cumulative ratio of
195.45 against the limit of 200 by the layout tool's check, and a measure
of the GDS that counts the metal and gates inside the macros read 248 on
TopMetal1. The strict antenna deck of the project checks gave no marker on
that top GDS or on its flat GDS, so it does not show such a net (Open and
unchecked below). Release 2.3 keeps every gate of the top within half its
limit by the layout tool's check, and puts a diode beside every SRAM input.
The partition, the RTL, the constraints and the locked limits are release
2.2's; the partition's GDS is release 2.2's, bit for bit.

Contents
~~~~~~~~

- A diode beside each input of the four SRAMs at the top (880, inputs tied
  to a constant included), since an SRAM's LEF states only part of its own
  wire from a pin to its gates. They stand firm in the row of each SRAM's
  keep-out along its pin edge, which the keep-out gives up, as near their
  pins as free sites allow, so that the SRAMs' drivers and loads keep their
  places (``flow/tfb_core/antennas.tcl``).
- After the detailed route and the tool's own repair, every gate over half
  its limit gets a diode beside it and its net is routed again, in rounds
  until none is over; the flow stops if one is still over after eight
  rounds (``flow/tfb_core/antenna_margin.tcl``). The release layout took
  four rounds (186, 33, 5 and 0 gates over) and 224 diodes, and 3 more
  after the sizing round below.
- A sizing round on the extracted wires for paths under 0.2 ns of setup
  slack, with no buffers and no moves (``flow/tfb_core/routed_timing.tcl``),
  then the antenna rounds again on the nets that it moved. The round also
  aims the raw reset's paths to the partitions' pins at 4.7 ns, where the
  constraints allow 6.0 ns, so that the interface specification's bound
  on the edge that takes a change of ``rst_core_n`` holds however the
  global route's repair builds the chain along the strip. In the release
  layout it resized 12 cells: an inverter behind a tune-log SRAM output and
  11 buffers of the reset chain.
- ``make handoff`` writes release 2.3 in ``build/handoff/release_2_3``.

Release run
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Where
     - Result
   * - ``make channel-signoff SIGNOFF_MODE=--release``
     - the working checkout, release 2.2's partition rebuilt from an empty
       build folder
     - SIGNOFF PASS, 30 checks
   * - ``make top-signoff SIGNOFF_MODE=--record``, whole
     - the same, top of 2d21c7a
     - SIGNOFF PASS, 30 checks (30 minutes)
   * - ``make signoff``: release 2.3 from an empty ``build/``
     - a clean clone of 3cbcb7a
     - SIGNOFF PASS at both levels; ``check-reset-arrival`` failed (an
       edge 3.647 ns after a rise at ``u_chan3``, against 3.5 ns), which
       the next commit mends
   * - ``make signoff``: release 2.3 from an empty ``build/``
     - a clean clone of 6303e62
     - SIGNOFF PASS at both levels in release runs (29 and 30 checks),
       every project check passed (62 minutes)
   * - ``make check-strict-antenna``, ``make check-flat-drc``, the drc run
       of ``make top-extra-drc``
     - the working checkout, layout of 6303e62
     - no marker in 31 rules (22 minutes); no marker outside the kit's
       SRAMs; 0 violations counted in 862 rules (57 minutes)
   * - ``bash .ci/run`` with an empty home folder
     - a clean clone of 6303e62
     - 9 passed, 0 failed (18 min 34 s)

Release 2.3 is signed off by the clean clone's run of 6303e62. Its
partition GDS is release 2.2's (``f9974112...32e64467``), its top GDS
(``b52cc682...2202f802``) and flat GDS (``74dc4f7d...6cca0715``) are those
of the working checkout's runs, bit for bit. Setup slack is +0.192 ns at
the top and +0.066 ns flat, hold +0.116 and +0.094 ns, IR drop 0.093% and
0.078%, power 71.4 mW (run record of release 2.3). ``make handoff`` was
not run for release 2.3.

What the integrator replaces
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's layout, netlist, parasitics and timing views, and the flat GDS.
The partition's files are release 2.2's. The outline, the pins, the supply
grid and the constraints do not change (integration notes, section Outline
and pins).

Open and unchecked
~~~~~~~~~~~~~~~~~~

- No check on this machine reproduces the GDS measure that read 248 on
  release 2.2's net: the strict antenna deck passed both that layout and
  release 2.3's, and the layout tool's check reads from LEF areas. The
  half-limit margin rests on that one net, whose GDS figure was 1.27 times
  the tool's.
- The partition was not laid out again and has no such margin: by the
  layout tool's check 104 of its gates stand over half their limit and 8
  over 90%, the highest at 199.35 of 200 on Metal4
  (``u_output.e7_scaled[18]``'s scan input), and its SRAM inputs have no
  diodes. The GDS measure of release 2.2's top, which holds the four
  partitions, found no fault inside them, and their layout is unchanged.
- Release 2.2's open items hold for release 2.3 as well.

Release 2.2
-----------

Release 2.2 mends the core reset's assertion. Up to release 2.1 a fall of
``rst_core_n`` cleared every core-domain register at once, so each DAC port
bit fell when the clear reached it through the reset tree, between
``clk_core`` edges, and a DAC edge in that spread could take a word that is
neither the kick nor 0. In release 2.2 the DAC ports change only at
``clk_core`` edges, also when the reset falls (interface specification,
sections Clocks and resets and Kicks and latency). It holds release 2.1's
late DAC strobe as ordinary source. Both levels are laid out anew in every
layer, so a lot held before the first metal for release 2.1 cannot take
it. Its targets are those of the requirements, unchanged, and its locked
limits are release 2.0's. The plan's section Clocks and resets and its
review (N1 to N7 in the review table) give the reasons.

Contents
~~~~~~~~

- ``tfb_reset_sync``: a first flip-flop with an asynchronous clear keeps a
  fall of the raw reset, also one while ``clk_core`` is stopped, and two
  plain stages take it to the registers, which enter reset on the second
  edge after the fall and leave it on the third edge after the rise.
- The DAC port registers of ``chan_output`` clear synchronously, on the
  edge after the rest of the channel, so their clear is timed by the
  sign-off's setup and hold checks like their data.
- ``tfb_reset_sync_async``, the synchronizer of releases up to 2.1, now
  clears only the core-ready level for the register port, which therefore
  still falls at once, so a transfer ends with ERROR while ``clk_core`` is
  stopped.
- Release 2.1's RTL and testbench patches applied to ``rtl/`` and ``tb/``,
  and the core's bench judging the reset at the DAC ports.
- The partition's core 5.76 um wider than release 2.0's (1070.88 x
  1043.28 um) to keep 52% utilization, and the strip with it.
- Release 2.1's metal-only change and its make rules (``eco/``,
  ``flow/tfb_channel_metal/``, ``flow/tfb_core_metal/``, the
  ``*_metal`` sign-off configurations and designs) stay in the tree but
  leave the build and CI, since ``rtl/`` now holds their patches. They run
  at commit 2d0fda7, whose ``make signoff`` builds releases 2.0 and 2.1.
- ``make signoff`` builds and signs off release 2.2 alone, and ``make
  signoff-1x`` releases 1.0 and 1.1 as before.
- Three project checks of the core reset in the layout, the flat timing
  of each change of ``rst_core_n`` to every synchronizer's first stage
  (``make check-reset-arrival``) and simulations with delays around core
  resets of the routed partition (``make check-reset-delay``) and of the
  routed core (``make check-core-reset-delay``), and the interface
  specification's bound on which edge takes a change at the core's pins
  (review rows N8 and N9).
- The core's bench starts ``clk_fabric`` at the phase that ``+seed=N``
  draws.
- CI in four lanes: the top's mutants, the partition's and the top's lock,
  design, bench and coverage checks, and the partition's flow through
  global placement with its checks and the top's synthesis.

Release run
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Where
     - Result
   * - ``make channel-signoff SIGNOFF_MODE=--record``, whole
     - the working checkout, layouts of 99d70bb
     - SIGNOFF FAIL, 28 passed: ``gatesim`` met a copy of the bench in mid
       edit, and passed on the finished bench in a run of its own
       (23 minutes)
   * - ``make top-signoff SIGNOFF_MODE=--record``, whole
     - the same
     - SIGNOFF FAIL, 29 passed: ``levels`` read the partition's FAIL
       (30 minutes)
   * - ``make checks``, ``make -k checks-bad``
     - the same
     - every check passed; 18 of 18 bad inputs failed as expected
   * - ``make signoff``: release 2.2 from an empty ``build/``
     - a clean clone of 99d70bb
     - SIGNOFF PASS at both levels in release runs (29 and 30 checks),
       every project check passed (58 minutes)
   * - ``make handoff``
     - the same clean clone
     - 69 files written and read back
   * - ``bash .ci/run`` with an empty home folder
     - a clean clone of 99d70bb
     - 9 passed, 0 failed (18 min 47 s)

Release 2.2 is signed off by the clean clone's run. Its partition GDS
(``f9974112...32e64467``), top GDS (``7f703025...05f99b9d``) and flat GDS
(``ef12c340...2606fb418``) are those of the working checkout's runs, bit for
bit. Setup slack is +0.378 ns in the partition, +0.169 ns at the top and
+0.241 ns flat, hold +0.099, +0.129 and +0.094 ns, IR drop 0.093% and
0.079%, power 71.4 mW (run record of release 2.2).

What the integrator replaces
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every hand-off file: both levels are laid out anew, both outlines are
wider (partition 1080.48 x 1050.84 um, core 5487.36 x 1217.16 um), and the
pins keep their order and edges (integration notes, section Outline and
pins). The port budgets, the constraints' content and the supply grid's
design are release 2.0's. Software sees release 2.1's registers, and the
DAC drivers the reset behaviour of the interface specification, sections
Clocks and resets and Kicks and latency.

Open and unchecked
~~~~~~~~~~~~~~~~~~

- RTL simulation never shows a change of ``rst_core_n`` that the first
  edge after it misses. The routed core's simulation with delays shows it
  for falls, and no rise there was taken by the edge before it, so the
  interface specification's 0.2 ns allowance for a rise is not exercised
  (verification plan, section Weaknesses of release 2.2).
- Release 2.0's open items that do not concern release 2.1's metal change
  hold for release 2.2 as well.

Release 2.1
-----------

Release 2.1 adds the late DAC strobe to release 2.0 in metal only, with the
partition's spare cells: a channel register ``DAC_CTRL`` at ``r`` = 0x05
whose bit 0, ``STROBE_LATE``, moves ``dac<k>_phase`` from the kick's first
cycle (c+10) to its second (c+11) (interface specification, section
Release 2.1: late DAC strobe). With the bit at 0 every port, register and
kick is as in release 2.0. Every base layer of both levels is release
2.0's, so a wafer lot held before the first metal can take it. Its targets
are those of the requirements, unchanged, and its locked limits are release
2.0's. The plan's section Release 2.1 and its review (M1 to M5 in the
review table) give the reasons.

Contents
~~~~~~~~

The files below are those of commit 2d0fda7.

- The RTL and testbench changes as patches in ``eco/``
  (``strobe_late_rtl.patch``, ``strobe_late_tb.patch``), which the build
  applies to a copy, so that ``rtl/`` and ``tb/`` stay release 2.0's and
  ``make`` still builds release 2.0.
- The change itself (``flow/tfb_channel_metal/``, ``make metal-gds``): a
  plan drawn by query from release 2.0's routed partition, 18 spare cells
  of three modules and 3 start cells rewired, and the changed nets routed
  with antennas cured by metal only. It starts only on release 2.0's
  partition GDS checksum.
- The top's layout kept in every layer, with the partition's new cell in
  its GDS (``flow/tfb_core_metal/``).
- Sign-off levels ``tfb_channel_metal`` and ``tfb_core_metal`` with the
  same limits, ``[frozen]`` tables (the partition's except list generated
  from the plan), and build folders of their own under
  ``build/release_2_1``.
- A project check of the masks that differ between two GDS files (``make
  check-gds-layers``), and ``make checks-2.1``, ``make handoff-2.1`` and
  ``make signoff-2.1``.
- Continuous integration in four lanes side by side, with release 2.1's
  bench and mutants in place of release 1.1's step.

Release run
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Where
     - Result
   * - ``make metal-channel-signoff METAL_SIGNOFF_MODE=--record``, whole
     - the working checkout, inputs of commit bd5c29d
     - SIGNOFF PASS, 31 checks (31 minutes)
   * - ``make metal-top-signoff METAL_SIGNOFF_MODE=--record``, whole
     - the working checkout, the same inputs
     - SIGNOFF PASS, 31 checks (34 minutes)
   * - ``make metal-channel-signoff METAL_SIGNOFF_MODE=--release``
     - the working checkout, the same inputs
     - SIGNOFF PASS, 32 checks, nothing open (20 minutes)
   * - ``make metal-top-signoff METAL_SIGNOFF_MODE=--release``
     - the working checkout, the same inputs
     - SIGNOFF PASS, 32 checks, nothing open (30 minutes)
   * - ``make checks-2.1``, ``make handoff``
     - the working checkout
     - every check passed; both releases' hand-offs read back
   * - ``make signoff``: releases 2.0, 2.1, 1.0 and 1.1 from an empty
       ``build/``
     - a clean clone of 48d9414
     - eight SIGNOFF PASS (release 2.0's and 2.1's release runs, release
       1.0's whole runs and release 1.1's release runs), release 2.0's and
       1.0's and 1.1's GDS checksums kept, every project check passed
       (5 h 01 min)
   * - ``make handoff``, ``make -k checks-bad``
     - the same clean clone
     - 69 files of each of releases 2.0 and 2.1 written and read back, release 2.1's partition LEF equal to 2.0's; all 17 bad inputs of the project checks failed as expected

The figures are release 2.0's wherever the change could move them: setup
+0.460 and +0.201 ns, hold +0.058 and +0.105 ns, flat timing +0.176 and
+0.045 ns, IR drop 0.114% and 0.061%, power 70.9 mW (run record of release
2.1).

Release 2.1 is signed off by the clean clone's run. Its partition GDS
(``9994792f...df0cae1805c7``) and top GDS (``6e2d19eb...f95d09c3b``) are
those of the working checkout's runs, bit for bit, and so are release
2.0's, on which the change started (run record of release 2.1, section
Clean clone).

What the integrator replaces
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's GDS, netlist, parasitics, timing views and port shares
change, and so do the core's GDS, flat GDS and timing views, which hold the
partition. Both LEFs, the core's netlist, the constraints, the budgets and
both spare-cell lists are those of release 2.0, and the core's parasitics
differ in their date line only. The integration notes, section Changes
from release 2.0, list every hand-off file with the comparison of its
checksum in the two releases' manifests (``make handoff``, which passed in
the working checkout), the spares used and left, and the changed masks.

Open and unchecked
~~~~~~~~~~~~~~~~~~

- Metal5 and Via4 differ from release 2.0, where the plan aimed at Metal1
  to Metal4 (run record of release 2.1, section Route).
- The late ``MEM_DATA`` answer beside ``r`` = 0x05 is judged by the
  partition testbench alone (verification plan, section Release 2.1).
- Release 2.0's open items hold for release 2.1 as well.

Release 2.0
-----------

Release 2.0 is the all-layer revision that the next tape-out starts from.
Its targets are those of the requirements, unchanged, and its locked
die-area goals count the spare cells: 1,140,000 um2 for the partition and
6,720,000 um2 for the core. It brings release 1.1's kick limit
(``KICK_LIMIT`` and ``ERROR`` bit 3, interface specification, section
Release 1.1: kick limit) into ``rtl/`` and ``tb/`` as ordinary source, adds
spare cells at both levels so that a later functional fix can be made in
metal only, and widens the partition to keep 52% utilization with them.
Every mask changes against releases 1.0 and 1.1. The plan's section
Release 2.0 and its review (S1 to S3 in the review table) give the
reasons.

Contents
~~~~~~~~

- The kick limit in ``chan_regs``, ``chan_output`` and ``tfb_channel``, in
  the reference model, the core's testbench and the partition's own
  testbench, which now judges the cycle in which ``ERROR`` bit 3 is set.
- Spare modules made after global placement and locked before detailed
  placement (``flow/spare_cells.tcl``, ``flow/spare_grid.py``): 26 in the
  partition and 97 at the top, 20 cells each, listed in the integration
  notes.
- The partition's core 15.84 um wider (1065.12 x 1043.28 um), the strip
  with it (core 5383.68 x 1134.0 um), and pins in release 1.0's order and
  on its edges.
- The flow's hold repair keeps 0.05 ns more at the partition's SRAM clock
  pins, and the top's electrical repair keeps 10% under the limits.
- The project's checks of spare cells and port nets, and the scan-shift
  and floor-plan checks with tied spare flops left out.
- Releases 1.0 and 1.1 leave the main tree. ``make signoff-1x`` builds
  and signs them off in a worktree of e8e2631 with its own build folder,
  by that commit's own make rules, and checks that their checksums and
  frozen counts are kept.

Release run
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Where
     - Result
   * - ``make channel-signoff SIGNOFF_MODE=--record``, whole
     - the working checkout, commit cc3fe36
     - SIGNOFF PASS, 29 checks (42 minutes)
   * - ``make top-signoff SIGNOFF_MODE=--record``, whole
     - the working checkout, commit 3d4f624
     - SIGNOFF PASS, 30 checks (41 minutes)
   * - ``signoff run signoff/tfb_channel.toml --release``
     - the working checkout, commit b4f7502
     - SIGNOFF PASS, 30 checks, nothing open (35 minutes)
   * - ``signoff run signoff/tfb_core.toml --release``
     - the working checkout, commit 525fb63
     - SIGNOFF PASS, 31 checks, nothing open (43 minutes)
   * - ``make checks``
     - the working checkout, on the whole runs
     - every check passed
   * - ``make handoff``
     - the working checkout, on the whole runs
     - 69 files, every view read back, the spare-cell lists equal to both
       netlists, the comparison with release 1.1's hand-off checked
   * - ``make signoff-1x``
     - the working checkout, in a worktree of e8e2631 with an empty build
       folder
     - releases 1.0 and 1.1 signed off again (four SIGNOFF PASS), their
       checks passed, and their checksums and frozen counts kept
       (133 minutes)
   * - ``bash .ci/run``
     - a clean clone of 525fb63 with an empty home folder
     - 8 passed, 0 failed (32 minutes, beside a release run and the extra
       DRC run: the lock, design, bench and mutant step 23 minutes,
       release 1.1's step in its worktree 9 minutes)
   * - ``bash .ci/run``
     - a clean clone of cc396ac with an empty home folder
     - 8 passed, 0 failed (35 minutes on an otherwise idle machine: the
       first step 24 minutes, release 1.1's step 10 minutes)
   * - ``make top-extra-drc`` (the kit's extra DRC rules, one core)
     - the working checkout, commit ceba3bf (the layout of c1d7266)
     - drc PASS, 3 of 3 items, 0 violations in the extra-rule deck
       (60 minutes)
   * - ``make signoff``
     - a clean clone of ceba3bf with ``build/`` empty
     - release 2.0: SIGNOFF PASS at both levels in release runs (29 and 30
       checks; the lock check not applicable there), partition and top
       GDS equal to the working checkout's, every project check passed
       (74 minutes); then ``make signoff-1x``: releases 1.0 and 1.1 with
       four SIGNOFF PASS, release 1.0's partition GDS checksum, release
       1.1's ECO GDS checksum and frozen counts kept (159 minutes);
       3 h 56 min in all
   * - ``make handoff``
     - the same clean clone
     - 69 files, every view read back, the comparison with release 1.1's
       hand-off checked; the manifest equals the working checkout's but for
       the six SPEF files, whose date lines differ
   * - ``signoff run --only lock``
     - the working checkout, commit ceba3bf
     - lock PASS at both levels (2 of 2 items each)

Release 2.0 is signed off by the clean clone's run. Its GDS files are
those of the working checkout's runs above.

Targets
~~~~~~~

The figures come from the whole runs and ``make checks`` above (run
record of release 2.0); the clean clone's release runs and checks gave the
same setup, hold, flat, skew, IR-drop, utilization, spare-cell and power
figures.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Check
   * - Core clock, slow corner
     - 8.333 ns, setup slack at least 0
     - +0.460 ns partition, +0.201 ns top
     - sign-off slack
   * - Hold, fast corner
     - 50 ps uncertainty, slack at least 0
     - +0.058 ns partition, +0.105 ns top
     - sign-off slack
   * - Flat timing across both levels, all four instances
     - slack at least 0 at both corners, every figure within its revised
       budget
     - setup +0.176 ns, hold +0.045 ns, least margin to a budget 0.120 ns
     - ``make check-flat-timing``
   * - ADC-to-DAC latency, cycles per bunch
     - exactly 10, at most 3.0
     - 10 for every kick, 3.0
     - every bench run
   * - Kick limit and ``ERROR`` bit 3
     - interface specification, section Release 1.1: kick limit
     - every kick and every read judged, the set of bit 3 at c+10 judged
       to the cycle
     - bench ``test=kick_limit``, the partition's testbench
   * - Spare cells
     - every standard cell within 110 um of a module
     - 26 modules, 98.9 um; 97 at the top, 98.4 um
     - ``make check-spare-cells``
   * - Partition utilization
     - 52%, window 51.5% to 52.5%, spares counted
     - 52.2%
     - ``make check-utilization``
   * - Outline goals
     - partition at most 1,140,000 um2, core at most 6,720,000 um2
     - 1,129,359 um2 and 6,650,952 um2
     - sign-off goals
   * - Channels between partitions
     - at most 30 um
     - 28.8 um
     - top floor plan
   * - Static IR drop
     - 3% per rail, 1.5% per level
     - 0.114% partition + 0.061% top = 0.175%
     - sign-off ir, ``make check-ir-split``
   * - Clock skew across the levels
     - 300 ps at a partition pin
     - 135 ps slow, 57 ps fast
     - ``make check-clock-skew``
   * - Scan
     - four chains per partition and four at the top
     - 20 chains shift a pattern through, spare flops on none
     - ``make check-scan-shift``
   * - Port nets
     - no gate loads a port net behind its port buffer
     - met at both levels
     - ``make check-port-nets``
   * - Coverage
     - 90% of lines and branches
     - 99.35% and 98.60% at the top, 100% and 100% in the partition with
       its own testbench
     - sign-off coverage
   * - Mutants
     - the sign-off bars
     - 27 of 30 and 20 of 20 at the top, 29 of 30 and 20 of 20 in the
       partition, with release 1.0's survivors only
     - sign-off mutants
   * - Power, bench workload, both levels
     - none
     - 70.9 mW
     - top sign-off

What the integrator replaces
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every mask changes, so every view of both levels changes against release
1.1, and only the constraint files and budgets stay as they were. Each
level's hand-off adds its list of spare cells. The integration notes list
every hand-off file with the comparison of its checksum in the two
releases' manifests, and every spare cell.

Open and unchecked
~~~~~~~~~~~~~~~~~~

- The lock check of the sign-off command was not applicable in the clean
  clone, where no locked limits lie beside the checkout to compare with.
  It passed in the working checkout at the same commit.
- The kit's extra DRC rules at the top are left out of the whole and
  release runs. They ran in a drc run of their own (above); a first such
  run with the default time-outs had not ended after 180 minutes beside
  other runs.
- Metal density is not met at either level, because neither draws metal
  fill: the kit's density deck, run on the flat GDS after the release
  (``make report-density``), measured every layer under its minimum and
  none over its maximum (integration notes, section Fill and density).
  A strict antenna deck on the flat GDS found no marker (``make
  check-strict-antenna``, project checks).
- The top holds 97 spare modules, not the plan's 50, because the 110 um
  reach over the 5.3 mm corridors needs about 55 there alone (plan,
  section Sizes).
- The bench judges the set cycle of ``ERROR`` bit 3 exactly only while the
  fabric clock is locked to the core clock, on channels 0 and 3, and no
  mutant drawn so far fell in bit 3's own logic (verification plan,
  section Weaknesses).

Release 1.1
-----------

Release 1.1 adds a programmable limit on each channel's kick and a flag
that shows when it acted: ``KICK_LIMIT`` at ``r`` = 0x06 and ``ERROR`` bit
3 (interface specification, section Release 1.1: kick limit). With
``KICK_LIMIT`` at its reset value every kick is as in release 1.0. The
latency, the throughput, every port of both levels and the partition's
port budgets are unchanged. It is built from commit e8e2631 of this
repository. Since release 2.0 its files are no longer in the main tree,
and ``make signoff-1x`` builds it, with release 1.0, in a worktree of that
commit.

The change came in as an ECO on release 1.0's routed partition, and the
top's routed database was not touched (run record of the ECO).

Release run
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Where
     - Result
   * - ``signoff run signoff/tfb_channel_eco.toml``, whole, ``--record``
     - the working checkout, commit 0067743
     - SIGNOFF PASS, 31 checks (35 minutes)
   * - ``signoff run signoff/tfb_core_eco.toml``, whole, ``--record``
     - the working checkout, commit 9220d04
     - SIGNOFF PASS, 31 checks (37 minutes)
   * - ``make signoff``
     - a clean clone of e8e2631 with ``build/`` empty
     - release 1.0 rebuilt and signed off with whole runs (SIGNOFF PASS,
       29 and 30 checks), release 1.1's ECO rebuilt on it and signed off
       with ``--release`` at both levels (SIGNOFF PASS, 31 checks each,
       nothing open), and every project check of both releases passed
       (126 minutes)
   * - ``make handoff``
     - the same clone
     - both releases read back and linked, 62 files in each manifest, and
       the integration notes' comparison of the manifests holds
   * - ``bash .ci/run``
     - a clean clone of 1277e9b with an empty home folder
     - 8 passed, 0 failed (17 minutes)

The clean clone's partition GDS of release 1.0 has the checksum of release
1.0's hand-off, and its ECO GDS that of the working checkout's ECO. Its
views equal the working checkout's in every file of both manifests except
the SPEF files, whose date lines differ.

Contents
~~~~~~~~

The files below are those of commit e8e2631.

- Release 1.0's sources and scripts, unchanged, so that ``make`` still
  rebuilds release 1.0.
- The patches ``eco/kick_limit_rtl.patch`` and ``eco/kick_limit_tb.patch``,
  which the build applies to a copy of ``rtl/`` and ``tb/``.
- The ECO's stages on the routed partition (``flow/tfb_channel_eco``,
  ``eco/partition.mk``): patch area, logic patch, placement, area recovery,
  incremental routing, the final files and the views.
- The top's release 1.1 files (``flow/tfb_core_eco``, ``eco/eco.mk``): its
  DEF and GDS with the ECO's partition, the merged flat GDS and its views.
- A sign-off configuration for each level (``signoff/tfb_channel_eco.toml``,
  ``signoff/tfb_core_eco.toml``) with the same locked limits and a
  ``[frozen]`` table against release 1.0's layout.

Targets
~~~~~~~

The figures come from release 1.1's whole sign-off runs in the working
checkout and from ``make checks-1.1``, and the clean clone's release runs
and checks gave the same (run record of the ECO). Targets that
the change does not touch (clocks, I/O budgets, outline, channels between
partitions, scan, TopMetal2 spacing) hold as in release 1.0.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Check
   * - Core clock, slow corner
     - 8.333 ns, setup slack at least 0
     - +0.374 ns partition, +0.104 ns top
     - sign-off slack
   * - Hold, fast corner
     - 50 ps uncertainty, slack at least 0
     - +0.073 ns partition, +0.109 ns top
     - sign-off slack
   * - Flat timing across both levels, all four instances
     - slack at least 0 at both corners, every figure within its revised
       budget
     - setup +0.237 ns, hold +0.061 ns, least margin to a budget 0.113 ns
     - ``make checks-1.1``
   * - ADC-to-DAC latency, cycles per bunch
     - exactly 10, at most 3.0
     - 10 for every kick, 3.0
     - every bench run
   * - Kick limit and ``ERROR`` bit 3
     - interface specification, section Release 1.1
     - every kick and every read judged against the model in the
       kick_limit and registers runs
     - bench ``test=kick_limit``, ``test=registers``
   * - Pins and outline
     - as release 1.0
     - equal, pin for pin, at both levels
     - frozen at both levels, ``make eco-lef-check``
   * - Partition utilization
     - 52%, window 51.5% to 52.5%
     - 52.49%
     - ``make check-utilization`` in ``make checks-1.1``
   * - Patch area
     - at most 2,390 um2 over release 1.0's cells
     - 2,447 um2 (pending)
     - ``make eco-patch-area``
   * - Static IR drop
     - 3% per rail, 1.5% per level
     - 0.086% partition + 0.079% top
     - sign-off ir, ``make checks-1.1``
   * - Coverage
     - 90% of lines and branches
     - 99.35% and 98.60% at the top, 100% and 100% in the partition with its
       own testbench
     - sign-off coverage
   * - Mutants
     - the sign-off bars
     - 27 of 30 and 20 of 20 at the top, 29 of 30 and 20 of 20 in the
       partition, with release 1.0's survivors only
     - sign-off mutants
   * - Cells over both levels
     - none
     - 66,813
     - top sign-off

What the integrator replaces
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's GDS, netlist, SPEF and Liberty change, and so do the top's
GDS, which carries the partition's cell, the merged flat GDS and the top's
Liberty. The LEF of both levels, every constraint file and the budgets are
those of release 1.0. The integration notes of commit e8e2631 (section
Release 1.1) list every hand-off file with the comparison of its checksum
in the two releases' manifests.

Open and unchecked
~~~~~~~~~~~~~~~~~~

- The patch itself is 2,447 um2 against the 2,390 um2 that the
  utilization window leaves, in three formulations of the limit (pending
  list). The routed partition meets the window at 52.49%, because 32 start
  cells with over 1.5 ns of setup slack took a smaller size in place.
- The bench judges the cycle in which ``ERROR`` bit 3 is set only within the
  window of a read, and the partition's own testbench runs with the limit at
  its reset value (verification plan of commit e8e2631, section Release
  1.1). Release 2.0 closes both.
- The items of release 1.0 below that concern the whole design (extra DRC
  rules at the top, metal density, the balanced clocks of the top's output
  bounds) hold for release 1.1 as well.

Release 1.0
-----------

Release 1.0 of Fulgurite-TFB is the transverse-feedback and tune-tracking
core of the four-channel damper, signed off at both levels and handed to
chip integration. It is commit b55c50a of this repository, and commit
e8e2631 still rebuilds it unchanged (``make signoff-1x``). The RTL
had been frozen since c4511e8 (interface specification, section RTL
freeze).

Contents
~~~~~~~~

- The RTL of the partition ``tfb_channel`` and the top ``tfb_core``, the
  reference model and both testbenches.
- The constraints by level and mode, with the partition's budgets in one
  file that both levels read (budget table).
- The synthesis, scan, floorplan, power grid, placement, clock tree and
  routing scripts of both levels, and the sign-off configuration of each.
  No ECO was needed, so the release has none.
- The specification, plan, budget table, review table, verification plan and
  integration notes, and the run records.

The layouts, netlists, parasitics and timing views are not committed. They
are rebuilt from the release commit by ``make signoff`` and collected by
``make handoff`` (Hand-off views below).

Release run
~~~~~~~~~~~

The release was judged by these runs, all from commit b55c50a:

.. list-table::
   :header-rows: 1

   * - Run
     - Where
     - Result
   * - ``signoff run signoff/tfb_channel.toml --release``
     - the working checkout, on the layouts of b55c50a
     - SIGNOFF PASS, 30 checks, nothing open (10 minutes)
   * - ``signoff run signoff/tfb_core.toml --release``
     - the same
     - SIGNOFF PASS, 31 checks, nothing open (24 minutes)
   * - ``make signoff``
     - a clean clone with ``build/`` empty
     - SIGNOFF PASS at both levels (29 and 30 checks) and every project
       check passed (66 minutes)
   * - ``make handoff``
     - the same clone, after ``make signoff``
     - every view read back and linked, 62 files in the manifest
   * - ``bash .ci/run``
     - a clean clone with an empty home folder
     - 7 passed, 0 failed (12.4 minutes)

The clean clone rebuilt both levels from the committed files, and every
figure of its sign-off runs equals that of the release runs, within the
record check's 2%. The run record of the release gives the lines of the
reports.

Targets
~~~~~~~

The figures come from the sign-off runs and project checks of the clean
clone's ``make signoff`` (Release run above).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Check
   * - Core clock, slow corner
     - 8.333 ns, setup slack at least 0
     - +0.363 ns partition, +0.127 ns top
     - sign-off slack
   * - Hold, fast corner
     - 50 ps uncertainty, slack at least 0
     - +0.060 ns partition, +0.105 ns top
     - sign-off slack
   * - Fabric clock
     - 20 ns, slack at least 0
     - met (within the top's figures above)
     - sign-off slack
   * - Scan shift
     - 40 ns, slack at least 0
     - met at both levels
     - sign-off slack, shift mode
   * - Flat timing across both levels, all four instances
     - slack at least 0 at both corners, every figure within its revised
       budget
     - setup +0.237 ns, hold +0.044 ns, least margin to a budget 0.114 ns
     - ``make check-flat-timing``
   * - I/O budgets
     - ADC 3.3 ns, DAC 3.75 ns, AHB-Lite 11 ns
     - port delays at these figures; the ADC and DAC paths are timed by the
       bounds on the partition pins, which include them
     - sign-off sdc, constrained and slack
   * - Cycles per bunch
     - at most 3.0
     - 3.0
     - bench ``test=workload``
   * - ADC-to-DAC latency
     - at most 10 core cycles
     - 10 for every kick
     - every bench run
   * - Partition utilization
     - 52%
     - 52.0%
     - ``make check-utilization``
   * - Outline goals
     - partition at most 1,125,000 um2, core at most 6,625,000 um2
     - 1,112,713 um2 and 6,573,832 um2
     - sign-off goals
   * - Channels between partitions
     - at most 30 um
     - 28.8 um
     - top floor plan
   * - Static IR drop
     - 3% per rail, split 1.5% per level
     - 0.086% partition + 0.079% top = 0.165%
     - sign-off ir, ``make check-ir-split``
   * - Clock skew across the levels
     - 300 ps at a partition pin
     - 112 ps slow, 39 ps fast
     - ``make check-clock-skew``
   * - Scan
     - four chains per partition and four at the top
     - 20 chains shift a pattern through
     - ``make check-scan-shift``
   * - TopMetal2 spacing
     - 5 um beside a line wider than 5 um over 50 um
     - met at both levels
     - ``make check-tm2-spacing``
   * - Cells
     - estimates 16,500 per partition and 12,000 at the top
     - 14,624 and 9,845 at synthesis, 66,177 over both levels
     - sign-off size
   * - Coverage
     - 90% of lines and branches
     - 99.35% and 98.58% at the top, 100% and 100% in the partition with
       its own testbench
     - sign-off coverage
   * - Power, bench workload, both levels
     - none
     - 71.9 mW
     - sign-off power

Hand-off views
~~~~~~~~~~~~~~

``make signoff`` builds both levels from a clean checkout to GDS and signs
them off, and ``make handoff`` then collects every view into
``build/handoff``, reads each one back in a fresh timing session, links the
top with the partition's views and with its netlist, and writes
``manifest.txt`` with the SHA-256 checksum of every file. The views are
listed in the integration notes, section Hand-off views:

- GDS of the partition and of the top, and the merged flat GDS;
- LEF of both levels;
- Liberty of both levels at the slow, typical and fast corners, each
  written with its corner alone;
- the sign-off netlist of each level, the top's instancing the partition by
  its module name;
- SPEF of each level at each corner;
- the partition's SDCs and the top's in both modes, the budget file, the
  budget table as CSV and the budget table document.

In the release run ``make handoff`` wrote 62 files, the views above and
the read-back logs, in 44 seconds (run record of the release).

Open and unchecked
~~~~~~~~~~~~~~~~~~

- The top's whole and release sign-off runs leave out the kit's extra DRC
  rules, whose six decks need 15 to 24 GB each on the flat layout and were
  killed by the machine's memory limit when run side by side. The release
  run leaves them out by itself above 10,000 cells. A drc run of its own
  with the extra rules on, on one core, passed on the release's top layout
  in 66 minutes (run record of the release). The partition's whole
  sign-off runs them on its own GDS and passed.
- Metal density was not checked at either level, because neither draws
  metal fill. The chip's fill must cover the core (integration notes,
  section Fill and density).
- Four mutants survive, each changing no output that the specification
  allows (verification plan, section Mutants).
- The top's bounds on the partitions' DAC and scan-output pins take the
  top's clock as balanced with the partition's. The flat check measures the
  offset, and every figure is within its budget (budget table, section
  Holding the budgets at the top).
- Flat timing, the IR-drop split and the other project checks are the
  project's own scripts, listed in the project's checks document. The
  sign-off command does not judge them.
