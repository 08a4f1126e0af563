Design review
=============

The plan was reviewed twice before the RTL was written, by reading the
requirements and the plan and working concrete cases through them. Nothing
was simulated in either review. Every case below held for the plan as it
then stood, and was fixed in the plan or the interface specification. The
last column names the bench run or flow step that exercises it (bench runs
are listed in the verification plan).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR1
     - The outer channel of a beam took the previous bunch's configuration
       when its ADC phase led the inner channel's by one or two cycles, and
       got none when the inner channel stopped.
     - high
     - Each beam's memory is read once per channel and bunch at that
       channel's own slot, broadcast on one bus with a strobe per channel,
       and read by the gain stage after E6.
     - bench ``test=offsets``
   * - DR2
     - One missing sample renumbered every later bunch of the turn, and a
       sample right after the clear became slot 0.
     - high
     - The channel waits for a marker after the clear, the slot counter runs
       freely, a missing sample shifts in zero, and mismatches set sticky
       errors.
     - bench ``test=gaps``
   * - DR3
     - An AHB read of a channel register during a core reset hung the bus.
     - medium
     - Core ready is synchronized into the fabric domain. Transfers while it
       is low, and open ones when it falls, end with ERROR. A new request
       waits for the acknowledge to be low.
     - bench ``test=core_reset`` and ``test=fabric_reset``
   * - DR4
     - A synchronizer on the bus reset lost the first transfers after it,
       with OKAY.
     - medium
     - ``rst_fabric_n`` is used directly and timed as a synchronous input.
     - bench ``test=fabric_reset`` and ``test=resets``
   * - DR5
     - With no witness bunch, the tracker's integrator walked the frequency
       away, and uncleared configuration memories fed random witnesses.
     - medium
     - The tracker is off after reset, counts witnesses and holds on zero
       count or small magnitude. A clear engine zeroes the configuration
       memories.
     - bench ``test=tracker``
   * - DR6
     - The SRAMs' real limits are hold on address, data and mask and setup
       on enable and write, not address setup.
     - medium
     - Every SRAM input comes straight from a register, and hold repair adds
       delay cells, counted in the sizes.
     - minimum-delay report to every SRAM input after hold repair, at both
       corners (channel run record of its sign-off: 264 hold cells, worst
       ``A_DIN`` +0.062 ns fast)
   * - DR7
     - An 8-cycle latency with two spare stages would move the kick by
       8.3 ns when a stage is added.
     - low
     - The latency is exactly 10 cycles, with a plain delay stage at E9.
     - every bench run checks each kick, ``test=workload`` prints the worst
   * - DR8
     - The top's two configuration SRAMs did not fit with stock halos.
     - low
     - Top region about 0.95 mm wide, side halos of 15 um or less.
     - top floorplan with the macro legality check and the floorplan check
   * - DR9
     - A very short turn ends before the tracker engine has served all four
       channels.
     - low
     - The shortest turn is 64 slots.
     - bench ``test=short_turn``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A 40 MHz ADC holds its sample for three core cycles, so the channel
       could lock one cycle late (11-cycle latency) and count repeated
       samples. A one-cycle kick can be missed by a 40 MHz DAC.
     - high
     - ``adc<k>_phase`` marks the sampling cycle of each bunch period, and
       only that cycle is read. Each kick is held three cycles and
       ``dac<k>_phase`` marks its first cycle.
     - every bench run (strobe in one cycle of three, kick held three cycles), ``test=relock`` (extra, missing and shifted strobes)
   * - R2
     - After a lost marker and relock, slots not written during the lost
       turn fed one-turn-old history into the FIR.
     - high
     - The channel counts turns since lock and reads taps from before the
       lock as zero, in the FIR and in the write-back.
     - bench ``test=relock``
   * - R3
     - A short fabric reset during a long core access let the old
       acknowledge complete a new transfer.
     - medium
     - The fabric reset lasts at least 32 cycles. Request address, data and
       direction are not reset.
     - bench ``test=fabric_reset``
   * - R4
     - Without a turn length, an early marker looked like a short turn and
       renumbered the rest of the turn silently.
     - medium
     - ``TURN_LENGTH`` register. A marker at any other slot is an error, and
       the channel relocks on a later marker after a 16-period blanking.
     - bench ``test=relock``
   * - R5
     - The new turn's sine and cosine were not ready for its first bunches.
     - medium
     - The oscillator computes the next turn's values during the current
       turn and switches at slot 0.
     - bench ``test=relock`` (excitation at slots 0 and 63) and ``test=tracker``

Closure review
--------------

A later reading of the signed-off design (its constraints, budget table, run
records, pending list and layout pictures) worked the cases below through
the runs of that design. Each was fixed at its cause, without easing a
target.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - In the second flat run ``u_chan0``'s ``cfg_valid`` and configuration
       entry arrived 0.167 ns and 0.530 ns later than their revised budgets.
       The top timed the partition by its view alone, so nothing at the top
       held its share to a budget, and a later change inside the partition
       that used the slack its budget promised would have failed flat.
     - high
     - One budget file feeds the partition's SDCs and the top's. The top's
       SDCs bound each path through each instance's pin to the budget plus
       the partition's own share behind the pin, and the top was re-closed
       against them. A wire into an outer partition now starts at a kept
       ``sg13g2_buf_8`` at the top region's edge, since a scan flop alone
       drove it at 1.18 ns slew. The flat check compares every figure with
       its budget.
     - ``make check-flat-timing`` (every instance, group, corner and mode),
       ``make check-budget-sources``, top sign-off timing
   * - C2
     - The routed partition's utilization was 53.9% against 52%.
     - medium
     - The outline was derived again from the routed cell area (plan,
       section Sizes), 1049.28 um of core instead of 1036.8, and the strip
       follows. The check's window is the rounding of 52% (51.5% to 52.5%).
     - ``make check-utilization``, both levels' outline goals
   * - C3
     - The pending list held a row for the locked cell ceilings, which
       describe no miss, and the plan gave 78,000 placed cells where the
       runs give about 66,000.
     - low
     - The sizing section states the ceilings and the measured sizes, and
       the row was removed.
     - partition and top sign-off (size)
   * - C4
     - No bench run wrote a coefficient, gain, amplitude, shift or
       per-bunch configuration entry while bunches flowed, so the rule for
       when such a write takes effect was never checked.
     - medium
     - The live_writes run writes all of them under traffic in every
       channel and judges every kick against the outcomes that the
       specification allows for each bunch in flight.
     - bench ``test=live_writes``

Release 1.1 review
------------------

The change of release 1.1 (a kick limit brought in as an ECO on release
1.0's routed partition) was read against the specification, the floor plan
and the hand-off before the patch was written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - ``r`` = 0x05 and 0x07 are probed as unmapped by the registers run,
       so a register at either address breaks an existing run.
     - medium
     - ``KICK_LIMIT`` is at ``r`` = 0x06, and both neighbours stay unmapped.
     - bench ``test=registers``, unchanged in what it probes
   * - E2
     - The partition's outline is frozen, and its utilization window ends at
       52.5%, which leaves about 2,390 um2 over release 1.0's 257,106 um2
       of cells. The patch's cells, with repair and antenna cells, can push
       it past the window.
     - high
     - The limit acts on the kick as it enters the DAC port registers,
       with one comparison of the kick's magnitude for the kick and
       ``ERROR`` bit 3, and the patch reuses the start database's logic.
       The patch's area is checked on the patched synthesis before any
       layout work. It came to 2,447 um2 in the best of three formulations,
       so the layout gives 32 start cells with over 1.5 ns of setup slack
       the next smaller size in place, and the routed partition is at
       52.49%. The patch area stays in release 1.1's pending list.
     - release 1.1's ``make eco-patch-area`` (fails, 2,447 um2) and ``make
       check-utilization`` on the ECO layout (52.49%), run in the worktree
       of release 1.1's commit
   * - E3
     - The top's ``[frozen]`` table keeps its base layers, so a top that
       needs a new cell cannot pass.
     - medium
     - A boundary miss is fixed inside the partition first. A top ECO, if
       one were needed, keeps ports, pins, outline and placement and lists
       its added cells.
     - flat hold after the ECO, +0.061 ns against release 1.0's +0.044 ns
       (release 1.1's ``make checks-1.1``, run in its worktree), and the
       top's frozen check with no change
   * - E4
     - The integrator must replace more than the partition's GDS and
       Liberty: its netlist, its SPEF at every corner and the merged flat
       GDS change too.
     - medium
     - The integration notes list every hand-off file whose checksum
       differs between the two releases' manifests, from the manifests
       themselves.
     - release 1.1's ``make handoff-1.0 handoff-1.1``, run in its
       worktree, and the comparison of both manifests in release 1.1's run
       record

Release 2.0 review
------------------

The plan of release 2.0 (the kick limit in the source, spare cells at both
levels, releases 1.0 and 1.1 built beside it) was read against the
requirements, the plan, release 1.1's run record and the project's make
rules and checks before the spare cells were placed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - Spare scan flops sit on no chain, and the scan-shift and floorplan
       checks counted every scan flop of a level. Each partition would show
       its spare flops outside the chains, so ``make checks`` and CI fail,
       and plain flops as spares would fail the floorplan check's plain-flop
       item.
     - medium
     - Both checks leave out ``spare_`` flops whose clock pin is tied and
       fail on a clocked ``spare_`` flop on no chain. A metal-only change
       that clocks a spare flop stitches it into a chain in the same change.
     - ``make check-scan-shift`` passes on release 2.0 (top chains 589, 589,
       589 and 89 with 204 tied spare flops left out, partition 408, 409,
       408 and 409 with 52), and so does the floorplan check (1,634 scan
       flops, 52 spare flops left out). ``check-scan-shift-spare-bad`` and
       ``check-floorplan-spare-bad`` clock ``spare_m000_sdff_0`` from
       ``clk_core`` and fail as expected (1,635 flops against chains of
       1,634, and ``spare flop spare_m000_sdff_0 is clocked but on no
       chain``)
   * - S2
     - With the kick limit in ``rtl/``, release 1.1's build applies its
       patches to code that already holds them and fails. Release 1.0
       rebuilt with release 2.0's flow settings loses its hand-off
       checksum, release 1.1's configurations would take release 2.0's
       databases from the shared build folders, and the record rows and
       integration notes can hold one release each.
     - high
     - Releases 1.0 and 1.1 are built in a worktree of e8e2631 with a build
       folder of its own, by that commit's ``make signoff`` and ``make
       handoff``, which the main ``make signoff`` calls. Release 2.0 owns
       the level names, build folders, record rows and ``eco/``.
     - ``make signoff-1x`` checks release 1.0's partition GDS checksum
       (450f0867...5448c6), release 1.1's ECO GDS checksum (1e390c3d...),
       its frozen counts (214 placement and 674 netlist changes) and the
       four sign-off verdicts. ``make signoff-1x`` in the working checkout
       rebuilt both releases in the worktree from an empty build folder
       (133 minutes), with four SIGNOFF PASS, every check of both
       releases, and the checksums and frozen counts kept, and
       ``check-release-1x-bad`` fails on an altered GDS. ``bash .ci/run``
       passed in 32 minutes on a loaded machine (release 1.1's step 9
       minutes). ``make signoff`` on a clean clone of ceba3bf rebuilt all
       three releases in 3 h 56 min, the worktree's part in 159 minutes,
       with six SIGNOFF PASS, every check of the three releases, and the
       checksums and frozen counts kept (run record of release 2.0, section
       Clean clone).
   * - S3
     - Ten to fourteen spare modules at the top's centre leave the corridors
       beside the partitions and the west strip, about 2.2 mm on each side,
       with no spare within 1 mm, so a metal-only fix on a corridor path
       (the configuration bus of ``u_chan0``, the register-port wires) has
       nothing to use.
     - medium
     - The top's modules cover every block of rows at the partition's reach,
       the corridors and the west strip included: 97 modules where the plan
       had about 50. Each module is locked in its place before detailed
       placement.
     - ``make check-spare-cells`` on the signed-off layouts passed with 26
       modules in the partition (largest distance 98.9 um) and 97 at the
       top (98.4 um) against 110 um, and ``check-spare-cells-bad``
       (``spare_m002`` taken out, a spare output wired to a spare input)
       fails on the distance and on both wires (Project checks, section
       Spare cells). Before the modules were locked, legalization moved
       them up to 77 um and one cell came out 111.1 um from a module (run
       record of release 2.0).

Release 2.1 review
------------------

The plan of release 2.1 (the late DAC strobe as a metal-only change with
the spare cells) was read against the requirements, the interface
specification, release 2.0's routed partition and its spare-cell lists
before the change was planned.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - The read term ORed into ``reg_rdata[0]``'s D after the answer mux
       returns bit 0 ORed with ``STROBE_LATE`` on a waiting ``MEM_DATA``
       answer whenever ``reg_addr`` shows 0x05 in that cycle, and a patched
       RTL with the bit in the read case gives 0 there, so the equivalence
       check fails. A ``dac_phase`` patch written inside the output stage's
       branches differs from the change's mux in an unreachable state (a
       live bunch with kick age 0).
     - serious
     - The read term is blocked while a late answer is given (the
       partition's own idle term of the memory read, found by query), and
       the RTL patch (``eco/strobe_late_rtl.patch``) puts the bit in the read
       case and gives ``dac_phase`` its own register with one mux ahead of
       it.
     - The sign-off's ``equiv`` check proves the change's netlist equal to
       the patched RTL's synthesis (6 of 6 items), and ``rtl`` to the
       patched RTL. ``tfb_channel_tb`` gives twelve late ``MEM_DATA``
       answers with the bit set while the bus shows ``r`` = 0x05, and fails
       with 12 mismatches on a copy of the RTL with the read term ORed after
       the answer mux (verification plan, section Release 2.1).
   * - M2
     - The nearest leaf of the clock tree can be a gated bank clock
       (``limit_clock`` beside the ``KICK_LIMIT`` registers), which no write
       of 0x05 opens, so the bit never loads.
     - medium
     - The bit's register joins the nearest leaf that no clock gate drives
       and that clocks no port register. The plan adds two conditions: fewer
       than 8 loads on the leaf (Liberty's fanout limit), and the tree's
       usual depth, since a shallow leaf arrives 0.3 ns early and the bit's
       reset then missed its recovery check by 0.025 ns.
     - The bench writes and reads back ``DAC_CTRL`` in every channel and
       judges every strobe with the bit set, and the sign-off's ``clocks``
       and ``slack`` checks pass on the change (run record of release 2.1).
   * - M3
     - Two modules cannot hold the 8-bit decode qualified by ``sel_pin &
       wr_pin``, the read term and the hold mux, and a decode without
       ``sel_pin`` writes ``DAC_CTRL`` on a ``reg_wr`` meant for another
       register.
     - medium
     - Three modules, two beside the register block and one beside the DAC
       port registers, and the write qualified by ``sel_pin & wr_pin`` and
       the full address. The register side takes 15 cells of its two
       modules.
     - ``make check-spare-cells SPARE_USED=...`` with the 18 used spares
       listed (run record of release 2.1). ``tfb_channel_tb`` writes
       ``r`` = 0x05 with ``reg_wr`` and without ``reg_sel`` and fails with
       225 mismatches on a copy of the RTL that decodes the write without
       ``reg_sel``.
   * - M4
     - The ``STROBE_LATE`` net runs about 500 to 600 um from a flop of the
       smallest drive, and TopMetal1 is the partition's grid.
     - medium
     - The net leaves through the module's buffer of drive 4 and runs on
       Metal2 to Metal4. No antenna needed Metal5.
     - ``make metal-strobe-net`` with the partition sign-off's slow
       parasitics: the long net ``u_output.strobe_late`` is 653 um, 0.134
       pF and 0.242 ns of slew at the mux's select, and the register's own
       net 176 um, 0.048 pF and 0.318 ns. The antenna check finds no
       violation on either, the sign-off's electrical and antenna checks
       pass, and TopMetal1 is unchanged (``make check-gds-layers``).
   * - M5
     - The integration notes say that the driver takes the kick within
       three cycles from ``dac<k>_phase`` and that the strobe is the kick's
       first cycle, which is false with the bit at 1.
     - low
     - The integration notes say that the kick is held in c+10 to c+12 and
       that the strobe falls in c+10, or in c+11 with ``STROBE_LATE``.
     - Integration notes, section Clocks and the bunch phase, in the hand-off
       of release 2.1.

Release 2.2 review
------------------

The plan of release 2.2 (the core reset's assertion synchronized to
``clk_core``) was read against the requirements, the plan and the interface
specification, as a first draft that passed the raw reset through two
plain stages and cleared the DAC port registers through the reset tree.
The draft was then fixed as below. Rows N8 and N9 came later, from the
simulations with delays and the flat timing of the raw reset on the release
2.2 layouts. N8 changed the specification alone, and N9 needs no change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - N1
     - With the synchronized reset on the port registers' clear pins, the
       port registers load a kick on the reset edge and the clear reaches
       them a reset-tree delay later, so ``dac_phase`` gives a pulse of 1 to
       2 ns and ``dac_kick`` changes twice in the cycle. Nothing times that
       path against the DAC's 3.75 ns budget.
     - high
     - The DAC port registers clear synchronously, on the edge after the
       rest of the channel, so their clear is a timed data path and no
       clear pin drives a DAC port.
     - The sign-off's ``slack`` checks time the clear. A timing run with
       clear arcs on, on the draft's routed partition, put the clear at
       ``dac_kick[15]`` 0.111 ns behind the partition's budget, and on
       release 2.2's partition finds no clear arc to a DAC port (run record
       of release 2.2). Bench ``test=core_reset``.
   * - N2
     - A reset that comes and goes while ``clk_core`` is stopped is never
       sampled, so nothing is cleared, and core ready, cleared at once by
       its own synchronizer, rises again two edges after the clock starts.
       From power-up the DAC ports hold random values until the reset has
       passed the stages.
     - high
     - A first flip-flop with an asynchronous clear keeps a fall of the
       raw reset until the clock runs. The specification states that the
       DAC ports are undefined from power-up until the third edge of the
       first reset with ``clk_core`` running, and the integration notes
       that the DAC drivers must wait for it.
     - Bench ``test=core_reset``, a reset with ``clk_core`` stopped.
   * - N3
     - A pulse shorter than the minimum length that misses a partition's
       sampling edge resets the top and not that partition, which stays
       locked while core ready reports a finished clear.
     - medium
     - The first flip-flop's asynchronous clear keeps any pulse at every
       level.
     - Reasoning on the synchronizer's structure, and the sign-off's
       ``crossings`` check of it at both levels. No bench run gives a
       pulse that one level misses.
   * - N4
     - A DAC driver that latches the kick on the fall of ``dac_phase``
       meets the kick's change to 0 on the same edge when the reset acts
       there.
     - medium
     - The specification states that a driver latches on the strobe's
       rising edge, after which the kick stays on the port for the whole
       strobe cycle, also at a reset.
     - Bench ``test=core_reset``, with ``STROBE_LATE`` at 0 and 1.
   * - N5
     - A write that the core performs in the cycles before its reset acts
       can end with OKAY, and the reset then returns the register to its
       reset value.
     - low
     - The specification states that such an access ends with OKAY or
       ERROR (order free) and that the reset undoes what it wrote.
     - Bench ``test=core_reset``, which allows either response across a
       core reset.
   * - N6
     - The rule "second or third edge" counts from one first stage, while
       the top and each partition sample the raw reset at their own
       synchronizers, a few ns apart along the strip.
     - low
     - The specification counts the edges at each level's own
       synchronizer and states that the levels may enter reset one edge
       apart.
     - Interface specification, section Clocks and resets.
   * - N7
     - In ``test_mode`` the bypass lets ``rst_core_n`` clear the
       registers at once, which the DAC port rule does not except.
     - low
     - The rule is stated for functional mode.
     - Interface specification, section Kicks and latency.
   * - N8
     - At the core's pins the raw reset reaches each synchronizer 0.7 to
       4.4 ns after the pin, behind that synchronizer's clock, so a fall up
       to 3 ns ahead of an edge is taken one edge later than counted, and at
       the fast corner a rise up to 82 ps after an edge can be taken by that
       edge. Inside the partition the reset leads the clock, so at the
       partition's own pins a fall up to 0.4 ns after an edge is taken by
       that edge.
     - low
     - The specification counts from the first edge after a change and
       bounds which edge takes it at the core's pins: at the latest the
       first edge more than 3.5 ns after it, for a fall never an edge
       before it, for a rise never one more than 0.2 ns before it.
     - ``make check-reset-arrival`` (flat timing at both corners), ``make
       check-reset-delay`` (the routed partition with delays, 29 resets at
       each corner) and ``make check-core-reset-delay`` (the routed core
       with delays, 31 resets at each corner), Project checks, sections
       Reset arrival, Reset with delays and Core reset with delays.
   * - N9
     - The synchronized reset clears the port register of beam 0's bunch
       reports through a long stretch of the reset tree, and the clear
       reaches the configuration SRAM's enables 11.1 ns after the edge at
       the slow corner, through a clear arc that no timing check covers.
       The SRAM, which has no reset, then sees setup violations during the
       reset.
     - low
     - None. Nothing reads the memories while the core is in reset, and
       the clear engine writes every row after the release, so whatever
       the SRAM takes is overwritten before core ready rises.
     - ``make check-core-reset-delay``, which reports the violations in 20
       of 31 resets at the slow corner, after each of which the channels
       lock again with the gains written anew and every kick is as
       expected.

Release 2.3: antennas at the top
--------------------------------

A measure of release 2.2's top GDS with the metal and gates inside the
macros found one net over the antenna limit, which neither the sign-off
command nor the project's strict antenna deck had shown. Release 2.3 lays
out the top again for it (release notes, section Release 2.3).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - A1
     - ``hold6214/A`` (net ``net4334``), a delay cell's input 223 um from
       its driver, read 248 against the limit of 200 on TopMetal1 in that
       measure, where the layout tool's check read 195.45: the repair after
       the detailed route keeps 30% in hand only on the nets it changes,
       and the last route had taken four gates over 70%.
     - high
     - Every gate at the top over half its limit by the layout tool's check
       gets a diode beside it, in rounds on the new routes, and every SRAM
       input gets a diode in the SRAM's keep-out row.
     - The route's antenna rounds (``5_route_antenna_margin.rpt``; worst
       gate 0.500 of its limit, ``net4334`` 0.295), the sign-off's
       ``antenna`` check, ``make check-strict-antenna`` on the flat GDS and
       the same deck on the top GDS (run record of release 2.3).
