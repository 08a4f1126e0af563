Run table
=========

Slack figures are at the slow corner (1.08 V, 125 C) with 5% derates and
3% setup uncertainty, in ns. Before the clock tree they use ideal clocks.
Area is the standard-cell area without fill, in um2. A dash means the
figure was not measured at that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - first synthesis
     - 85066a2
     - tfb_channel
     - synthesis (14,623 cells, 1,616 registers)
     - -
     - -
     - -
     - -
     - -
     - 203,386
   * - first synthesis
     - 85066a2
     - tfb_core
     - synthesis, channel as a black box (9,870 cells, 1,856 registers)
     - -
     - -
     - -
     - -
     - -
     - -
   * - trial placement
     - 7e11037
     - tfb_channel
     - global placement with scan and repair
     - +0.728
     - 0
     - -
     - -
     - -
     - 241,183
   * - trial placement
     - 7e11037
     - tfb_core
     - global placement with scan and repair, global route estimate
     - +0.518
     - 0
     - -0.38 (ideal clocks)
     - 16 gcells
     - -
     - 211,613
