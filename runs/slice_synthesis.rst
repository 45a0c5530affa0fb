==============================
Slice synthesis and lane count
==============================

The first synthesis of the full slice RTL (build/wdec_slice/synth, two lanes,
24-group gather window) ran at the SS corner with RVT, LVT and SLVT cells,
every register kept by name, the instantiated clock gates kept and the units
kept as modules so that their cells could be counted. It gave 92,428 cells,
37% over the plan's 67,500. Four such slices come to about 370,000 cells
before the top, against the planned 290,000 and against about 110,000 cells
that one level of sign-off can hold. The gather buffer alone was 38,500
cells.

The lane count was therefore set to one, and the gather window follows it
(16 groups for one lane). The second synthesis of the same flow on the
one-lane RTL gave 49,650 cells, so four slices come to about 199,000 before
the top, which is nearest the plan. The one-lane block peaks at 32 weights
per cycle and must sustain 24.

.. list-table:: Cells per unit (slice synthesis 1 and 2)
   :header-rows: 1

   * - Unit
     - Two lanes, cells
     - Two lanes, um2
     - One lane, cells
     - One lane, um2
   * - ``wdec_gather``
     - 38,500
     - 9,217
     - 15,282
     - 3,411
   * - ``wdec_adder_tree``
     - 18,067 (2)
     - 2,216
     - 8,843 (1)
     - 1,075
   * - ``wdec_bank_queue`` (8)
     - 11,400
     - 1,699
     - 8,855
     - 1,291
   * - ``wdec_return_xbar``
     - 6,677
     - 968
     - 3,324
     - 485
   * - ``wdec_scale_mul``
     - 5,210 (2)
     - 702
     - 2,645 (1)
     - 353
   * - rest of ``wdec_bank_sched``, with 8 bank SRAMs
     - 4,465
     - 11,510
     - 3,918
     - 11,468
   * - code FIFO, book FIFO, index FIFOs
     - 2,320, 1,924, 1,301 (8)
     - 515, 432, 236
     - 2,198, 1,911, 536 (4)
     - 497, 434, 106
   * - ``wdec_wavefront_alloc``
     - 857
     - 103
     - 548, with the unpacker and glue
     - 69, with the unpacker and glue
   * - ``wdec_tile_buffer``, with 2 tile SRAMs
     - 841
     - 3,160
     - 1,113
     - 3,206
   * - unpacker and row glue
     - 389
     - 47
     - (above)
     - (above)
   * - Slice
     - 92,428 (35,332 flip-flops)
     - 30,884
     - 49,650 (16,611 flip-flops)
     - 22,471

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Synthesis 1 (two lanes)
     - Synthesis 2 (one lane)
   * - Cells
     - 92,428
     - 49,650
   * - SLVT share (limit 32%)
     - 14.4%
     - 12.7%
   * - Timing estimate of synthesis
     - -172 ps
     - -31 ps

Synthesis's own timing estimate misses 709 ps in both runs, so it relaxed the
clock. Placement repairs those cones, and the slice placed and routed at
709 ps. The sign-off limits still carry the two-lane rate of 48 weights per
cycle, which one lane cannot reach, and that miss is listed as pending. The
two-lane netlist is no longer built.
