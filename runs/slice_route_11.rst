=======================
Slice routes 11 and 12
=======================

Route 11 differs from
route 10 in two ways, both for the top level (see top run 5).

* The M6 supply pins are cut into eight pieces of about 24 um
  (``flow/wdec_slice/grid.tcl``), because the top's drop analysis draws the
  slice's current at the middle of each pin shape. The cuts stand halfway
  between two M5 pairs, so every M5 to M6 via stays, and the M5 straps join
  the pieces.
* Each boundary group has its own slice side (specification, Budgets, Slice
  boundary): 200 ps for registered inputs and register outputs, 290 ps for
  the two clock-gate enables ``code_valid`` and ``book_valid``, 260 ps for
  ``row_data`` and 310 ps for the drain read pins. Route 10 gave every group
  215 ps and the drain pins 335 ps.

The first layout with the new split missed setup by 10.2 ps at
``u_code_input_gate.u_icg/ENA`` from ``code_valid`` and by 2.1 ps at the book
input gate. These gates take their clock 89 and 109 ps before the registers'
mean and have 81 and 35 ps of setup, which the 200 ps of a registered input do
not cover. The two enables then got their own group.

.. list-table:: Route 10 and route 11, SS with 5% OCV (router's extraction)
   :header-rows: 1

   * - Run
     - Place WNS ps
     - Clock WNS ps
     - Global route WNS ps
     - Route WNS ps
     - Hold ps
     - Router markers
   * - route 10
     - -3.7
     - +3.7
     - -8.6
     - +11.0
     - +7.4
     - 0
   * - route 11, enables at 200 ps
     -
     - -10.1
     - -17.1
     - -10.2
     - +5.8
     - 0
   * - route 11
     - +10.6
     - 0.0
     - -10.3
     - +20.4
     - +2.3
     - 0

The clock tree of route 11 has an insertion of 203.2 to 246.5 ps at SS
(43.3 ps spread) before routing. The global route overflows by 111 tracks at
its first pass and 77 at its last, and detailed routing clears it (see the
record of the slice's global route overflow). The hold slack after routing
(+2.3 ps at the router's extraction) is thinner than route 10's.

Route 12 is the current slice (build/wdec_slice/route). The whole sign-off run
on route 11, stopped once this was known, failed hold at FF by 0.2 ps on one
path (its folder, build/signoff/slice_run12, now holds a later run on route
12, which failed only the sign-off configuration's old port budgets):

.. code-block:: text

   fail hold/func/FF: -0.000213 ns (at least 0), drain_read to u_tile_buffer.g_ram[0].u_ram.u_macro/ce_in

The drain read pins reach the tile SRAMs without a register, and their
constraints give them an earliest arrival at the mean clock. The router read
the path at +2.3 ps. A hold margin of 8 ps in the route stage did not reach
it (route +9.4 ps setup, +1.5 ps hold), so the clock stage now repairs hold on
the three drain pins against an arrival 10 ps earlier than the constraints
give. Route 12 reads +9.0 ps of setup and +3.8 ps of hold after routing, the
worst hold now on ``book_data[106]``.

