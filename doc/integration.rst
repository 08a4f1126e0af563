Integration notes
=================

These notes are for the chip that places ``tfb_core`` between the ADC
receiver bank and the kicker DAC drivers. Ports, registers and behaviour are
in the interface specification. Sizes and pin positions are the ones the
flow writes into the top's LEF, and the figures quoted here come from the
runs named in the run table.

Outline and pins
----------------

- The core is a strip of 5351 x 1217 um (die of the top level), with the
  register port, both clocks, both resets and the test pins on its west
  edge.
- Channel k's ``adc<k>_*`` pins lie on the north edge directly over that
  channel's partition, and its ``dac<k>_*`` pins on the south edge directly
  under it, in channel order from west to east. The receiver bank and the
  DAC drivers should be placed to match, since the ADC and DAC budgets
  assume short wires there.
- Power enters on the TopMetal2 ring around the core. Every ring segment is
  a supply pin and a feed point of the drop analysis. The chip's grid should
  join the ring along its whole length.

Clocks and resets
-----------------

- ``clk_core`` (120 MHz) and ``clk_fabric`` (50 MHz) are asynchronous to each
  other. In scan shift both run at 25 MHz.
- The ADC receivers and the DAC drivers run on the 40 MHz bunch clock,
  ``clk_core`` divided by three. The core does not take that clock. Each
  channel takes the bunch phase on ``adc<k>_phase`` instead, and gives the
  DAC phase on ``dac<k>_phase``. The receiver bank must present each sample
  with its phase strobe in one ``clk_core`` cycle, and the DAC driver must
  take the kick while it is held (three cycles from ``dac<k>_phase``).
- ``rst_core_n`` may be asserted asynchronously and must last at least four
  ``clk_core`` cycles with the clock running. The core synchronizes its
  release.
- ``rst_fabric_n`` is the AHB bus reset. It must be released in step with
  ``clk_fabric`` and last at least 32 ``clk_fabric`` cycles. The slave takes
  a transfer in the first cycle after release.
- After a core reset the core is not ready for about 520 ``clk_core``
  cycles while it clears its memories. ``STATUS`` bit 0 (address 0x0004)
  shows it, and core-domain transfers end with ERROR until then.

Timing budgets at the core's edge
---------------------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max)
     - Output delay (max)
   * - ``adc<k>_*``
     - ``clk_core``
     - 3.3 ns
     - 
   * - ``dac<k>_*``
     - ``clk_core``
     - 
     - 3.75 ns
   * - ``ahb_*``, ``rst_fabric_n``
     - ``clk_fabric``
     - 11 ns
     - 11 ns

Ports are timed with a ``sg13g2_buf_2`` driver and a 15 fF load, and the
delays count from the mean clock arrival at the core's port registers.

Test
----

- ``scan_in[19:0]`` and ``scan_out[19:0]`` carry 20 chains: bits 3:0 the
  top's own (chain 3 on ``clk_fabric``), bits 4k+7:4k+4 those of channel k.
- ``test_mode`` bypasses the core's reset synchronizers and disables every
  SRAM, and ``scan_en`` selects shift. Both must be 0 in functional mode.
- The SRAMs' BIST ports are tied inactive inside the core, so memory test is
  by functional access through the register port.

Delivered views
---------------

``make signoff`` builds these views of both levels under ``build/``, and
``make top-views`` those of the core alone:

.. list-table::
   :header-rows: 1

   * - View
     - ``tfb_core``
     - ``tfb_channel``
   * - GDS
     - ``tfb_core/final/tfb_core.gds``, and ``tfb_core_flat.gds`` with the
       partitions merged in
     - ``tfb_channel/final/tfb_channel.gds``
   * - LEF
     - ``tfb_core/views/tfb_core.lef``
     - ``tfb_channel/views/tfb_channel.lef``
   * - Liberty (slow, typ, fast)
     - ``tfb_core/views/tfb_core_CORNER.lib``
     - ``tfb_channel/views/tfb_channel_CORNER.lib``
   * - Netlist
     - ``tfb_core/final/tfb_core.v``
     - ``tfb_channel/final/tfb_channel.v``
   * - SPEF (nominal extraction)
     - ``tfb_core/views/tfb_core.spef``
     - ``tfb_channel/final/tfb_channel.spef``
   * - SDC
     - ``constraints/tfb_core.sdc`` (functional), ``tfb_core_shift.sdc``
     - ``constraints/tfb_channel.sdc``, ``tfb_channel_shift.sdc``

Each Liberty view is written with one corner loaded, from the functional
constraints without the ports' driving cell, and it times the partitions by
their own views. The writer leaves out exceptions with ``-to`` or
``-through``. In these constraints those are the bounds between the two
clocks inside the core, which no port arc passes through. No metal fill is
drawn at either level, so the chip's fill must cover the core.
