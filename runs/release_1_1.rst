====================
Release 1.1 runs
====================

Release 1.1 lays both levels out again: slice route 13 with the split bank
arrangement (slice bank arrangement record) and decap cells (decap record),
and top run 7 on its views. This record covers the two thinnest sign-off
margins of release 1.0, the first builds that thinned them and what was
changed, the sign-off runs, and the DRC draws on the release layouts.

Margins against release 1.0
---------------------------

.. list-table:: Sign-off slack, from report.json of each run
   :header-rows: 1

   * - Margin
     - Release 1.0
     - Release 1.1
   * - Top setup at SS
     - +2.2 ps, port ``code_data[8]`` (top run 6, wdec_run6)
     - +9.4 ps, port ``code_data[164]`` (top run 7, wdec_run7)
   * - Top hold at FF
     - +9.1 ps
     - +10.1 ps, ``u_drain.drain_read[2]`` to ``u_code_in.scale_store[446]``
   * - Slice setup at SS
     - +12.2 ps, port ``book_data[94]`` (slice route 12, slice_run13)
     - +14.9 ps, port ``book_data[63]`` (slice route 13, slice_run15)
   * - Slice hold at FF
     - +4.9 ps, port ``code_index[57]``
     - +5.0 ps, port ``book_data[57]``

Neither margin is thinner than in release 1.0. The first builds of both
levels were, and the causes were fixed in the flow before the release runs.

First build of slice route 13
-----------------------------

The first build, with the arrangement's trial sizes, passed a whole sign-off
run (slice_run14, 28 passed), but its hold at FF was +3.7 ps:

::

   hold/func/FF 0.003722 ns (at least 0), u_row_math.g_lane[0].u_scale.g_element[5].u_mul.product[7]$_DFF_P_/QN
     to u_tile_buffer.g_ram[1].u_ram.u_macro/wd_in[215]
     0.1332 ^ ...product[7]$_DFF_P_/CLK          (launch clock)
     0.1524 ^ clock_delay11542/Y (BUFx4_ASAP7_75t_SL)
     0.1558 ^ u_tile_buffer.g_ram[1].u_ram.u_macro/clk   (capture clock)
     0.0500   library hold time

The route stage gives an SRAM clock pin a delay buffer where the tree reaches
it more than 10 ps before the first register. The south tile SRAM led by
11.6 ps, and the buffer (27 ps at FF) turned the lead into a lag of 22 ps
behind the multiplier registers that write it. The router's extraction read
+6.5 ps on this path and sign-off's +3.7 ps.

A first fix gave every SRAM clock pin 5 ps more hold uncertainty in the route
stage's repairs. The repair then traded setup on the drain read pins, which
reach the same SRAM's address: the router read +1.4 ps of setup and +2.2 ps
of hold after routing, so that change was dropped. The fix that stands is in
the cause: a pin gets the delay buffer only where it leads by more than
16.5 ps, so that the buffer leaves it nearer the registers than it was. Route
13 then inserts no delay buffer, reads +12.9 ps and +5.7 ps with the router's
extraction, and +14.9 ps and +5.0 ps at sign-off.

First build of top run 7
------------------------

On the views of slice route 13, the top's ECO ended at +0.3 ps of setup and
+3.5 ps of hold at FF with the router's extraction (top run 6: +6.3 and
+9.7 ps; on the views of the slice's first build: +2.7 and +10.4 ps). Its
placement already read -53.8 ps, on the row data out of the slices against
the layout-only budget. The path below is from the top on the first slice
build, whose views have the same spread:

::

   u_slice_sw/clk -> u_slice_sw/row_data[21]   419.1 ps   (slice view, clock to output)
   -> u_out.row_data[21]$_DFF_P_/D             522.0 ps   max_delay 538.9 ps

The layout limit of a group out of a slice was its budget (260 ps) plus the
group's smallest clock to output in the slice's slow view (278.9 ps). The row
data pins of the new slice spread over 89 ps (278.0 to 366.7 ps in route
13's slow view, ``row_data[21]`` the slowest), so the
slowest pins were held to 172 ps on the top side instead of 260 ps, and the
top's repair spent its margin on them. Each pin's limit now takes that pin's
own setup or clock to output (flow/wdec/budgets.tcl). The same build of the
top then placed at +35.9 ps and ended its ECO at +5.2 ps of setup and +10.2 ps
of hold at FF, and sign-off reads +9.4 ps and +10.1 ps. The flat boundary
check, which measures both sides of each group, passes in all four placed
slices at SS and FF (doc/budgets.rst).

The other figures that moved
----------------------------

The slice's static drop rose from 0.34% to 0.72% on VDD and from 0.38% to
0.69% on VSS, against its 0.8%. The worst point is a clock leaf buffer
(``clkbuf_leaf_73_clk``) at the north end of the crossbar channel, at
(41.7, 196.8) um. By the grid script's pitch, the M5 strap pairs at the two
edges of the crossbar channel (x 40.0 and 77.0 um) fall in the banks' halos,
where no row lies, so the channel's west rows are fed from the pair at
45.3 um. This was read from the grid's geometry and not tried, and the drop is
an estimate, like every figure that rests on the SRAMs' typical-only power.

The SLVT share rose from 14.15% to 16.44% against 32%.

DRC draws
---------

The kit's deck runs on a fifth of a die's windows in each draw, and each
rebuild voids the draws made on a layout. The further draws therefore ran on
the release layouts only, in the clean checkout of commit ``6f5d027`` after
its ``make signoff`` (exit 0), each with its own folder:
``signoff run signoff/LEVEL.toml --only drc --seed N --out build/signoff/NAME_drc_seedN``,
two at a time. ``scripts/drc_windows.py`` counted the distinct windows that
the default draw of ``make signoff`` and the further draws ran on, from their
window clips (runs/signoff/drc_windows_1_1_slice.txt and
runs/signoff/drc_windows_1_1_top.txt).

.. list-table:: DRC draws on the release layouts
   :header-rows: 1

   * - Level and draw
     - Verdict
     - Windows
     - Distinct windows so far
   * - slice, default draw (``make signoff``)
     - pass
     - 80
     - 80 of 400
   * - slice, ``--seed 2``
     - pass, 634 s
     - 80
     - 130
   * - slice, ``--seed 3``
     - pass, 618 s
     - 80
     - 160
   * - slice, ``--seed 4``
     - pass, 819 s
     - 80
     - 182
   * - slice, ``--seed 5``
     - pass, 820 s
     - 80
     - 197 of 400 (49%)
   * - top, default draw (``make signoff``)
     - pass
     - 423
     - 419 of 2,112
   * - top, ``--seed 2``
     - pass, 2,152 s
     - 423
     - 616
   * - top, ``--seed 3``
     - pass, 2,144 s
     - 423
     - 783
   * - top, ``--seed 4``
     - pass, 1,994 s
     - 423
     - 890
   * - top, ``--seed 5``
     - pass, 1,977 s
     - 423
     - 1,003 of 2,112 (47%)

Every draw that passed found no judged marker. The markers that the deck
finds in the rules that stock blocks break too (about 43,000 in a slice draw
and 158,000 to 170,000 in a top draw) are not judged, as in every sign-off
run; no draw found a marker of M7.W.2 or V6.S, the rules that the top grid's
stacks once broke. The draws leave 203 of the slice's 400 windows and 1,109
of the top's 2,112 unchecked by the deck. More draws can follow as cores
allow; each top draw took about 33 to 36 minutes beside another one.

Further draws on the release slice
----------------------------------

Later, in the working tree on the same slice layout (GDS ``279318dc…``), the
draws ``--seed 2`` to ``--seed 8``, ``10`` and ``11`` ran at 4 cores each,
one or two at a time (650 to 739 s each), all passing with no judged marker.
Draw 9 was stopped by mistake after about 4 minutes and has no verdict. The
draws 2 to 5 ran on the same windows as in the clean checkout (130, 160, 182
and 197 distinct windows so far, as before), so a draw's windows follow from
its seed and the layout.

.. list-table:: Distinct release slice windows after each draw (runs/signoff/drc_windows_1_1_slice.txt)
   :header-rows: 1

   * - Draws
     - default to 5
     - 6
     - 7
     - 8
     - 10
     - 11
   * - Distinct windows of 400
     - 197
     - 203
     - 215
     - 224
     - 228
     - 230 (58%)

Each draw adds fewer new windows: 6, 12, 9, 4 and 2 for the last five. The
draws go to windows that hold standard cells. Counted from the routed
layout's placement, the 230 windows that the deck has run on hold a median
of 203 logic cells each, and the 170 that no draw reached a median of none,
151 of them fewer than 20: bank and tile SRAM interiors with their halos,
and the core's edge. Further draws will not bring the count near 90% of the
die, and the windows they leave out are those over the black-box SRAMs,
whose own layout the deck does not see (M5 and M6 wires and the supply
straps over them are the only drawn shapes there). No further draw ran on
the release top in this work.

What was not run
----------------

The first builds were not signed off whole at the top. The slice's first
build was signed off whole (slice_run14); its figures above come from that
run.
