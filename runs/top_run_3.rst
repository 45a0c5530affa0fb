=======================================
Top run 3: routed slice views and ECO
=======================================

Top run 3 (build/wdec) is the first top that rests on the routed slice. The
top now has a synthesis of its own, with ``wdec_slice`` kept as a black box
(26,528 cells, 4,862 um2), and reads the slice's LEF and its Liberty at SS,
TT and FF, each written in a session with one corner from the route of slice
route 10. The slice outline of 196.3 x 197.6 um gives a die of 470.7 x
433.1 um (1.087 wide to 1 high), 78.0 um of spine and 11.88 um channels.

The first placement on these views missed by 110.7 ps, from ``weight_ready``
to the 1,024 load enables of the output register. Two faults in the top's
flow caused it. The hold cells were free from the first stage, so the port
buffers were ``HB1xp67`` delay cells (86 ps into 11 fF), and placement ran no
setup repair. The hold cells are now freed only for hold repair, as in the
slice, and placement repairs setup. Placement then met with +26.6 ps, and
with +35.9 ps on the final views.

.. list-table:: Stages of top run 3, SS with 5% OCV
   :header-rows: 1

   * - Stage
     - WNS ps
     - TNS ps
     - Hold ps
     - Cell and macro area um2
   * - place
     - +35.9
     - 0
     - +2.0
     - 161,606
   * - clock
     - +0.4
     - 0
     - +10.0
     - 161,886
   * - global route, repaired
     - +5.8
     - 0
     - +8.5
     - 162,020
   * - route
     - -7.7
     - -12.8
     - +6.6
     - 162,020
   * - ECO
     - +8.4
     - 0
     - +6.7
     - 162,020

The routed misses were all port paths into the ``code`` and ``book`` input
registers. Each carried an ``HB1xp67`` port buffer and an ``HB3xp67`` hold
cell, about 200 ps at SS, which the hold repair of earlier stages had put
there. At FF the same paths had 25 to 36 ps of hold slack to spare. The ECO
stage (flow/wdec/eco.tcl) reads the route's extraction, shrinks the hold
cells on paths below 5 ps of setup slack one size at a time while their
endpoint keeps 5 ps of hold, repairs setup, and repairs hold only where it
fails. Registers and clock gates keep their size, so that no clock net is
rerouted. Ten cells were shrunk and 20 nets rerouted. Two earlier versions
of the ECO made things worse (-25.4 ps and -13.6 ps): their hold repair
swapped a ``BUFx2`` port buffer for an ``HB1xp67`` on a path with 12.9 ps of
hold slack at FF.

.. list-table:: ECO by corner (router's extraction)
   :header-rows: 1

   * - Corner
     - Setup WNS ps
     - Hold WNS ps
   * - SS
     - +8.4
     - +20.7
   * - TT
     - +99.6
     - +16.1
   * - FF
     - +145.8
     - +6.7

The ECO's gate report has no unconstrained endpoint, no illegal macro, no
open supply pin, no unrouted net and no router marker.

Clock tree
==========

The trunk runs from the southwest pin in LVT buffers at 120 um spacing, and
the tree builder balanced the top's registers against the slices' clock
tree path from their Liberty. The slice clock pins sit at 277 to 280 ps.

Flat timing
===========

The project's flat checks (``make signoff-clock signoff-boundary``) read the
top's netlist and extraction and the slice's netlist with its extraction once
for each of the four instances. 33 of about 260,000 drivers had no
parasitics.

.. list-table:: Flat clock, top run 3 with slice route 10
   :header-rows: 1

   * - Mode and corner
     - Latest register ps
     - Skew in a slice ps
     - Skew across the block ps
     - Top registers ps
   * - func SS
     - 513.4
     - 48.4
     - 51.1
     - 448.1 to 467.0
   * - func FF
     - 343.4
     - 33.3
     - 36.0
     - 285.3 to 304.3

The latest register is read late, with the 5% OCV of the constraints. Skew
and the top registers' arrivals are read midway between early and late.
Shift gives the same figures. The limits are 650 ps, 60 ps and 120 ps.

The boundary check fails 8 groups in func SS, all with positive slack
(112.7 ps or more). On the top side, ``row_data`` of ``u_slice_sw`` takes up
to 392.7 ps against 320 ps (22 pins), since its rows travel about 230 um to
the output register at the north edge. ``code_index`` of both north slices
takes 357 to 374 ps (21 and 9 pins) from the code distribution register, one
``book_data`` pin of ``u_slice_nw`` 350.6 ps, and ``drain_buffer`` of
``u_slice_nw`` 208.4 ps against 200 ps. On the slice side, ``row_data`` of
three slices takes 215.8 to 220.7 ps against 215 ps (1 to 2 pins each). FF
meets every budget. Hold through a slice pin is +28 ps or more.
``row_valid`` has no path, because the spine reads it only in an assertion;
the check lists it as waived with that reason.

The top flow sees the slice through its Liberty, whose pin timing is the
slice's own, so it optimizes the total path and not the split. Holding the
top side to its budget needs budget constraints in the top flow, which were
not written in this run.

Equivalence of the top
======================

The top's netlist after the ECO was not proved equal to its RTL. With the
reset held for 8 cycles the search ran out of its 1,500 s budget (exit 2).
The checker names 30 registers of the reference with no partner in the
netlist, among them bits of ``u_drain.complete_pointer``, so the proof needs
a sequential relation that it did not find. The slice's netlist is proved
equal (exit 0).
