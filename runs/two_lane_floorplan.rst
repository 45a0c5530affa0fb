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

Grid
----

The crossbar channel is sized in strap pitches so that each of its row edges
has an M5 strap pair 0.2 um inside the rows. In release 1.1 the pairs at both
edges fell into the bank halos, which roughly doubled the slice's static drop.
The drop of this grid has not been analysed yet: that needs the sign-off
run on a routed layout.

Not run: detailed routing of any trial, and any analysis of the drop.
