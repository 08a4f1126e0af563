Trial placement of both levels
==============================

Commit 7e11037. Both levels were synthesized, floorplanned, scan-swapped,
placed globally and stitched, at the specification's 8.333 ns from the first
run.

Partition outline
-----------------

The first synthesis gave 14,623 cells at ``FIR_TAPS`` = 5 against the
planned 16,500, with 203,386 um2 of standard cells. At the plan's 1.18 mm
width the placed utilization would have been near 40%. We narrowed the
outline to 1046.4 x 1050.84 um, which gives 50.1% after placement and repair
and leaves room for the clock tree and the SRAM hold cells on the way to the
52% target. ``FIR_TAPS`` stays at 5, the count nearest the plan.

Partition timing
----------------

Without a repair step after global placement, a chain of buffers on the
select of the indirect-read word (``u_regs.memory_data``) read -4.1 ns.
Running the design repair before the placement is saved removed it. The
worst placed paths are then the one-stage multipliers:

::

    endpoint                        slack (ns)
    u_oscillator.excitation         +0.73   15x16 amplitude times sine
    u_fir.e3_product                +0.84   16x14 tap products
    u_demod.e6_mix_q                +0.86   16x16 mix
    u_phasor / u_history words      +0.86   SRAM read data at 6.77 ns

Top congestion
--------------

The first top placement let the repair step buffer the 364 point-to-point
wires between the top and the partitions. Its repeaters were pushed into the
corridors and the detours gave 1,247 overflowing gcells. Keeping those wires
whole (a buffer beside the driver takes any other loads) brought it to 16
gcells, mostly where the channels open into the north corridor.

.. list-table::
   :header-rows: 1

   * - Over ``u_chan1``
     - Nets
     - Capacity
     - Use
   * - North corridor (13 rows)
     - 111
     - about 167
     - 66%
   * - South corridor (9 rows)
     - 29
     - about 115
     - 25%
   * - TopMetal2 over the partition
     - 84
     - about 200
     - 42%

Left open at this stage: 77 estimated electrical misses at the top, mostly
the outer partitions' ``wph_*`` outputs driving 2.1 mm (0.30 to 0.40 pF
against the view's 0.30 pF), and hold with ideal clocks.
