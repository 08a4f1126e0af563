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

**Release 1.1** is built from commit e8e2631, whose build inputs no later
commit has changed. It adds a programmable limit on each channel's kick,
`KICK_LIMIT`, and a flag of its action, `ERROR` bit 3 (interface
specification, section Release 1.1: kick limit), as an ECO on release
1.0's routed partition: the RTL and testbench changes are patches in
`eco/`, the partition was patched by scripted stages on its routed
database with every unchanged cell in its place, and the top's layout was
not redone. Both levels of release 1.1 are **signed off**: the partition
(SIGNOFF PASS, 31 checks) and the top (SIGNOFF PASS, 31 checks), each with
a `[frozen]` table against release 1.0's layout. `make signoff` on a clean
clone of e8e2631 with `build/` empty rebuilt both releases in 126 minutes.
It signed release 1.0 off with whole runs (SIGNOFF PASS, 29 and 30 checks)
and release 1.1 with release runs (SIGNOFF PASS, 31 checks at each level,
nothing open), and every project check of both releases passed. `make
handoff` then collected both releases, 62 files each. The figures below
come from release 1.1's whole runs in the working checkout and `make
checks-1.1`, and the clean clone's runs gave the same (run record of the
ECO).

**Release 1.0** is commit b55c50a, signed off at both levels, with
`signoff run --release` passed at both (release notes and run record of
release 1.0). Its RTL, testbench and scripts are unchanged, so `make`
rebuilds it, and `make signoff` signs both releases off.

| Target | Specification | Release 1.1 | Release 1.0 | Run |
|---|---|---|---|---|
| Core clock, slow corner, partition | 8.333 ns, setup slack >= 0 | +0.374 ns | +0.363 ns | partition sign-off |
| Hold, fast corner, partition | 50 ps uncertainty, slack >= 0 | +0.073 ns | +0.060 ns | partition sign-off |
| Core and fabric clocks, top | setup and hold slack >= 0 | setup +0.104 ns, hold +0.109 ns | setup +0.127 ns, hold +0.105 ns | top sign-off |
| Flat timing, both levels, all four instances | slack >= 0 at both corners, every figure within its revised budget | setup +0.237 ns, hold +0.061 ns; least margin 0.113 ns | setup +0.237 ns, hold +0.044 ns; least margin 0.114 ns | `make check-flat-timing` |
| Cycles per bunch | at most 3.0 | 3.0 | 3.0 | bench `test=workload` |
| ADC-to-DAC latency | exactly 10 for every kick | 10 | 10 | every bench run |
| Kick limit and ERROR bit 3 | interface specification | every kick and read judged | - | bench `test=kick_limit` |
| Pins and outline | unchanged by the ECO | equal at both levels | - | frozen, `make eco-lef-check` |
| Partition utilization | 52% (51.5% to 52.5%) | 52.49% | 52.0% | `make check-utilization` |
| Patch area | at most 2,390 um2 | 2,447 um2 (open) | - | `make eco-patch-area` |
| Outline | partition at most 1,125,000 um2, core at most 6,625,000 um2 | 1,112,713 and 6,573,832 um2 | the same | both sign-off runs |
| Static IR drop, partition + top | 3% per rail, 1.5% per level | 0.086% + 0.079% | 0.086% + 0.079% | `make check-ir-split` |
| Clock skew across the levels | 300 ps at a partition pin | 109 ps (slow), 38 ps (fast) | 112 ps, 39 ps | `make check-clock-skew` |
| Cells over both levels | about 78,000 placed (estimate) | 66,813 | 66,177 | top sign-off |
| Power, workload, both levels | none | 71.9 mW | 71.9 mW | top sign-off |
| Coverage, bench | 90% of lines and branches | 99.35%, 98.60% (top) | 99.35%, 98.58% | sign-off coverage |
| Sign-off | SIGNOFF PASS at every level | PASS at both levels, release bars passed | PASS, release bars passed | sign-off runs, release runs in `make signoff` |

Release 1.1's figures come from commit 0067743 (partition) and 9220d04
(top) for the working sign-off runs, and from the clean clone of e8e2631
for the release runs and `make checks-1.1`; release 1.0's from b55c50a.

Closed: the specification of both releases and the review table, the
reference model and testbench (with writes of every setting, the kick limit
included, under traffic), constraints by mode with one budget file for both
levels, both levels from RTL to signed-off GDS with the merged flat GDS,
release 1.1's ECO on the routed partition with the top's layout kept, the
hand-off views of both releases (`make handoff`), with the files that differ
between them listed in the integration notes, and the project's own checks
on both releases, each seen to fail once on a bad input.

Open or unchecked:
- The patch of release 1.1 adds 2,447 um2 of cells, over the 2,390 um2
  that the utilization window leaves, in the best of three formulations of
  the limit (pending list). The routed partition meets the window at
  52.49% because 32 unchanged cells with over 1.5 ns of setup slack took
  a smaller size in place.
- An ECO gate reads `chan_ready` from the partition's output net, so that
  pin's antenna figures in the partition's LEF differ from release 1.0's.
  Its pins, shapes and size are equal.
- The bench judges the cycle in which `ERROR` bit 3 is set only within the
  window of a register read, and the partition's own testbench runs with
  the limit at its reset value (verification plan, section Release 1.1).
- The top's whole sign-off runs leave out the kit's extra DRC rules, whose
  six decks need 15 to 24 GB each on the flat layout. A drc run alone on one
  core with them on passed on release 1.0's top layout; it was not repeated
  on release 1.1's. Metal density was not checked at either level, since no
  metal fill is drawn.
- Mutant survivors: 16, 18 and 21 at the top, and 14 in the partition with
  its own testbench (14, 23, 24 and 107 with the core's testbench alone,
  which binds at a release), the same as release 1.0's, each changing no
  output that the specification allows (verification plan, section
  Mutants).
- The top's bounds on the DAC and scan-output pins take the top's clock as
  balanced with the partition's, and the flat check measures the offset
  (budget table, section Holding the budgets at the top).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers (SRAMs, clock gate, synchronizers), `channel/`, `top/` |
| `tb/` | reference model, the self-checking testbench of the core and the partition's own testbench |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, placement and later stages of each level, and release 1.1's ECO stages |
| `eco/` | release 1.1's RTL and testbench patches and the make rules of its ECO |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configuration and locked limits of each level, and the pending list |
| `scripts/` | the project's own checks |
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
    make channel-place    # partition through global placement
    make top-place        # top through global placement
    make early            # early sign-off of the placed partition
    make channel-signoff  # partition to GDS and its sign-off
    make channel-views    # partition's LEF and timing views
    make top-signoff      # top to GDS and its sign-off
    make top-views        # core's LEF, timing views and SPEF
    make flat-gds         # the merged flat GDS
    make checks           # the project's own checks
    make eco-synth        # release 1.1's RTL, patched in a copy, synthesized
    make eco-gds          # release 1.1's ECO on the routed partition, to GDS
    make checks-1.1       # the project's checks on release 1.1
    make handoff          # both releases' views in build/handoff, read back, with checksums
    make signoff          # both releases from a clean checkout, and the checks
    make ci               # the test command

The test command is `make ci`. It runs the sign-off command's lock, design
and bench checks at both levels of both releases (release 1.1's after its
patches are applied), the top's mutants of release 1.0, the partition's
flow through global placement, its early sign-off, the floorplan check, the
equivalence of the placed netlist with the RTL, and the top's synthesis and
early sign-off on its synthesized netlist. It ends with a line `N passed,
N failed`. `bash .ci/run` passed on a clean clone of 1277e9b with an empty
home folder (8 passed, 0 failed, 17 minutes).

`build/` is a scratch folder that every result is rebuilt into from the
committed files.
