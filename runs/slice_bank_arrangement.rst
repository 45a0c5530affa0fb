=======================
Slice bank arrangement
=======================

Slice route 12 (release 1.0) starts detailed routing with 108 tracks of
global-route overflow after repair, nearly all at the mouths of the east
bank-pair channel (slice global route record). Its cause is the bank
arrangement, so three arrangements that differ from it, and from the trials
recorded there, were laid out and judged at global route. The chosen one,
with its channel and gap sizes, is slice route 13, the slice of release 1.1.

How the trials ran
------------------

Each trial is a clone of the repository with the floorplan's arrangement set
by variables (``SLICE_BANKS``, ``SLICE_BANK_CHANNEL``, ``SLICE_BANK_BAND``,
``SLICE_CROSSBAR_WIDTH``, ``SLICE_TILE_GAP``, ``SLICE_TILE_ORIENTATION``;
flow/wdec_slice/banks_*.tcl), run through the slice's floorplan, place, clock
and route stages with 4 threads on the synthesized netlist of route 12.
The chosen trial, run again with 8 threads, gave the same global route
figures as with 4. The route stage's own global route (first pass, after
the repair, last incremental pass) gives the overflow; a second run of that
part with the router's verbose report, on the same clock database, gives the
split by layer and the wire length. Every trial used route 12's layer
adjustments (M2 0.5, M3 0.3, M4 to M6 0.15). The router reports overflow
against the adjusted capacity and, separately, the edges that have more wires
than free tracks, which is the overflow against the raw capacity. The figures
below come from the route logs; the folders lay under build/t11 and are not
kept.

Arrangements
------------

Open pairs
   Release 1.0's face-to-face pairs, both rows 7.02 um off the north and south
   core edges, so that every channel opens at both ends (the 28.5 um of free
   height shared as 7 um bands at the edges and a 14.5 um middle band).

One row (comb)
   All eight banks side by side along the south edge, 6.48 um off it, each
   with its pins facing east into a 5.6 um channel of its own that opens
   north onto the crossbar and south onto a band for the write data.

Split
   Four columns of two, the two west columns facing east and the two east
   columns facing west, with the crossbar channel between the inner columns
   and a channel of its own before each outer column. Read data sits at the
   middle as in 1.0.

.. list-table:: Overflow over the adjusted capacity in tracks, and timing at SS, from each trial's route stage
   :header-rows: 1

   * - Trial
     - First pass
     - After repair
     - Last pass
     - After repair by layer
     - Setup after repair ps
     - Hold ps
     - Clock spread ps
     - Wire length um
   * - route 12 (1.0)
     - 111
     - 108
     - 93
     - M2 6, M3 73, M4 6, M5 15, M6 8
     - +5.2
     - +7.7
     - 32.4 / 45.5
     - 841,717
   * - open pairs
     - 65
     - 70
     - 71
     - M2 4, M3 25, M4 3, M5 2, M6 36
     - +2.2
     - +6.1
     - 30.9 / 44.3
     - 867,508
   * - one row
     - 77
     - 109
     - not reached
     - M2 2, M3 75, M4 1, M5 9, M6 22
     - -30.5
     - +1.2
     - 32.4 / -
     - 811,065
   * - split, crossbar 36 um, channels 6 um
     - 27
     - 21
     - 21
     - M2 2, M3 5, M4 9, M5 0, M6 5
     - +1.6
     - +6.1
     - 28.9 / 39.7
     - 837,438

Hold is the worst after the repair at both corners. The clock spread is that
of the slice's tree at SS after the clock stage and after routing. The one-row
trial stopped before detailed routing (the route stage's limit is -14 ps): its
drain read pins miss the tile SRAM address by 30.5 ps over 107 um of wire,
because the bank row takes the south half of the core and pushes the drain
logic north. Every trial reported, at every pass, that all edges over the
adjusted capacity still had free tracks, so none, route 12 included, has
overflow against the raw capacity.

Open pairs halved the overflow at the channel mouths, but moved it onto M6
over the banks and into the bands, and added 3% of wire. The split
arrangement cut the overflow by a factor of five, and was taken further.

Sizes of the split arrangement
------------------------------

After the first split trial the overflow sat in two places: horizontal edges
in the middle band just west of the east inner column (x 70 to 80 um), where
the lookup results leave the crossbar channel eastwards, and the west pin
edge of the tile SRAMs at the 2.16 um gap between them (x 140 to 150 um, y 140
to 160 um), where the read data of the south tile SRAM leaves. The trials
below changed one or two sizes each against those two places.

.. list-table:: Split arrangement, overflow over the adjusted capacity in tracks, timing at SS after the repair and after routing
   :header-rows: 1

   * - Change from the first split trial
     - First / after repair / last
     - Setup after repair ps
     - Setup / hold after routing ps
     - Wire length um
   * - rows 3.24 um off the core edges
     - 61 / 51 / -
     - +0.4
     - +0.7 / +5.6
     - 834,192
   * - crossbar channel 44 um
     - 23 / 30 / 48
     - +0.2
     - +5.9 / +4.8
     - 826,356
   * - crossbar channel 40 um
     - 39 / 32 / 32
     - +5.1
     - +6.8 / +2.9
     - 845,552
   * - outer channels 8 um
     - 35 / 42 / -
     - +4.2
     - +4.7 / +5.3
     - 859,909
   * - outer channels 5 um
     - 28 / 26 / 21
     - +4.3
     - +9.2 / +5.9
     - 833,693
   * - tile gap 4.32 um
     - 22 / 17 / 16
     - +1.6
     - +6.6 / +6.3
     - 819,396
   * - tile gap 4.32 um, outer channels 7 um
     - 11 / 10 / 12
     - +3.2
     - +5.0 / +3.1
     - 835,074
   * - **tile gap 4.32 um, crossbar 38 um (route 13's sizes)**
     - **11 / 11 / 15**
     - **+4.0**
     - **+11.8 / +6.4**
     - **812,627**
   * - tile gap 4.32 um, crossbar 38 um, outer channels 7 um
     - 15 / 15 / -
     - +0.7
     - +1.7 / +6.1
     - 855,175
   * - tile gap 6.48 um, outer channels 7 um
     - 34 / 30 / 34
     - +1.3
     - +12.6 / +3.6
     - 850,378
   * - tile gap 6.48 um, crossbar 38 um, outer channels 7 um
     - 19 / 16 / 16
     - +5.0
     - +7.8 / +0.5
     - 834,691
   * - tile SRAMs facing east (R180), gap 4.32 um, crossbar 38 um
     - 27 / 15 / 13
     - +4.5
     - +15.5 / +1.6
     - not run
   * - as above, gap 2.16 um
     - 37 / 29 / 25
     - +5.3
     - +4.0 / +2.8
     - not run
   * - placement blockage over the middle band behind the east columns
     - failed
     - -
     - -
     - -

The blockage trial stopped in placement, because the tap cells of the middle
band's rows lay under the blockage. A "-" in the last pass means that the
detailed route started after the second pass. The two trials with the tile
SRAMs facing east answer a finding of the floorplan's review (review V1 and
V2 in the design review); they did not lower the overflow, and their hold
after routing was thinner.

The tile gap of 4.32 um removed most of the overflow at the tile SRAMs. The
sizes of the crossbar and outer channels then moved the overflow by about ten
tracks in either direction, with no trend in the size: these changes move the
placement, and the remaining overflow moves with it. Route 13 takes the
crossbar channel of 38 um and outer channels of 6 um, which have the lowest
overflow after repair together with the trial with 7 um channels, and the
best setup and hold after routing and the shortest wire of all trials.

Route 13
--------

Route 13 has the trial's sizes. Its route stage gets an SRAM clock pin's delay
buffer only where the pin leads the registers by more than 16.5 ps (the trial
delayed a tile SRAM that led by 11.6 ps, see the margins record), so its
clock stage is the trial's and its global route differs from it by a few
tracks. It ran with 8 threads.

::

   [INFO GRT-9010] 11 gcell edges exceed the adjusted capacity by 12 tracks; all have free tracks.
   [INFO GRT-9010] 14 gcell edges exceed the adjusted capacity by 14 tracks; all have free tracks.   (after repair)
   [INFO GRT-9010] 16 gcell edges exceed the adjusted capacity by 16 tracks; all have free tracks.   (last pass)
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion   (after repair)
   M2              354745         94896           26.75%             1 /  0 /  1
   M3              772660        329912           42.70%             0 /  1 /  9
   M4              702371        229861           32.73%             0 /  0 /  0
   M5             1068661        283684           26.55%             0 /  1 /  4
   M6              687520        217945           31.70%             0 /  0 /  0

The 14 tracks after repair are one track on each of 14 edges. Nine are
vertical in the crossbar channel (x 48 to 67 um) at the north edge of the
middle band (y 107 to 115 um), where the read data of the north row's inner
columns and the lookup results cross between the rows, one is in the east
outer channel (x 98 um, y 51 um), and four lie at the tile SRAMs' west pin
edge and gap (x 135 to 151 um, y 142 to 148 um). Against the raw capacity
there is none. The global route's wire length after repair is 813,123 um
(route 12: 841,717 um). The detailed router ended with no marker, no wiring
fault and no antenna violation. Route 13 reads +12.9 ps of setup at SS and
+5.7 ps of hold at FF with the router's extraction (route 12: +9.0 and
+3.8 ps), and its clock spread at SS is 33.9 ps after the clock stage and
44.3 ps after routing (route 12: 32.4 and 45.5 ps).

What is left
------------

The global route of the release slice does not start from zero overflow. What
limits it is the crossbar channel's crossing of the middle band, where the
read data of the inner columns and the lookup results going east meet, and
the read data of the tile SRAMs at their pin edge. Within the split
arrangement the remaining 10 to 20 tracks follow the placement from trial to
trial, and no size removed them. Route 13 is adopted because it routes with
no marker and signs off (the sign-off table in the README names the runs),
with an eighth of route 12's overflow.
