Release 1.0 runs
================

Release 1.0 is commit b55c50a. Every run below started from that commit.

Release bars
------------

Both levels ran ``signoff run --release`` in the working checkout, on the
layouts of b55c50a, the partition first (10 min 8 s, eight threads) and
then the top (23 min 33 s). Nothing was open, and the pending list is
empty.

::

    PASS  drc          3 of 3 items passed, 367 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tfb_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tfb_core: 31 passed; not applicable: frozen, rebuilt, faults

At a release the partition's mutants are judged by the core's testbench
alone, since its own testbench is an extra bench: 27 of 30 (90%) and 19 of
20 in control logic (95%), against bars of 85% and 70%.

Clean clone
-----------

``make signoff`` ran in a fresh clone of b55c50a whose ``build/`` was an
empty folder, and rebuilt both levels from synthesis to GDS, signed each
off and ran the project's checks, in 66 min 3 s (four threads for each
sign-off run). The lock check had nothing to compare outside the
repository's own folder there, so it reads not applicable.

::

    SIGNOFF PASS tfb_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS tfb_core: 30 passed; not applicable: lock, frozen, rebuilt, faults
    PASS four-state
    PASS scan-shift: 20 chains
    PASS tm2-spacing 2 layouts
    PASS utilization tfb_channel 52.0% (17831 cells, 257106 um2, ...), limits 51.5% to 52.5%
    PASS utilization tfb_core 21.5% (15446 cells, 241348 um2, ...), limits 0.0% to 60.0%
    PASS budget-sources 66 port patterns of 13 groups in two modes agree with ...
    corner  mode     setup WNS  setup TNS   hold WNS   hold TNS
    fast    func         3.685      0.000      0.044      0.000
    fast    shift        7.245      0.000      0.118      0.000
    slow    func         0.237      0.000      0.116      0.000
    slow    shift        5.894      0.000      0.378      0.000
    PASS flat-timing 4 corner and mode runs
    PASS clock-skew within 300 ps in 4 corner and mode runs
    PASS ir-split partition 0.086 % + top 0.079 % = 0.165 %

Each sign-off run's record check matched ``runs/signoff.csv`` (19 of 19
figures), and the flat timing summary was identical to that of the working
checkout's runs, so the rebuilt layouts are the released ones.

``make handoff`` then ran in the same clone in 44 s. It read every view
back, linked the top with the partition's Liberty at each corner and with
its netlist, and wrote 62 files with their checksums into
``build/handoff/manifest.txt``: 13 views of the partition, 10 of the top,
the constraint set (four SDCs, the budget file, its CSV and the budget
table), the integration notes, the origin list and 30 read-back logs and
pin lists.

::

    PASS notes: the pin tables match the LEF
    PASS handoff: 62 files in build/handoff/manifest.txt

``bash .ci/run`` passed in another fresh clone of b55c50a with an empty home
folder: 7 passed, 0 failed, in 12 min 23 s while the clean ``make signoff``
ran beside it.

Not run
-------

Neither the whole nor the release run of the top includes the kit's extra
DRC rules. A drc run of its own with them on (a copy of the top's
configuration with ``extra_rules = true``, ``--only drc`` on one core)
passed on the clean clone's top layout in 66 min 18 s:

::

    PASS  drc          3 of 3 items passed, 3976 s
            note: black boxes, not checked inside: tfb_channel (passed in build/signoff/tfb_channel/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

Metal density was not checked at either level, since no metal fill is
drawn.
