=============
Slice route 5
=============

Route 2 had a clock spread of 62.8 ps at SS, over the 60 ps target. The
clock pin of bank 3's SRAM arrived 19.4 ps before the first register at the
clock stage and 19 ps before it after routing (173 against 192 ps).
The route stage now puts one SLVT BUFx4 ahead of every SRAM clock pin that
arrives more than 10 ps before the first register, which at this netlist is
only bank 3. Route 5, which also carries the fixes of routes 3 and 4,
brought the spread to 43.0 ps. The spread of routes 3 and 4 was not recorded.

.. list-table:: Before and after
   :header-rows: 1

   * - Run
     - Spread SS ps
     - WNS ps
     - TNS ps
     - Hold ps
     - Router markers
   * - route 2
     - 62.8
     - -8.5
     - -16.8
     - +8.4
     - 0
   * - route 5
     - 43.0
     - +6.8
     - 0
     - +8.7
     - 0

Sign-off on the layout of route 5 passed all seven groups that it ran, with
routing clean, but its thinnest setup path sat at +0.2 ps where the flow read
+9.9 ps.

::

   worst setup: book_data[82] -> book_input_word[82]   +0.2 ps (flow +9.9 ps)
   port net: BUFx2 after two hold cells, about 60 um of wire
   sign-off 11.9 fF, 61 ps   flow 10.0 fF, 55 ps   setup 99 against 84 ps

The difference is the extraction of one long port net. Sign-off extracted
more capacitance, so the slew was higher and the setup time of the register
followed the slew. Routes 6 to 8 took this up.
