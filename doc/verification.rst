Verification
============

The testbench ``tfb_core_tb`` (``tb/tfb_core_tb.sv``) drives the four ADC
ports and the AHB-Lite port of ``tfb_core`` and checks every DAC output cycle
and every bus response against a reference model. The model
(``tb/tfb_model_pkg.sv``) is written from the Interface specification alone,
without reference to the RTL. The same bench serves the top and, through
``dut.u_chan0``, the channel partition.

Testbench
---------

Each channel has its own stimulus stream. A stream strobes ``adc<k>_phase``
once every three cycles, raises ``adc<k>_turn`` at the beam's slot 0 and holds
data, valid and marker for the whole bunch period. The channels of a beam can
be offset by any number of cycles. A run can add missing samples, dropped
markers, a turn shorter or longer than ``TURN_LENGTH``, an extra or a missing
strobe, a permanent phase shift, or random values outside the strobe cycle.

The model is stepped once per ``clk_core`` cycle with exactly the values on
the ADC ports. It holds the lock state, slot and turns-since-lock count of
every channel, both channel memories, the oscillator and its CORDIC, the
configuration memories, the witness sums, the tracker engine with its hold
rules, the tune log and every register, with each channel's kick limit and
``ERROR`` bit 3. Register writes reach the model when their transfer
completes.

We check the following:

- Every cycle of every DAC port, including the two hold cycles of each kick
  and the zeros of unlocked channels. ``dac_phase`` is matched to the bunch
  that caused it, so the latency of every kick is measured, and it must be
  exactly 10 cycles. Each kick is limited by the ``KICK_LIMIT`` value that
  its bunch meets. No DAC port may change between ``clk_core`` edges. Around
  a core reset the ports of the first two edges after the fall are judged
  as without the reset, and from the third edge on they must be 0.
- Every AHB transfer. Illegal size or alignment must end with the two-cycle
  ERROR. Fabric registers must answer with no wait state. Core-domain
  addresses must give OKAY while core ready is high and ERROR while it is low.
  Read data must match the model.
- Registers that the core changes by itself (``FREQ``, ``INTEG``,
  ``TRK_STATUS``, ``LOG_PTR``, ``TURNS`` and the channel's ``STATUS``,
  ``ERROR``, ``FREQ_LO``, ``FREQ_HI``, ``PHASE``). A read is accepted when it
  equals a value that the model held while the read was open, widened by 200
  cycles for the engine (the specification allows 160) and 40 cycles for the
  channel's input stage. ``ERROR`` bit 3 is judged as described in Kick
  limit.
- Memory rows through ``MEM_ADDR`` and ``MEM_DATA``, configuration words and
  tune log rows.
- The AHB-Lite rules on the slave's side: ``ahb_hreadyout`` high when no
  transfer is in its data phase, ERROR exactly two cycles long, no hang longer
  than 400 ``clk_fabric`` cycles, and no unknown value on any output after
  reset (four-state simulation only).

A register write whose moment would change the outcome, for example a
coefficient under traffic or a tracker gain inside an engine window, is
reported as a stimulus fault, so the outcome of every run is fixed. The one
exception is the last part of the tracker run, which writes ``TRK_TARGET``
inside the engine window on purpose (see below). The live_writes run also
writes settings under traffic on purpose, as described in Writes under
traffic.

Where the specification leaves the order free, the bench accepts either
outcome:

- an indirect memory read on a locked channel may return the row before or
  after a write-back in flight;
- the odd half of a tune log row may hold ``FREQ[2b+1]`` before or after an
  update of that channel that closed within 200 cycles of channel 2b's;
- the cycles of an error bunch that overlap the hold of the bunch before may
  show either the held kick or zero;
- ``STATUS`` bit 0 at 0x0004 may show either value only on a
  ``clk_fabric`` edge that lies within 1 ns of the change that it follows
  (core ready falls with ``rst_core_n`` and rises on the 518th edge after
  the cycle of the release, and the bit changes on the second
  ``clk_fabric`` edge after it). The 1 ns is the bench's own choice, since
  the specification gives no window for the synchronizer, and a read
  returns the bit as it stood after the edge before its address phase;
- the ``TRK_STATUS`` bit of a channel whose tracker bit has been cleared is
  not judged;
- a ``TRK_TARGET[k]`` write that meets the engine's work on channel k may
  give the word and integrator of the old target or of the new one. The
  specification gives ``E`` from one value of ``TRK_TARGET[k]`` and does not
  say which, so the bench accepts both and follows the one it reads;
- in the live_writes and kick_limit runs, a bunch that a coefficient,
  ``EXC_AMP``, ``PH_SHIFT``, ``KICK_LIMIT`` or configuration write may reach
  shows the old or the new outcome as a whole (see Writes under traffic);
- a clear of ``ERROR`` bit 3 that meets a set while ``clk_fabric`` runs free
  may leave either value (see Kick limit).

Runs
----

Every run starts from both resets and ends with ``BENCH PASS`` or
``BENCH FAIL``. A watchdog ends a run after 5 ms of simulated time. Turns
are 64 or 128 slots except where a case needs 1,024.

.. list-table::
   :header-rows: 1

   * - Run
     - Turn length
     - Content
   * - ``+test=workload``
     - 128
     - Four channels, betatron samples, witness bunches with excitation,
       tracker on, beam channels one and two cycles apart, log frozen for
       three turns. Prints the figures and the power window. At the end the
       tracker is turned off and every ``INTEG`` must read 0.
   * - ``+test=offsets``
     - 64
     - Channel 1 against channel 0 (and 3 against 2) at -2, -1, +1, +2 cycles
       and one bunch, a gain for every slot and a witness pattern. One channel
       idle for a turn, then silent for a turn, then back.
   * - ``+test=gaps``
     - 1,024
     - Samples and markers during the memory clear. Gaps at slots 0, 100 and
       1023, gaps of 6 to 64 slots, a gap across the marker, 5% random gaps.
       Memory rows read back.
   * - ``+test=core_reset``
     - 64
     - Core reset of minimum length in every cycle of a channel and of a top
       register write and read. The same for a write and a read issued back
       to back, so that core ready also falls while the read waits for the
       write's acknowledge to fall. Core reset with ``clk_core`` stopped. Core
       reset under traffic, with an access in the first cycle after it. Six
       core resets that fall 3 ns after an edge while every channel holds a
       non-zero kick, with ``STROBE_LATE`` at 0 and at 1 and the fall in each
       of the kick's three cycles: no DAC port may change before the next
       edge, the first two edges must show the kicks of the model without
       the reset (24 judged on each), every port must be 0 from the third
       edge until the release, and every channel must then clear, relock
       and kick with its strobe in c+10. A core reset pulse wholly inside a
       stop of ``clk_core``, with every setting away from its reset value:
       accesses during the stop end with ERROR, the reset acts on the
       second edge after the restart, ``STATUS`` bit 0 rises exactly as
       above, and every register, memory row and lock is then as after a
       reset.
   * - ``+test=fabric_reset``
     - 128
     - Fabric reset of minimum length in every cycle of a ``MEM_ADDR`` write, a
       coefficient read and a ``MEM_DATA`` read under traffic, each followed
       by a write and a read from the first cycle after the release.
   * - ``+test=tracker``
     - 64, 1,024
     - Tracker from power-up with no witness. Phasor flipped every turn for
       angles at +-180 degrees. 1,024 full-scale witnesses on beam 0, one
       witness on beam 1 with a fast phase sweep, one channel below
       ``TRK_MAG_MIN``. Then channel 1 alone for 64 turns with a negative
       ``TRK_KI`` (0xEAAB) that drives the integrator into both limits, and
       ``TRK_TARGET[1]`` written 0 to 63 cycles after each marker, so that
       writes fall before, inside and after the engine's work on the channel.
   * - ``+test=short_turn``
     - 64
     - Tracker on every channel at the shortest turn for 520 turns, so that
       both logs wrap, with log and pointer checks. During the last 490 turns
       log rows half a log away from the pointer are read back to back (about
       3,500 reads), so that reads meet log writes.
   * - ``+test=relock``
     - 64, 90, 100, 110
     - Early marker against ``TURN_LENGTH``, missing marker with a marker
       inside the blanking, lost markers with relock and masking, extra,
       missing and shifted strobes, random values outside the strobe,
       excitation at slots 0 and 63, ``ERROR`` clear by bit.
   * - ``+test=resets`` (extra bench)
     - 64
     - Reset values of every register and sample memory rows after power-up.
       Fabric reset alone and core reset alone under traffic, both together
       at their minimum lengths, each followed by an access in the first
       cycle. A turn marker in the last cycle of the memory clear after a
       core reset of minimum length, which no channel may lock on.
   * - ``+test=resets +seed=26 +verilator+rand+reset+2 +verilator+seed+26``
     - 64
     - The same from a random start state of every register and memory.
   * - ``+test=registers``
     - none
     - Reset values, masks, ``TURN_LENGTH`` clamps, read-only and unmapped
       addresses, wrong size and alignment, ERROR followed by a pipelined
       transfer, IDLE, BUSY and deselected transfers, another slave's wait
       states, back-to-back transfers, configuration memory and tune log. A
       configuration write made in test mode must be lost.
   * - ``+test=live_writes``
     - 128
     - Every slot of all four channels valid, tracker on. Each coefficient
       and ``EXC_AMP`` of every channel written under traffic, ``PH_SHIFT``
       between witness slots, configuration words of bunches in flight
       (witnesses added and removed, gains turned over) and of bunches not
       in flight, then ``TRK_KP``, ``TRK_KI`` and ``CH_FREQ`` away from the
       engine's work. Log, registers, configuration and memory rows read
       back at the end.
   * - ``+test=kick_limit``
     - 128, 64
     - Limits written under traffic into every channel, a core reset in
       mid-traffic, clears of ``ERROR`` bit 3 swept across a limited bunch,
       then the same with ``clk_fabric`` locked to ``clk_core`` so that the
       set is judged to the cycle, and a bunch without a sample under a limit
       of 0 (see Kick limit).

The sign-off command allows twelve runs in a design file. The zero-start
``+test=resets`` run left that list for ``+test=kick_limit``. Its
random-start twin (``+seed=26``) stays in the list and runs the same task and
checks, and the zero-start run covered no line, branch or toggle that the
other runs miss and caught no mutant in release 1.0's record. It runs as an
extra bench of both sign-off configurations, which counts for coverage and
mutants.

Writes under traffic
~~~~~~~~~~~~~~~~~~~~

The specification ties a register write to the core's acknowledge of it,
and a configuration write to the memory access, and neither is seen at the
ports. The bench sees only the bus transfer around them, from the cycle in
which its address phase is taken (a) to the cycle in which it ends (d),
about 20 core cycles later. A bunch meets every setting between its ADC
edge (c) and its kick 10 cycles later (``SETTING_REACH`` in the bench). We
judge each bunch as follows:

- it must show the old outcome if a >= c + 10, because no stage of the
  bunch comes after the transfer starts;
- it must show the new outcome if d <= c, because the write acted before
  the bunch's first stage;
- in between it may show either, as a whole: the kick of the old settings
  or that of the new ones, and never a mix of one entry's gain, excite and
  witness fields;
- once a channel has shown the new value of a write, its later bunches
  must keep it.

The bench announces each write to the model 16 cycles before it issues it,
so the model computes both outcomes for every bunch that the write may
reach. The kick shows which one the bunch took, and the model then keeps
that outcome's phasor row and witness report. Every gain in the run is at
least 1,024 in magnitude, so that a different FIR output always gives a
different kick. A ``PH_SHIFT`` write does not change the kick, so a phasor
row that it may have reached keeps both candidates, and a ``MEM_DATA`` read
of that row may return either. The run places these writes between witness
slots, so that every witness report is exact. A stimulus that would leave a
witness report undecided is reported as a bench fault.

The witness phasors reach the ports through the tracker. With the tracker
on in every channel, each turn's witness sums give the frequency word that
the log keeps, and the run reads every log row at the end.

Kick limit
~~~~~~~~~~

The model holds ``KICK_LIMIT`` for each channel (reset 0x8000, read back as
written) and limits ``kick16`` by the rule of the Interface specification
(section Release 1.1: kick limit). A value of 0x8000 or more never binds, and
a bunch without a sample is never limited. ``KICK_LIMIT`` writes under
traffic are judged as the other settings are (see Writes under traffic), so
a bunch in flight shows the old or the new limit as a whole.

``ERROR`` bit 3 is kept for each channel as a list of sets and clears. A
limited bunch of ADC cycle c sets it from cycle c+10, and a clear that acts
in the cycle of a set leaves it set. A read or a clear of ``ERROR`` acts in
some cycle of its bus transfer, which the ports do not show. While
``clk_fabric`` runs free, a read is therefore accepted when it equals a value
that bit 3 held while the read was open, and a clear that meets a set may
leave either value until a later read shows which. Every later read must
agree with one cycle of the clear, with the set winning in that cycle.

To judge the set to the cycle, the last part of the kick_limit run locks
``clk_fabric`` to ``clk_core``. The fabric clock then rises a quarter period
after every third core edge (40 MHz), so a write to a channel register takes
effect a fixed number of cycles after its address phase. We measure that
number from the kicks:

- Limit writes that turn the limit of one bunch per turn on and off are swept
  across that bunch in steps of one fabric cycle, on each of the three core
  edges that the fabric edge can follow. A bunch that took the new limit
  bounds the number from above, and one that kept the old limit bounds it
  from below. The run fails unless the bounds meet. On the RTL every such
  write takes effect 10 cycles after its address phase, in both channels
  swept (0 and 3).
- Clears of bit 3 swept in the same way are then placed in exactly that
  cycle. A clear one cycle before the set or in its cycle leaves bit 3 set,
  and one a cycle after the set clears it. Every read after them is judged
  against one value, and the run fails unless clears fell in the cycle of the
  set and in the cycle after it.

This rests on one assumption that the specification does not state: a write
to ``ERROR`` and a write to ``KICK_LIMIT`` of the same channel, taken at the
same place against ``clk_core``, act in the same cycle. The bench checks that
all limit writes agree, but it cannot check ``ERROR`` writes apart from the
flag itself.

The registers run sweeps ``KICK_LIMIT`` (its reset value and 12 written
values from 0 to 0xFFFF, with noise in the upper bus bits), probes ``r`` =
0x05 and 0x07 as unmapped on every channel, and checks that writes there
leave ``KICK_LIMIT`` alone. A short limited run then clears each ``ERROR``
bit on its own.

The kick_limit run sets all four channels up with gains over the whole range,
FIR outputs large enough that kicks saturate at -32768 and +32767, and
witness bunches excited through ``EXC_AMP``, with missing samples on one
channel. Under this traffic it writes 13 limits into every channel (0, 1,
3000, 9000, 12345, 20000, 0x7FFE, 0x7FFF, 0x8000, 0x8001, 0xC000, 0xFFFF),
each while bunches are in flight, reads ``KICK_LIMIT`` and ``ERROR`` after
each write, and clears bit 3. A core reset in mid-traffic must return every
limit and flag to its reset value. Channels 0 and 3 then have one limited
bunch per turn (slot 40), while a clear of bit 3 is swept across it in
one-cycle steps with the fabric clock free and both outcomes must appear,
and then with it locked as above. A kick equal to -L or +L must not set
bit 3, and a bunch without a sample must not be limited even where its
history would give a kick. The run fails unless kicks were limited on both
signs, at -32768, at +32767 and on an excited witness bunch, unless -32768
and +32767 passed at a limit that does not bind, and unless every binding
limit was used.

Faults in the model show that these checks bite. Each switch below makes the
kick_limit run fail, and the run passes without it. The counts come from the
sign-off build of the bench at commit 795c681 (``+seed=1``), and for the last
switch from a build with the same options at commit 0d1f1a7, which gives the
same counts for the others.

.. list-table::
   :header-rows: 1

   * - Switch
     - Model fault
     - Mismatches
   * - ``+kick_limit_fault=1``
     - limits at L+1
     - 16,836
   * - ``+kick_limit_fault=2``
     - expects the flag in bit 2
     - 326
   * - ``+kick_limit_fault=3``
     - sets bit 3 in cycle c+9
     - 4
   * - ``+kick_limit_fault=4``
     - sets bit 3 in cycle c+11
     - 4
   * - ``+kick_limit_fault=5``
     - lets a clear beat a set of its own cycle
     - 4

Switches 3, 4 and 5 fail only in the locked part, on the reads that follow
the clears placed in the cycle of the set (3 and 5) or in the cycle after it
(4). With the fabric clock free, models that set bit 3 one cycle early or
late, or let the clear win, pass.

Cases
-----

The findings of the design review and the reset rules of the requirements map
onto the runs as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
   * - Sustained workload, throughput and power activity
     - workload
   * - DR1, beam channels out of step, gain per bunch, one channel idle
     - offsets
   * - DR2, one-slot and multi-slot gaps, gap across the marker, samples
       during the clear, memory rows
     - gaps
   * - DR3, each reset in every cycle of the handshake, ``clk_core`` stopped
     - core_reset, fabric_reset
   * - DR4, write and read from the first cycle after the fabric reset
     - fabric_reset, resets
   * - DR5, no witness, one witness, 1,024 full-scale witnesses, +-180
       degrees, start from power-up
     - tracker
   * - DR7, every kick at exactly 10 cycles
     - all runs
   * - DR9, shortest turn with the tracker on every channel
     - short_turn
   * - ``adc_phase`` in one cycle of a held bunch, kick held three cycles
     - all runs, relock
   * - Lost marker and relock, early marker against ``TURN_LENGTH``
     - relock
   * - New sine and cosine from slot 0 of each turn
     - relock, tracker
   * - Fabric reset of minimum length during a long core access, then a write
     - fabric_reset
   * - Each reset alone under traffic, first access after each reset
     - core_reset, resets
   * - Resets at minimum length alone and together, random start state
     - resets
   * - Core ready falling while a transfer waits for the previous
       acknowledge to fall
     - core_reset
   * - ``INTEG[k]`` at 0 once the tracker bit is cleared
     - workload
   * - Integrator at both limits, negative ``TRK_KI``, ``TRK_TARGET``
       written during the engine's work
     - tracker
   * - Tune log reads that meet log writes
     - short_turn
   * - SRAMs disabled in test mode
     - registers
   * - Coefficient, amplitude, shift and configuration writes under traffic
     - live_writes
   * - ``KICK_LIMIT`` reset value, read-back, unmapped neighbours
     - registers, resets
   * - Kicks limited on both signs, at -32768 and +32767, on excited witness
       bunches, ``L`` = 0, limits of 0x8000 and more that never bind
     - kick_limit
   * - ``KICK_LIMIT`` written under traffic, old or new limit as a whole
     - kick_limit
   * - ``ERROR`` bit 3 set in cycle c+10, a clear in the same cycle left set
     - kick_limit, partition testbench
   * - A bunch without a sample is never limited
     - kick_limit, partition testbench

Running
-------

The bench runs under the sign-off command's ``bench`` check
(``signoff run signoff/tfb_core.toml --only design,bench``), which appends
``+period_ns=8.333``. ``clk_fabric`` runs at 20 ns with a random phase to
``clk_core`` (``+seed=N``), except in the locked part of the kick_limit run,
where it runs at three core periods. The same files also run four-state in the
simulator, with the kit's cell and SRAM models added to the file list and
``FUNCTIONAL`` defined.

The workload prints ``FIGURE workload_start_ns`` and ``FIGURE
workload_end_ns``, which bound the sustained traffic for the power window.

Results
-------

On the RTL as it stands, at commit eede8f8, with Verilator under the
sign-off command (``signoff run signoff/tfb_core.toml --only
design,bench,coverage,mutants -j 4``). The CPU seconds were taken on a
loaded machine, and an earlier run of the same bench at commit 795c681 took
4.67 seconds in all:

.. list-table::
   :header-rows: 1

   * - Run
     - CPU seconds
     - Result
   * - workload
     - 0.20
     - pass
   * - offsets
     - 0.15
     - pass
   * - gaps
     - 0.53
     - pass
   * - core_reset
     - 1.22
     - pass
   * - fabric_reset
     - 0.30
     - pass
   * - tracker
     - 0.55
     - pass
   * - short_turn
     - 1.35
     - pass
   * - relock
     - 0.11
     - pass
   * - resets, random start
     - 0.23
     - pass
   * - registers
     - 0.47
     - pass
   * - live_writes
     - 0.35
     - pass
   * - kick_limit
     - 0.63
     - pass
   * - all runs
     - 6.10
     -

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
   * - ``cycles_per_bunch`` (slowest channel, workload)
     - at most 3.0
     - 3.000
   * - ``kick_latency_cycles`` (worst kick, every run)
     - at most 10, every kick exactly 10
     - 10

The live_writes run takes 31,341 core cycles and checks 7,054 kicks. Its 36
writes left 373 bunches in doubt, of which 163 showed the old value, 112 the
new value and 98 a kick that both give.

The kick_limit run takes 80,844 core cycles and checks 52,583 kicks, of
which 5,794 were limited (2,451 of them to -L, the rest to +L or to 0),
1,349 from -32768, 1,179 from +32767 and 288 on excited witness bunches. At limits that do not
bind, 916 kicks of -32768 and 927 of +32767 passed. Its 136 writes under
traffic left bunches in doubt that showed the old limit 200 times and the
new one 246 times. In the free sweep the clears that met a set left bit 3
set 10 and 9 times in channels 0 and 3, and cleared it 9 and 10 times. In
the locked part both channels' writes took effect 10 cycles after their
address phase, and one clear of each channel fell one cycle before the set,
one in its cycle and one a cycle after it.

With the sign-off build of the bench at commit 795c681, the zero-start
resets run passes, and so does the resets run from 30 other random start
states (``+seed=N
+verilator+rand+reset+2 +verilator+seed+N`` for N = 1 to 30). Every run,
the zero-start resets run included, also passes four-state in the simulator.

Coverage
~~~~~~~~

The runs cover 99.4% of the RTL's lines (944 of 950) and 98.6% of its
branches (437 of 443, top's whole run of release 2.2). In functional mode no input sequence at the ports
reaches what is left:

.. list-table::
   :header-rows: 1

   * - Place
     - Why it is not reached
   * - ``chan_regs.sv`` lines 314 to 327, the late answer of a
       ``MEM_DATA`` read
     - The indirect read is done within about seven cycles of the
       ``MEM_ADDR`` write, and the next channel request from the register
       port needs two full handshakes across both synchronizers, over
       30 cycles. The partition's register bus allows it, but the top never
       drives it that fast. The partition testbench reaches these lines.
   * - ``core_ahb_slave.sv`` line 130, ``default``
     - Only the five coded states occur.
   * - ``core_clear.sv`` line 27, the stall while a channel reads a
       configuration memory
     - The channels clear their own memories over the same 512 cycles after
       the same reset, so none is locked while the top clears.
   * - ``core_track_regs.sv`` line 74, the settings bank clocked without a
       write
     - Its clock gate opens only for a write or a reset, or in scan shift.

Mutants
~~~~~~~

Each level draws its own mutants from its own RTL, and both are judged with
this bench. The partition's mutants sit in all four channels at once
(``dut.u_chan0`` to ``dut.u_chan3``), and the partition's own testbench
(see Partition testbench below) judges them as well. A mutant number belongs
to one level's draw, so the same number names different mutants at the two
levels.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules (at least 85%)
     - Control logic (at least 70%)
     - Proved equivalent
   * - ``tfb_core``
     - 27 of 30 (90%)
     - 20 of 20 (100%)
     - 2
   * - ``tfb_channel``, this bench alone
     - 27 of 30 (90%)
     - 19 of 20 (95%)
     - 3
   * - ``tfb_channel``, with ``tfb_channel_tb``
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
     - 3

These figures come from the run at commit eede8f8 named in Results, and
from the same run of the partition's configuration at commit 3d4f624
(``signoff run signoff/tfb_channel.toml --only
design,bench,coverage,mutants -j 4``). The runs at commit 795c681, before
the partition testbench's last three tests, gave the same figures. In both
draws the survivors are those of release 1.0, and every mutant of the
kick limit was caught: one bit of the limited kick in the top's draw, and in
the partition's the address decode of ``KICK_LIMIT`` and two bits of the
comparison with the limit.

To probe the limit's logic further, the partition was drawn with four other
seeds (``signoff run signoff/tfb_channel.toml --only mutants --seed N -j 3``
for N = 2 to 5, at commit 795c681). Draw 2 held two mutants of the limit
(the clock gate of ``KICK_LIMIT`` held open, in two ways), draw 5 two more
(one bit of the comparison and one term of the limited kick), draws 3 and 4
none, and every one was caught. No draw placed a mutant in the set
or clear of ``ERROR`` bit 3. The draws caught 25, 27, 30 and 27 of 30 over all
modules and 20, 18, 18 and 20 of 20 in control logic, so draw 2 missed the
bar of 26. Three of their survivors got new tests in ``tfb_channel_tb``. Draw
2 run again at commit 3d4f624 catches 26 of 30, with mutant 12 caught by
``tfb_channel_tb``. The other survivors cannot be shown at any output:

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - Change
     - Outcome
   * - 2
     - 6
     - the clock gate of ``PH_SHIFT`` gets the inverted clock
     - survives, as mutant 18 of the top. The register loads half a cycle
       early, and the Interface specification names no stage at which a new
       shift acts, so either bunch may take it.
   * - 2
     - 7
     - the output stage's E7 live flag loses its reset
     - survives. It is loaded in every cycle from a flag that is reset, so it
       is 0 well within the four cycles of the shortest reset.
   * - 2
     - 12
     - the synchronizer's bypass in ``test_mode`` is stuck released
     - caught by ``tfb_channel_tb``, which now resets the partition in
       ``test_mode``
   * - 2, 3, 4
     - 14; 98, 101; 92
     - a request is taken as a read while ``reg_rd`` and ``reg_wr`` are both
       high, or while neither is
     - survives. A request has exactly one of the two high, as the Interface
       specification states.
   * - 2
     - 15
     - one bit of the history memory's row inverted for every bunch and
       register access, but not for the clear
     - survives. Every access meets the same row, and the clear writes every
       row, so no output can show the change.
   * - 3
     - 2
     - ``bunch_valid`` loses its reset
     - survives, as mutant 7 of draw 2
   * - 3
     - 6
     - the pin register of ``osc_load`` loses its reset
     - caught by ``tfb_channel_tb``, which now offers a frequency word until
       the synchronizer releases the channel
   * - 3
     - 21
     - the three-stage record of indirect reads in flight loses its reset
     - survives. It shifts in every cycle and is empty within the four
       cycles of the shortest reset.
   * - 4
     - 95
     - the history memory is enabled in every cycle
     - survives. The extra cycles read the row of the last indirect request,
       whose data nothing takes but that request.
   * - 5
     - 8
     - the odd phasor SRAM has its read enable on during writes
     - survives, as mutant 21 of the top
   * - 5
     - 22
     - the pin register of ``cfg_valid`` loses its reset
     - survives. An entry taken during the reset is replaced by the first
       bunch's own entry before the output stage reads it.
   * - 5
     - 29
     - unmapped addresses up to 0x34 are taken as ``MEM_DATA`` reads
     - caught by ``tfb_channel_tb``, which now reads unmapped addresses beside
       ``MEM_DATA`` while the indirect read is busy

The survivors of earlier runs got the tests named here, or cannot be shown at
any output:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Change
     - Outcome
   * - top
     - 6
     - ``INTEG[0]`` is not cleared when tracker bit 0 is cleared
     - caught by workload, which reads ``INTEG`` after turning the tracker off
   * - top
     - 16
     - the tune log's read-done flag of beam 0 loses its reset
     - survives. The flag is loaded from a register that is reset, and a core
       reset lasts at least four ``clk_core`` cycles, so it is 0 well before
       the reset ends and no output can show the change.
   * - top
     - 18
     - the clock gate of ``COEF[3]`` of channel 2 gets the inverted clock
     - survives, also live_writes, which writes ``COEF[3]`` of channel 2
       under traffic and judges every bunch that the write may reach. The
       register then loads on the falling edge, so the FIR takes the new
       coefficient one cycle earlier than in the unchanged design, and at
       most one bunch changes from the old to the new kick. The
       specification ties the change to the core's acknowledge, which the
       ports show only after the acknowledge synchronizer, at the end of a
       transfer of about 20 cycles. Both designs switch inside that
       transfer, so both kicks are allowed and no output can show the
       change.
   * - top
     - 21
     - the even phasor SRAM of channel 3 has its read enable on during
       writes
     - survives. A write then also loads the macro's read register, but the
       read register is only used in the cycle after a read, and no write
       falls between a read and that use, so no output can show the change.
   * - top
     - 101
     - a tune log read of beam 1 that meets a log write is lost
     - caught by short_turn, where such a read hangs the bus
   * - top
     - 108
     - the engine reloads its phase error in every state, not only once
     - caught by tracker. A target written during the multiplication gives a
       word that belongs to neither the old nor the new target.
   * - partition
     - 99
     - the first stage of the channel's reset synchronizer is stuck released,
       so the channel leaves reset one cycle early
     - caught by resets. After a core reset of minimum length, every ADC
       port shows a marker in the last cycle of the memory clear, which the
       channel must ignore. The changed channel locks on it and kicks
       10 cycles later.
   * - partition
     - 14
     - the held witness flag of a configuration entry is inverted in every
       cycle without a new entry
     - survives. The output stage reads the entry five cycles after
       ``bunch_valid``, from the held flag when the entry came at four cycles
       and from the pin register when it came at five. The held flag is
       therefore read only in the cycle after it was loaded, and the change
       starts one cycle later. Only an entry at three cycles, or a bunch
       without an entry, would show it, and the Interface specification
       allows neither.
   * - partition
     - 23, 24
     - the word index of a late ``MEM_DATA`` answer takes the wrong address
       bit 0
     - caught by ``tfb_channel_tb``, which reads ``MEM_DATA`` in the cycle
       after the ``MEM_ADDR`` write is answered. The top never reaches this
       answer (see Coverage).
   * - partition
     - 107
     - the word index of a late ``MEM_DATA`` answer is never loaded
     - caught by ``tfb_channel_tb``, as 23 and 24

The marker check of mutant 99 counts the clear from the release through two
synchronizer stages. The clear then takes the 512 ``clk_core`` cycles that
follow the second rising edge after ``rst_core_n`` rises, so a marker sampled
at the 514th edge still falls inside it. The specification does not say in
which cycle after the release the clear begins, so the bench does not require
a lock on the marker one cycle later, which the design takes. Core ready cannot
show this mutant either. It rises two cycles after the last channel is ready
and still after every clear has finished by the specification's count, which
gives no exact number of cycles to ready.

The late ``MEM_DATA`` answer cannot be reached from the register port, for
any ratio of the two clocks. The indirect read is done at most six cycles
after the channel takes the ``MEM_ADDR`` write, because a bunch occupies at
most two cycles of every three on each memory pair. The next channel request
arrives at least eleven cycles after the write, because the request must fall
and rise again through the core side's two-stage synchronizer before the
bridge sends it. In the runs at least 15 idle cycles separate the end of an
indirect read from the next ``MEM_DATA`` read.

Each caught mutant was confirmed by rebuilding the mutant bench with these
files and repeating the run with ``+signoff_mutant=N``. The bench was
checked against deliberate faults in the model as well (one angle table
entry, the masking rule, the phasor shift, the ``TURN_LENGTH`` clamp, the
vectoring start angle, the log's odd half, the excitation shift, the
blanking length, the slot of the configuration entry and an 11-cycle
latency). Each was caught by at least one run. The live_writes run was
checked once with ``+live_early``, which makes the bench require the new
value from one bunch before the window. It failed with 575 mismatches, the
first on ``dac0`` for the bunch of cycle 5341 (new kick 6077 expected, 4780
seen).

Partition testbench
^^^^^^^^^^^^^^^^^^^

The partition's sign-off also runs ``tfb_channel_tb``
(``tb/tfb_channel_tb.sv``) as an extra bench, which counts for coverage
and mutants but not at a release. It drives one ``tfb_channel`` on its own
ports, at the pace that the register bus and the configuration entry allow
and the top never uses. Its one directed run (``+seed=1``, about 3,400
cycles) holds:

- a core reset of eight cycles, with ``chan_ready`` no earlier than 512 cycles
  after the release, then the reset values and the ``TURN_LENGTH`` clamp.
  A frequency word is offered on ``osc_load`` until the second edge after
  the release, while the synchronizer still holds the channel in reset, and
  ``FREQ_LO`` and ``FREQ_HI`` must then read 0
- four locked turns of 64 slots with two FIR taps, a gain for every slot,
  witness and excitation flags, a loaded frequency word, two missing samples
  and noise on data, valid and marker outside the strobe
- each configuration entry on the channel's pins 3 or 4 cycles after the
  cycle with ``bunch_valid`` = 1, chosen at random per bunch, with other
  entries on the shared bus in between
- a missing strobe after the last turn, which must set ``ERROR`` bit 0 and
  unlock the channel
- every ``MEM_DATA`` word of two history rows and one phasor row, each read
  in the cycle after the ``MEM_ADDR`` write is answered, so that it reaches
  the channel while the indirect read is busy (one history row is read this
  way while the channel is locked), and unmapped addresses beside
  ``MEM_DATA`` (0x25, 0x28, 0x30, 0x34) read in the same way, which must
  give 0
- a limited run of six more turns with one FIR tap and a small excitation,
  in which only four probe slots per turn (6, 22, 33 and 44) reach the limit
  of 3000, with both signs and one excited witness among them
- ``ERROR`` bit 3 cleared before each probe and read in single cycles from
  c+8 to c+11 around its set, then again at c+15
- ``KICK_LIMIT`` writes swept across the probes in one-cycle steps, each
  turning the limit off or on, then clears placed from one cycle before the
  set to two cycles after it
- a probe without a sample under the limit, limits of 0x7FFF (which limits
  -32768 to -32767 and passes +32767), 0 and 0xFFFF, each written under
  traffic and read back, and writes to ``r`` = 0x05 and 0x07, which read 0
- a core reset in ``test_mode``, held until four cycles after the release,
  which must return ``TURN_LENGTH`` and ``KICK_LIMIT`` to their reset values
  through the synchronizer's bypass

The bench computes the answers from the Interface specification alone. It
checks every DAC cycle, the slot and marker of every bunch report, every
witness phasor and start-of-turn report, and every register answer. It ends
with ``BENCH PASS``, or with ``BENCH FAIL`` and an ``$error``. The run
passes in Verilator and four-state in the simulator, and takes a few
milliseconds. In the partition's draw it alone catches mutants 23, 24 and
107.

Its limit model follows the top's. Every port is registered at its pin, so a
read asked in cycle m shows ``ERROR`` as it was in one cycle from m+1 to the
cycle before the answer, and a write holds its new value from m+2 at the
earliest and from the cycle after its answer at the latest. The partition
answers two cycles after the request, so each read of bit 3 is judged in one
cycle. A ``KICK_LIMIT`` write whose span meets a bunch's cycle c+9 may give
either limit, and the kick narrows the span. Over the sweep the kicks pin
the write's edge at two cycles after the request, and the clears that
follow are placed there, with the assumption stated in Kick limit. The run
fails unless kicks were limited on both signs, unless single-cycle reads fell
in the cycle before the set and in its cycle, and unless clears were placed
in the cycle of the set and in the cycle after it.

The top's switches 1, 3, 4 and 5 make the run fail, with 111, 3, 3 and 1
mismatches in Verilator, and switches 1, 3 and 4 were also seen to fail
four-state in the simulator.

In the partition's runs at commits 795c681 and 3d4f624, the partition's
lines and branches are covered to 100% (495 of 495 and 204 of 204), against
99.2% and 98.5% with the top's bench alone.

Release 2.1
-----------

Release 2.1 adds ``DAC_CTRL`` to every channel (Interface specification,
section Release 2.1: late DAC strobe). Its changes to the model and both
benches were written from the specification alone as the patch
``eco/strobe_late_tb.patch``, and from release 2.2 on they are part of
``tb/``.

Model and DAC checks
~~~~~~~~~~~~~~~~~~~~

The model holds ``DAC_CTRL`` for each channel (reset 0, bit 0 kept, bits 15:1
read as 0). The strobe of a bunch is no longer fixed at c+10. The bench places
it in the cycle that it judges, from ``STROBE_LATE`` as held in c+9 (for the
strobe in c+10) and in c+10 (for the strobe in c+11). A bunch that gives no
strobe in release 2.0 has no expected strobe at all, so a strobe of an
unlocked channel or of an error bunch is a mismatch whatever the bit.

A ``DAC_CTRL`` write acts in some cycle of its bus transfer, which the ports
do not show. The model therefore keeps each change of the bit as a window from
the address phase to the end of the transfer. A strobe that depends on the bit
inside the window may show either value, and the value seen narrows the
window, so every later strobe must agree with one single edge. A bunch that
met 0 in c+9 and 1 in c+10 must then show both strobes, and one that met 1 and
then 0 must show none. A ``DAC_CTRL`` write that ends with ERROR, or that a
core reset wipes, is dropped from the model.

Three parts of release 2.0's bench changed with the strobe:

- ``kick_latency_cycles`` counts to the first cycle of the kick. A strobe in
  c+11 that ``STROBE_LATE`` asks for counts as 10 cycles, so with the bit at 0
  the figure is the one of release 2.0.
- The kick of a bunch that a write under traffic may have reached is settled
  in the first cycle of the kick, not in the cycle of the strobe.
- Each strobe is matched to its bunch through the expected cycle, not through
  a queue of bunches in flight, since a change of the bit can give a bunch two
  strobes or none.

With the bit at 0 every existing check of ``dac_phase`` is exactly as before.

Register checks
~~~~~~~~~~~~~~~

``DAC_CTRL`` is in the register map that the runs read after power-up and
after their core resets (core_reset, resets, kick_limit and strobe_late), so
each of these reads checks that it is 0. The registers run sets it through the
mask sweep, writes 0xFFFF and 0xFFFFFFFE to it beside the ``KICK_LIMIT``
writes, and leaves it at 0 before its own traffic. ``r`` = 0x05 has left that
run's list of unmapped addresses, and ``r`` = 0x07 stays there in every
channel. The partition testbench writes 0xFFFE to ``r`` = 0x05 before its
limited run, which must leave the bit at 0.

The strobe_late run
~~~~~~~~~~~~~~~~~~~

``+test=strobe_late`` runs turns of 64 slots on the top, 40,322 core cycles
at ``+seed=1``. It holds:

- read-back of seven values in each channel with noise in bits 31:1, then a
  read of all four channels, so that each channel must keep its own bit. A
  write of 0xFFFFFFFF to ``r`` = 0x07 must read 0 and leave ``DAC_CTRL`` and
  ``KICK_LIMIT`` alone.
- writes of 0xFFFFFFFF to the addresses that differ from 0x05 in one upper
  bit (0x0D, 0x15, 0x25, 0x45, 0x85), which must leave the bit at 0, and
  reads of them with the bit set, which must give 0.
- four turns with the bit set in all four channels, with the beam channels
  out of step, slots without a sample, a 10% gap rate on channel 2 and noise
  outside the strobe on channel 3. An extra strobe on channel 1 and a missing
  one on channel 2 unlock these channels, and neither the error bunch nor the
  bunches up to the relock may give a strobe. The run fails if any channel
  shows a strobe in c+10 here.
- the bit turned over under traffic with ``clk_fabric`` free, one channel at
  a time, until each channel has shown two doubled and two lost strobes (31,
  13, 14 and 24 writes at ``+seed=1``). A channel that shows fewer after 80
  writes fails.
- a fabric reset of minimum length alone, with the bit set in three channels
  and clear in one. A ``DAC_CTRL`` read must be taken in the first
  ``clk_fabric`` cycle after the release, and a write and a read follow it.
  The strobes keep their cycles through the reset.
- a core reset of minimum length alone in mid-traffic, with the bit set. A
  ``DAC_CTRL`` read issued at the release must give ERROR or 0. Once core
  ready is seen, every register must read its reset value and the strobes
  after the relock must come in c+10.
- ``clk_fabric`` locked to ``clk_core`` as in the kick_limit run. On each of
  the three fabric phases, ``KICK_LIMIT`` writes swept across the limited
  bunch pin the edge of a timed write (see Kick limit), and four
  ``DAC_CTRL`` writes in channels 0 and 3 are each placed by their own
  strobes. Every ``DAC_CTRL`` write must act the same number of cycles after
  its address phase as the ``KICK_LIMIT`` writes, because the specification
  ties both to the rule for register writes. On the RTL both act 10 cycles
  after it.
- ``MEM_DATA`` reads of every channel issued back to back with ``DAC_CTRL``
  reads and writes of the same and other channels, with the bit set in all
  four. Of the words read, 17 are not zero and have bit 0 at 0, so that a bit
  in the answer would show.

The locked part fixes the strobe's timing to the cycle. With the fabric clock
free, a design that takes both strobes from the bit held in c+9 also agrees
with some edge for every write, but it never shows a doubled or a lost strobe,
and across the three fabric phases no single offset fits its writes.

The top cannot bring a late ``MEM_DATA`` answer, whatever the clock ratio
(see Coverage). The ``MEM_DATA`` reads of this run are therefore answered at
once, and the late answer beside ``r`` = 0x05, the hazard that the design
review of release 2.1 raised for the read term, is judged in the partition
testbench alone.

Partition testbench
~~~~~~~~~~~~~~~~~~~

``tfb_channel_tb`` places each change of ``STROBE_LATE`` to the cycle. Its
``KICK_LIMIT`` sweep has pinned the edge of a register write at two cycles
after the request before the first ``DAC_CTRL`` write with bit 0 set, and a
``DAC_CTRL`` write made before that fails the run. Its one run now takes
5,635 cycles and adds:

- read-back of ``DAC_CTRL`` with bits 15:1 at other values, ``r`` = 0x07
  beside it, and the five addresses that differ from 0x05 in one upper bit,
  read with the bit set and written with it clear
- one-cycle writes and reads of ``r`` = 0x05 with ``reg_wr`` or ``reg_rd``
  but without ``reg_sel``, as an access to another channel shows them, with
  the bit at 0 and at 1. Nothing may answer, and the bit must keep its value
  in the read-back and in the strobes.
- four locked turns with the bit set. In the second, twelve writes turn the
  bit over with their edges in c+9, c+10 and c+11 of a bunch in turn, which
  gives two doubled and two lost strobes. In the third, writes without
  ``reg_sel`` are placed where a taken write would act in c+10. The missing
  strobe after the last turn must give no strobe.
- twelve late ``MEM_DATA`` answers with the bit set, each word read with bit 0
  at 0. The read is asked in the cycle after the ``MEM_ADDR`` answer, and
  while it waits the bus shows ``r`` = 0x05 in every cycle: idle, with a read
  of another channel, or with a write of the other value of the bit to
  another channel. All twelve must be answered late.
- a core reset of minimum length in mid-traffic with the bit set, which drops
  the strobes of the bunches in flight. ``DAC_CTRL`` must read 0 in the first
  cycle in which ``chan_ready`` is high, the strobes of the next lock come in
  c+10, and a write of 1 acting in c+10 of a bunch doubles that strobe.
- ``DAC_CTRL`` set before the reset in ``test_mode``, which must return it to 0.

Run list
~~~~~~~~

The sign-off command allows twelve runs in a design file, and the lists of
``tfb_core_metal`` and ``tfb_channel_metal`` hold twelve already, so a
thirteenth entry fails the ``design`` check. The figures below come from
copies of both configurations in which ``+test=strobe_late`` runs as an extra
bench beside the zero-start ``+test=resets`` run. An extra bench must pass,
but it does not count towards coverage and mutants at a release, so in the
committed configurations ``+test=strobe_late`` takes the place of
``+test=offsets`` in both lists, and ``+test=offsets`` runs as the extra
bench. Of the listed runs only core_reset, registers and tracker cover a
line or branch that the others leave, so offsets leaves no coverage behind.
The sign-off runs of release 2.1 (run record of release 2.1) give the
figures of the committed lists.

Results
~~~~~~~

On the patched copy, with Verilator under the sign-off command (``--only
design,bench,coverage,mutants -j 4``) at both levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Lines
     - Branches
     - Mutants, all modules
     - Mutants, control logic
   * - ``tfb_core_metal``
     - every run passes
     - 930 of 936 (99.4%)
     - 431 of 437 (98.6%)
     - 27 of 30 (90%)
     - 20 of 20 (100%), 2 proved equivalent
   * - ``tfb_channel_metal``, listed runs alone
     - every run passes
     - 99.2%
     - 98.6%
     - 27 of 30 (90%)
     - 19 of 20 (95%)
   * - ``tfb_channel_metal``, with ``tfb_channel_tb``
     - every run passes
     - 503 of 503 (100%)
     - 212 of 212 (100%)
     - 29 of 30 (96.7%), 2 proved equivalent
     - 20 of 20 (100%), 1 proved equivalent

The lines left at the top are those of release 2.0 (see Coverage). The
survivors are those of release 2.0's record: 16, 18 and 21 at the top, and 14
at the partition, with the reasons given in Mutants. Mutants 23, 24 and 107 of
the partition's draw are again caught by ``tfb_channel_tb`` alone. One mutant
fell in release 2.1's logic: mutant 29 of the partition's draw holds bit 1 of
the kick age at 0 in the late strobe's term. The registers run catches it,
because the bit is set there while no bunch is in flight. No mutant of the
top's draw fell in that logic.

A second draw of the partition (``--seed 2``, with the same benches) catches
26 of 30 and 20 of 20 in control logic. Its survivors 6, 7, 14 and 15 are
those of release 2.0's draw 2, with the reasons given in Mutants, and
strobe_late does not catch them either. Its mutant 25 holds bit 0 of the kick
age at 0 in the late strobe's term, which gives a strobe in c+12 as well. It
is caught by strobe_late (15,685 mismatches) and by ``tfb_channel_tb``, but
by no listed run, since none of them sets the bit while bunches are in
flight. The listed runs alone catch 24 of this draw's 30.

The strobe_late run takes 0.44 CPU seconds, and the twelve listed runs 6.2
seconds together. Every run of the top's bench and the partition testbench
also passes four-state in the simulator.

Faults in a copy of the patched RTL show that the checks bite. The counts
below come from four-state runs in the simulator, and Verilator gave the same
counts for the partition testbench, except for the lost reset, which a
two-state start hides in part (171 mismatches):

.. list-table::
   :header-rows: 1

   * - Fault
     - strobe_late
     - registers
     - ``tfb_channel_tb``
   * - strobe in c+10 with the bit set
     - 49,118 mismatches
     - passes
     - 681
   * - strobe in c+12 with the bit set
     - 51,136
     - passes
     - 682
   * - both strobes taken from the bit held in c+9
     - 6
     - passes
     - 7
   * - ``DAC_CTRL`` write acting one cycle after other register writes
     - 2
     - passes
     - 11
   * - ``DAC_CTRL`` write decoded without ``reg_sel``
     - 3,926
     - passes
     - 225
   * - ``DAC_CTRL`` write decoded from address bits 4:0
     - 4
     - passes
     - 1
   * - ``DAC_CTRL`` read decoded from address bits 4:0
     - 12
     - passes
     - 3
   * - the bit without its reset
     - 914
     - 8
     - 684
   * - read term ORed after the answer mux, so that a late ``MEM_DATA``
       answer shows the bit while ``reg_addr`` is 0x05
     - passes
     - passes
     - 12

The one-sample fault fails the top's run on its free sweeps (no doubled or
lost strobe in 80 writes in any channel) and in the locked part, where no
single offset fits the writes. The late-acting write fails there at 11 cycles
against 10 for ``KICK_LIMIT``. The read-term fault passes the top, since the
late answer cannot be reached there.

Weaknesses of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~

- RTL simulation always shows the reset acting on the second edge after
  the fall. The core's bench never simulates the case where the first edge
  after a change of ``rst_core_n`` misses it, which the layout gives for a
  change less than 3.5 ns ahead of an edge, and it would reject it. Flat
  timing bounds that case, and the routed core's simulation with delays
  shows it for falls, with ``u_chan3`` taking a fall up to 2.4 ns ahead of
  an edge on the second edge at the slow corner (Project checks, sections
  Reset arrival and Core reset with delays). That simulation places rises
  near edges as well and finds ``chan_ready`` 516 or 517 cycles after the
  cycle of the rise. No rise there was taken by the edge before it, so the
  specification's 0.2 ns allowance for that case is never exercised.
- The stopped-clock pulse runs at one position of the fall against
  ``clk_fabric``, and ``chan_ready`` is judged at 516 cycles only after a
  reset with the clock running (resets run), since the markers of that
  test come only after core ready.
- An access that core ready's fall ends is judged against the synchronized
  level, with no bound on how soon its ERROR comes beyond the bench's hang
  guard, since the specification gives none.
- Gate-level runs have no cell delays, so a change of core ready that a
  routed netlist moves by one ``clk_fabric`` edge beyond the bench's 1 ns
  window is not seen.
- The clear of the DAC port registers is timed by the sign-off's setup and
  hold checks, and simulated with delays in the routed partition and in the
  routed core (Project checks, sections Reset with delays and Core reset with
  delays), each with one configuration of the channels and the reset
  released mid-cycle. Timing checks only report there, so no run shows a
  metastable first stage.

Weaknesses of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~

- The late ``MEM_DATA`` answer beside ``r`` = 0x05 is judged only in the
  partition testbench, which does not count at a release.
- In the scratch configurations above, where strobe_late was an extra
  bench, no run that counted at a release set the bit under traffic, and the
  listed runs missed mutant 25 of the partition's second draw. The committed
  lists hold strobe_late in place of offsets for that reason; a mutant that
  only offsets would catch is now caught by an extra bench alone.
- The partition's ports take one request at a time, so the other access on
  the bus during a late answer is always one for another channel (without
  ``reg_sel``). A second request to the same channel before the answer is not
  driven.
- The strobe's timing against the write is pinned to the cycle only in the
  locked part, at one clock ratio and in channels 0 and 3. Elsewhere a change
  is judged against a single edge inside its transfer.
- A design that moved every register write by the same number of cycles would
  still pass the comparison with ``KICK_LIMIT``, as the specification allows.
- Where an error bunch follows its bunch by one cycle, the cycle of the late
  strobe also belongs to the error bunch, and the bench accepts the strobe
  with its kick or all zero there, as it already does for the kick.
- The partition testbench accesses the channel in the first cycle in which
  ``chan_ready`` is high after its core reset, not in the first cycle after
  ``rst_core_n`` rises, since its ports do not say when a request may come
  before the channel is ready.
- In the benches of releases 2.0 and 2.1, ``+seed=N`` does not move the
  phase of ``clk_fabric``. Their clock process waits ``fabric_offset`` before
  the run has set it, so every seed starts the fabric clock at time 0. The
  changes of the bit still meet every bunch phase with the clock free,
  because 20 ns is 2.4 core periods. The bench of release 2.2 starts both
  clocks only once the run's settings are read.

Weaknesses
----------

- The set of bit 3 and its tie with a clear are judged to the cycle only in
  the locked part of the kick_limit run, at one clock ratio (``clk_fabric``
  at three core periods) and in channels 0 and 3. With both clocks free, as
  in every other run, they are judged only within the window of a read or a
  transfer.
- That judgement rests on the assumption, which the specification does not
  state, that a write to ``ERROR`` acts the same number of cycles after its
  address phase as a write to ``KICK_LIMIT`` of the same channel. A design
  whose ``ERROR`` writes acted one cycle earlier or later would fail the
  locked part, although it might meet the specification. The partition
  testbench rests on the same assumption at its own ports.
- The partition testbench reads bit 3 in one cycle only because the
  partition answers two cycles after the request. A slower answer would
  widen the read, and the run would then fail its stimulus check rather than
  judge less.
- If a coefficient, amplitude or entry written under traffic gave the same
  kick either way but a different limited flag, the bench would report a
  fault of its stimulus rather than judge it. ``KICK_LIMIT`` writes alone
  cannot do that, and live_writes keeps the limit at its reset value.
- No mutant of any draw fell in the set or the clear of ``ERROR`` bit 3, so
  these were checked only against the model faults above.
- Draw 2 of the partition meets the mutant bar only with ``tfb_channel_tb``,
  which does not count at a release. The top's bench alone catches 25 of its
  30 mutants.
