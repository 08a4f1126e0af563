Partition route with the sign-off corner spread
===============================================

The first complete route of ``tfb_channel`` went from the placed database
through the clock tree, the global and detailed route, fill cells and the
GDS in about a minute, with no router violations. The flow reported a slow
corner setup slack of +0.53 ns after extraction. The sign-off slack and
electrical checks then read only +0.011 ns on the indirect register read:

::

    setup/func/slow_1p08V_125C  0.010774 ns (at least 0),
        u_regs.read_flight[2]$_DFF_PP0_/Q to u_regs.reg_rdata[0]$_DFF_P_/D

Cause
-----

The path is thirteen small gates, several of them driving 50 to 125 fF, so
it follows the wire capacitance closely. The flow timed both corners with
the platform's nominal wire values and 2 ohms a via. Sign-off extracts with
the kit's nominal rules, then scales the capacitance by 1.12 at the slow
corner and 0.88 at the fast one, and takes the technology LEF's 20 ohms a
via. On this path the load of the first flop rose from 113 fF to 125 fF,
and the slews behind it grew enough to cost 0.52 ns.

Fix
---

``flow/tfb_channel/parasitics.tcl`` (the flow's ``LAYER_PARASITICS_FILE``)
now gives every stage the same spread: the platform's layer values with the
capacitance scaled per corner, and the LEF's via resistance. Placement,
the repair after the clock tree and the repair after the global route then
worked on the slow corner as sign-off reads it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Nominal estimates
     - Corner spread
   * - Global route, setup WNS (flow)
     - +0.769 ns
     - +0.262 ns
   * - Sign-off setup, func, slow
     - +0.011 ns
     - +1.016 ns
   * - Sign-off hold, func, fast
     - +0.073 ns
     - +0.063 ns
   * - Standard-cell area
     - 251,202 um2
     - 252,740 um2
   * - Router violations
     - 0
     - 0

The second route left one load over its Liberty limit, which is the subject
of the next record.
