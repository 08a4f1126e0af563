Release 2.3: antenna margin at the top
======================================

Release 2.3 lays the top out again with antenna diodes, on release 2.2's
partition. These are the runs that decided it, in order. The layout runs
are the top flow's route stage (``make top-gds``) in the working checkout,
which redoes the diodes, the global and the detailed route from release
2.2's clock tree.

The fault
---------

A measure of release 2.2's top GDS with the metal and gates inside the
macros read a cumulative antenna ratio of 248 on TopMetal1 at
``hold6214/A`` (net ``net4334``), against the technology LEF's limit of
200. The net joins a ``buf_1`` to a delay cell's input 223 um away, up
through TopMetal1 to bridges on TopMetal2; the gate's side holds TopMetal1
pieces that do not reach the driver below TopMetal2.

On release 2.2's routed top, rebuilt here from an empty build folder with
its GDS checksum, the layout tool's check (``check_antennas -verbose`` on
each net) read 195.45 on TopMetal1 at that gate, 44.80 up to Metal5, and
0 net violations over the design. Of its 37,935 gate pins 191 stood over
half their limit and four over 70%, all four on TopMetal1 (0.977, 0.886,
0.764, 0.730 of the limit): the repair after the detailed route keeps 30%
in hand, but only on the nets that it changes, and the router's last pass
took these above it.

The project's strict antenna deck found no marker on release 2.2's top GDS
(the deck on ``build/tfb_core/final/tfb_core.gds``, 7 threads, 9 minutes)
or on its flat GDS (21 minutes), so it does not reproduce the GDS measure
of that net. The sign-off command's ``antenna`` check passed it as well.

First try: diodes beyond the keep-out
-------------------------------------

The first layout put a diode beside every input of the four SRAMs, 880 in
all, in the rows just beyond each SRAM's 10 um keep-out, legalized with
the rest, and added the rounds of diodes after the route. The rounds took
201, 62, 17, 5 and 1 gates over half their limit; most of the gates over
the mark after a round lay on nets that the router had moved aside, not on
the nets that it had routed again (4 of 28, 2 of 11, 0 of 2). With four
rounds allowed, the stage stopped the flow with one gate at 0.767 of its
limit left, as it should; with eight it ended after six rounds.

That layout lost setup: the flow's extraction read +0.018 ns, against
+0.232 ns for release 2.2. The diodes had pushed the SRAMs' drivers out of
the rows along their pin edges (``max_cap4287`` 19 um further from its
pin), and the clock balance on the first global route added a delay cell
ahead of ``u_chan1``, whose clock pin came 0.160 ns later.

Second try: diodes in the keep-out row
--------------------------------------

Each SRAM's keep-out holds one whole row along its pin edge (``ROW_234``
under the configuration SRAMs, ``ROW_152`` under the upper tune log,
``ROW_61`` over the lower one, which is mirrored). The diodes now stand
there, firm, each at the free site nearest its pin; the placement check
refused cells under a placement blockage, so the keep-out gives up that
row. The diodes take 52 to 54% of each row's sites.

The rounds after the route took 186, 33, 5 and 0 gates over half their
limit (224 diodes). The clock balance added no delay cell, and the flow's
extraction read setup +0.042 ns: one path, from a tune-log SRAM output
through an inverter driving 223 um of wire to the bus register, whose
inverter the global route's repair had left at ``inv_2`` (``inv_4`` in
release 2.2). The sign-off command's slack check failed it by 0.010 ns
(``--only slack,electrical``), and the next path had +0.237 ns.

A sizing round on the extracted wires for paths under 0.2 ns of setup
slack, with no buffers or moves, resized that inverter to ``inv_4``, and
the antenna rounds after it found no gate over the mark. The flow's
extraction then read setup +0.224 and hold +0.103 ns; the sign-off
command's slack, electrical and antenna checks passed, with setup +0.191
and hold +0.116 ns. The layout tool's check reads the worst gate of the
top at 100.00 of 200 (0.500), ``net4334`` at 0.295, and 115 gates over 40%
of their limit (321 in release 2.2). The strict deck found no marker on
release 2.3's top GDS (10 minutes).

The route stage ran twice more after comment changes to its scripts, and
gave the same GDS, bit for bit, each time (top GDS ``49a44af0...``). The
top's whole run on that layout (``make top-signoff SIGNOFF_MODE=--record``,
eight threads, 30 minutes) gave SIGNOFF PASS with 30 checks, setup +0.191
and hold +0.116 ns, power 71.38 mW, and wrote its figures to
``runs/signoff.csv`` (commit 3cbcb7a). The partition's release run passed
beside it (SIGNOFF PASS, 30 checks), and a working run of the top on the
new record passed with 31 checks. The strict antenna deck found no marker
on that flat GDS (``make check-strict-antenna``, 22 minutes), and the kit's
main DRC rules on it none outside the kit's SRAMs (``make check-flat-drc``,
34 minutes).

The raw reset
-------------

The clean clone of 3cbcb7a (``make signoff`` from an empty build folder,
62 minutes) passed both release runs (29 and 30 checks) and every project
check up to ``check-reset-arrival``, which failed: at the slow corner an
edge 3.647 ns after a rise of ``rst_core_n`` could miss ``u_chan3``'s
synchronizer, where the interface specification allows 3.5 ns (release
2.2: 3.089 ns). The constraints bound the reset's paths only at 6.0 ns,
and the repair at global route had built the chain of some twenty buffers
along the strip anew, with four more buffers and smaller sizes than in
release 2.2: the flow's extraction put ``u_chan3``'s pin 4.39 ns after the
port.

The sizing round on the extracted wires now also aims the reset's paths
to the partitions' pins at 4.7 ns (with the partitions' recovery check
there and the 0.2 ns margin, about 3.7 ns at the pin). It resized 12
cells, the SRAM read path's inverter and 11 buffers of the reset chain,
and the antenna rounds after it put 3 more diodes in (227 in all). The
flow's extraction then put the partitions' pins 1.84, 2.68, 3.43 and 3.62
ns after the port (``u_chan0`` to ``u_chan3``; 2.10, 3.04, 4.04 and 4.39
before), and the sign-off command's slack check gave setup +0.192 and hold
+0.116 ns. The layout tool's check reads every gate of the top within
half its limit (worst 100.00 of 200, on Metal5), ``hold6214/A`` at 58.99,
and 114 of 38,125 gate pins over 40%. This layout (commit 6303e62) is
release 2.3's.

Clean clone
-----------

A clone of 6303e62 with no ``build/`` folder ran ``make signoff`` in 62
minutes, beside CI on another clone: both levels from RTL to GDS, the
partition's release run, its views, the top's release run, its views, the
flat GDS and the pictures, then ``make checks``.

::

    SIGNOFF PASS tfb_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS tfb_core: 30 passed; not applicable: lock, frozen, rebuilt, faults

The release runs compared their figures with the record (``record``, 19 of
19 items at each level). Every project check passed: flat setup +0.066
and hold +0.094 ns, skew 157 and 47 ps, IR drop 0.093% + 0.078%,
utilization 51.9% and 25.4%, scan shift through 20 chains; the reset
arrival takes a fall by the first edge after t + 2.730 ns and never before
t + 0.162 ns, a rise after t + 2.822 ns and never before t + 0.008 ns; the
routed core's simulations with delays put every DAC port change 3.31 to
3.66 ns (slow) and 1.35 to 1.48 ns (fast) after an edge. The GDS files
equal the working checkout's:

.. list-table::
   :header-rows: 1

   * - GDS
     - SHA-256
   * - partition (release 2.2's)
     - ``f99741127583109ea2864ba9e5d947087628caf28bfa04f2b428d0ea32e64467``
   * - top
     - ``b52cc682905cdcad156637e8d930713f402dfa091a0ae8cdeeba5e1e2202f802``
   * - flat
     - ``74dc4f7dff428603f375b85b2bd24ba285c34d39eac1a07aab10a13e6cca0715``

Flat setup fell from +0.241 ns (release 2.2) to +0.066 ns; the path that
sets it was not read. ``bash .ci/run`` on a clean clone of 6303e62 with an
empty home folder gave 9 passed, 0 failed in 18 min 34 s.

In the working checkout on the same layout, the strict antenna deck found
no marker in 31 rules (``make check-strict-antenna``, 22 minutes), the
kit's main DRC rules on the flat GDS none outside the kit's SRAMs (``make
check-flat-drc``), and the kit's extra DRC rules on the top (the drc run
of ``make top-extra-drc``, started by hand on one core, 57 minutes) gave
drc PASS with 0 violations counted in 862 rules; the extra deck's report
holds 2 M3.d markers, at x = 3260.5 and 4369.8 um, y = 703 um, inside
``u_chan2`` and ``u_chan3``, which that run takes as black boxes. The
kit's density deck on the flat GDS (``make report-density``, on the layout
of 2d21c7a) measured Activ 30.2%, Metal1 27.6%, Metal5 14.5%, TopMetal1
9.9% and TopMetal2 19.3%, with 101 window misses on Metal2 to Metal5, as
in release 2.2. ``make handoff`` was not run.

Partition
---------

The partition is release 2.2's, bit for bit
(``f99741127583109ea2864ba9e5d947087628caf28bfa04f2b428d0ea32e64467``), and
was not laid out again. Its release run here passed (SIGNOFF PASS, 30
checks). The layout tool's check reads 104 of its 45,039 gate pins over
half their limit, 34 over 70% and 8 over 90%, the highest at 199.35 of 200
on Metal4 (``u_output.e7_scaled[18]$_DFF_P_/SCD``), and its SRAM inputs
have no diodes. The GDS measure of release 2.2's top, which holds the four
partitions, named no net inside them.
