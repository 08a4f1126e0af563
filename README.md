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

The partition `tfb_channel` is **signed off** (SIGNOFF PASS, 29 checks,
commit e1d8cf5). The top level `tfb_core` is routed and streamed to GDS,
with the merged flat GDS, but is **not signed off**: its whole sign-off run
is open, and its known misses are listed in `signoff/pending`. The design as
a whole is therefore not signed off. A clean clone rebuilt both levels to
GDS and the merged flat GDS with `make channel-views top-gds flat-gds`, and
its routed top DEF and partition GDS were identical to the ones signed and
reported here.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, partition | 8.333 ns, setup slack >= 0 | +1.001 ns | partition sign-off, e1d8cf5 |
| Hold, fast corner, partition | 50 ps uncertainty, slack >= 0 | +0.057 ns | partition sign-off, e1d8cf5 |
| Flat timing, both levels, all four instances | slack >= 0 at both corners | setup +0.177 ns, hold +0.048 ns | flat timing on the session's routed databases (top uncommitted at the time) |
| Cycles per bunch | at most 3.0 | 3.0 | bench `test=workload`, c4511e8 |
| ADC-to-DAC latency | at most 10, exactly 10 for every kick | 10 | every bench run, c4511e8 |
| Partition utilization | 52% | 52.9% routed | `make check-utilization`, e1d8cf5 |
| Channels between partitions | at most 30 um | 28.8 um | top floorplan, 7e11037 |
| Static IR drop, partition | 1.5% | 0.094% | partition sign-off, e1d8cf5 |
| Static IR drop, top | 1.5% | open | |
| Partition cells | 16,500 planned | 14,623 at first synthesis (`FIR_TAPS` = 5) | first synthesis, 85066a2 |
| Top cells (own logic) | 12,000 planned | 9,870 at first synthesis | first synthesis, 85066a2 |
| Power, one partition, workload | none | 14.8 mW | partition sign-off, e1d8cf5 |
| Sign-off | SIGNOFF PASS at every level | partition PASS, top open | |

Closed: the specification and review table, the reference model and
testbench (27 of 30 mutants and 20 of 20 in control logic caught, 99.35% of
lines and 98.58% of branches), constraints by mode (early sign-off passes at
both levels), the partition from RTL to a signed-off GDS, and the project's
own checks (four-state simulation, scan shift through all 20 chains,
TopMetal2 spacing, utilization, flat timing, clock skew across levels).

Open:
- the top's whole sign-off; its known misses are the outer partitions'
  `wph_*` outputs driving 2.1 mm of wire (up to 365 fF against the view's
  300 fF), which need a repeater at the top or a stronger pin driver;
- the IR-drop split check, which needs the top's sign-off report;
- applying the revised budgets of the budget table, re-closing the
  partition and rerunning flat timing;
- RTL freeze, which waits for the top's sign-off.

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
    make channel-signoff # partition to GDS, views and its sign-off
    make checks           # the project's own checks
    make ci               # the test command

The test command is `make ci`. It runs the sign-off command's lock, design
and bench checks at both levels, the partition's flow through global
placement, its early sign-off, the floorplan check, the equivalence of the
placed netlist with the RTL, and the top's placement and early sign-off. It
ends with a line `N passed, N failed`.

`build/` is a scratch folder that every result is rebuilt into from the
committed files.
