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
rules, the tune log and every register. Register writes reach the model when
their transfer completes.

We check the following:

- Every cycle of every DAC port, including the two hold cycles of each kick
  and the zeros of unlocked channels. ``dac_phase`` is matched to the bunch
  that caused it, so the latency of every kick is measured, and it must be
  exactly 10 cycles.
- Every AHB transfer. Illegal size or alignment must end with the two-cycle
  ERROR. Fabric registers must answer with no wait state. Core-domain
  addresses must give OKAY while core ready is high and ERROR while it is low.
  Read data must match the model.
- Registers that the core changes by itself (``FREQ``, ``INTEG``,
  ``TRK_STATUS``, ``LOG_PTR``, ``TURNS`` and the channel's ``STATUS``,
  ``ERROR``, ``FREQ_LO``, ``FREQ_HI``, ``PHASE``). A read is accepted when it
  equals a value that the model held while the read was open, widened by 200
  cycles for the engine (the specification allows 160) and 40 cycles for the
  channel's input stage.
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
- core ready may be either value for 24 core cycles after a core reset is
  asserted, and from 500 core cycles after its release until the bench sees
  ``STATUS`` bit 0 high;
- an unmapped address while core ready is low may end with OKAY or ERROR;
- the ``TRK_STATUS`` bit of a channel whose tracker bit has been cleared is
  not judged;
- a ``TRK_TARGET[k]`` write that meets the engine's work on channel k may
  give the word and integrator of the old target or of the new one. The
  specification gives ``E`` from one value of ``TRK_TARGET[k]`` and does not
  say which, so the bench accepts both and follows the one it reads;
- in the live_writes run, a bunch that a coefficient, ``EXC_AMP``,
  ``PH_SHIFT`` or configuration write may reach shows the old or the new
  outcome as a whole (see Writes under traffic).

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
       reset under traffic, with an access in the first cycle after it.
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
   * - ``+test=resets``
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

Running
-------

The bench runs under the sign-off command's ``bench`` check
(``signoff run signoff/tfb_core.toml --only design,bench``), which appends
``+period_ns=8.333``. ``clk_fabric`` runs at 20 ns with a random phase to
``clk_core`` (``+seed=N``). The same files also run four-state in the
simulator, with the kit's cell and SRAM models added to the file list and
``FUNCTIONAL`` defined.

The workload prints ``FIGURE workload_start_ns`` and ``FIGURE
workload_end_ns``, which bound the sustained traffic for the power window.

Results
-------

On the RTL as it stands, with Verilator under the sign-off command
(``signoff run signoff/tfb_core.toml --only bench,coverage,mutants -j 2``):

.. list-table::
   :header-rows: 1

   * - Run
     - CPU seconds
     - Result
   * - workload
     - 0.17
     - pass
   * - offsets
     - 0.09
     - pass
   * - gaps
     - 0.33
     - pass
   * - core_reset
     - 0.70
     - pass
   * - fabric_reset
     - 0.19
     - pass
   * - tracker
     - 0.51
     - pass
   * - short_turn
     - 1.02
     - pass
   * - relock
     - 0.09
     - pass
   * - resets
     - 0.12
     - pass
   * - resets, random start
     - 0.12
     - pass
   * - registers
     - 0.23
     - pass
   * - live_writes
     - 0.33
     - pass
   * - all runs
     - 3.56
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

The live_writes row comes from a later bench run (``signoff run
signoff/tfb_core.toml --only bench -j 4`` with the run added to the bench's
list), in which all twelve runs passed in 4.89 CPU seconds together. The
live_writes run takes 31,245 core cycles (260 us simulated) and checks
7,054 kicks. Its 36 writes left 373 bunches in doubt, of which 163 showed
the old value, 112 the new value and 98 a kick that both give.

The resets run also passes from 30 other random start states (``+seed=N
+verilator+rand+reset+2`` for N = 1 to 30). Every run passes four-state in
the simulator as well.

Coverage
~~~~~~~~

The runs cover 99.3% of the RTL's lines (911 of 917) and 98.6% of its
branches (418 of 424). In functional mode no input sequence at the ports
reaches what is left:

.. list-table::
   :header-rows: 1

   * - Place
     - Why it is not reached
   * - ``chan_regs.sv`` lines 281 to 294, the late answer of a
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

With live_writes added to the runs, the top's draw gives the same figures
(``--only mutants``, 27 of 30 and 20 of 20, with 16, 18 and 21 surviving).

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
and the top never uses. Its one directed run (``+seed=1``, about 1,600
cycles) holds:

- a core reset of eight cycles, with ``chan_ready`` no earlier than 512 cycles
  after the release, then the reset values and the ``TURN_LENGTH`` clamp
- four locked turns of 64 slots with two FIR taps, a gain for every slot,
  witness and excitation flags, a loaded frequency word, two missing samples
  and noise on data, valid and marker outside the strobe
- each configuration entry at the pin registers 4 or 5 cycles after
  ``bunch_valid``, chosen at random per bunch, with other entries on the
  shared bus in between
- a missing strobe after the last turn, which must set ``ERROR`` bit 0 and
  unlock the channel
- every ``MEM_DATA`` word of two history rows and one phasor row, each read
  in the cycle after the ``MEM_ADDR`` write is answered, so that it reaches
  the channel while the indirect read is busy (one history row is read this
  way while the channel is locked)

The bench computes the answers from the Interface specification alone. It
checks every DAC cycle, the slot and marker of every bunch report, every
witness phasor and start-of-turn report, and every register answer. It ends
with ``BENCH PASS``, or with ``BENCH FAIL`` and an ``$error``. The run
passes in Verilator and four-state in the simulator, and takes a few
milliseconds. It fails in both on copies of ``chan_regs.sv`` with mutant 23,
24 or 107 made by hand, and the sign-off's repeat of each of these mutant
runs fails as well.

With ``signoff run signoff/tfb_channel.toml --only bench,coverage,mutants
-j 3`` and the extra bench added, the partition's lines and branches are
covered to 100% (484 of 484 and 199 of 199), against 99.2% and 98.5% with
the top's bench alone.

Release 1.1
-----------

Release 1.1's testbench is release 1.0's with the patch
``eco/kick_limit_tb.patch``, which the build applies to a copy of ``tb/``
beside the patched RTL. It was written from the interface specification
(section Release 1.1: kick limit) without reading the RTL patch.

- The model holds ``KICK_LIMIT`` for each channel (reset 0x8000, read back
  as written) and limits ``kick16`` by the rule of the specification. A
  value of 0x8000 or more never binds, and a bunch without a sample is
  never limited.
- ``ERROR`` bit 3 is kept per channel, set 10 cycles after the ADC cycle of
  a limited bunch. A clear that meets a set may leave either value until a
  read shows which, and every later read must agree with one cycle of the
  clear, with the set winning in that cycle.
- Writes of ``KICK_LIMIT`` under traffic are judged as writes of the other
  settings are: each bunch in flight shows the old or the new limit as a
  whole.
- The registers run sweeps ``KICK_LIMIT`` (its reset value, 12 written
  values from 0 to 0xFFFF, with noise in the upper bus bits) and still
  probes ``r`` = 0x05 and 0x07 as unmapped on every channel, and writes
  there must leave ``KICK_LIMIT`` alone. A short limited run then clears
  each ``ERROR`` bit on its own.

The kick_limit run sets all four channels up with gains over the whole
range, FIR outputs large enough that kicks saturate at -32768 and +32767,
and witness bunches excited through ``EXC_AMP``, with missing samples on one
channel. Under this traffic it writes 13 limits into every channel (0, 1,
3000, 9000, 12345, 20000, 0x7FFE, 0x7FFF, 0x8000, 0x8001, 0xC000, 0xFFFF),
each while bunches are in flight, reads ``KICK_LIMIT`` and ``ERROR`` after
each write, and clears bit 3. A core reset in mid-traffic must return every
limit and flag to its reset value. Two channels then have one limited bunch
per turn while a clear of bit 3 is swept across it in one-cycle steps, and
both outcomes must appear. A kick equal to -L or +L must not set bit 3, and
a bunch without a sample must not be limited even where its history would
give a kick. The run fails unless kicks were limited on both signs, at
-32768, at +32767 and on an excited witness bunch, unless -32768 and +32767
passed at a limit that does not bind, and unless every binding limit was
used.

``+kick_limit_fault=1`` makes the model limit at L+1, and
``+kick_limit_fault=2`` makes it expect the flag in bit 2. With either the
run fails (16,022 and 202 mismatches), and without them it passes.

The sign-off command allows twelve runs in a design file. Release 1.1's
list drops the zero-start ``+test=resets`` run for ``+test=kick_limit``. Its
random-start twin (``+seed=26``) stays and runs the same task and checks, and
on the patched RTL the zero-start run covered no line, branch or toggle that
the other runs miss, and caught no mutant in release 1.0's record. It still
runs as an extra bench of both release 1.1 configurations, and passes.

On the patched RTL (``signoff run signoff/tfb_core_eco.toml --only
coverage,mutants``, and the same for the partition), all 12 runs pass in
4.1 s of simulation. Lines and branches are covered at 99.35% and 98.60% at
the top, and at 100% in the partition with its own testbench. The top's
draw catches 27 of 30 mutants and 20 of 20 in control logic, with the
survivors 16, 18 and 21 of release 1.0. The partition's draw catches 29 of
30 (27 of 30 with the core's testbench alone, which binds at a release),
with survivor 14 of release 1.0. Every mutant drawn in the new logic in
these draws, and in six more draws of the partition with other seeds (about
ten mutants of the limit register, its gate, the comparison and ``ERROR``
bit 3), was caught, by the kick_limit run or by the registers, relock or
workload runs. The survivors of the other draws lie in release 1.0's logic.

Weaknesses of these checks:

- The cycle in which a clear of bit 3 acts lies inside the bus transfer at
  the top, so the bench checks only that the outcomes fit one clear cycle
  with the set winning. A design in which the clear won the tie would look
  like one whose clear came a cycle later.
- For the same reason the cycle in which bit 3 is set is judged only within
  the window of a read. Models that set it 8, 9, 10 or 11 cycles after the
  ADC cycle all pass the kick_limit and registers runs.
- If a coefficient, amplitude or entry written under traffic gave the same
  kick either way but a different limited flag, the bench would report a
  fault of its stimulus rather than judge it. ``KICK_LIMIT`` writes alone
  cannot do that, and live_writes keeps the limit at its reset value.
- The partition's own testbench ``tfb_channel_tb`` is unchanged, so it runs
  with ``KICK_LIMIT`` at its reset value only.
