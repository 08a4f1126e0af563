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

![tfb_core after global placement](runs/tfb_core_placed.png)

The strip above is the top level after global placement (commit 7e11037):
`u_chan0` and `u_chan1` to the west, the top's configuration and tune-log
SRAMs in the centre, and the mirrored `u_chan2` and `u_chan3` to the east.

## Status

The design is **not signed off**. Both levels are placed through global
placement on their designed floorplans, with scan, and the bench passes on
the RTL. Clock trees, routing, GDS and the whole sign-off runs are the open
work, listed below; misses of the whole sign-off runs go into `signoff/pending` with their figures.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner | 8.333 ns | placed WNS +0.728 ns (partition), +0.518 ns (top), ideal clocks | trial placement, 7e11037 |
| Cycles per bunch | at most 3.0 | 3.0 | bench `test=workload`, c4511e8 |
| ADC-to-DAC latency | at most 10, exactly 10 for every kick | 10 | bench, every run, c4511e8 |
| Partition utilization | 52% | 50.1% after placement and repair | trial placement, 7e11037 |
| Channels between partitions | at most 30 um | 28.8 um | top floorplan, 7e11037 |
| Partition cells | 16,500 planned | 14,623 at first synthesis (`FIR_TAPS` = 5) | first synthesis, 85066a2 |
| Top cells (own logic) | 12,000 planned | 9,870 at first synthesis | first synthesis, 85066a2 |
| Hold, fast corner | 50 ps uncertainty | open (no clock tree yet) | |
| Static IR drop | 1.5% per level, 3% in total | open | |
| Sign-off | SIGNOFF PASS at every level | open | |

Closed: the specification, the review table, the reference model and
testbench (15 of 15 bench items, including a random start state), both
levels' constraints (early sign-off passes at both levels), floorplans and
placement, and equivalence of the placed partition netlist with its RTL.

Open: clock trees, routing, GDS and the merged flat GDS, the whole sign-off
runs, flat timing with extracted parasitics and the revised budgets,
coverage and mutants as sign-off items, and RTL freeze.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers (SRAMs, clock gate, synchronizers), `channel/`, `top/` |
| `tb/` | reference model and self-checking testbench |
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
    make ci               # the test command

The test command is `make ci`. It runs the sign-off command's lock, design
and bench checks at both levels, the partition's flow through global
placement, its early sign-off, the floorplan check, the equivalence of the
placed netlist with the RTL, and the top's placement and early sign-off. It
ends with a line `N passed, N failed`.

`build/` is a scratch folder that every result is rebuilt into from the
committed files.
