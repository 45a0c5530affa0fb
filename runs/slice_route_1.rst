===================
Slice route 1 and 2
===================

Route 1 (build/wdec_slice/route, one-lane slice from the clock stage) routed
but stopped at the filler step with an error, for two reasons. The router
left 3 markers on M4 at (142.55, 150.2) um, where the lowest pin of the
north tile SRAM lies 0.17 um from its edge, against the blockage of the south
tile SRAM that abutted it. The router found no legal way into that pin. The
filler step also had no filler for the SLVT rows.

The floorplan now leaves 2.16 um between the two tile SRAMs, and the route
stage places plain fillers of all three threshold voltages. Route 2 ran
through to the end with no router marker.

.. list-table:: Before and after
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS ps
     - TNS ps
     - Hold ps
     - Overflow
     - Router markers
     - Area um2
   * - route 1
     - fill (error)
     - +4.9 (repair's extraction)
     - 0
     - +6.4
     - 0
     - 3
     - 24,870 (global route)
   * - route 2
     - route
     - -8.5
     - -16.8
     - +8.4
     - 0
     - 0
     - 24,838

Route 2 left two new problems, which the next runs took up. ``book_valid``
and ``code_valid`` missed at the enables of the input clock gates
(``u_book_input_gate`` and ``u_code_input_gate``), and the clock spread at SS
was 62.8 ps, over the 60 ps target, because the clock pin of bank 3's SRAM
arrived at 173 ps against 192 ps for the first register. Decap fillers were
left out, because they carry M1 shapes.
