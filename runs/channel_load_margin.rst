Partition load margin and tie-cell names
========================================

With the corner spread in the flow, the second route met timing with room
but failed one capacitance limit at the slow corner:

::

    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over;
                 worst u_phasor.word_even[20]$_DFF_P_/Q 301.8 fF (at most 300)

The flop holds a phasor read word next to the SRAM pins and drives the long
wire to the update logic in the logic column. The global-route estimate put
the load just under 300 fF, and the extraction just over.

Fix
---

The design repair before the clock tree and after the global route now keeps
10% under the Liberty limits of capacitance and slew (``CAP_MARGIN`` and
``SLEW_MARGIN`` in ``flow/tfb_channel/clock_tree.mk``).

The first power check of the routed partition stopped before it simulated:
the tie cells that ``ties.tcl`` adds had the same names as their nets, and
the Verilog reader of the final netlist took ``constant_low_63`` for the
cell in a port list. The cells are now named ``constant_low_N_tie``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst capacitance, slow corner
     - 301.8 fF (limit 300)
     - within limits (19 of 19 items)
   * - Sign-off setup, func, slow
     - +1.016 ns
     - +0.934 ns
   * - Sign-off hold, func, fast
     - +0.063 ns
     - +0.057 ns
   * - Standard-cell area
     - 252,740 um2
     - 252,430 um2
   * - Power and IR drop
     - not simulated
     - 14.9 mW, 0.093% drop on VSS

Power runs the workload of the top's bench on the final netlist. The drop is
static, with both supplies fed over their TopMetal1 pins.
