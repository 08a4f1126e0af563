Interface specification
=======================

This is what the core shows at its ports and registers, written so that a
testbench and a reference model can be built from it alone. Numbers are two's
complement where a field is called signed. ``>>>`` is an arithmetic right
shift (rounding towards minus infinity). ``sat16(v)`` limits ``v`` to
-32768..32767. Cycle counts are ``clk_core`` cycles unless stated.

The core serves four channels, k = 0 to 3. Channels 0 and 1 belong to beam 0,
channels 2 and 3 to beam 1, so channel k is on beam ``b = k / 2``.


Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     - 
     - 120 MHz processing clock (40 ns in shift mode)
   * - ``clk_fabric``
     - in
     - 1
     - 
     - 50 MHz bus clock, asynchronous to ``clk_core`` (40 ns in shift mode)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core-domain reset, active low
   * - ``rst_fabric_n``
     - in
     - 1
     - ``clk_fabric``
     - bus reset, active low, deasserted in step with ``clk_fabric``
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - 
     - ``clk_fabric``
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 
     - ``clk_fabric``
     - AHB-Lite slave outputs
   * - ``adc<k>_data[13:0]``
     - in
     - 14
     - ``clk_core``
     - signed sample of channel k
   * - ``adc<k>_valid``
     - in
     - 1
     - ``clk_core``
     - the slot holds a sample
   * - ``adc<k>_turn``
     - in
     - 1
     - ``clk_core``
     - turn marker, slot 0
   * - ``adc<k>_phase``
     - in
     - 1
     - ``clk_core``
     - bunch phase: high in the one core cycle of each bunch period in which
       data, valid and marker are sampled
   * - ``dac<k>_kick[15:0]``
     - out
     - 16
     - ``clk_core``
     - signed kick, held for a whole bunch period
   * - ``dac<k>_valid``
     - out
     - 1
     - ``clk_core``
     - the kick belongs to a slot that had a sample
   * - ``dac<k>_phase``
     - out
     - 1
     - ``clk_core``
     - high in the first core cycle of each held kick
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - 
     - test mode, 0 in functional mode
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - 20
     - 
     - scan chains: bits 3:0 the top's own, bits 4k+7:4k+4 channel k's

The ADC receivers and DAC drivers run on the 40 MHz bunch clock. The bunch
clock is one third of ``clk_core`` and is carried across the boundary as a
phase: ``adc<k>_phase`` comes from the receiver bank with each new sample, and
``dac<k>_phase`` goes to the DAC driver with each new kick. Each channel has
its own phase, and the two channels of a beam need not be in step.


Clocks and resets
-----------------

``clk_core`` and ``clk_fabric`` are unrelated. Their only meeting points are
the register-port handshake (request, acknowledge and the core-ready level)
and the reset synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it resets
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles, with ``clk_core`` running
     - every register of the core domain, in the top and in all channels.
       In functional mode assertion and release are both synchronized to
       ``clk_core``, by the top's synchronizer and by each channel's own.
       Each keeps a fall of ``rst_core_n`` at once, also one while
       ``clk_core`` is stopped, and its registers enter reset on the second
       ``clk_core`` edge after the fall (the third when the first edge does
       not take the fall, see below, so the top and the channels may enter
       one edge apart). They leave reset on the third edge after
       ``rst_core_n`` rises. The DAC ports change only at ``clk_core``
       edges and are 0 from the third edge after the fall (the fourth at the
       latest, section Kicks and latency). After release the clear engines
       write zeros to all 20 memories (512 cycles). ``chan_ready`` and each
       channel's ``STATUS`` bit 0 rise 516 ``clk_core`` cycles after the
       cycle in which ``rst_core_n`` rises, the core-ready level 518 cycles
       after it, and ``STATUS`` bit 0 at 0x0004 on the second
       ``clk_fabric`` edge after that (two synchronizer stages). Core ready
       falls at once when ``rst_core_n`` falls, also while ``clk_core`` is
       stopped. A pulse that lies wholly within a stop of ``clk_core``
       resets the core all the same, for one cycle: the registers enter
       reset on the second edge after the clock starts again and leave it
       on the third, and the counts above then start from the last cycle
       before the stop.
   * - ``rst_fabric_n``
     - 32 ``clk_fabric`` cycles, with ``clk_fabric`` running
     - the AHB slave and the request side of the handshake. The core domain
       keeps running.

Edges are counted above from the first ``clk_core`` edge after a change of
``rst_core_n``, which is the edge that takes the change in RTL simulation. In
the layout the raw reset runs along the strip and reaches each synchronizer
later than the clock edge, and a first stage takes a change only at an edge
that meets its setup or recovery time. Counted at the core's pins, a change
at time t is taken at the latest by the first edge after t + 3.5 ns. A fall
is never taken by an edge before it, and a rise never by an edge before
t - 0.2 ns. After a fall less than 3.5 ns ahead of an edge the registers
may therefore enter reset one edge later than counted above, and every count
from a rise may be one cycle longer, or shorter for a rise less than 0.2 ns
after an edge. The layout's figures are in the Project checks, section Reset
arrival.

A core reset alone aborts an open register transfer with an ERROR response
(see below) and drops every bunch in flight. An access that the core domain
performed before its reset acted may end with OKAY or with ERROR (order
free), and the reset then returns what it wrote to its reset value. The
channels are unlocked after it. SRAM contents are zero once core ready is
high again.

A fabric reset alone ends any transfer without a response. A core-domain
access that the core had already taken is completed there (a write is
performed), and its acknowledge is then discarded. The minimum length covers
the longest core access (20 ``clk_core`` cycles) plus both synchronizers and
the return of the acknowledge to low, so no acknowledge from before the reset
can complete a transfer after it. The slave accepts a transfer in the first
``clk_fabric`` cycle after ``rst_fabric_n`` rises.

In ``test_mode`` the reset synchronizers are bypassed, so ``rst_core_n``
acts on the core-domain registers directly, and every SRAM is disabled.


Channel operation
-----------------

Locking
~~~~~~~

After its memory clear the channel is unlocked. It locks on the first cycle
with ``adc<k>_phase`` = 1 and ``adc<k>_turn`` = 1. The first marker that can
lock is the one on the ADC port in the cycle before ``chan_ready`` (the
channel's ``STATUS`` bit 0) is first 1. That cycle is slot 0 and
defines the bunch phase. From then on a bunch period is three cycles and the
channel expects ``adc<k>_phase`` = 1 exactly once in each, in the same cycle
position. ``adc_valid``, ``adc_turn`` and ``adc_data`` are read only in cycles
with ``adc_phase`` = 1 and are ignored in all others.

The slot number advances by one every bunch period, whether or not a sample
is present, and returns to 0 after slot ``TURN_LENGTH - 1``. A slot with
``adc_valid`` = 0 has no sample. It gets no kick, shifts a zero into its
history word, and leaves its phasor row and the witness report alone.

Three errors end the lock. Each sets its sticky bit in the channel's
``ERROR`` register:

.. list-table::
   :header-rows: 1

   * - Bit
     - Error
     - Condition, in a locked channel
   * - 0
     - phase
     - ``adc_phase`` = 1 in a cycle other than the expected one, or 0 in the
       expected one
   * - 1
     - early marker
     - ``adc_turn`` = 1 with ``adc_phase`` = 1 at a slot other than 0
   * - 2
     - missing marker
     - ``adc_turn`` = 0 at slot 0 (the slot after ``TURN_LENGTH - 1``)

Early and missing markers are judged only in the expected cycle. A phase
strobe in any other cycle, or a missing one, is a phase error whatever
``adc_turn`` shows. The bunch of the cycle that shows an error is not
processed. Bunches already
in the pipeline complete normally. After an error in cycle e the channel ignores
markers in cycles e+1 to e+48 (16 bunch periods), then locks again on the
next marker as after the clear.

Samples and markers during the memory clear are ignored and set no error.

Turns since lock
~~~~~~~~~~~~~~~~

The channel counts the turns since it last locked, ``t``: 0 in the turn that
starts with the lock marker, then one more at each later marker, up to 4.
History older than the lock is read as zero. In a turn with count ``t``, the
history taps of turns n-j with j > t are taken as 0, both in the FIR and in
the word written back. A marker loss therefore never feeds samples of the
wrong turn into the kick.

Kick arithmetic
~~~~~~~~~~~~~~~

For a bunch at slot s in turn n with sample ``x[n]`` (zero without a sample),
and history ``x[n-1]`` to ``x[n-4]`` after the masking above:

::

    fir_sum  = sum over j = 0 .. FIR_TAPS-1 of COEF[j] * x[n-j]     (exact)
    fir_out  = sat16(fir_sum >>> 14)
    gain     = entry(s).gain, signed 14 bits
    excite   = entry(s).witness and entry(s).excite
    kick     = sat16(((fir_out * gain) >>> 10) + (excite ? exc : 0))

``entry(s)`` is the configuration entry of slot s in the channel's beam, as
the configuration memory holds it when the channel reads it (see
Configuration memory). ``exc`` is the excitation sample of turn n (see
Oscillator). ``FIR_TAPS`` is 5.

Kicks and latency
~~~~~~~~~~~~~~~~~

A sample that is on the ADC port in cycle c (the cycle with
``adc_phase`` = 1) gives its kick on the DAC port in cycles c+10, c+11 and
c+12. ``dac_phase`` is 1 in cycle c+10 only. ``dac_valid`` is 1 in all three
cycles if the slot had a sample, else ``dac_valid`` and ``dac_kick`` are 0.
The latency is exactly 10 cycles for every bunch of every channel, since the
damper's one-turn delay line is set to that figure.

A locked slot without a sample still gives ``dac_phase``, with
``dac_valid`` and ``dac_kick`` at 0. While the channel is unlocked, and for
the bunch that showed an error, ``dac_phase``, ``dac_valid`` and
``dac_kick`` are 0 in the corresponding cycles.

In functional mode the DAC ports change only at ``clk_core`` edges, also
when ``rst_core_n`` falls. The DAC port registers take the reset as a
synchronous clear, on the edge after the rest of the channel enters it
(section Clocks and resets). Up to and including the second ``clk_core``
edge after the fall each port therefore shows what it would have shown
without the reset, and from the third edge on (the fourth when the channel
enters reset on the third) ``dac_kick``, ``dac_valid`` and ``dac_phase`` are
0 until the channel locks again. A kick may so be cut short and a strobe
lost, but a DAC takes either a computed kick or 0. A driver that latches the
kick on ``dac_phase`` takes it on the strobe's rising edge, and the kick
stays on the port for at least the whole strobe cycle, also at a reset.
From power-up the DAC ports are undefined until that third edge of the
first reset with ``clk_core`` running.

History memory
~~~~~~~~~~~~~~

Each slot has one 64-bit history word, held in the even-slot memory (even
slots) or the odd-slot memory, at row ``s >> 1``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content before turn n
   * - 13:0
     - ``x[n-1]``
   * - 27:14
     - ``x[n-2]``
   * - 41:28
     - ``x[n-3]``
   * - 55:42
     - ``x[n-4]``
   * - 63:56
     - 0

After the bunch is processed the word becomes
``{8'b0, x[n-3], x[n-2], x[n-1], x[n]}``, with masked taps as zero. Unlocked
slots are not written.

Oscillator and excitation
~~~~~~~~~~~~~~~~~~~~~~~~~

The channel holds a frequency word ``F`` (24 bits, reset 0), which the top
loads through ``osc_load``, and a phase ``P`` (24 bits, reset 0). Markers
that the channel uses (lock markers and regular markers) are numbered m = 0,
1, 2 from the last core reset. The turn that starts at marker m uses

::

    P[0]   = 0
    P[m+1] = (P[m] + F at marker m) mod 2**24
    (cos[m], sin[m]) = rotate(P[m])
    exc[m] = (EXC_AMP * sin[m]) >>> 15

for every bunch of that turn, in the demodulator and in the excitation alike.
The channel takes ``F`` at marker m and computes ``P[m+1]`` and
``rotate(P[m+1])`` during turn m, so a new turn has its values from slot 0
on. A frequency word loaded during turn m (including the cycle in which
marker m is taken) is taken at marker m+1 and first changes the phase of
turn m+2. ``P`` and ``F`` are 0 after a core reset, and the phase keeps
running across a relock.

``rotate`` is a 16-step CORDIC in rotation mode, defined bit-exactly:

::

    theta = P[23:8]                                  (16 bits, one turn = 65536)
    flip  = theta[15] xor theta[14]                  (angle in the left half-plane)
    a     = flip ? theta - 32768 : theta             (mod 65536, then read as signed 16 bits)
    x = 19898, y = 0, z = a * 16                     (z signed 20 bits; x, y signed 18 bits)
    for i = 0 .. 15:
        if z >= 0:  x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
        else:       x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
    cos = flip ? -x : x,  sin = flip ? -y : y,  each then limited to -32767..32767

with the angle table (units of one turn / 2**20)

::

    A = 131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
        652, 326, 163, 81, 41, 20, 10, 5

Demodulator and phasor memory
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each bunch with a sample:

::

    mix_i = fir_out * cos[m],  mix_q = fir_out * sin[m]          (signed 32 bits)
    avg_i' = avg_i + ((mix_i - avg_i) >>> PH_SHIFT)              (computed in 33 bits, kept as 32)
    avg_q' = avg_q + ((mix_q - avg_q) >>> PH_SHIFT)

The phasor word of slot s is ``{avg_q, avg_i}`` (bits 63:32 and 31:0), in the
even- or odd-slot phasor memory at row ``s >> 1``.

If the bunch is a witness (``entry(s).witness`` = 1) the channel reports
``wph_i = avg_i'[31:16]`` and ``wph_q = avg_q'[31:16]`` to the tune tracker.
At slot 0 of every locked turn, with or without a sample, it also reports the
start of a turn. A witness phasor of slot 0 belongs to the new turn. It
comes in the cycle of its start of turn, with ``wph_valid`` and
``wph_turn`` both 1.


Configuration memory
--------------------

Each beam has a 512 x 32 configuration memory. Word w holds the entry of slot
2w in bits 15:0 and of slot 2w+1 in bits 31:16. An entry is
``{witness, excite, gain[13:0]}`` (bit 15, bit 14, bits 13:0). Both memories
are zero after the clear that follows a core reset, so no bunch is a witness
or excited and every gain is 0 until software writes them.

The top reads the beam's memory once for every locked bunch of each of the
beam's channels, at that channel's own slot, so the two channels need not be
in step. A bus write to the memory takes effect for reads that reach the
memory after it. A bunch whose read meets the write within a few cycles may
see either the old or the new entry. The order is free there, and software
changes entries of bunches that are not in flight, or accepts one kick of
either value.


Tune tracker
------------

The tracker is off after reset (``TRK_CTRL`` = 0).

Witness sums
~~~~~~~~~~~~

For each channel the top adds up the witness phasors of a turn in 26-bit
signed sums ``SI`` and ``SQ`` and counts them in ``N``. At each start-of-turn
report from the channel, the sums and count so far are closed and handed to
the engine, and new sums start (a witness phasor in that cycle goes into the
new sums). The first closed sum after a lock holds the phasors since the
previous start of turn.

Engine
~~~~~~

One engine serves the four channels in turn. For a closed sum of channel k
whose ``TRK_CTRL`` bit k is 1:

::

    if N = 0: hold
    (A, M) = vector(SI, SQ)
    if (M >>> 10) < TRK_MAG_MIN: hold
    E   = signed 20-bit wrap of (A - TRK_TARGET[k] * 16)
    I'  = limit to signed 32 bits of (I[k] + E * TRK_KI)
    F   = (CH_FREQ[k] + ((E * TRK_KP) >>> 8) + (I' >>> 8)) mod 2**24
    I[k] = I', and F is loaded into channel k and kept as FREQ[k]

On hold, ``I[k]`` and the channel's frequency word are left as they are, and
bit k of ``TRK_STATUS`` is set (it is cleared by the next update that loads).
Turning ``TRK_CTRL`` bit k off, and a ``CH_FREQ[k]`` load while it is off,
leave ``TRK_STATUS`` bit k as it is.
``I[k]`` is 0 while ``TRK_CTRL`` bit k is 0. While the bit is 0, a write to
``CH_FREQ[k]`` loads that value into channel k at once and into ``FREQ[k]``.

The engine reads the settings (``TRK_KP``, ``TRK_KI``, ``TRK_TARGET[k]``,
``TRK_MAG_MIN``, ``CH_FREQ[k]``, ``TRK_CTRL`` bit k) at different steps of
its work on a closed sum. A setting written while the engine works on
channel k may act on that update or first on the next one (order free).

``vector`` is a 16-step CORDIC in vectoring mode:

::

    if SI < 0:  x, y, z = -SI, -SQ, 2**19   else:  x, y, z = SI, SQ, 0
    (x, y signed 28 bits; z signed 20 bits, wrapping)
    for i = 0 .. 15:
        if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
        else:       x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
    A = z, M = x

with the same angle table as the oscillator.

The engine finishes all four channels within 160 cycles of their closing.
With turns of at least 64 slots, the word computed from turn m's sums is
loaded during turn m+1, taken at marker m+2, and first changes the phase of
turn m+3. Around a
relock the turn at which a new word first acts is not specified.

Tune log
~~~~~~~~

Each beam has a log of 512 rows of 64 bits. Whenever the engine has taken a
closed sum of the beam's even channel (2b), whether the tracker is on or not,
it writes ``{8'b0, FREQ[2b+1], 8'b0, FREQ[2b]}`` at row ``LOG_PTR[b]`` and
advances the pointer, modulo 512. The row is written after the engine's work
on channel 2b's closed sum, with ``FREQ[2b]`` and ``FREQ[2b+1]`` as they
stand then. While ``LOG_CTRL`` bit b is 1 the log of
beam b is frozen: nothing is written and the pointer stands. Both logs are
zero after the clear.

Shortest turn
~~~~~~~~~~~~~

Turns must have at least 64 slots (``TURN_LENGTH`` >= 64), so that the engine
finishes before the next closing of the same channel.


Register port
-------------

The AHB-Lite slave answers word transfers (``ahb_hsize`` = 2) at word-aligned
addresses. A transfer is taken when ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are all 1.

.. list-table::
   :header-rows: 1

   * - Case
     - Response
   * - ``ahb_hsize`` other than 2, or ``ahb_haddr[1:0]`` not 0
     - ERROR, nothing written
   * - fabric registers (0x0000, 0x0004)
     - OKAY, no wait state
   * - any other address while core ready (synchronized) is low
     - ERROR, nothing written
   * - any other address while core ready is high
     - wait states until the core domain has done the access, then OKAY
   * - core ready falls while a core-domain access is open
     - ERROR
   * - unmapped addresses while core ready is high
     - OKAY, reads return 0, writes are ignored

ERROR is the usual two-cycle response (``ahb_hreadyout`` 0 then 1, with
``ahb_hresp`` 1 in both). Reads return their data with ``ahb_hreadyout`` = 1.
Unused bits of a register read as 0.

The slave passes each core-domain access through a four-phase request and
acknowledge handshake. Address, write data and direction stay constant while
a request is open and are not reset, and a new request starts only after the
synchronized acknowledge is low. After a core reset the core side takes no
request until it has seen the request low, so a transfer that was open during
the reset is never performed afterwards. A core-domain access takes at most
20 ``clk_core`` cycles in the core.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Register or memory
     - Access
     - Reset
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0x54464231
     - fabric domain
   * - 0x0004
     - ``STATUS``
     - RO
     - 
     - bit 0: core ready, synchronized (fabric domain)
   * - 0x0100
     - ``TRK_CTRL``
     - RW
     - 0
     - bits 3:0: tracker enable for channel 0 to 3
   * - 0x0104
     - ``TRK_KP``
     - RW
     - 0
     - bits 15:0, signed proportional gain
   * - 0x0108
     - ``TRK_KI``
     - RW
     - 0
     - bits 15:0, signed integral gain
   * - 0x010C
     - ``TRK_MAG_MIN``
     - RW
     - 0
     - bits 15:0, unsigned magnitude threshold
   * - 0x0110 + 4k
     - ``CH_FREQ[k]``
     - RW
     - 0
     - bits 23:0, frequency word of channel k (the tracker's base)
   * - 0x0120 + 4k
     - ``TRK_TARGET[k]``
     - RW
     - 0
     - bits 15:0, target phase of channel k (one turn = 65536)
   * - 0x0130 + 4k
     - ``FREQ[k]``
     - RO
     - 0
     - bits 23:0, last frequency word loaded into channel k
   * - 0x0140 + 4k
     - ``INTEG[k]``
     - RO
     - 0
     - the integrator ``I[k]``
   * - 0x0150
     - ``LOG_CTRL``
     - RW
     - 0
     - bit b: freeze the log of beam b
   * - 0x0154 + 4b
     - ``LOG_PTR[b]``
     - RO
     - 0
     - bits 8:0, next row to be written
   * - 0x0160
     - ``TRK_STATUS``
     - RO
     - 0
     - bits 3:0: the last closed sum of channel k was held
   * - 0x0170 + 4k
     - ``TURNS[k]``
     - RO
     - 0
     - bits 15:0, locked slot-0 bunches of channel k, the lock marker's
       included (wraps)
   * - 0x1000 + 0x400k + 4r
     - channel k, register r
     - 
     - 
     - bits 15:0 (see Channel registers)
   * - 0x4000 + 0x800b + 4w
     - configuration memory of beam b, word w (0 to 511)
     - RW
     - 0
     - two entries, see Configuration memory
   * - 0x8000 + 0x1000b + 8r
     - tune log of beam b, row r, bits 31:0
     - RO
     - 0
     - ``FREQ[2b]`` when the row was written (see Tune log)
   * - 0x8004 + 0x1000b + 8r
     - tune log of beam b, row r, bits 63:32
     - RO
     - 0
     - ``FREQ[2b+1]`` when the row was written (see Tune log)

Writes to read-only registers and to the tune log are ignored.

Channel registers
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - r
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``STATUS``
     - RO
     - 
     - bit 0 ready (clear done), bit 1 locked, bits 3:2 channel number,
       bits 6:4 turns since lock ``t``. While the channel is unlocked, bits
       6:4 keep the last ``t``.
   * - 0x01
     - ``ERROR``
     - RW1C
     - 0
     - bit 0 phase, bit 1 early marker, bit 2 missing marker; writing 1
       clears a bit. An error in the same cycle as the clear sets the bit.
   * - 0x02
     - ``TURN_LENGTH``
     - RW
     - 1024
     - bits 10:0, slots per turn. A written value below 64 is stored as 64,
       one above 1024 as 1024. Bits above 10 are ignored, and the clamp
       applies to bits 10:0. A change acts at the next slot count.
   * - 0x03
     - ``PH_SHIFT``
     - RW
     - 4
     - bits 3:0, decay shift of the phasor average
   * - 0x04
     - ``EXC_AMP``
     - RW
     - 0
     - bits 14:0, excitation amplitude
   * - 0x08 + j
     - ``COEF[j]``, j = 0 to 4
     - RW
     - 0
     - bits 15:0, signed FIR coefficient of turn n-j. With ``FIR_TAPS``
       below 5, ``COEF[j]`` for j >= ``FIR_TAPS`` read as 0 and ignore
       writes.
   * - 0x10
     - ``FREQ_LO``
     - RO
     - 0
     - frequency word ``F`` bits 15:0
   * - 0x11
     - ``FREQ_HI``
     - RO
     - 0
     - ``F`` bits 23:16
   * - 0x12
     - ``PHASE``
     - RO
     - 0
     - ``P[m]`` bits 23:8 of the current turn. While the channel is
       unlocked, it holds the value of its last turn.
   * - 0x20
     - ``MEM_ADDR``
     - RW
     - 0
     - bits 9:0 slot, bit 15 memory (0 history, 1 phasor). A write starts
       a read of that word.
   * - 0x21 + i
     - ``MEM_DATA[i]``, i = 0 to 3
     - RO
     - 0
     - bits 16i+15:16i of the word read

A register write takes effect on the edge that raises ``reg_ack``, so the
register holds its new value from the ``reg_ack`` cycle on. At the core's
ports that edge lies inside the bus transfer. Coefficient, gain, amplitude and shift changes act on bunches that reach the
stage after that.

The memory read waits for a cycle in which neither memory of the chosen
pair has a bunch access, which comes at least once per bunch period. A read of ``MEM_DATA`` that comes before the word is in is answered
once it is. While the channel is unlocked the word is exact. While it is
locked, the read may see the row before or after the write-back of a bunch
that is in flight at that moment (order free).


Partition ports
---------------

The channel partition ``tfb_channel`` has these ports. Every one is
registered at the partition's pin, so each path between the top and a
partition runs from one register to another.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``clk_core``, ``rst_core_n``
     - in
     - clock, raw core reset (synchronized inside)
   * - ``adc_data[13:0]``, ``adc_valid``, ``adc_turn``, ``adc_phase``
     - in
     - ADC, from the top's ``adc<k>_*`` ports
   * - ``dac_kick[15:0]``, ``dac_valid``, ``dac_phase``
     - out
     - DAC, to the top's ``dac<k>_*`` ports
   * - ``cfg_valid``
     - in
     - the beam's configuration bus holds this channel's entry
   * - ``cfg_gain[13:0]``, ``cfg_excite``, ``cfg_witness``
     - in
     - the beam's configuration bus, shared by both channels
   * - ``bunch_valid``, ``bunch_turn``, ``bunch_slot[9:0]``
     - out
     - a locked bunch period, its slot, and slot 0
   * - ``wph_valid``, ``wph_turn``, ``wph_i[15:0]``, ``wph_q[15:0]``
     - out
     - witness phasor and start of turn
   * - ``osc_load``, ``osc_freq[23:0]``
     - in
     - load the frequency word
   * - ``reg_sel``, ``reg_wr``, ``reg_rd``, ``reg_addr[7:0]``, ``reg_wdata[15:0]``
     - in
     - register request, one cycle
   * - ``reg_ack``, ``reg_rdata[15:0]``
     - out
     - register answer, one cycle
   * - ``chan_ready``
     - out
     - out of reset and memories cleared
   * - ``chan_id[1:0]``
     - in
     - channel number, tied at the top
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - test

A register request is one cycle with ``reg_sel`` and one of ``reg_wr`` or
``reg_rd`` high. The channel answers with one cycle of ``reg_ack``, carrying
``reg_rdata`` for a read, at least one cycle later. The top opens one request
at a time.

``bunch_valid`` is high for one cycle per processed bunch (the lock bunch
included, the bunch that shows an error not), with the slot
in ``bunch_slot`` and ``bunch_turn`` = 1 at slot 0. The top answers each with
one cycle of ``cfg_valid`` and the entry on the beam's bus. ``cfg_valid``
and the entry are on the channel's pins 3 cycles after the cycle with
``bunch_valid`` = 1, or 4 when the beam's other channel asked in the same
cycle.

Release 1.1: kick limit
-----------------------

Release 1.1 adds a programmable limit on each channel's kick, for the kicker
amplifiers, and a flag that shows when the limit acted. Release 1.1 differs
from release 1.0 only in the two channel registers below.
With ``KICK_LIMIT`` at its reset value, every kick and every register read
is exactly as in release 1.0.

.. list-table::
   :header-rows: 1

   * - r
     - Name
     - Access
     - Reset
     - Content
   * - 0x01
     - ``ERROR``
     - RW1C
     - 0
     - bits 2:0 as in release 1.0, bit 3 kick limited; writing 1 clears a
       bit. An error in the same cycle as the clear sets the bit.
   * - 0x06
     - ``KICK_LIMIT``
     - RW
     - 0x8000
     - bits 15:0, unsigned limit ``L`` on the magnitude of the kick. A value
       of 0x8000 or more leaves every kick unlimited. Reads return the value
       written.

The limit acts on the final kick, after the excitation is added and after
the saturation to 16 bits:

::

    kick16 = sat16(((fir_out * gain) >>> 10) + (excite ? exc : 0))
    kick   = kick16                            if L >= 32768 or |kick16| <= L
           = L                                 if L <  32768 and kick16 > L
           = -L                                if L <  32768 and kick16 < -L

The limit is symmetric about zero, so ``|kick|`` never exceeds ``L``. A value
of 32768 or more cannot bind, since ``|kick16|`` is at most 32768, and the
reset value 0x8000 therefore passes the kick of -32768 as release 1.0 does.
``L`` = 0 makes every kick 0. Bunches without a sample keep a kick of 0 and
are never limited.

``ERROR`` bit 3 is set for each bunch whose kick was limited, that is whose
``kick`` differs from ``kick16``. For a sample on the ADC port in cycle c it
is set with the edge that puts the limited kick on the DAC port, so it reads
as 1 from cycle c+10 on. A clear of bit 3 that acts on that same edge leaves
it set, as for bits 0 to 2. A write of 1 to ``ERROR`` follows the rule for
register writes above, so it acts on the same edge as a write of
``KICK_LIMIT`` made the same way.
Limited kicks do not end the lock, and bit 3 has no other effect.

A write to ``KICK_LIMIT`` follows the rule for register writes above: it
takes effect on the edge that raises ``reg_ack``, and a bunch in
flight at that moment is limited by the old or by the new value as a whole,
never by a mix of the two. The limit is applied as the kick enters the DAC
port registers, so a bunch takes the value that ``KICK_LIMIT`` holds in
cycle c+9. ``r`` = 0x05 and 0x07 stay unmapped, and read as
0.

The latency (10 cycles), the throughput (one bunch per channel every three
cycles), the ports of the core and of the partition, and the partition's
port budgets are those of release 1.0.

Release 2.1: late DAC strobe
----------------------------

Release 2.1 lets each channel give its DAC strobe one cycle later, in the
middle of the held kick, so that a DAC driver that latches ``dac_kick`` on
``dac_phase`` has a full ``clk_core`` cycle of setup and hold. Release 2.1
differs from release 2.0 only in the channel register below and the strobe
cycle that it selects. With ``DAC_CTRL`` at its reset value, every
port, register and kick is exactly as in release 2.0.

.. list-table::
   :header-rows: 1

   * - r
     - Name
     - Access
     - Reset
     - Content
   * - 0x05
     - ``DAC_CTRL``
     - RW
     - 0
     - bit 0 ``STROBE_LATE``, strobe in the second cycle of the kick. Bits
       15:1 read as 0 and ignore writes.

Releases 1.1 and 2.0 leave ``r`` = 0x05 unmapped. From release 2.1 on it
holds ``DAC_CTRL``. ``r`` = 0x07 stays unmapped and reads as 0.

For a sample on the ADC port in cycle c, the DAC port shows:

.. list-table::
   :header-rows: 1

   * - ``STROBE_LATE``
     - ``dac_kick``, ``dac_valid``
     - ``dac_phase`` = 1
   * - 0
     - c+10 to c+12
     - c+10
   * - 1
     - c+10 to c+12
     - c+11

``dac_kick`` and ``dac_valid`` keep their cycles with either setting, so the
latency (10 cycles) and the throughput (one bunch per channel every three
cycles) do not change. With the bit at 1 the strobe is in the kick's second
cycle, not in the first as the port table and section Kicks and latency give
it. A locked slot without a sample still gives its strobe, in c+11 when the bit is 1. A bunch that gives no
strobe in release 2.0, because the channel is unlocked or because it is the
bunch that showed an error, gives none with the bit at 1 either.

A write of ``DAC_CTRL`` follows the rule for register writes (section
Channel registers). The bit is used twice for each bunch. The value held in
cycle c+9 decides the strobe in c+10, and the value held in c+10 decides the
strobe in c+11. When the bit changes between cycles c+9 and c+10 of a bunch,
that bunch therefore gets a doubled or a lost strobe:

.. list-table::
   :header-rows: 1

   * - Bit in c+9
     - Bit in c+10
     - ``dac_phase`` = 1
   * - 0
     - 0
     - c+10
   * - 1
     - 1
     - c+11
   * - 0
     - 1
     - c+10 and c+11
   * - 1
     - 0
     - none

Software that changes the bit while the channel is locked must accept one
doubled or one lost strobe on that channel.

``rst_core_n`` clears ``DAC_CTRL`` with the other channel registers, so the
strobe is back in c+10 after a core reset. A fabric reset alone leaves it as
it is, like every core-domain register, and a write that the core had
already taken when the fabric reset came is performed (section Clocks and
resets).

The ports of the core and of the partition, the partition's port budgets and
the latency are those of release 2.0. ``dac_phase`` is still driven from its
port register, so its output budget holds with either setting.

RTL freeze
----------

The RTL of release 1.0 is frozen as of commit c4511e8. Both levels were
taken through layout and sign-off from it, with line coverage of 99.35% and
branch coverage of 98.58% under the testbench. A later change to
``rtl/`` needs a reason from a sign-off report, a review finding or a failing
test, named in its commit message, and brings this specification up to date
first.

Release 1.1's RTL and testbench changes are patches to release 1.0's
``rtl/`` and ``tb/``, built at commit e8e2631. Release 2.0 holds the kick
limit of release 1.1 in ``rtl/`` and ``tb/`` as ordinary source (commit
4228b03). Release 2.2 holds release 2.1's change and the core reset on
clock edges in ``rtl/`` and ``tb/``. Release 2.1's patches in ``eco/``
apply to release 2.0's ``rtl/`` and are built at commit 2d0fda7.
