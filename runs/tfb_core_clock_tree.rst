Top clock tree with a trunk along the strip
===========================================

``clk_core`` enters at the west edge and has to reach the top's 1,771
registers in the centre and the four partition clock pins, the outer two
about 1.1 mm and 4.3 mm from the port. There are no rows over the
partitions or in the channels, so every buffer of the tree sits in the west
strip, the corridors or the top region.

Stock tree
----------

The first tree came from the flow's own step with leaves of at most eight
pins, on the partition views of the placed partition. Those views have no
clock tree inside, so each partition clock pin carries the whole internal
clock net (3.97 pF), and the tree was meaningless:

::

    [INFO CTS-0901]  Latency 3952.8 - 4051.5 ps, skew 98.7 ps, largest slew at a register 5316.9 ps
    [WARNING CTS-0915] 3 clock net(s) may not reach the rails within a pulse

With a pin of 10 fF in a scratch copy of the view, the stock tree reached
1.82 to 1.98 ns with 158 ps of skew. It balanced the partitions against a
zero insertion delay and took its own path over the western partitions.

Trunk
-----

``flow/tfb_core/clock_trunk.tcl`` now builds the trunk before the tree:

- a root buffer (``sg13g2_buf_16``) in the west strip beside each clock port
- a hub at the centroid of the top's own sinks, fed over TopMetal2
- for ``clk_core``, a second buffer beside the hub that feeds one driver for
  each partition, at the edge of the top region facing that partition and
  level with its clock pin

The trunk is ``dont_touch``, and the tree builder then builds only below
the hub and balances the three clock gates' branches with the rest. Listing
the hub and gate nets with ``-clk_nets`` instead left the gated registers
0.83 ns behind the others, since listed nets are not balanced against each
other.

The hook after the tree measures each partition's registers as its pin
arrival plus the insertion delay of its slow view, and adds delay cells
ahead of the hub or ahead of a partition driver until the two meet within
40 ps. The routed partition's view states 1.61 ns (slow) and 0.70 ns (fast)
at a 0.1 ns edge, so three delay cells went ahead of the hub. The branches
are measured again on the first global route, since the placement estimate
overstates the TopMetal2 wire to the outer partitions by about 0.2 ns.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - Stock tree
     - Trunk, routed
   * - Top register arrival, min to max
     - 1.85 to 1.98 ns
     - 2.33 to 2.47 ns
   * - Top register spread
     - 0.127 ns
     - 0.135 ns
   * - ``u_chan0`` pin + insertion, from the top's mean
     - -0.102 ns (no insertion)
     - +0.049 ns
   * - ``u_chan1``
     - -0.043 ns
     - +0.016 ns
   * - ``u_chan2``
     - -0.054 ns
     - +0.028 ns
   * - ``u_chan3``
     - -0.072 ns
     - +0.059 ns
   * - ``clk_fabric`` spread
     - 0.003 ns
     - 0.008 ns

The trunk column is the extracted route with the routed partition's views.
At the fast corner the partitions land 9 to 36 ps after the top's mean.
Sign-off's clock check passed, with a register skew of 0.134 ns, a port
skew of 0.047 ns and a clock slew of 54 ps at the typical corner.

Hold
----

The repair after the tree added 1,101 hold buffers at a 0.2 ns margin, and
the repair on the global route 206 more. Most of the first stand on the
handshake paths from ``clk_fabric`` to ``clk_core``, which now run 1.2 ns
behind the fabric tree. Only the synchronizers' first stages carry a hold
exception, so these paths are padded although the handshake holds their
data. We left the constraints as they are. Sign-off read +0.494 ns of setup
and +0.123 ns of hold after the route.
