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

Both levels are **signed off**: the partition `tfb_channel` (SIGNOFF PASS,
29 checks) and the top level `tfb_core` with its four partition instances
(SIGNOFF PASS, 31 checks), after the partition was re-closed once on the
revised budgets. Flat timing across both levels with extracted parasitics
passes at the slow and fast corners in both modes for all four instances.
The RTL is frozen as of c4511e8 (interface specification, section RTL
freeze). The figures below come from one `make signoff` run at commit
8209497 (52 minutes on the routed databases of that commit's flow): both
levels' sign-off runs, whose figures match those recorded in
`runs/signoff.csv`, and the project's own checks on their outputs.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, partition | 8.333 ns, setup slack >= 0 | +0.642 ns | partition sign-off, 8209497 |
| Hold, fast corner, partition | 50 ps uncertainty, slack >= 0 | +0.069 ns | partition sign-off, 8209497 |
| Core and fabric clocks, top | setup and hold slack >= 0 | setup +0.505 ns, hold +0.107 ns | top sign-off, 8209497 |
| Flat timing, both levels, all four instances | slack >= 0 at both corners, revised budgets | setup +0.374 ns, hold +0.060 ns; `u_chan0`'s configuration ports over their budgets (see Open) | second flat run, 8209497 |
| Cycles per bunch | at most 3.0 | 3.0 | bench `test=workload`, 8209497 |
| ADC-to-DAC latency | at most 10, exactly 10 for every kick | 10 | every bench run, 8209497 |
| Partition utilization | 52% | 53.9% routed | `make check-utilization`, 8209497 |
| Channels between partitions | at most 30 um | 28.8 um | top floorplan, 7e11037 |
| Static IR drop, partition + top | 3% per rail, 1.5% per level | 0.071% + 0.079% = 0.150% | `make check-ir-split`, 8209497 |
| Clock skew across the levels | 300 ps at a partition pin | 211 ps (slow), 107 ps (fast) | `make check-clock-skew`, 8209497 |
| Partition cells | 16,500 planned | 14,624 at synthesis (`FIR_TAPS` = 5) | partition sign-off, 8209497 |
| Top cells (own logic) | 12,000 planned | 9,857 at synthesis; 66,121 placed over both levels | top sign-off, 8209497 |
| Power, workload, both levels | none | 73.0 mW (15.0 mW each partition) | top sign-off, 8209497 |
| Coverage, bench | 90% of lines and branches | 99.35% lines, 98.58% branches (top); 100% and 100% in the partition with its own testbench | both sign-off runs, 8209497 |
| Sign-off | SIGNOFF PASS at every level | PASS at both levels | both sign-off runs, 8209497 |

Closed: the specification and review table, the reference model and
testbench, constraints by mode, both levels from RTL to signed-off GDS with
the merged flat GDS, the budget table with one revision, and the project's
own checks (four-state simulation, scan shift through all 20 chains,
TopMetal2 spacing, utilization, flat timing, clock skew across the levels,
IR-drop split), each seen to fail once on a bad input.

Open or unchecked:
- `u_chan0`'s `cfg_valid` and configuration entry arrive 0.167 ns and
  0.530 ns later than their revised budgets allow in the second flat run.
  Flat timing passes, and the requirements allow one revision, so the
  budgets stand (budget table, section Second flat run).
- The top's whole sign-off run leaves out the kit's extra DRC rules, whose
  six decks need 15 to 24 GB each on the flat layout and were killed by the
  machine's memory limit when run side by side. A drc run alone on one
  core with the extra rules on passed on the signed top layout (55 minutes,
  run record of the top's sign-off), and the partition's sign-off runs them
  on its GDS. Metal density was not checked at either level, since no metal
  fill is drawn.
- The mutants checks pass (27 of 30 and 20 of 20 at the top; 29 of 30 and
  20 of 20 in the partition with its own testbench, 27 of 30 and 19 of 20
  with the core's testbench alone, which is what binds at a release). The
  survivors, four in all, change no output that the specification allows
  (verification plan, section Mutants).
- The locked cell limits (33,000 and 24,000) are twice the requirements'
  plan (16,500 and 12,000). This is listed in `signoff/pending`, and the
  size check passes under either figure.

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
    make signoff          # every level from a clean checkout, and the checks
    make ci               # the test command

The test command is `make ci`. It runs the sign-off command's lock, design
and bench checks at both levels, the partition's flow through global
placement, its early sign-off, the floorplan check, the equivalence of the
placed netlist with the RTL, and the top's synthesis and early sign-off on
its synthesized netlist. It ends with a line `N passed, N failed`.
`bash .ci/run` passed on a clean clone of a72072d with an empty home folder
(7 passed, 0 failed, 8.2 minutes).

`build/` is a scratch folder that every result is rebuilt into from the
committed files.
