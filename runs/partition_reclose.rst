Partition re-closed with revised budgets and pin buffers
========================================================

The top's first whole sign-off run failed its electrical check on the outer
partitions' witness phasor outputs:

::

    fail capacitance/func/slow_1p08V_125C: 10 pins over;
         worst u_chan0/wph_i[...] 365 fF (at most 300)

Cause
-----

The partition's port buffers were placed by global placement with the rest
of the logic. An output buffer then sat beside its register, up to 700 um
inside the partition, and was an ``sg13g2_buf_1``. The partition's own wire
to the pin (179 fF on ``wph_i[3]``) and the top's wire to its first repeater
both hung on it, against the 300 fF that the cell allows. The partition's
sign-off cannot see this, since it loads each output with 15 fF at the pin.

Fix
---

- After global placement each port buffer is moved next to its pin, and
  each output buffer becomes an ``sg13g2_buf_4`` (1.2 pF) that later repairs
  may not size down. The repair that follows buffers the partition's wire
  up to it.
- The revised budgets of the budget table were applied in the same run, in
  both constraint sets and in the sign-off configuration. The configuration
  names each group of ports ahead of the entry for every port, since the
  first entry that matches a port binds.
- The top now cuts hold between ``clk_fabric`` and ``clk_core`` in both
  modes. The hold repair after its tree still inserted 946 buffers, nearly
  all on scan data inputs, since the flow repairs the shift paths with the
  scan controls free.

The partition ran from synthesis to its views in about 40 seconds and the
top from synthesis to the merged flat GDS in under five minutes, both on
four threads. The partition's first run with the new configuration failed
its sdc check on the order of the port entries (``dac_*`` minimum 0 against
the general -0.1) and was run again after the entries were reordered.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Partition view, ``wph_i[3]`` pin capacitance and limit
     - 179 fF, 300 fF
     - 2.3 fF, 1.2 pF
   * - Top electrical, slow corner
     - 10 pins over, worst 365 fF
     - 19 of 19 items passed
   * - Partition sign-off setup, func, slow
     - +1.001 ns
     - +0.642 ns
   * - Partition sign-off hold, func, fast
     - +0.057 ns
     - +0.069 ns
   * - Partition cell area
     - 254,395 um2
     - 259,191 um2
   * - Partition power, workload
     - 14.8 mW
     - 15.0 mW
   * - Top sign-off setup and hold (slack and electrical run)
     - +0.494 ns, +0.123 ns
     - +0.505 ns, +0.107 ns

The partition's whole sign-off passed (SIGNOFF PASS, 28 checks) and was
recorded. The flow's own final report, which times both modes at once with
the scan controls free at the functional period, shows -0.025 ns on the
path from ``test_mode`` to an SRAM's ``A_MEN``. Sign-off holds
``test_mode`` by case analysis in functional mode and times it at 40 ns in
shift mode, so that path does not exist there.
