=======================================
Two-lane slice floorplan trials
=======================================

The trials below ran on the first two-lane synthesis (16 gather slots, outline
222.264 x 223.560 um). The floorplan starts from release 1.1's split bank
arrangement. Eight trials were run through the
floorplan, placement, clock and global route stages at 4 threads, each in a
build folder of its own, on the same synthesized netlist, and judged at
global route with route 13's layer adjustments (M2 0.5, M3 0.3, M4 to M6
0.15). The router reported, at every pass of every trial, that all edges over
the adjusted capacity still had free tracks, so no trial has overflow over
the raw capacity. Timing is at SS after the repair on the global routes.

.. list-table:: Overflow over the adjusted capacity in tracks (first pass / after repair), and timing at SS
   :header-rows: 1

   * - Trial
     - Crossbar channel
     - Band blockage
     - Overflow
     - Setup after repair ps
     - Hold after repair ps
     - Place WNS ps
   * - 1
     - 9 pitches, 50.392 um
     - none
     - 93 / 89
     - -7.4
     - +1.7
     - +10.3
   * - 2
     - 9 pitches
     - hard, behind the east columns
     - stopped at placement
     -
     -
     -
   * - 3
     - 10 pitches, 55.672 um
     - none
     - 342 / 306
     - -29.1
     - +5.5
     - +3.4
   * - 4
     - 8 pitches, 45.112 um
     - none
     - 67 / 67
     - +6.0
     - +5.0
     - -15.0
   * - 5
     - 7 pitches, 39.832 um
     - none
     - 85 / 78
     - +4.6
     - +5.4
     - +5.7
   * - 6
     - 9 pitches
     - soft, behind the inner east column
     - 41 / 42
     - +1.6
     - +5.3
     - +10.5
   * - 7
     - 8 pitches
     - soft, behind the inner east column
     - 105 / 89
     - -29.1
     - +6.3
     - +10.8
   * - 8, adopted
     - 9 pitches
     - soft, behind both east columns
     - 19 / 38
     - +0.1
     - -11.3
     - +4.8

Trial 2's hard blockage covered the tap and end cells of the band's rows, and
the placement check stopped the stage. A density limit on the same area
stopped the same way, so the later trials used soft blockages, which only
the first global placement obeys.

In trial 1 the overflow sat on horizontal edges (77 of 93 tracks, 47 on M2)
in the middle band behind the east inner column, x 80 to 110 um and y 100 to
130 um. The lookup results, the gather buffer's outputs and the bank
scheduler's nets cross the east columns only through that band, and the
placer had filled it with gather and adder-tree cells. Widening the channel
made it worse (trial 3), since the east columns then stand further east with
the same band. Narrower channels (trials 4 and 5) gave 67 and 78 tracks. A
soft blockage behind the inner column (trial 6) halved the overflow, and in
trial 7 the overflow moved to the band behind the outer column. With the
band behind both east columns kept free (trial 8), that overflow is gone:
the 38 tracks after repair lie at the west pin edge of the tile SRAMs (x 150
to 170 um, y 170 to 190 um, vertical), at the crossbar channel's mouths and
at the east edge, 30 of them on M3.

The trials show how far the result moves with placement: trials 6 and 7
differ in one channel width and in 64 tracks. Trial 8 was run again as the
level's own build (commit 0e2b22b) and gave the same figures to the tenth of
a picosecond. It was adopted. Its hold miss after the repair (-11.3 ps at FF) is at the
drain read pins into the south tile SRAM. The drain pins' external delays
count from the clock arrival of a reference register at the mean of the
slice's registers (157.6 ps at FF, early), while the SRAM's clock arrives
late at 187.7 ps, and the SRAM wants 50 ps of hold. The path from the pin is
82 ps at FF, and the same pins have only 5 to 14 ps of setup slack at SS, so
the hold repair cannot add the delay that it needs. This is the first item
for the first full pass.

At the 20-slot outline
----------------------

The RTL then took 20 gather slots (two-lane throughput record), and the
outline grew to 229.176 x 230.040 um with the same arrangement and sizes. Two
runs judged it at global route.

.. list-table:: At the 20-slot outline, overflow over the adjusted capacity (first pass / after repair), timing at SS after the repair
   :header-rows: 1

   * - Run
     - Overflow
     - Setup ps
     - Hold ps
   * - trial 8's settings, the level's own build (d6990aa)
     - 57 / 64
     - -8.4
     - -4.8
   * - the same with 8 pitches
     - 114 / 122
     - -20.3
     - +3.4

The band behind the east columns stays clear. The overflow of the adopted
settings lies on M6 (28 tracks) over the south east inner bank, where the
crossbar's eastward wires now cross (x 90 to 110 um, y 50 to 80 um), and on
M3 in the crossbar channel (24 tracks), none over the raw capacity. This is
more than the 19 / 38 of trial 8 on the smaller netlist, and more than
release 1.1's 12 / 14, and it goes to the first full pass as a known item.

Tile SRAMs and drain pins
-------------------------

The adopted floorplan with the release's tile SRAM plan (both SRAMs stacked
in the northeast, flipped, address ends to the south, the drain pins just
above the clock pin) routed with no marker, but its drain read missed hold by 9.8 ps at FF at the north tile SRAM's
enable pin, about 65 um from the drain pins, with setup slack of a few
picoseconds on the same pins (a timing session on the route's extraction read
-9.1 ps of setup at that SRAM's address). The stage's worst setup, -5.1 ps,
was at the code input pins. The drain read reaches the tile SRAMs without a
register, so its slice side must fit between the SRAM's 50 ps setup at SS
and 50 ps hold at FF over a path that is 2.3 times slower at SS than at FF.
Two plans that bring both SRAMs' address ends to the drain pins were routed,
each through the whole route stage at 4 threads.

.. list-table:: Tile SRAM plans, route stage (overflow over the adjusted capacity: first pass / after repair / last pass)
   :header-rows: 1

   * - Plan
     - Overflow
     - Setup ps
     - Hold ps
     - Clock spread SS ps
     - Markers
   * - northeast stack, drain pins above the clock pin (release plan)
     - 57 / 64 / 57
     - -5.1
     - -9.8
     - 42.7
     - 0
   * - SRAMs facing a gap at the drain pins above the clock pin
     - 1,542 / 1,502 / 1,359
     - +3.3
     - +2.4
     - 63.6
     - 0
   * - SRAMs facing a gap in the northeast, drain pins moved to the gap (adopted)
     - 70 / 59 / 76
     - -1.7
     - +1.4
     - 47.4
     - 0

The top around the first plan's slice (views from its clock stage) had
+0.2 ps of setup and -20.8 ps of hold after its tree and -6.4 ps and +6.6 ps
after the repair on its global routes, its misses at the same drain pins.

The second plan met the drain read, but the SRAM stack then stood in the
east part of the middle band, across the crossbar's eastward wires, and the
overflow grew twentyfold; the gather's gated clock branches also came out
late after routing, and the slice's clock spread passed its 60 ps. The third
keeps the stack in the northeast, turns the south SRAM (R0) so that both
address ends face the gap between them, and moves status and drain control
up the spine edge to the gap, with 147 of the 257 row output pins below them
and the rest above. This changes the slice's pin order, which is the same in
both orientations. Its drain read is within 2 ps of both limits, which the
first full pass has to settle.

Grid
----

The crossbar channel is sized in strap pitches so that each of its row edges
has an M5 strap pair 0.2 um inside the rows. In release 1.1 the pairs at both
edges fell into the bank halos, which roughly doubled the slice's static drop.
The drop of this grid has not been analysed yet: that needs the sign-off
run on a routed layout.

Not run: detailed routing of any trial, and any analysis of the drop.
