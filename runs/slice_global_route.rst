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
