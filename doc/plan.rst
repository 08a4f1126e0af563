Fulgurite-TFB plan
==================

Fulgurite-TFB is the digital core of a transverse damper for a two-beam
hadron collider. It takes one 14-bit pickup sample per bunch and channel at
the 40 MHz bunch rate, filters each bunch turn by turn, and drives a 16-bit
kick to that channel's kicker DAC. Four channels cover both beams in both
planes. A shared tune tracker demodulates a few witness bunches against each
channel's tune oscillator and steers the oscillators' frequency once per
turn. The core is built in IHP SG13G2 at 120 MHz (``clk_core``), three core
cycles per bunch, with an AHB-Lite register port on a 50 MHz fabric clock.

What is seen at the ports and registers is specified in the interface
specification. This document gives the structure behind it, the floorplan
and the clocking, and derives the main sizes and margins.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Cells at synthesis
     - Macros
   * - ``tfb_channel`` (partition, four instances ``u_chan0`` to ``u_chan3``)
     - input stage, history memory, FIR, output stage, oscillator,
       demodulator, phasor memory, register block, clear engine
     - 14,624
     - 4 x 512x64
   * - ``tfb_core`` (top)
     - configuration memory, tune tracker, tune log, AHB-Lite slave, core
       register bus, clock and reset structure
     - 9,853
     - 2 x 512x32, 2 x 512x64

``FIR_TAPS`` (3 to 5) is the one parameter that moves the partition's size.
It is 5, the largest accepted value. Cells are counted at each synthesis and
recorded in the run table. The requirements' estimates were 16,500 cells per
partition, 12,000 at the top and about 78,000 placed. The design at
``FIR_TAPS`` = 5 is smaller (table above, and the placed count in Sizes),
and it is neither padded nor cut to meet the estimate: the figures are what
the function needs at this tap count.

Channel data path
-----------------

A channel processes one bunch every three cycles. The kick path is a fixed
pipeline counted from the edge E0 that captures the sample at the ADC pins:

.. list-table::
   :header-rows: 1

   * - Edge
     - Work
   * - E0
     - ADC port registers (data, valid, marker, phase)
   * - E1
     - slot and lock state, history SRAM takes the address, ``bunch_*``
       output registers
   * - E2
     - history read data registered at the SRAM pins
   * - E3
     - tap products registered (one multiplier per tap)
   * - E4
     - tap sum registered
   * - E5 or E6
     - configuration entry arrives at the channel's pin registers
   * - E7
     - gain product registered
   * - E8
     - excitation added and saturated
   * - E9
     - DAC port registers, held for the bunch period

The kick is on the DAC pins 10 cycles after the sample was on the ADC pins,
for every bunch. The damper's one-turn delay line is set to this figure, so
the latency is fixed rather than bounded. E9 is a plain delay stage today and
is the place for a retiming stage if one is ever needed.

The history and phasor memories are split into even and odd slots. A bunch
reads its history word once and writes it back once, so each macro sees two
accesses in six cycles, which leaves idle cycles for the clear engine and for
indirect reads from the register bus.

The oscillator runs a 24-bit phase accumulator stepped once per turn and an
iterative 16-step CORDIC. It computes the next turn's cosine and sine during
the current turn, so every slot of a turn is mixed and excited with the same
phase. The demodulator multiplies the FIR output by both, and the phasor
memory keeps a decaying average per bunch.

Configuration round trip
~~~~~~~~~~~~~~~~~~~~~~~~

The per-bunch gain, excitation enable and witness flag live at the top, one
512x32 memory per beam with two slots per word. ``bunch_slot`` leaves the
channel at E1, is registered at the top at E2, and the beam's memory takes
the address at E3. When the beam's other channel asks in the same cycle, one
request waits until E4. Read data is registered at the macro one edge later,
and the entry reaches the channel's pin registers at E5 or E6. The gain stage
reads it after E6 in both cases.

Each beam's memory is read once per channel and bunch, at that channel's own
slot. Two channels make at most two requests in three cycles, so a request
waits at most one cycle and the register port gets at least one cycle in
three.

Top level
---------

- The tune tracker closes each channel's witness sums (26 bits, up to 1,024
  phasors of 16 bits) at the channel's start of turn. One sequential engine
  (CORDIC vectoring, phase error, proportional-integral filter) serves the
  four channels in about 100 cycles, well inside the shortest turn of 64
  slots (192 cycles).
- The tune log keeps 512 turns of both channels' frequency words per beam.
- The AHB-Lite slave runs on ``clk_fabric`` and reaches the core through a
  four-phase request and acknowledge handshake. Core ready (the top's and
  every channel's clears done) is synchronized into ``clk_fabric`` so that a
  transfer during a core reset ends with ERROR rather than hanging the bus.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - 8.333 ns
     - 40 ns
     - 0.25 ns
     - 0.05 ns
   * - ``clk_fabric``
     - 20 ns
     - 40 ns
     - 0.60 ns
     - 0.05 ns

The two clocks are asynchronous. The crossings are the request, acknowledge
and core-ready synchronizers and the reset synchronizers, and each is bounded
by a maximum delay in the constraints rather than cut.

``clk_core`` enters on the west edge. The top builds a trunk along the strip
to each partition's clock pin and to its own registers, balanced against the
insertion delay that each partition's timing view states. Flat timing across
both levels is the judge of skew between them.

``rst_core_n`` is synchronized at the top and again inside each partition,
so no synchronized reset net runs along the strip. Each synchronizer keeps
a fall of the raw reset in a first flip-flop with an asynchronous clear,
also while ``clk_core`` is stopped, and passes it through two plain stages,
so the core-domain registers enter and leave reset on ``clk_core`` edges.
The DAC port registers take the reset on the next edge, as a synchronous
clear, so that their clear is timed like their data and the DAC ports
change only at clock edges. A reset that acted at once, or a clear through
the reset tree that no check times, would clear each port bit when the
clear reached it, and a DAC edge in that spread could take a word that is
neither the kick nor 0. The one exception is the core-ready level for the
register port, which a synchronizer of the usual kind (assertion at once,
release after two edges) clears at once, so that the port ends a transfer
with ERROR even while ``clk_core`` is stopped. ``rst_fabric_n`` is the bus
reset, released by the system in step with ``clk_fabric``, and is timed as
a synchronous input.

Clock gates (``sg13g2_slgcp_1`` behind a wrapper, test enable on
``scan_en``) gate the coefficient and configuration register banks, the
oscillator and tracker engines and the clear engines.

Test
----

Full scan with four chains in each partition and four at the top. Every
chain holds one clock domain, and the top's chain 3 holds the ``clk_fabric``
registers. Chains are stitched by location after global placement and never
end on a synchronizer's first stage. In ``test_mode`` the reset synchronizers
are bypassed and every SRAM is disabled. The SRAMs' BIST pins are tied
inactive and ``A_DLY`` is tied high.

Margins
-------

SRAM read. The 512x64 macro gives read data 6.45 ns after its clock at the
slow corner, 6.77 ns with the 5% derate. After 0.25 ns of uncertainty the
cycle leaves 8.08 ns, so only the capture register's setup and the clock skew
fit in the remaining 1.3 ns. Read data therefore goes straight into a
register at the macro's pins.

SRAM inputs. Address and data have negative setup but need about 0.85 ns
(address) and 1.0 ns (data and mask) of hold at the slow corner and 0.45 ns
at the fast one, and ``A_MEN`` and ``A_WEN`` need up to 1 ns of setup. Every
SRAM input is driven straight from a register, and the hold repair adds
delay cells there, about 300 to 500 per partition and 300 at the top.

Boundary wires. The inner partitions lie next to the top region, the outer
ones 1.2 mm further out. A register-to-register path from the top to
``u_chan0`` or ``u_chan3`` runs 1.5 to 2.1 mm on TopMetal2 with repeaters,
under 1.5 ns, within one cycle. The partition's first budgets are derived
for the outer instance (see the budget table).

Routing over the partitions. About 300 signals cross ``u_chan1`` (the outer
channel's 130, the register port's 90, test and clock nets). A partition is
1.05 mm high, which gives about 220 free TopMetal2 tracks between the power
straps, so two corridors of about 40 um along the core's north and south
edges carry the rest, with rows for repeaters. Their height is set from the
global-route congestion map.

Power. The static IR-drop limit of 3% per rail is shared: 1.5% in the top's
TopMetal2 ring and straps, 1.5% inside each partition, since the two drops
add.

Floorplan
---------

The core is a strip about five times as long as it is high, between the ADC
receiver bank (north) and the kicker DAC drivers (south). From west to east
it holds ``u_chan0``, ``u_chan1``, the top region, ``u_chan2`` and
``u_chan3``, with at most 30 um between neighbours. ``u_chan2`` and
``u_chan3`` are mirrored about the vertical axis, so every partition's
top-facing edge faces the centre while its ADC pins stay north and its DAC
pins south, directly over and under the partition, in channel order.

Partition. About 1.07 mm by 1.05 mm, sized to 52% utilization (standard
cells over the core less the macros, derived in Sizes). The four SRAMs stand in one column on
the edge away from the top, with their pin edges horizontal. The two history
SRAMs face each other across one logic band holding the input stage, history
registers and tap multipliers. The two phasor SRAMs face each other across a
second band holding the demodulator and phasor update. The output stage lies
between the bands and the south edge, the register block and oscillator near
the top-facing edge. The partition's grid is Metal1 rails, Metal5 straps
across the SRAMs' Metal4 supply pins and TopMetal1 straps as its supply
pins. Signals stay on Metal1 to Metal5.

Top region. About 0.95 mm wide. The two configuration SRAMs lie side by side
with their pins toward the logic, beam 0's to the west, with side halos of
15 um or less because the pair alone is 833 um wide. The two log SRAMs lie
beneath, facing each other across the tracker. The register port logic lies
at the region's west side, and the register port, clocks, resets and test
pins enter on the west edge of the core. The top owns the TopMetal2 ring and
straps and may use every layer.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Macro area
     - Core
   * - ``tfb_channel``
     - 4 x 150,100 um2 = 600,400 um2
     - 1070.88 x 1043.28 um = 1.117 mm2 (release 2.0: 1065.12 um wide,
       release 1.0: 1049.28 um)
   * - ``tfb_core`` own region
     - 2 x 150,100 + 2 x 79,700 um2 = 459,600 um2
     - 950.4 um wide

Partition outline. Utilization is the routed standard-cell area (fillers
and taps left out, spare cells counted) over the core less the SRAMs. The
height stays at 1043.28 um (276 rows), which holds the SRAM column and the
two logic bands, and the width follows from the routed cell area at 52%.
Release 1.0's partition had 257,106 um2 of cells on a core 1049.28 um wide
(52.0%). Release 2.0 adds the kick limit and 26 spare modules of 288 um2
each (7,485 um2), about 8,900 um2 with the limit's logic and repair, and
52% of that needs about 17,100 um2 more free core, 16.4 um of width at
this height. The core is 33 sites (15.84 um) wider, 1065.12 um, and the
routed partition has 266,838 um2 of cells, 52.2% (partition sign-off of
release 2.0). The routed area moves a little with the outline, because a
tighter core needs more repair, and a routed figure meets the 52% target
when it rounds to 52 (51.5% to 52.5%), which the utilization check
holds. With the ring's margins the die was 1074.72 x 1050.84 um,
1,129,359 um2, under the goal of 1,140,000 um2. The east edge moves out,
so the pins keep their order and edges.

Release 2.2 brings release 2.1's register into the source and changes the
reset synchronizers and the DAC port registers. Its synthesis came out
202 cells and 919 um2 larger than that of release 2.1's patched RTL, most
of it in how the logic was mapped rather than in the new cells, and at
release 2.0's outline the routed partition had 269,912 um2 of cells,
52.8%. Over core widths 4.80 to 8.16 um wider the routed area ranged from
267,033 to 270,868 um2 (51.4% to 52.4%, run record of release 2.2), so
the core is 12 sites (5.76 um) wider than release 2.0's, 1070.88 um, where
it has 268,413 um2 of cells, 51.9%. The die is 1080.48 x 1050.84 um,
1,135,408 um2, under the goal of 1,140,000 um2.

Release 1.0's outline was set the same way. Over widths of 1046 to
1058 um its routed area was 255,400 to 258,000 um2, and at 1049.28 um
(2,186 sites) it had 257,106 um2 of cells over 494,283 um2 of free core,
52.0%, on a die of 1058.88 x 1050.84 um (1,112,700 um2).

Release 1.1. The ECO keeps the outline, so its cells fit between the
routed 257,106 um2 and 52.5% of the free core (259,499 um2), which leaves
2,393 um2 for the new cells, their repair and any antenna cells, less the
cells that the patch removes. The 16 flops of the limit, the flop of
``ERROR`` bit 3 and the new clock gate take 1,111 um2 of it as scan cells.

Strip. The core is the west strip (19.2 um), four partitions, four
channels of 28.8 um and the top region (950.4 um) long, and the partition's
height plus the two corridors (49.14 and 34.02 um) high. In release 2.2
that is 5406.72 by 1134.0 um, and with the ring the die is 5487.36 by
1217.16 um, 6,678,995 um2, under the goal of 6,720,000 um2 (release 2.0:
5464.32 um long, 6,650,952 um2; release 1.0: 5320.32 um, 6,573,700 um2). The top region keeps its width, so its
logic and the spare modules over it and the corridors raise only its own
utilization, which has no target.

Spare modules. One module of 20 cells and 288 um2 stands on a grid over
every block of rows (a run of equal rows between macros and their halos),
with one side of the grid at 150 um and the other stretched until a point
of the block is 100 um from its module, so that no standard cell is over
110 um from one. A long, low block therefore gets a pitch of up to 200 um
along it. Each module is locked in place in its block before detailed
placement, so that legalization moves the logic and not the module. The
partition gets 26 modules (7,485 um2, 2.8% of its cells). The top's
corridors alone, two rows of blocks 5.3 mm long and 30 to 49 um high, need
about 55 modules at that reach, and with the west strip and the top region
the top gets 97 (27,930 um2), against the plan's estimate of about 50,
which a 150 um pitch over 110 um of reach cannot give. The tie cells take
one tie-high and four tie-low cells a module in place of one each, because
the 36 inputs of a module would break Liberty's fanout limit of 8 on two
tie cells.

Sign-off size ceiling. The sign-off configuration's ``cells`` setting
(33,000 for the partition, 24,000 for the top) is the ceiling that the size
check holds each level to, not a plan. It is twice the planned count,
because synthesis settings alone move the count by half on this design.

The measured figures, and the runs that gave them, are in the run table.
