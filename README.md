# Fulgurite-TFB

Fulgurite-TFB is the transverse-feedback and tune-tracking core of a
four-channel damper for a two-beam hadron collider, in IHP SG13G2 at 120 MHz.
Each channel takes one 14-bit pickup sample per bunch at 40 MHz, filters it
turn by turn with a five-tap FIR over the bunch's own history, and drives a
16-bit kick exactly 10 core cycles later. A shared tune tracker demodulates
witness bunches against each channel's oscillator and steers its frequency
once per turn. The core is four instances of the channel partition
`tfb_channel` and a top level `tfb_core`, with 20 SRAMs and an AHB-Lite
register port.

![tfb_core routed](runs/tfb_core_small.png)

The strip above is the routed top level with the four partitions as
macros (run record of the top's route): `u_chan0` and `u_chan1` to the west,
the top's configuration and tune-log SRAMs in the centre, and the mirrored
`u_chan2` and `u_chan3` to the east. The TopMetal2 buses cross the inner
partitions.

## Status

**Release 2.3** lays the top out again with antenna diodes (release
notes, section Release 2.3). In release 2.2's top a delay cell's input
stood at 195.45 of the antenna limit of 200 on TopMetal1 by the layout
tool's check, and a measure of the GDS with the macros' metal and gates
read 248 there; neither the sign-off command nor the project's strict
antenna deck showed it. Release 2.3 puts a diode beside each of the 880
SRAM inputs, in the row of each SRAM's keep-out along its pin edge, and
after the detailed route beside every gate over half its limit, in rounds
on the new routes (227 diodes), so that every gate of the top stands
within half its limit by that check (worst 0.500, the old net 0.295). A
sizing round on the extracted wires then keeps setup and the raw reset's
paths to the partitions in hand. The partition is release 2.2's,
bit for bit. Release 2.3 is **signed off**: `make signoff` on a clean
clone of commit 6303e62, with `build/` empty, built both levels from RTL
to GDS and gave SIGNOFF PASS in the release runs of both levels (29 and 30
checks), and every project check passed, in 62 minutes; its top and flat
GDS equal the working checkout's and its partition GDS release 2.2's, bit
for bit (run record of release 2.3, section Clean clone).

**Release 2.2** mends the core reset's assertion (release notes, section
Release 2.2). Up to release 2.1 a fall of `rst_core_n` cleared the DAC
port registers through the reset tree between `clk_core` edges, so a DAC
could take a word that is neither the kick nor 0. Now each level's
synchronizer keeps the fall in a first flip-flop with an asynchronous
clear and passes it through two plain stages, every core-domain register
enters reset on the second edge after the fall, and the DAC port
registers clear synchronously on the third, so the DAC ports change only
at `clk_core` edges and the sign-off's timing checks time their clear.
The core-ready level alone still falls at once. Release 2.1's late DAC
strobe is ordinary source, and both levels are laid out anew in every
layer, with the partition 5.76 um wider to keep 52% utilization.
Release 2.2 is **signed off**: `make signoff` on a clean clone of commit
108a0b9, with `build/` empty, built both levels from RTL to GDS and gave
SIGNOFF PASS in the release runs of both levels (29 and 30 checks), and
every project check passed, in 60 minutes (run record of release 2.2,
section Clean clone). The same clone brought to 55cbfe1 ran `make signoff`
again, which rebuilt nothing, gave SIGNOFF PASS from the same runs and
passed every project check, the core's simulation with delays included, in
13 minutes, and brought to 00237bf, whose top sign-off configuration
differs in a comment, it ran the top's release run anew (SIGNOFF PASS, 30
checks) and passed every project check again, in 48 minutes. Its partition,
top and flat GDS are those of 99d70bb, bit for bit, and `make handoff`
there wrote and read back release 2.2's 69 files.

**Release 2.1** added the late DAC strobe to release 2.0 in metal only
(release notes, section Release 2.1): a channel register `DAC_CTRL` at
`r` = 0x05 whose bit `STROBE_LATE` moves `dac<k>_phase` from c+10 to
c+11, made from 18 spare cells of three spare modules of the partition.
Every base layer of both levels is release 2.0's; the partition's masks
that differ are Metal2 to Metal5 and Via1 to Via4, and the top's own
layout is unchanged in every layer. Release 2.1 is **signed off**:
`make signoff` on a clean clone of commit 48d9414, with `build/` empty,
rebuilt release 2.0 (its partition and top GDS with the released
checksums), then release 2.1 on it, then releases 1.0 and 1.1, in
5 h 01 min; its eight sign-off runs gave SIGNOFF PASS and every project
check of the four releases passed (run record of release 2.1, section
Clean clone). `make handoff` on that clone wrote and read back the views
of releases 2.0 and 2.1, and the partition's LEF of release 2.1 equals
release 2.0's byte for byte. Release 2.1's patches and metal-only change
(`eco/`, `flow/tfb_channel_metal/`, `flow/tfb_core_metal/`) stay in the
tree but are no longer built or run by CI, since `rtl/` and `tb/` now hold
the patches: `make signoff` at commit 2d0fda7 builds and signs off
releases 2.0, 2.1, 1.0 and 1.1 as above.

**Release 2.0** is the all-layer revision for the next tape-out (release
notes, section Release 2.0). It brings release 1.1's kick limit into the
RTL and testbench as ordinary source, adds spare cells at both levels for
metal-only fixes (26 modules of 20 cells in each partition, 97 at the top,
every standard cell within 110 um of one), and widens the partition by
15.84 um to keep 52% utilization with them. Release 2.0 is **signed off**:
`make signoff` on a clean clone of commit ceba3bf, with `build/` empty,
rebuilt all three releases in 3 h 56 min and passed (run record of release
2.0, section Clean clone). Release 2.0's release runs gave SIGNOFF PASS at
both levels, its partition and top GDS came out equal, bit for bit, to
those of the working checkout's runs, and every project check passed;
then releases 1.0 and 1.1 passed in their worktree as below. `make
handoff` on that clone wrote release 2.0's 69 files and read every view
back. The clean clone of 48d9414 rebuilt release 2.0 once more, with the
same GDS checksums and SIGNOFF PASS in both release runs.

**Releases 1.0 and 1.1** now live in a worktree of their commit e8e2631
(`make signoff-1x`). In the clean clone's `make signoff` of ceba3bf that
build rebuilt both from an empty build folder in 159 minutes, and in that
of 48d9414 in 153 minutes: release 1.0 by
whole runs (SIGNOFF PASS, 29 and 30 checks) with its partition GDS
checksum kept (450f0867...5448c6), release 1.1's ECO on it with its GDS
checksum kept (1e390c3d...) and the same frozen counts, signed off by
release runs (SIGNOFF PASS, 31 checks at each level), and every project
check of both passed.

| Target | Specification | Release 2.3 | Release 2.2 | Release 2.1 | Release 2.0 | Release 1.1 | Release 1.0 | Run |
|---|---|---|---|---|---|---|---|---|
| Core clock, slow corner, partition | 8.333 ns, setup slack >= 0 | as release 2.2 | +0.378 ns | +0.460 ns | +0.460 ns | +0.374 ns | +0.363 ns | partition sign-off |
| Hold, fast corner, partition | 50 ps uncertainty, slack >= 0 | as release 2.2 | +0.099 ns | +0.058 ns | +0.058 ns | +0.073 ns | +0.060 ns | partition sign-off |
| Core and fabric clocks, top | setup and hold slack >= 0 | setup +0.192 ns, hold +0.116 ns | setup +0.169 ns, hold +0.129 ns | setup +0.201 ns, hold +0.105 ns | setup +0.201 ns, hold +0.105 ns | setup +0.104 ns, hold +0.109 ns | setup +0.127 ns, hold +0.105 ns | top sign-off |
| Flat timing, both levels, all four instances | slack >= 0 at both corners, every figure within its revised budget | setup +0.066 ns, hold +0.094 ns; every figure within its budget | setup +0.241 ns, hold +0.094 ns; least margin 0.114 ns | setup +0.176 ns, hold +0.045 ns; least margin 0.120 ns | setup +0.176 ns, hold +0.045 ns; least margin 0.120 ns | setup +0.237 ns, hold +0.061 ns; least margin 0.113 ns | setup +0.237 ns, hold +0.044 ns; least margin 0.114 ns | `make check-flat-timing` |
| Cycles per bunch | at most 3.0 | 3.0 | 3.0 | 3.0 | 3.0 | 3.0 | 3.0 | bench `test=workload` |
| ADC-to-DAC latency | exactly 10 for every kick | 10 | 10 | 10 | 10 | 10 | 10 | every bench run |
| Kick limit and ERROR bit 3 | interface specification | as release 2.0 | as release 2.0 | as release 2.0 | every kick judged, bit 3 set exactly at c+10 | every kick judged, bit 3 within a read | - | bench `test=kick_limit`, partition testbench |
| Late DAC strobe | interface specification, section Release 2.1 | as release 2.1 | as release 2.1 | every strobe judged to its cycle with STROBE_LATE at 0 and 1, changes under traffic | - | - | - | bench `test=strobe_late`, partition testbench |
| DAC ports at a core reset | change only at `clk_core` edges (interface specification, section Kicks and latency) | as release 2.2 in the RTL; with delays in the routed core, changes 3.31 to 3.66 ns (slow) and 1.35 to 1.48 ns (fast) after an edge | no change between edges, as without the reset through the second edge, 0 from the third; with delays in the routed core, changes 3.31 to 3.66 ns (slow) and 1.35 to 1.49 ns (fast) after an edge, 0 from the fourth edge where the first misses the fall | cleared between edges | cleared between edges | cleared between edges | cleared between edges | bench `test=core_reset`, sign-off slack, `make check-reset-delay`, `make check-core-reset-delay` |
| Edge that takes a change of `rst_core_n`, at the core's pins | the first more than 3.5 ns after it at the latest; for a fall never one before it, for a rise never one more than 0.2 ns before it (interface specification, section Clocks and resets) | fall: none before t + 0.162 ns, every one after t + 2.730 ns; rise: t + 0.008 ns and t + 2.822 ns | fall: none before t + 0.055 ns, every one after t + 2.953 ns; rise: t - 0.082 ns and t + 3.089 ns | - | - | - | - | `make check-reset-arrival` |
| Spare cells | every standard cell within 110 um of a module | as release 2.2, all unused | 26 modules (98.7 um), 97 at the top (98.2 um), all unused | 18 used in 3 partition modules, 372 of 390 gates and flops left; 97 top modules unused | 26 modules (98.9 um), 97 at the top (98.4 um) | none | none | `make check-spare-cells` |
| Partition utilization | 52% (51.5% to 52.5%), spares counted | 51.9% | 51.9% | 52.2% | 52.2% | 52.49% | 52.0% | `make check-utilization` |
| Outline | release 2.0: partition at most 1,140,000 um2, core at most 6,720,000 um2 | as release 2.2 | 1,135,408 and 6,678,995 um2 | as release 2.0 | 1,129,359 and 6,650,952 um2 | 1,112,713 and 6,573,832 um2 | the same as 1.1 | both sign-off runs |
| Static IR drop, partition + top | 3% per rail, 1.5% per level | 0.093% + 0.078% | 0.093% + 0.079% | 0.114% + 0.061% | 0.114% + 0.061% | 0.086% + 0.079% | 0.086% + 0.079% | `make check-ir-split` |
| Clock skew across the levels | 300 ps at a partition pin | 157 ps (slow), 47 ps (fast) | 142 ps (slow), 56 ps (fast) | 135 ps (slow), 57 ps (fast) | 135 ps (slow), 57 ps (fast) | 109 ps, 38 ps | 112 ps, 39 ps | `make check-clock-skew` |
| Cells over both levels | about 78,000 placed (estimate) | release 2.2's and 1,107 antenna diodes at the top | 67,924 | 66,799 | 66,743 | 66,813 | 66,177 | top sign-off |
| Power, workload, both levels | none | 71.4 mW | 71.4 mW | 70.9 mW | 70.9 mW | 71.9 mW | 71.9 mW | top sign-off |
| Coverage, bench | 90% of lines and branches | as release 2.2 | 99.37%, 98.65% (top); partition 99.2%, 98.6% with the core's bench, 100%, 100% with its own testbench | 99.36%, 98.63% (top); partition 99.2%, 98.6% with the core's bench, 100%, 100% with its own testbench | 99.35%, 98.60% (top); partition 99.19%, 98.53% with the core's bench (release run), 100%, 100% with its own testbench as well (whole run) | 99.35%, 98.60% | 99.35%, 98.58% | sign-off coverage |
| Sign-off | SIGNOFF PASS at every level | PASS at both levels, release runs on a clean clone of 6303e62 | PASS at both levels, release runs on a clean clone of 108a0b9 | PASS at both levels, release runs on a clean clone of 48d9414 | PASS at both levels, release runs on a clean clone of ceba3bf | PASS at both levels, release runs | PASS at both levels, release runs | sign-off runs |

Release 2.3's figures come from the clean clone's release runs and `make
checks` at 6303e62 (the partition's are release 2.2's, whose layout it
keeps). Release 2.2's figures come from the clean clone's release runs and `make
checks` (108a0b9, and 55cbfe1 for the core's simulation with delays), which
equal those of the clean clone of 99d70bb; `make -k checks-bad` in the
working checkout, on the files of 108a0b9, failed on all 20 bad inputs as expected (the
core's simulation with delays added a 21st, seen to fail on its own at
77ad9b9), and the partition's coverage with its own testbench comes from
`signoff run --only design,bench,coverage` on the partition in the working
checkout at ec9632b, since the release run judges the partition with the
core's bench alone. Release 2.1's figures come from its whole sign-off runs in the working
checkout, on the design inputs of commit bd5c29d (the layout is the same
bit for bit at every later commit), from `make checks-2.1` and `make
handoff` there, and from the run record of release 2.1; the release runs
and checks of the clean clone of 48d9414 gave the same figures and the
same GDS checksums (run record of release 2.1, section Clean clone). Release 2.0's
figures come from `make signoff` on the clean clone of
ceba3bf: its release runs at both levels and its `make checks` (run record
of release 2.0, section Clean clone). The partition's coverage with its own
testbench comes from the whole run at cc3fe36 on the same layout, since the
release run judges the partition with the core's bench alone. The design
inputs are those of 3d4f624 (layout of c1d7266); later commits change only
the recorded figures (`runs/signoff.csv`), the spare-cell list of the
integration notes, the top's extra-rule drc rule, an option of the
spare-cell check for the spares that a later change uses (its default run
passed again at b9aa6d6 with the same figures) and documents. Release
1.1's and 1.0's figures come from their release records, which the
worktree build of e8e2631 matched.

Closed for release 2.1: its specification and review rows M1 to M5, the
RTL and testbench patches in `eco/` (every strobe judged to its cycle,
changes under traffic, nine faults in a copy of the RTL each caught), the
metal-only change on release 2.0's routed partition with 18 spare cells
and no cell added, removed, resized or moved, whole and release sign-off
runs with SIGNOFF PASS at both levels in the working checkout and
release runs with SIGNOFF PASS in the clean clone of 48d9414, every
project check of release 2.1 with the used spares listed and the changed
masks measured, the hand-off of both
releases 2.0 and 2.1 read back, and CI in four lanes (12 passed, 0 failed
in 14 minutes on a clean clone of 7ef9e49).

Closed for releases 2.0, 1.1 and 1.0: the specification of all three releases and the review table, the
reference model and testbench (writes of every setting, the kick limit
included, under traffic, and the set cycle of `ERROR` bit 3 judged
exactly at both levels), constraints by mode with one budget file for both
levels, both levels from RTL to signed-off GDS with spare cells and the
merged flat GDS, the clean clone's `make signoff` of all three releases
(six SIGNOFF PASS), the kit's extra DRC rules on the top's layout in a drc
run of their own (`make top-extra-drc` at ceba3bf: drc PASS in 60
minutes, 0 violations in the extra-rule deck), a strict antenna deck on
the flat GDS of releases 2.0 and 2.1 that counts no diffusion joined only
by a higher metal (`make check-strict-antenna` on the layouts of 48d9414:
no marker in 31 rules at either release), the hand-off views with the
spare-cell lists, and the project's own checks, each seen to fail once on
a bad input.

Closed for release 2.3: the antenna diodes at the top and its review row
A1, the top laid out again on release 2.2's partition, the clean clone's
`make signoff` (two SIGNOFF PASS, every project check), the strict antenna
deck on the flat GDS (`make check-strict-antenna`: no marker in 31 rules),
the kit's main DRC rules on it (`make check-flat-drc`: no marker outside
the kit's SRAMs) and the kit's extra DRC rules on the top (the drc run of
`make top-extra-drc`: 0 violations counted in 862 rules; its deck's report
holds 2 M3.d markers inside the partitions, which the top's run takes as
black boxes).

Closed for release 2.2: the change in the plan, the interface
specification and the integration notes, its review rows N1 to N9, the
bench's reset checks at the DAC ports (no change between edges in any run,
six resets under kicks with `STROBE_LATE` at 0 and 1, a reset pulse inside
a `clk_core` stop, core ready and `STATUS` bit 0 to the cycle), each seen to
fail on a copy of the RTL with the fault, both levels laid out anew and
signed off by release runs on a clean clone, flat timing at both corners,
every project check, the hand-off read back, the kit's density table of
the flat GDS, the strict antenna deck on it (`make
check-strict-antenna`: no marker in 31 rules, 22 minutes), the kit's
extra DRC rules on the top (`make top-extra-drc`: 0 violations in 862
rules, 64 minutes), and the kit's main DRC rules on the merged flat GDS as
a whole (`make check-flat-drc`: no marker outside the kit's SRAMs, whose
own layout has 18,944 off-grid Metal1 pin markers; 38 to 45 minutes). Two project
checks bound the reset's timing in the layout: the flat timing of every
change of `rst_core_n` to each synchronizer's first stage, at both corners
(`make check-reset-arrival`), and simulations with the delays of each
corner around core resets, every DAC port change judged, of the routed
partition (29 resets, `make check-reset-delay`) and of the routed core at
its pins (31 resets, `make check-core-reset-delay`). The core's bench
starts `clk_fabric` at the phase that `+seed=N` draws.

Open or unchecked:
- No check on this machine reproduces the measure of the GDS that read 248
  against 200 at one gate of release 2.2's top: the strict antenna deck
  passed that layout (top and flat GDS) as it passes release 2.3's, and
  the sign-off command's antenna check passed both. Release 2.3's margin
  of half the limit by the layout tool's check rests on that one net,
  whose GDS figure was 1.27 times the tool's (release notes, section
  Release 2.3).
- Release 2.3's flat setup slack is +0.066 ns at the slow corner, against
  +0.241 ns in release 2.2 (`make check-flat-timing` on the clean clone of
  6303e62); the top's own sign-off gives +0.192 ns. Which path sets the
  flat figure was not read.
- The partition was not laid out again and has no such margin: by the
  layout tool's check 8 of its gates stand over 90% of their limit (the
  highest 199.35 of 200, on Metal4), and its SRAM inputs have no diodes.
  The GDS measure of release 2.2's top found no fault inside the
  partitions.
- In release 2.2 the DAC ports are undefined from power-up until the third
  edge of the first reset with `clk_core` running, and the DAC drivers
  must wait for it (integration notes, section Resets). The core's RTL
  bench never simulates a change of `rst_core_n` that the first edge after
  it misses, which only the simulation with delays shows; no rise there was
  taken by the edge before it, which the specification allows within
  0.2 ns. A short pulse that one
  level misses (review row N3) is ruled out by the synchronizer's structure
  alone, and no simulation shows a metastable first stage (verification
  plan, section Weaknesses of release 2.2).
- The reset's assertion reaches the enables of beam 0's configuration SRAM
  through a clear arc 11.1 ns after the edge at the slow corner, which no
  timing check covers; the memory is rewritten after every reset (review
  row N9).
- Release 2.1's change aimed at Metal1 to Metal4 and their vias, but Metal5
  and Via4 differ from release 2.0 as well (69 um2 in 8 shapes, 19 vias):
  six start nets of the change already ran on Metal5, and the router joined
  four of them on that layer and routed the two that lost a pin anew (run
  record of release 2.1, section Route). No antenna asked for it.
- The late `MEM_DATA` answer beside `r` = 0x05 (review row M1) is judged
  only in the partition testbench, which does not count at a release; the
  top's bench cannot bring a late answer (verification plan, section
  Release 2.1).
- The sign-off command's lock check was not applicable in the clean
  clones, which have no locked limits beside them to compare with.
  `signoff run --only lock` passed at all four levels (`tfb_channel`,
  `tfb_core`, `tfb_channel_metal`, `tfb_core_metal`) in the working
  checkout at 48d9414, and at both levels in the working checkout at
  99d70bb (its whole runs and `signoff run --only lock`) and at 55cbfe1
  (`signoff run --only lock`), whose `signoff/` is the clean clone's.
- Metal density is measured, not met: no fill is drawn at either level,
  and on the flat GDS of release 2.2 every metal, Activ and both top
  metals lie under the kit's global minimum (Metal1 27.5%, Metal2 19.7%,
  Metal5 14.4%, TopMetal1 10.0% and so on), with 101 windows of 800 um
  under the window minimum on Metal2 to Metal5 (releases 2.0 and 2.1: 100);
  no maximum is exceeded
  (`make report-density`, project checks, section Metal density). Fill is
  left to chip integration.
- The top's whole and release runs leave the kit's extra DRC rules out (a
  release run of a design over 10,000 cells leaves them out by itself).
  They run in a drc run of their own, `make top-extra-drc`, which on release
  2.2's layout passed with 0 violations in 862 rules in 64 minutes on one
  core (working checkout at 55cbfe1). That run, as the top's own, takes the
  partitions as black boxes that their own runs checked.
- The top holds 97 spare modules where the plan estimated 50: the 110 um
  reach over the 5.3 mm corridors alone needs about 55 (plan, section
  Sizes). A metal-only change lists the spares that it uses for the
  spare-cell check (`make check-spare-cells SPARE_USED=file`).
- In release 2.0 flat setup fell from +0.237 ns (release 1.0) to +0.176
  ns, on a path from a tune-log SRAM to its read-data registers inside the
  top region, and the partition's hold from +0.060 to +0.058 ns; the run
  record of release 2.0 gives what is known of the causes. Release 2.2
  gives +0.241 ns and +0.099 ns.
- The bench judges the set cycle of `ERROR` bit 3 exactly only with the
  fabric clock locked to the core clock, on channels 0 and 3, and no
  mutant drawn so far fell in bit 3's own logic (verification plan,
  section Weaknesses).
- Mutant survivors: 16, 18 and 21 at the top, and 14 in the partition with
  its own testbench, the same as release 1.0's, each changing no output
  that the specification allows (verification plan, section Mutants).
- The top's bounds on the DAC and scan-output pins take the top's clock as
  balanced with the partition's, and the flat check measures the offset
  (budget table, section Holding the budgets at the top).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers (SRAMs, clock gate, synchronizers), `channel/`, `top/` |
| `tb/` | reference model, the self-checking testbench of the core and the partition's own testbench |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, spare cells, placement and later stages of each level, and release 2.1's metal-only change (not built) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configuration and locked limits of each level, and the pending list |
| `scripts/` | the project's own checks, the hand-off and the build of releases 1.0 and 1.1 |
| `eco/` | release 2.1's RTL and testbench patches and its make rules, which run at commit 2d0fda7 and are not built here |
| `doc/` | plan, interface specification, budgets, review table, verification plan |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD and OpenSTA, Yosys,
Verilator, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. The synthesis,
layout, simulation and equivalence tools and the step each runs are listed
in `tools/README.rst`.

## Building and testing

    make synth            # both levels
    make channel-place    # partition through global placement, spare cells included
    make top-place        # top through global placement
    make early            # early sign-off of the placed partition
    make channel-signoff  # partition to GDS and its sign-off (SIGNOFF_MODE=--record or --release)
    make channel-views    # partition's LEF and timing views
    make top-signoff      # top to GDS and its sign-off
    make top-views        # core's LEF, timing views and SPEF
    make flat-gds         # the merged flat GDS
    make top-extra-drc    # the top's drc run with the kit's extra rules, on one core
    make checks           # the project's own checks
    make check-strict-antenna  # strict antenna deck on the flat GDS (half an hour; STRICT_ANTENNA_GDS=file)
    make check-flat-drc   # the kit's main DRC rules on the flat GDS (40 minutes; FLAT_DRC_GDS=file)
    make report-density   # the kit's density table of the flat GDS (no fill is drawn; DENSITY_GDS=file)
    make handoff          # release 2.3's views in build/handoff/release_2_3, read back, with checksums
    make signoff-1x       # releases 1.0 and 1.1 rebuilt and signed off in a worktree of e8e2631
    make signoff          # release 2.3 with release runs at both levels, views, pictures and its checks
    make ci               # the test command

Releases 2.0 and 2.1 are built and signed off by `make signoff` at commit
2d0fda7, whose `rtl/` is release 2.0's.

The test command is `make ci`. It runs four lanes of steps side by side
at pinned thread counts: the top's mutants (three threads), the sign-off
command's lock, design, bench and coverage checks of the partition (two),
the same of the top (two), and the partition's flow through global
placement with its early sign-off, the floorplan check, the equivalence of
the placed netlist with the RTL, and the top's synthesis and early
sign-off (four). It ends with a line `N passed, N failed`. `bash .ci/run`
on a clean clone of 6303e62 (release 2.3's layout) with an empty home
folder gave 9 passed, 0 failed in 18 min 34 s, beside that clone's `make
signoff`; on one of 3d63b12 it gave 9 passed, 0 failed in 23 min 53 s, on one of f9fcb9f in 22 min 3 s, and on one of 77ad9b9 in 21 min 11 s (the mutants
lane 18 minutes, the partition's lane with coverage 21, the top's 20),
beside the project checks of another clone and a DRC run; on a clean clone
of 99d70bb it took 18 min 47 s. On a clean clone of 2d0fda7, whose
lanes still judged releases 2.0 and 2.1, each with coverage, it gave 12
passed, 0 failed in 29 minutes beside layout runs.

`build/` is a scratch folder that every result is rebuilt into from the
committed files.
