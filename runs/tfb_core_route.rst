Top route and the outer partitions' outputs
===========================================

The top went from the placed database through the clock tree, global and
detailed route, filler cells and the GDS in about a minute on four threads,
with the routed partition's views. The router left no violations, and the
global route no overflow beyond the layer adjustments (73 gcell edges over
the adjusted capacity, all with free tracks).

Outputs of the outer partitions
-------------------------------

Each output of ``u_chan0`` and ``u_chan3`` that the top uses is a kept wire
of 2.1 mm to a register in the top region. At placement 101 pins were over
their limits, almost all ``wph_*`` against the view's 0.30 pF:

::

    u_chan0/wph_i[3]                        0.30    0.50   -0.20 (VIOLATED)
    g_witness[0].u_sum.i_q[15]$_DFF_PP0_/D    2.51    3.00   -0.49 (VIOLATED)

A buffer on each such net now stands at the edge of the top region facing
the partition, level with its pin (``boundary_wires.tcl`` makes it, and
``after_global_place.tcl`` moves it there after global placement). The pin
then drives only the 1.1 mm across the inner partition. That left 29 misses
at placement and, at sign-off, 10 pins over at the slow corner:

::

    fail capacitance/func/slow_1p08V_125C: 10 pins over; worst u_chan3/wph_i[12] 365.1 fF (at most 300),
        u_chan0/wph_i[12] 363.3 fF (at most 300)

Two things remain, neither of which the top can mend alone:

- The routed view gives twelve of the ``wph_i`` outputs 0.14 to 0.18 pF of
  their own (``wph_q`` and the other outputs 0.001 to 0.05 pF). Inside the
  partition the output buffer of ``wph_i[11]`` stands about 700 um from its
  pin.
- The pins of a partition's top-facing edge are 4.2 um apart, against the
  4 um TopMetal2 pitch less the straps. Over ``u_chan2`` the 34 ``wph`` nets
  of ``u_chan3`` need every track of their 140 um band, so some climb to
  TopMetal2 up to 240 um away in the channel. ``u_chan3/wph_i[13]`` took
  232 um of Metal2 down the channel and 237 um of TopMetal1 back up.

Trials
------

.. list-table::
   :header-rows: 1

   * - Route
     - Nets of 128 longer than 1.4 mm
     - Flow cap misses
     - Sign-off cap misses (slow)
   * - TopMetal2 spacing x3 on these nets
     - 93
     - 8
     - -
   * - plain, layer adjustment 0.15 on the top metals
     - 41
     - 8
     - 10
   * - plain, no adjustment on the top metals
     - 51
     - 4
     - 10
   * - as above, with the corner spread
     - -
     - 6
     - 7
   * - repeaters of the twelve heavy pins in the south corridor
     - -
     - -
     - 0 on ``wph``, 1 on ``osc_freq[9]`` (633 fF of 600)

The wider spacing took tracks that the band did not have, so we dropped it.
Giving TopMetal1 and TopMetal2 their whole capacity brought the edges over
the adjusted capacity from 549 to 85. The last trial put the repeater of
each pin with over 0.057 pF of its own at the mouth of the channel in the
south corridor, about 0.45 mm from the pin (18 of the 128). It cleared the
``wph`` misses, but the crowded corridor pushed ``osc_freq[9]`` and
``osc_freq[11]`` round, which broke their load and slew limits and cost
0.069 ns of setup, so the layout keeps every repeater at the region's edge.

Parasitics
----------

``parasitics.tcl`` gives every stage the sign-off spread (capacitance x1.12
slow, x0.88 fast, 20 ohms a via), with the top metals' figures from the
technology LEF. Sign-off setup went from +0.381 to +0.560 ns, and hold from
+0.068 to +0.058 ns, against +0.569 and +0.127 ns in the flow's own
extraction.

Antennas
--------

724 diodes stand beside the partitions' inputs and beside the top's gates
that the partitions drive, and the routed view now states its inputs' gate
areas, so the flow's check counts them. It ended with no violation after
the router's repair (3 jumpers, 13 diodes).
