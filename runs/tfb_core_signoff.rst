First whole sign-off run of the top
===================================

The run judged the routed top of the route record with the routed and
signed-off partition views, on four cores. It took 2 h 34 min, nearly all
of it in DRC with the extra rules, and ended with 24 checks passed:

::

    SIGNOFF FAIL tfb_core (not signed off): 24 passed; failed: structure, crossings, drc, lvs,
        electrical, levels, record; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner
     - +0.494 ns
   * - Hold slack, fast corner
     - +0.123 ns
   * - Clock latency and skew (``clk_core``, slow)
     - 2.43 ns, 0.142 ns
   * - Port skew, clock slew (typical)
     - 0.040 ns, 51 ps
   * - Static IR drop
     - 0.069% (0.83 mV) of the top's 1.5%
   * - Power (bench workload)
     - 13.1 mW
   * - Router violations
     - 0
   * - Wire length (TopMetal2 of it)
     - 2.19 m (0.31 m)

Causes
------

- ``structure`` and ``crossings`` missed entries in the configuration
  (``ahb_htrans[0]`` unread, and the handshake crossings unlisted). With
  the entries added, a run of these two checks alone passed (7 of 7, 8 of 8).
- ``lvs`` and ``levels`` read the partition as unjudged, since the
  partition's own run finished two minutes after this one had started. A
  run of these two alone afterwards passed (12 of 12, 1 of 1).
- ``drc`` for the same reason checked the partitions inside, SRAMs and all.
  The back-end deck then stopped at 16,384 ``metal1_pin_Offgrid`` markers,
  all on the Metal1 pins of the kit's SRAMs inside the partitions, which
  are off the 5 nm grid in the kit's own GDS (256 vertices in each
  512x64 macro). Three of the six extra-rule decks were killed by the
  machine's memory limit at 15 to 20 GB each. The front-end, wells and the
  other three extra decks found nothing.
- ``electrical`` is the outer partitions' ``wph_i`` load of the route
  record (10 pins, worst 365 fF of 300).
- ``record`` has no ``tfb_core`` row in ``runs/signoff.csv`` yet.

A DRC run alone, with the partition now taken as signed off, was started
after this one.

Second whole run
----------------

The second run judged the top rebuilt on the re-closed partition's views
(run record of the partition's re-close), with the hold cut between the two
clocks and the extra-rule decks left out. The partition's own whole run had
passed on the same GDS and RTL just before. It took 18 min 37 s on eight
cores and was recorded:

::

    PASS  electrical   19 of 19 items passed, 259 s
    PASS  lvs          12 of 12 items passed, 1086 s
            note: black boxes, not checked inside: tfb_channel (passed in .../signoff/tfb_channel/report.json)
    PASS  drc          3 of 3 items passed, 1087 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS tfb_core: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup slack, slow corner, func
     - +0.494 ns
     - +0.505 ns
   * - Hold slack, fast corner, func
     - +0.123 ns
     - +0.107 ns
   * - Clock latency and register skew (``clk_core``, slow)
     - 2.43 ns, 0.142 ns
     - 2.31 ns, 0.139 ns
   * - Port skew, clock slew (typical)
     - 0.040 ns, 51 ps
     - 0.068 ns, 51 ps
   * - Static IR drop
     - 0.069%
     - 0.079% (0.94 mV)
   * - Power, bench workload, both levels
     - 13.1 mW (top alone)
     - 73.0 mW, of it 62.5 mW in the four partitions and the SRAMs
   * - Cells, both levels
     - -
     - 66,121
   * - Wire length (TopMetal2 of it)
     - 2.19 m (0.31 m)
     - 2.08 m (0.30 m)

Not checked in this run: the kit's extra DRC rules at the top, which the
partition's run holds on its own GDS, and metal density, since no fill is
drawn. The mutants check left survivors 16, 18 and 21, which the
verification plan explains.

Extra DRC rules, alone
----------------------

The whole runs leave the extra rules out. To see them on the signed top, a
copy of the configuration with ``extra_rules = true`` ran the drc check
alone on one core (``--only drc -j 1``), on the layout of the second whole
run. On one core the rules ran as a single deck, and passed in
54 min 31 s:

::

    PASS  drc          3 of 3 items passed, 3269 s
            note: black boxes, not checked inside: tfb_channel (passed in build/signoff/tfb_channel/report.json)
            note: density was not checked

The two earlier tries, in the first whole run on four cores and in a drc
run on three, ran six decks side by side and lost them to the memory limit.
