===========================
Slice global route overflow
===========================

Slice route 10 starts its global route with an overflow that only the
detailed router clears. These trials were run to find its cause and to
measure a fix at global route. They ran the route stage only up to the
global route after repair, with 4 threads. The inputs were the route 10
databases (floorplan, place and clock stages, copied at 21:33) and the slice
scripts of commit 2e8fe11. Their folders are build/slice_grt_base (route 10
again) and build/slice_grt_chan (the fix).

Failing lines
-------------

::

   [INFO GRT-9010] 87 gcell edges exceed the adjusted capacity by 94 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (67.3, 82.1) (69.5, 84.4) um: 113% of what detailed routing can fill
   [INFO GRT-9010] 89 gcell edges exceed the adjusted capacity by 95 tracks; all have free tracks.   (after repair)
   violation type: Vertical congestion  capacity:14 usage:18 congestion:4
   bbox = (64.4100, 112.2900) - (64.9800, 112.8600)

M3 carries 68 of the 94 tracks. Nearly all of it is vertical and lies in the
pin channel of the east bank pairs (x 64.7 to 78.7 um, banks 2 and 3 south,
6 and 7 north), within 2.5 um of the channel mouths at y 82 to 84.4 um and
112.3 to 114.6 um. The west channel overflows by 3 tracks only.

Diagnosis
---------

A bank pin channel is closed on M1 to M4 on both sides by the bank
obstructions and at its far end by the core edge, so it opens only at its
mouth and on M5 and M6 over the banks. The placer had filled its rows with
logic that has nothing to do with the bank pins. The south half of the east
channel held 1,739 cells, 549 of them gather slots
(``u_bank_sched.u_gather.g_slot``) and 66 lookup registers, at 50% density
near the mouth. Every net of these cells leaves through the mouth, beside the
256 read-data nets of the pair (each with four crossbar loads spread over the
middle band from x 25 to 87 um) and the 128 write-data nets that all eight
banks share. The east channel overflows more than the west one because the
crossbar's middle lies at its mouths.

The other suspects were checked and ruled out as the cause. The clock stage
has 363 hold cells, 17 of them in the channels, so hold buffers at the SRAM
pins are not it. The three M5 strap pairs in each channel (x 66.4, 71.7 and
77.0 um in the east channel) and their M2 to M5 via stacks cut the vertical
capacity of their gcell column from 21 to 10 to 14 tracks, and the worst
edges sit on them. They lie at the same offsets in the west channel, so they
do not explain the difference between the channels. The bank pins on M4 and
the 14 um channel width were left as they are. The macros, the outline and
the pin plan are unchanged.

Fix
---

The floorplan puts a soft placement blockage over each of the four channel
halves. Global placement keeps the logic out. The blockage is soft, so the
legalizer can still place repair and hold buffers at the bank pins. After
placement the channels hold about 300 port and repair buffers and inverters,
and 29 hold cells at the clock stage.

.. list-table:: Overflow in tracks over the adjusted capacity, and slack at SS
   :header-rows: 1

   * - Run
     - Pass
     - M2
     - M3
     - M4
     - M5
     - M6
     - Total
     - Setup WNS ps
     - Hold ps
   * - route 10
     - first
     - 7
     - 68
     - 2
     - 9
     - 8
     - 94
     - -8.6
     - +4.7
   * - route 10
     - after repair
     - 8
     - 62
     - 4
     - 12
     - 9
     - 95
     - +4.1
     - +7.5
   * - channels blocked
     - first
     - 16
     - 6
     - 19
     - 0
     - 5
     - 46
     - +2.6
     - -21.2
   * - channels blocked
     - after repair
     - 22
     - 7
     - 6
     - 1
     - 3
     - 39
     - +1.7
     - +3.9

With the channels blocked, placement reads +7.8 ps (route 10 read -3.7 ps)
and the clock stage reads +1.7 ps (route 10 read +3.7 ps).

What is left and what was not checked
-------------------------------------

The M3 overflow in the channels is gone, but the global route does not end
at zero, so the change was not committed. The remaining 39 tracks are
horizontal, on M2 and M4. Most lie in the middle band at x 71 to 78 um,
where the east channel's M5 straps and their via stacks cross the crossbar,
and a few lie at the west pin edge of the tile SRAMs beside the 2.16 um gap
between them (x 142 um, y 148 to 154 um). Neither was worked on.

Three placement trials on top of the blockage were rejected:

.. list-table::
   :header-rows: 1

   * - Trial
     - First pass tracks
     - After repair tracks
     - Setup WNS at global route ps
   * - routability-driven placement
     - 46
     - 39
     - +2.6 (placement identical)
   * - target density 0.58
     - 52
     - 49
     - -6.8
   * - one site of padding on the AO332 and AO32 cells
     - 79
     - 79
     - -10.1

One whole route stage was run on the fix (build/slice_grt_chan/full). The
detailed router started from 8,743 markers (route 10: 8,169) and ended with
none, with no wiring fault and no unrouted net. With the router's extraction
it reads +7.8 ps of setup at SS (route 10: +11.0 ps) and +4.3 ps of hold at FF
(route 10: +7.4 ps). That hold figure is below the 5 ps margin that the
slice keeps for flat timing, and was not looked into. Sign-off timing, the
IR drop and the top with this slice were not run.

In slice route 11
-----------------

Slice route 11 changed the slice's grid (M6 pins cut into eight pieces) and
its boundary constraints. Its global route reports 111 tracks of overflow at
the first pass, 95 after repair and 77 in the last incremental pass, again
cleared by detailed routing (0 markers). The channel blockage was tried once
more on this slice, with OpenROAD's ``create_blockage -soft`` in the
floorplan: the incremental passes then reported 105 and 118 tracks, against
95 and 77 without it, with setup at +16.3 ps and hold at +6.2 ps after
routing (+20.4 and +2.3 ps without). Since it no longer lowered the overflow,
the blockage was left out, and the overflow stays listed among the README's
open items with this cause.

In slice route 12
-----------------

Slice route 12 is the released slice. Its global route reports 111 tracks
over the adjusted capacity at the first pass, 108 after repair and 93 at the
last incremental pass, and detailed routing again ends with no marker. Eight
more trials were run on it to find the cause and to measure a fix. Six of
them (A to F) ran the slice's floorplan, place, clock and route stages with 4
threads, each in a clone of commit 33a6806 (or a later one with the same
layout scripts) with its change. The two L40 trials ran only the route
stage's global route, with a changed route script, on the clock databases of
route 12 and of B. Every trial is judged by the global route's figures.
Their folders lie under build/g6.

::

   [INFO GRT-9010] 101 gcell edges exceed the adjusted capacity by 111 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (68.4, 82.1) (70.7, 84.4) um: 114% of what detailed routing can fill; 1.3% of the die is above 100%.
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              353527         98886           27.97%             1 /  0 / 10
   M3              770285        326808           42.43%             0 /  3 / 77
   M4              700928        234273           33.42%             2 /  0 /  4
   M5             1066085        291500           27.34%             0 /  1 / 15
   M6              687372        245293           35.69%             1 /  0 /  5

Of the 111 tracks, 92 are vertical (M3 and M5) and lie within 3 um of the
two mouths of the east bank channel (x 64.7 to 78.7 um, y 81.5 to 84 um and
112.3 to 113.5 um), spread over the whole channel width at one or two tracks
an edge. The rest are horizontal, at the same mouths and in the middle band
just north of them.

Diagnosis
~~~~~~~~~

The four channel halves hold about the same logic (1,844 to 2,280 cells,
density 0.31 to 0.39 over each half), so the logic alone does not explain why
the east channel overflows and the west one does not. The guides do. Counted
on M3 and M5 across a line 1 um inside each mouth:

.. list-table:: Nets crossing a channel mouth in the global route of route 12
   :header-rows: 1

   * - Mouth
     - Nets
     - Bank pin nets
     - Nets of cells in the channel
     - Clock nets
   * - east, south
     - 502
     - 188
     - 264
     - 50
   * - west, south
     - 441
     - 54
     - 302
     - 85
   * - east, north
     - 486
     - 198
     - 221
     - 67
   * - west, north
     - 384
     - 77
     - 239
     - 68

The west channel's bank nets leave on M5 and M6 over the banks, towards the
crossbar that lies east of them. The east channel's bank nets have their loads
right at the mouth, so they take the mouth with the channel's own logic and
clock, which is more than its 14 um carry at the adjusted capacity (about 21
tracks a gcell column, 10 to 14 on the three columns of the M5 strap pairs).

Trials
~~~~~~

.. list-table:: Overflow in tracks over the adjusted capacity, and slack at SS
   :header-rows: 1

   * - Trial (folder)
     - First pass
     - After repair
     - Last pass
     - Setup WNS after repair ps
     - Hold after repair ps
   * - route 12 (the release)
     - 111
     - 108
     - 93
     - +5.2
     - +7.7
   * - channels 16.24 um wide, M5 pitch 5.52 um (A)
     - 98
     - 94
     - 87
     - +1.1
     - +1.6
   * - channels closed to placement (B)
     - 32
     - 51
     - 51
     - +4.2
     - +6.9
   * - nets over 40 um on M5 and M6 only (L40_base)
     - 92
     - 89
     - not run
     - +4.4
     - +5.9
   * - B with nets over 40 um on M5 and M6 only (L40_B)
     - 38
     - 42
     - not run
     - +7.1
     - +7.9
   * - routability-driven placement against the route's adjustments (C)
     - 157
     - 166
     - 133
     - +1.4
     - +2.0
   * - B and C together (D)
     - 130
     - 127
     - 140
     - +7.4
     - +5.0
   * - banks 3 and 7 facing east, out of the channel (E)
     - 127
     - 126
     - 163
     - +4.1
     - +5.3
   * - E with the channels closed (F)
     - 79
     - 73
     - 80
     - +4.9
     - +4.7

Wider channels (A) give the mouth a sixth more capacity, but the router fills
it: 276 bank nets then cross the south mouth instead of 188, and the overflow
stays at the mouths. Closing the channels (B, a placement blockage at a
density limit of 20%, which the placer keeps as a full blockage) removes the
mouths' vertical overflow (M3 4 tracks), and leaves 51 tracks, horizontal on
M2 and M4, in the middle band at x 70 to 90 um, where every net between the
banks and the east half runs between the two bank rows. Its clock spread at
SS rose to 99 ps, over the slice's 60 ps skew limit, which was not looked
into. Long nets on M5 and M6 (L40) took some load off M2 and M4 but
not enough. Routability-driven placement spread the logic and added 15% of
wire, which made the overflow worse. Turning the east pair's second bank to
face the open logic east of the banks (E) halves the bank nets in the east
channel, but the placer fills the channel's rows with logic again and the
overflow moves to the new pin edge at x 95 um and stays at the mouths;
closing the channels as well (F) ends at 73 tracks after repair.

The horizontal overflow of B sits on the gcell columns of the M5 strap pairs,
whose edges have 12 to 19 tracks against about 21 elsewhere. Removing every
M2 to M5 stack via in the middle band from x 60 to 95 um (2,109 vias, a
diagnosis only, B_nostack) gave 48 and 60 tracks, so the stacks are not what
limits those edges.

What is left
~~~~~~~~~~~~

No trial reached zero, so the released slice is route 12 with its overflow,
and no trial was signed off. The cause that stands is the floorplan: the east
channel's mouths carry the bank nets of their pair, whose loads lie at the
mouths, and the middle band between the bank rows is the only path on M2 to
M4 between the banks and the east half. A fix would change the bank
arrangement (for example channels that open towards the crossbar at both ends,
or a taller middle band), which changes the slice's outline or its pin plan
and was not tried. The route stages of A to F ran to the end, and their detailed routing
ended with zero router markers, as route 12's did.
