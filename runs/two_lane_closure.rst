==========================
Two-lane derivative closure
==========================

The first full pass of the derivative (Two-lane first full pass) signed off
at both levels, but its slice route stage read -1.7 ps of setup on the drain
read pins, several margins were within a picosecond or two of their limits,
and the slice's global route overflowed. This record follows each class from
its cause to the layouts that were then signed off again. Every trial below
ran the slice's floorplan, place, clock and route stages on the same
synthesized netlist in a build folder of its own (build/../tl_trials, not
kept), and was judged at the route stage before any sign-off run.

Drain read
==========

The read reached the tile SRAMs without a register. Its slice side had to fit
between the SRAM's 50 ps setup at SS and its 50 ps hold at FF over a path
that is 2.3 times slower at SS, and the SRAM's clock arrives about 30 ps
after the reference register's at FF. The first pass's route stage read
-1.7 ps of setup and +1.4 ps of hold on these pins, so the setup and hold
slacks of the one path summed to less than zero.

Three ways out were weighed.

* Moving the tile SRAMs' clock arrival against the reference moves setup and
  hold slack in opposite directions, by 1.6 to 1.8 times more at SS than at
  FF. With the two slacks summing to -0.3 ps no arrival gives both a
  positive figure, so this was not run.
* Moving the split. The top side of the drain group measured at most
  116.2 ps of its 210 ps in the first pass's flat timing, so the slice could
  have taken up to about 90 ps more. That would have kept an unregistered
  path from the spine into an SRAM whose timing rests on a typical-only view
  with a 10% derate, and its hold would still have needed the SRAM's 50 ps
  at FF.
* A register beside the tile SRAMs at two lanes (adopted). The spine's issue
  register of one lane moves into each slice: at two lanes the spine sends
  the issue itself, and each slice registers the read, the buffer and the row
  before its tile SRAMs (commit 7507f39; the buffer and row load at every edge
  since commit 580b92e). The reads keep their edges, so the
  latency stays 20 cycles and the stop two edges, and the bench's twelve
  runs pass at both lane counts with unchanged figures (latency 20 and 21
  cycles, workload 49.34 and 30.00 weights per cycle). The one-lane netlists
  of both levels were synthesized again and are byte-identical.

The drain pins are now a registered boundary (320 ps top, 200 ps slice). The
top's side runs from the drain's state registers through the issue logic to
the four slices; the top's ECO report read 17.6 ps of slack on it against
320 ps (build/wdec_two_lane/eco/reports/eco_setup.rpt, first slice with the
register).

The stop assertion now takes one sample of ``weight_ready`` low (it needed
two) and checks the drain pins of all four slices, and each slice checks both
tile SRAMs' read enables against its drain read pin at the edge before (two
lanes) or at the same edge (one lane). The spine's part failed on the bad
case tests/cases/wdec_drain_stop_late.sed at both lane counts (35 and 24
firings in the backpressure run), the slice's part on
tests/cases/wdec_slice_drain_read_held.sed (2,123 firings; the simulator
exits with 1), and neither fires in the bench's runs at both lane counts. The
first form of the spine's part used a sequence after the implication, which
the sign-off command's simulator does not build, and was rewritten with
``$past`` (commit 3e08706). A first slice part inside the tile buffer could
not fail, since a full buffer's enable is the read pin by construction, and
was replaced (review row D9).

Registered boundary pins
========================

With the drain registered, the thinnest paths were the slice's registered
input pins: code and codebook words and the drain pins. Their registers
take their clock about 50 ps before the reference register at SS and 15 to
30 ps after it at FF (route stage of the first slice with the drain
register: reference 292.3 ps and capture 240.7 ps at SS, 162.5 ps and
179.3 ps at FF, with the 5% derates on each side). The reference register
sits behind a gather clock gate and three buffer levels, which slow down
more at SS than the port registers' branches. The pins then need up to
50 ps of hold delay at FF, and the hold repair took it from R and L cells
(BUFx2_ASAP7_75t_R, HB2xp67_ASAP7_75t_R), which slow down about 2.2 times
from FF to SS against 1.7 times for the SLVT tree, so every picosecond of
hold took more than a picosecond of setup.

.. list-table:: Slice trials at the route stage (setup and hold at the router's extraction, SS and FF)
   :header-rows: 1

   * - Trial
     - Change
     - Setup ps
     - Hold ps
     - Worst pins
   * - first pass (6d7018c)
     - unregistered drain read
     - -1.7
     - +1.4
     - drain read into the tile SRAM
   * - 1
     - drain register (7507f39)
     - +6.6
     - +1.7
     - ``book_data``
   * - 2
     - 1 with the codebook input registers moved beside their pins
     - -2.8
     - -16.7
     - ``drain_row``, ``code_index``
   * - 3
     - 1 with SLVT flops for the boundary registers
     - -5.5
     - -22.2
     - ``code_index``, ``drain_read``
   * - 4
     - 3 with the banks' pin channels kept free (global route below)
     - -0.8
     - +1.3
     - ``code_index``
   * - 5
     - 4 with buffers and hold cells on SLVT only, no flop swap
     - +13.4
     - +1.8
     - ``drain_read`` into the enable of the buffer register
   * - 6
     - 5 with the drain buffer and row registers loading at every edge
     - -0.4
     - +7.5
     - ``code_index``, ``drain_row``
   * - 7
     - 6 with the code and codebook words at 240 ps in the slice
     - +1.0
     - +7.9
     - ``drain_row[5]``
   * - 8, adopted
     - 7 with the two smaller hold cells only
     - +6.7
     - +7.6
     - ``drain_row[5]`` (setup), inner registers (hold)

Trial 2 shortened the wire from the pin to the register, which the repair
then had to replace with hold cells, so it lost. In trial 3 the repair sized
the swapped flops back to R cells and the swap had no effect; it was dropped.
Trial 5 kept R and L buffers and hold cells out of the slice (they are in
the slice's don't-use list, and only SLVT hold cells are freed for hold
repair), which gave the code and codebook pins 13 to 17 ps of setup. The
drain read pin then fed the enables of seven registers, whose multiplexers
sat in the pin's window, so the buffer and row registers now load at every
edge (they matter only with the read). Between trials 6 and 7 the pins that
set the worst setup moved from run to run by a few picoseconds, so the code
and codebook words got 40 ps more on the slice side: 240 ps of their 520 ps,
against a top side that measured at most 234.2 ps (``code_index``) and
217.1 ps (``book_data``) of its 320 ps in the first pass's flat timing. The
top's layout budgets, the sign-off ports of the slice and the flat boundary
check follow the new split. In trial 7 the repair reached the drain pins'
hold with HB4 cells of 63 ps at SS in one step and overshot, so only HB1 and
HB2 stay free for hold repair.

The top's first ECO around the trial 8 slice ended at -0.6 ps of setup at
``code_data[239]`` and -0.9 ps of hold at ``code_valid`` into the code input
registers, the same kind of window on the top's own input registers, and the
top took the same SLVT buffering.

Global route overflow
=====================

Figures are the router's tracks over the adjusted capacity (M2 0.5, M3 0.3,
M4 to M6 0.15) at its first pass, after the repair, and at the last
incremental pass. No trial overflowed the raw capacity, and every route
stage ended with no marker.

.. list-table:: Slice global route overflow in tracks
   :header-rows: 1

   * - Run
     - First / after repair / last
     - Where after the repair
   * - first pass (6d7018c)
     - 70 / 59 / 76
     - tile SRAM pin edge, crossbar channel mouths, east edge
   * - trial 1, drain register
     - 151 / 137 / 208
     - x 90 to 120 um, y 190 to 230 um, in and over the east pair's pin
       channel at the banks' write data pins
   * - trial 4, pin channels kept free
     - 33 / 41 / 57
     - tile SRAM pin edge (x 160 to 180 um), crossbar channel
   * - trial 6 with a 3 um strip along the tile SRAMs' pin edge kept free
     - 105 / 102 / 115
     - spread
   * - trial 8, adopted
     - 84 / 106 / 143
     - south mouth of the crossbar channel (x 50 to 90 um, y 70 to 80 um)

In trial 1 the gather's cells filled the 6 um pin channels between the banks
of each column pair, and their nets crossed the banks on M6, the only
horizontal layer over a bank (congestion report, 395 of the hotspot's edges
on gather nets). A soft blockage over the four pin channels for the first
global placement (``::slice_pin_channel_soft``) cleared that hotspot in every
later trial. A strip along the tile SRAMs' pin edge (``SLICE_TILE_EDGE_SOFT``,
a trial setting) pushed the cells elsewhere and doubled the overflow. The
remaining overflow moves with placement by up to about 100 tracks between
trials that differ only in buffering, so the cause is the floorplan's narrow
passages (crossbar channel mouths and the tile SRAMs' 512-pin edge), as in
release 1.1. It stays a listed miss: best 41 after repair (trial 4, whose
timing was not adopted), 106 in the adopted layout, against release 1.1's 14.

Flat timing, clock and the row output
=====================================

``make signoff-checks-two-lane`` (3 threads) first ran on the trial 8 slice
and the top's ECO around it (top GDS ``0beba63a…``). Every check passed but
one boundary group: pin ``row_data[112]`` of ``u_slice_sw`` took 274.2 ps of
its 260 ps slice side at SS (first pass: 259.4 ps). The pin leaves the slice
through a BUFx2 output buffer, sized for the 4 fF load of the slice's
constraints, which drove the top's crossing net of 28.7 fF to
``u_out.row_data[112]`` with a 251 ps slew at the register (56 ps in the
buffer, 69 ps on the net). The top's layout held the group by a path delay
from the slice's clock pin, which the path met, although the flat check
counts the crossing net to the slice's side. The two-lane top now buffers
each slice row output beside its pin in its placement (1,024 buffers,
``flow/wdec_two_lane/place.tcl``), so the crossing net is a few microns long
and the rest of the run counts to the top's side.

.. list-table:: Project checks on the final layouts (slice GDS ``b99a6278…``, top GDS ``8fd1129c…``)
   :header-rows: 1

   * - Check
     - First full pass
     - Closure layouts
   * - Flat clock insertion at SS, limit 650 ps
     - 613.7 ps
     - 614.4 ps, 411.7 ps at FF
   * - Slice skew, limit 60 ps
     - 47.4 ps SS, 43.1 ps FF
     - 50.2 ps SS, 43.4 ps FF
   * - Block skew, limit 120 ps
     - 56.1 ps SS, 59.9 ps FF
     - 64.1 ps SS, 56.9 ps FF
   * - Equivalence, slice and top
     - proved
     - proved (exit 0 at both levels)
   * - SLVT share, limit 32%
     - 23.74%
     - 20.36% (95,666 of 469,896 cells)
   * - Scan shift
     - 8 of 8 and 36 of 36 chains
     - 8 of 8 on the slice alone, 36 of 36 on the top with four slices
   * - Boundary groups, four placed slices, SS and FF
     - 72 of 72 within both sides (tightest 0.6 ps)
     - 72 of 72 within both sides (tightest ``u_slice_sw/row_data``, 256.5 ps
       of 260 ps slice side)
   * - Drain read group, top side at SS, budget 320 ps
     - (unregistered, 210 ps budget)
     - at most 246 ps over the four slices
   * - Hold through a slice pin, flat
     - 23.4 ps FF
     - 28.8 ps FF, 30.8 ps SS
   * - GDS cells, slice and top
     - pass
     - pass

``make signoff-checks-two-lane-bad`` failed every bad case as it must on both
tops (equivalence, SLVT, scan, clock, boundary, parasitics and the three GDS
cases; 15 minutes on the final layouts).

The drain register cost the clock nothing measurable: the flat insertion
stays at 614 ps, 36 ps under the limit, and the slice's spread after routing
went from 47.4 to 50.2 ps. The block's skew grew from 56.1 to 64.1 ps at SS,
of its 120 ps, with the row output buffers in the top.

The row output group is 3.5 ps inside its slice side, under the 5 ps that
the closure aimed at, and the top's setup at sign-off came down from +5.7 ps
on the unbuffered top to +1.6 ps, at the code and codebook input registers.
These registers of the top take their clock about 60 ps before the block's
mean arrival, so the input ports need hold delay at FF, and their setup
moves by a few picoseconds with every placement of the top.
Tests
=====

The order-of-service survivors of the two-lane slice (15, 29 and 97 in the
bank scheduler) change only when a waiting lookup is served, and with it a
stream's cycle count. The bench's ``latency`` run now plays six short
conflict streams at two lanes and compares each tile's latency with the
pipeline's 20 cycles plus the queue model's extra cycles
(``model/queue_model.py --streams``); it kills all three (runs/mutants.rst,
two-lane section). Slice mutant 92 (the unpacker's 64-word guard) and top
mutants 99 and 109 are argued equivalent there, as the release's are, and top
mutant 2 is killed by ``make bench-long-stall-two-lane``, which CI now runs
beside the one-lane long stall. In the closure's slice sign-off the slice
caught 30 of 30 and 19 of 20 (survivor 92). The stop assertion is described
under Drain read above.

DRC draws
=========

The whole sign-off runs drew the deck on 110 of the slice's 552 windows and
536 of the top's 2,700. Further slice draws (``--seed 2`` to ``9``, 3 cores
each, 1,313 to 1,512 s) ran on the same slice layout and all passed with no
judged marker; draw 10 was stopped unfinished at the end of this work. The
slice has now been checked on 371 of its 552 windows (67%;
runs/signoff/drc_windows_two_lane_slice.txt), the top on 536 of 2,700 (20%;
runs/signoff/drc_windows_two_lane_top.txt); no further top draw ran. As on
the release slice, each draw adds fewer new windows (77, 50, 39, 25, 19, 21,
17 and 13), and the draws go to windows that hold standard cells: counted
from the routed placement, the 371 slice windows checked hold a median of
217 logic cells, and 167 of the 181 never drawn hold fewer than 20, over the
bank and tile SRAMs and at the core's edge. The 90% of each die that this
closure aimed at is out of reach of further draws.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup SS / hold FF
     - Other figures
   * - slice, first run on trial 8 (build/signoff/tl_slice_run4)
     - SIGNOFF FAIL on ``sdc`` alone: the port entries used a bracket set,
       which binds no port, so the words fell to the registered 0.488 ns
     - +9.9 / +7.4 ps
     - 27 passed
   * - slice, ports named one by one (build/signoff/tl_slice_run5)
     - SIGNOFF PASS, 28 passed, ``--record``
     - +9.9 / +7.4 ps (drain read +9.9 / +13.0 ps)
     - drop 0.46%, 139.5 mW, mutants 30 of 30 and 19 of 20, coverage 99.4%
       and 98.8%, die 52,720 um2
   * - top on the unbuffered row outputs (build/signoff/tl_top_run4)
     - SIGNOFF FAIL on ``levels`` alone, since the slice's first run had
       failed
     - +5.7 / +7.6 ps
     - 28 passed, drop 1.68%
   * - top with the row outputs buffered (build/signoff/tl_top_run5)
     - SIGNOFF PASS, 29 passed, ``--record``, goals met
     - +1.6 / +8.9 ps
     - drop 2.04% VDD and 1.88% VSS of 2.2%, 584.1 mW, die 267,054 um2

Excerpts: runs/signoff/wdec_slice_two_lane.txt and
runs/signoff/wdec_two_lane.txt. ``signoff/pending`` is empty, and the layout
gate passes at both levels with no listed row.

Not run in this closure: ``make signoff-two-lane`` from a clean checkout on
these layouts, the release's ``make signoff`` after the shared files changed
(the one-lane netlists of both levels were synthesized again and are
byte-identical), and further top DRC draws.
