Whole sign-off from make
========================

``make signoff`` ran at commit 8209497 on the layouts that the flow had
built, whose inputs had not changed since the partition's re-close. It took
52 min 28 s: the partition's whole run on four cores, the top's whole run
on four cores, then the project's checks. Both runs compared their figures
with ``runs/signoff.csv`` and matched them.

::

    SIGNOFF PASS tfb_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS tfb_core: 31 passed; not applicable: frozen, rebuilt, faults
    PASS four-state
    PASS scan-shift: 20 chains
    PASS tm2-spacing 2 layouts
    PASS utilization tfb_channel 53.9% (18075 cells, 259191 um2, ...)
    PASS utilization tfb_core 21.7% (15642 cells, 242282 um2, ...)
    corner  mode     setup WNS  setup TNS   hold WNS   hold TNS
    fast    func         3.756      0.000      0.060      0.000
    fast    shift        7.291      0.000      0.111      0.000
    slow    func         0.374      0.000      0.181      0.000
    slow    shift        6.031      0.000      0.368      0.000
    PASS flat-timing 4 corner and mode runs
    PASS clock-skew within 300 ps in 4 corner and mode runs
    PASS ir-split partition 0.071 % + top 0.079 % = 0.150 %

The partition's run now includes its own testbench as an extra bench. Its
mutants check caught 29 of 30 mutants and 20 of 20 in control logic, and
notes 90% and 95% for the core's testbench alone, which is what binds at a
release. The survivor is mutant 14, which the verification plan explains.

``make checks-bad`` ran afterwards, and each of the seven checks failed on
its bad input with the expected message (3 min 6 s).

Not run in these whole runs: the kit's extra DRC rules at the top, which
passed in a drc run of their own (run record of the top's sign-off), and
metal density at either level, since no fill is drawn.
