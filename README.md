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

**Release 1.0** is commit b55c50a, handed to chip integration (release
notes, in `doc/`). Both levels are **signed off** at it: the partition
`tfb_channel` (SIGNOFF PASS, 29 checks) and the top level `tfb_core` with
its four partition instances (SIGNOFF PASS, 30 checks), and
`signoff run --release` passed at both levels with nothing open. The top
holds every partition pin of every instance to the partition's revised
budget in its own constraints, and flat timing across both levels compares
each instance's figure with its budget at the slow and fast corners in both
modes: every figure is within its budget. The partition is sized to 52.0%
utilization. The RTL is frozen as of c4511e8 (interface specification,
section RTL freeze). The figures below come from the release run, `make
signoff` on a clean clone of b55c50a with `build/` empty (66 minutes),
followed by `make handoff` (run record of the release).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, partition | 8.333 ns, setup slack >= 0 | +0.363 ns | partition sign-off, b55c50a |
| Hold, fast corner, partition | 50 ps uncertainty, slack >= 0 | +0.060 ns | partition sign-off, b55c50a |
| Core and fabric clocks, top | setup and hold slack >= 0 | setup +0.127 ns, hold +0.105 ns | top sign-off, b55c50a |
| Flat timing, both levels, all four instances | slack >= 0 at both corners, every figure within its revised budget | setup +0.237 ns, hold +0.044 ns; least margin to a budget 0.114 ns | `make check-flat-timing`, b55c50a |
| Cycles per bunch | at most 3.0 | 3.0 | bench `test=workload`, b55c50a |
| ADC-to-DAC latency | at most 10, exactly 10 for every kick | 10 | every bench run, b55c50a |
| Partition utilization | 52% | 52.0% routed | `make check-utilization`, b55c50a |
| Outline | partition at most 1,125,000 um2, core at most 6,625,000 um2 | 1,112,713 um2 and 6,573,832 um2 | both sign-off runs, b55c50a |
| Channels between partitions | at most 30 um | 28.8 um | top floorplan, b55c50a |
| Static IR drop, partition + top | 3% per rail, 1.5% per level | 0.086% + 0.079% = 0.165% | `make check-ir-split`, b55c50a |
| Clock skew across the levels | 300 ps at a partition pin | 112 ps (slow), 39 ps (fast) | `make check-clock-skew`, b55c50a |
| Cells | estimate 16,500 per partition, 12,000 at the top, about 78,000 placed | 14,624 and 9,845 at synthesis (`FIR_TAPS` = 5); 66,177 over both levels | both sign-off runs, b55c50a |
| Power, workload, both levels | none | 71.9 mW (14.7 mW each partition) | top sign-off, b55c50a |
| Coverage, bench | 90% of lines and branches | 99.35% lines, 98.58% branches (top); 100% and 100% in the partition with its own testbench | both sign-off runs, b55c50a |
| Sign-off | SIGNOFF PASS at every level | PASS at both levels; release bars passed with nothing open | both sign-off runs and `signoff run --release`, b55c50a |

The cell counts lie below the requirements' estimates because those were
estimates: the design at the largest accepted tap count needs no more, and
it is neither padded nor cut (plan, section Levels).

Closed: the specification and review table, the reference model and
testbench (with writes of every setting under traffic), constraints by
mode with one budget file for both levels, both levels from RTL to
signed-off GDS with the merged flat GDS, the budget table with one revision,
the hand-off views (`make handoff`), and the project's own checks
(four-state simulation, scan shift through all 20 chains, TopMetal2
spacing, utilization, budget sources, flat timing against the budgets,
clock skew across the levels, IR-drop split), each seen to fail once on a
bad input.

Open or unchecked:
- The top's whole and release sign-off runs leave out the kit's extra DRC
  rules, whose six decks need 15 to 24 GB each on the flat layout and were
  killed by the machine's memory limit when run side by side. A drc run
  alone on one core with the extra rules on passed on the release's top
  layout (66 minutes, run record of the release), and the partition's
  sign-off runs them on its GDS. Metal density was not checked at either
  level, since no metal fill is drawn.
- The mutants checks pass (27 of 30 and 20 of 20 at the top; 29 of 30 and
  20 of 20 in the partition with its own testbench, 27 of 30 and 19 of 20
  with the core's testbench alone, which is what binds at a release). The
  survivors, four in all, change no output that the specification allows
  (verification plan, section Mutants).
- The top's bounds on the DAC and scan-output pins take the top's clock as
  balanced with the partition's, and the flat check measures the offset
  (budget table, section Holding the budgets at the top).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers (SRAMs, clock gate, synchronizers), `channel/`, `top/` |
| `tb/` | reference model, the self-checking testbench of the core and the partition's own testbench |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, placement and later stages of each level |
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
    make handoff          # every hand-off view in build/handoff, read back, with checksums
    make signoff          # every level from a clean checkout, and the checks
    make ci               # the test command

The test command is `make ci`. It runs the sign-off command's lock, design
and bench checks at both levels, the partition's flow through global
placement, its early sign-off, the floorplan check, the equivalence of the
placed netlist with the RTL, and the top's synthesis and early sign-off on
its synthesized netlist. It ends with a line `N passed, N failed`.
`bash .ci/run` passed on a clean clone of b55c50a with an empty home folder
(7 passed, 0 failed, 12.4 minutes).

`build/` is a scratch folder that every result is rebuilt into from the
committed files.
