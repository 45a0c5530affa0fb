=========================
Two-lane first synthesis
=========================

The first synthesis of the two-lane derivative ran on the RTL of commit
d232ef8, in which the package takes ``LANES`` from ``WDEC_LANES`` and the
gather window is 16 groups at both lane counts. Both levels were synthesized
by ``make wdec_slice_two_lane.synth wdec_two_lane.synth`` with the release's
script, the slow corner and the release's constraints. The one-lane netlists
of both levels, synthesized again after the same change, are byte-identical
to those of release 1.1 (slice cb10a6e1..., top 97feb73c...).

.. list-table:: Cells and area at the first synthesis (macros included)
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area um2
     - One lane, cells
     - One lane, area um2
   * - ``wdec_slice_two_lane``
     - 85,319
     - 27,857
     - 28,420.2
     - 49,531
     - 22,457.2
   * - ``wdec_two_lane`` (slices as boxes)
     - 26,659
     -
     - 4,861.3
     - 26,528
     - 4,861.5

The workload run then gave 45.84 weights per cycle against 48 (two-lane
throughput record). The RTL of commit d6990aa, with 20 gather slots and the
tile buffer claim in the gather at two lanes, was synthesized the same way.

.. list-table:: The two-lane slice with 20 gather slots
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area um2
   * - ``wdec_slice_two_lane``, 20 slots
     - 91,711
     - 32,244
     - 30,041.9
   * - ``wdec_two_lane``
     - 26,659
     -
     - 4,861.3

The top's netlist is the same as at the first synthesis, and the one-lane
netlists of both levels are again byte-identical to release 1.1's. The
outline of both levels is sized from the 20-slot count. The slice is 83% of
the roughly 110,000 synthesized cells that one level of sign-off holds on
this machine. The first synthesis of the two-lane slice
with a 24-group window gave 92,428 cells (slice synthesis record), so the
16-group window saves about 7,100 cells.

.. list-table:: Slice cells by unit
   :header-rows: 1

   * - Unit
     - One lane
     - Two lanes
   * - gather buffer
     - 15,245
     - 29,914
   * - return crossbar
     - 3,326
     - 6,620
   * - bank scheduler, own logic
     - 3,891
     - 6,845
   * - bank queues, eight
     - about 8,850
     - about 10,790
   * - wavefront allocator
     - 229
     - 504
   * - adder trees and scale multipliers
     - 11,433
     - 23,156
   * - code FIFO and book FIFO
     - 4,121
     - 4,150
   * - tile buffer
     - 1,108
     - 851

At the first synthesis the synthesis estimate with wires, clock tree and
port buffers missed the 709 ps clock by 64 ps on the slice, led by the scale
multipliers' output registers and the path from the tile-full flag to its
port. Placement brings the slice within 8 ps (two-lane placement record).
The estimate is not a sign-off figure.

What was not run: no gate-level simulation or equivalence check of these
netlists; the layout flow reads them as they are.
