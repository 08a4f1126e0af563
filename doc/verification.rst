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
reported as a stimulus fault, so the outcome of every run is fixed.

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
  not judged.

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
       three turns. Prints the figures and the power window.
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
       register write and read. Core reset with ``clk_core`` stopped. Core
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
       ``TRK_MAG_MIN``.
   * - ``+test=short_turn``
     - 64
     - Tracker on every channel at the shortest turn for 520 turns, so that
       both logs wrap, with log and pointer checks.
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
       cycle.
   * - ``+test=resets +seed=26 +verilator+rand+reset+2 +verilator+seed+26``
     - 64
     - The same from a random start state of every register and memory.
   * - ``+test=registers``
     - none
     - Reset values, masks, ``TURN_LENGTH`` clamps, read-only and unmapped
       addresses, wrong size and alignment, ERROR followed by a pipelined
       transfer, IDLE, BUSY and deselected transfers, another slave's wait
       states, back-to-back transfers, configuration memory and tune log.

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

On the RTL as it stands, with Verilator under the sign-off command:

.. list-table::
   :header-rows: 1

   * - Run
     - CPU seconds
     - Result
   * - workload
     - 0.10
     - pass
   * - offsets
     - 0.13
     - pass
   * - gaps
     - 0.50
     - pass
   * - core_reset
     - 0.95
     - pass
   * - fabric_reset
     - 0.27
     - pass
   * - tracker
     - 0.37
     - pass
   * - short_turn
     - 1.32
     - pass
   * - relock
     - 0.09
     - pass
   * - resets
     - 0.20
     - pass
   * - resets, random start
     - 0.21
     - fail
   * - registers
     - 0.35
     - pass
   * - all runs
     - 4.48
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

The random start fails: from some start states the tracker register bank
(``TRK_CTRL`` to ``TRK_TARGET[3]``, ``LOG_CTRL``), the tune log and one
channel's memories keep their start values through the power-up reset and
clear. Runs from 30 random starts showed this in 10.

Without the random start, the runs cover 98.8% of the RTL's lines and 97.2%
of its branches. Every run also passes four-state in the simulator. A set of deliberate faults
in the model (one angle table entry, the masking rule, the phasor shift, the
``TURN_LENGTH`` clamp, the vectoring start angle, the log's odd half, the
excitation shift, the blanking length, the slot of the configuration entry
and an 11-cycle latency) was each caught by at least one run.
