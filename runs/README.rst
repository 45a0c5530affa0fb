====
Runs
====

This table lists the runs of the flow that decided something, failed ones
too, with the record that explains each. Timing is at SS with 5% OCV and
21 ps of setup uncertainty unless a record says otherwise. Hold is the worst
hold slack over the corners that the run repaired. Area is the cell and macro
area of the level. A blank cell means that the run does not report the
figure. The top trials before top run 3 rest on an abstract of an earlier
slice, so their figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 18 13 9 11 8 9 6 10 16

   * - Run
     - Stage reached
     - WNS ps
     - TNS ps
     - Hold ps
     - Overflow
     - DRC
     - Area um2
     - Record
   * - slice synthesis 1, two lanes
     - synthesis
     - -172 (estimate)
     -
     -
     -
     -
     - 30,884
     - `Slice synthesis and lane count <slice_synthesis.rst>`_
   * - slice synthesis 2, one lane
     - synthesis
     - -31 (estimate)
     -
     -
     -
     -
     - 22,471
     - `Slice synthesis and lane count <slice_synthesis.rst>`_
   * - slice place 1
     - place
     - -285.3
     - -4,704,131
     - +1.7
     -
     -
     - 35,124
     - `Slice placement 1 and 2 <slice_place.rst>`_
   * - slice place 2
     - place
     - -8.4
     - -20.4
     - +1.8
     -
     -
     - 35,734
     - `Slice placement 1 and 2 <slice_place.rst>`_
   * - slice clock trial, SRAMs hung on leaves
     - clock
     - -36.5
     - -7,052
     - -43.6
     -
     -
     -
     - `Slice clock tree trial <slice_clock_trial.rst>`_
   * - slice clock trial, SRAMs on the tree
     - clock
     - -6.9
     - -12.9
     - +5.7
     -
     -
     -
     - `Slice clock tree trial <slice_clock_trial.rst>`_
   * - slice macros R0 and MY, tiles R0
     - global route (trial)
     - -41.8
     - -1,469
     -
     -
     -
     - 24,178
     - `Slice macro orientation <slice_macro_orientation.rst>`_
   * - slice south row flipped, tiles MX
     - global route (trial)
     - -33.1
     - -210
     -
     -
     -
     - 24,152
     - `Slice macro orientation <slice_macro_orientation.rst>`_
   * - slice route 1
     - fill (error)
     - +4.9
     - 0
     - +6.4
     - 0
     - 3
     - 24,870
     - `Slice route 1 and 2 <slice_route_1.rst>`_
   * - slice route 2
     - route
     - -8.5
     - -16.8
     - +8.4
     - 0
     - 0
     - 24,838
     - `Slice route 1 and 2 <slice_route_1.rst>`_
   * - sign-off layout on slice route 2
     - sign-off timing and electrical
     - +7.2
     - 0
     - +4.3
     -
     - routing pass
     -
     - `Slice routes 3 and 4 <slice_route_3.rst>`_
   * - slice route 3
     - route
     - -6.4
     - -12.5
     - +8.4
     - 0
     - 0
     - 24,839
     - `Slice routes 3 and 4 <slice_route_3.rst>`_
   * - slice route 4
     - route
     - +4.7
     - 0
     - +6.7
     - 0
     - 0
     - 24,845
     - `Slice routes 3 and 4 <slice_route_3.rst>`_
   * - slice route 5
     - route
     - +6.8
     - 0
     - +8.7
     - 0
     - 0
     - 24,856
     - `Slice route 5 <slice_route_5.rst>`_
   * - sign-off layout on slice route 5
     - sign-off timing and electrical
     - +0.2
     - 0
     - +8.6
     -
     - routing pass
     -
     - `Slice route 5 <slice_route_5.rst>`_
   * - slice route 6
     - route
     - +6.8
     - 0
     - +8.7
     - 0
     - 0
     - 24,856
     - `Slice routes 6 to 8 <slice_route_6.rst>`_
   * - slice route 7
     - route
     - +11.5
     - 0
     - +8.7
     - 0
     - 0
     - 24,856
     - `Slice routes 6 to 8 <slice_route_6.rst>`_
   * - sign-off layout on slice route 7
     - sign-off timing and electrical
     - +2.5
     - 0
     - +8.6
     -
     - routing pass
     -
     - `Slice routes 6 to 8 <slice_route_6.rst>`_
   * - slice route 8 (current)
     - route
     - +13.2
     - 0
     - +7.8
     - 0
     - 0
     - 24,855
     - `Slice routes 6 to 8 <slice_route_6.rst>`_
   * - top clock trial 1
     - clock
     - -128.5
     - about -96,000
     - +0.8
     -
     -
     -
     - `Top clock tree trial <top_clock_trial.rst>`_
   * - top global route trial 1
     - global route (trial)
     -
     -
     -
     - routable, worst gcell 112%
     -
     -
     - `Top clock tree trial <top_clock_trial.rst>`_
   * - top trial 2
     - route
     - -67.8
     - -8,104.7
     - +2.2
     - not reported
     - 0
     - 206,018
     - `Top clock tree trial <top_clock_trial.rst>`_

   * - slice route 9
     - route
     - +20.8
     - 0
     - +4.9
     - 1 after repair
     - 0
     - 24,860
     - `Slice routes 9 and 10 <slice_route_9.rst>`_
   * - slice route 10
     - route
     - +11.0
     - 0
     - +7.4
     - 1 after repair
     - 0
     - 24,845
     - `Slice routes 9 and 10 <slice_route_9.rst>`_
   * - sign-off on slice route 10
     - whole run, SIGNOFF PASS
     - +8.0
     - 0
     - +7.4
     -
     - 0
     -
     - `Slice routes 9 and 10 <slice_route_9.rst>`_, `excerpt <signoff/wdec_slice.txt>`__
   * - slice route 11
     - route
     - +20.4
     - 0
     - +2.3
     - 77 (last pass)
     - 0
     - 24,830
     - `Slice routes 11 and 12 <slice_route_11.rst>`_
   * - sign-off on slice route 11
     - whole run, stopped
     -
     -
     - -0.2 (FF)
     -
     -
     -
     - `Slice routes 11 and 12 <slice_route_11.rst>`_
   * - slice route 12 (release 1.0)
     - route
     - +9.0
     - 0
     - +3.8
     - 93 (last pass)
     - 0
     - 24,868
     - `Slice routes 11 and 12 <slice_route_11.rst>`_
   * - sign-off on slice route 12
     - whole run, SIGNOFF PASS
     - +12.2
     - 0
     - +4.9
     -
     - 0
     -
     - `Slice routes 11 and 12 <slice_route_11.rst>`_, `excerpt <signoff/wdec_slice.txt>`__
   * - slice trial A, channels 16.24 um
     - route
     - +8.8
     - 0
     - +2.2
     - 87 (last pass)
     - 0
     - 24,857
     - `Slice global route overflow <slice_global_route.rst>`_
   * - slice trial B, channels closed
     - route
     - +8.2
     - 0
     - +4.6
     - 51 (last pass)
     - 0
     - 24,905
     - `Slice global route overflow <slice_global_route.rst>`_
   * - slice trial C, routability-driven placement
     - route
     - +11.5
     - 0
     - +5.1
     - 133 (last pass)
     - 0
     - 24,842
     - `Slice global route overflow <slice_global_route.rst>`_
   * - slice trial D, B and C
     - route
     - +8.4
     - 0
     - +1.6
     - 140 (last pass)
     - 0
     - 24,922
     - `Slice global route overflow <slice_global_route.rst>`_
   * - slice trial E, banks 3 and 7 facing east
     - route
     - +6.2
     - 0
     - +2.6
     - 163 (last pass)
     - 0
     - 24,869
     - `Slice global route overflow <slice_global_route.rst>`_
   * - slice trial F, E with channels closed
     - route
     - +11.8
     - 0
     - +2.3
     - 80 (last pass)
     - 0
     - 24,841
     - `Slice global route overflow <slice_global_route.rst>`_
   * - make signoff, clean checkout of 93adf82, slice
     - whole run, SIGNOFF PASS
     - +12.2
     - 0
     - +4.9
     -
     - 0
     -
     - `GDS reproducibility <gds_reproducibility.rst>`_, `excerpt <signoff/clean_wdec_slice.txt>`__
   * - top run 3, place
     - place
     - +35.9
     - 0
     - +2.0
     -
     -
     - 161,606
     - `Top run 3 <top_run_3.rst>`_
   * - top run 3, route
     - route
     - -7.7
     - -12.8
     - +6.6
     - none reported
     - 0
     - 162,020
     - `Top run 3 <top_run_3.rst>`_
   * - top run 3, ECO
     - ECO on the routed layout
     - +8.4
     - 0
     - +6.7
     -
     - 0
     - 162,020
     - `Top run 3 <top_run_3.rst>`_

   * - top run 4, ECO
     - ECO on the routed layout, new supply mesh
     - +5.8
     - 0
     - +7.7
     -
     - 0
     - 162,029
     - `Top run 4 <top_run_4.rst>`_
   * - top run 5, ECO
     - ECO on the routed layout, new grid and budgets
     - +5.2
     - 0
     - +8.6
     -
     - 0
     - 161,946
     - `Top runs 5 and 6 <top_run_5.rst>`_
   * - sign-off on top run 5
     - whole run, FAIL on stale pending rows and levels; drc clean, ir counted the top's cells alone
     - +5.2
     - 0
     - +8.4
     -
     - 0
     -
     - `Top runs 5 and 6 <top_run_5.rst>`_
   * - top run 6, ECO (release 1.0)
     - ECO on the routed layout
     - +6.3
     - 0
     - +9.7
     -
     - 0
     - 162,097
     - `Top runs 5 and 6 <top_run_5.rst>`_
   * - sign-off on top run 6
     - whole run, SIGNOFF PASS
     - +2.2
     - 0
     - +9.1
     -
     - 0
     -
     - `Top runs 5 and 6 <top_run_5.rst>`_, `excerpt <signoff/wdec.txt>`__
   * - top run 6, DRC draw ``--seed 2``
     - drc only, pass
     -
     -
     -
     -
     - 0
     -
     - `Top runs 5 and 6 <top_run_5.rst>`_, `windows <signoff/drc_windows.txt>`__
   * - top run 6, DRC draw ``--seed 3``
     - drc only, pass
     -
     -
     -
     -
     - 0
     -
     - `Top runs 5 and 6 <top_run_5.rst>`_, `windows <signoff/drc_windows.txt>`__
   * - make signoff, clean checkout of 93adf82, top
     - whole run, SIGNOFF PASS
     - +2.2
     - 0
     - +9.1
     -
     - 0
     -
     - `GDS reproducibility <gds_reproducibility.rst>`_, `excerpt <signoff/clean_wdec.txt>`__
   * - slice trial, banks as open pairs
     - route
     - +8.4
     - 0
     - +3.7
     - 70 (after repair)
     - 0
     - 24,892
     - `Slice bank arrangement <slice_bank_arrangement.rst>`_
   * - slice trial, banks in one row
     - global route, stopped (setup)
     - -30.5
     - -67.7
     - +1.2
     - 109 (after repair)
     -
     - 24,903
     - `Slice bank arrangement <slice_bank_arrangement.rst>`_
   * - slice trial, banks split around the crossbar
     - route
     - +3.0
     - 0
     - +3.6
     - 21 (after repair)
     - 0
     - 24,967
     - `Slice bank arrangement <slice_bank_arrangement.rst>`_
   * - slice route 12 with decaps (1.0 floorplan)
     - route
     - +8.7
     - 0
     - +3.8
     -
     - 0
     - 24,868
     - `Decap cells <decap.rst>`_
   * - slice route 13, first build (tile SRAM clock delayed)
     - route
     - +11.8
     - 0
     - +6.5
     - 11 (after repair)
     - 0
     - 24,915
     - `Release 1.1 runs <release_1_1.rst>`_
   * - sign-off on the first build of slice route 13
     - whole run, SIGNOFF PASS
     - +10.7
     - 0
     - +3.7
     -
     - 0
     -
     - `Release 1.1 runs <release_1_1.rst>`_
   * - top run 7 on the first slice build
     - ECO on the routed layout
     - +2.7
     - 0
     - +10.4
     -
     - 0
     - 162,122
     - `Release 1.1 runs <release_1_1.rst>`_
   * - top run 7 with budgets from each group's fastest pin
     - ECO on the routed layout
     - +0.3
     - 0
     - +3.5
     -
     - 0
     - 162,117
     - `Release 1.1 runs <release_1_1.rst>`_
   * - slice route 13 (release 1.1)
     - route
     - +12.9
     - 0
     - +5.7
     - 14 (after repair)
     - 0
     - 24,932
     - `Slice bank arrangement <slice_bank_arrangement.rst>`_
   * - top run 7, ECO (release 1.1)
     - ECO on the routed layout
     - +5.2
     - 0
     - +10.2
     -
     - 0
     - 162,170
     - `Release 1.1 runs <release_1_1.rst>`_
   * - sign-off on slice route 13
     - whole run, SIGNOFF PASS
     - +14.9
     - 0
     - +5.0
     -
     - 0
     -
     - `Release 1.1 runs <release_1_1.rst>`_, `excerpt <signoff/wdec_slice.txt>`__
   * - sign-off on top run 7
     - whole run, SIGNOFF PASS
     - +9.4
     - 0
     - +10.1
     -
     - 0
     -
     - `Release 1.1 runs <release_1_1.rst>`_, `excerpt <signoff/wdec.txt>`__
   * - make signoff, clean checkout of 6f5d027, slice
     - whole run, SIGNOFF PASS
     - +14.9
     - 0
     - +5.0
     -
     - 0
     -
     - `GDS reproducibility <gds_reproducibility.rst>`_, `excerpt <signoff/clean_wdec_slice.txt>`__
   * - make signoff, clean checkout of 6f5d027, top
     - whole run, SIGNOFF PASS
     - +9.4
     - 0
     - +10.1
     -
     - 0
     -
     - `GDS reproducibility <gds_reproducibility.rst>`_, `excerpt <signoff/clean_wdec.txt>`__
   * - slice route 13, DRC draws ``--seed 2`` to ``--seed 5``, clean checkout
     - drc only, pass (each)
     -
     -
     -
     -
     - 0
     -
     - `Release 1.1 runs <release_1_1.rst>`_, `windows <signoff/drc_windows_1_1_slice.txt>`__
   * - top run 7, DRC draws ``--seed 2`` to ``--seed 5``, clean checkout
     - drc only, pass (each)
     -
     -
     -
     -
     - 0
     -
     - `Release 1.1 runs <release_1_1.rst>`_, `windows <signoff/drc_windows_1_1_top.txt>`__
   * - two-lane slice synthesis 1 (16-group window)
     - synthesis
     - -64 (estimate)
     -
     -
     -
     -
     - 28,420
     - `Two-lane first synthesis <two_lane_synthesis.rst>`_
   * - two-lane top synthesis 1
     - synthesis
     -
     -
     -
     -
     -
     - 4,861
     - `Two-lane first synthesis <two_lane_synthesis.rst>`_
   * - two-lane slice trial 1, crossbar 9 pitches
     - global route
     - -7.4
     -
     - +1.7
     - 93 / 89
     -
     - 32,214
     - `Two-lane slice floorplan trials <two_lane_floorplan.rst>`_
   * - two-lane slice trial 2, hard band blockage
     - place, stopped
     -
     -
     -
     -
     -
     -
     - `Two-lane slice floorplan trials <two_lane_floorplan.rst>`_
   * - two-lane slice trial 3, crossbar 10 pitches
     - global route
     - -29.1
     - -30.5
     - +5.5
     - 342 / 306
     -
     - 32,248
     - `Two-lane slice floorplan trials <two_lane_floorplan.rst>`_
   * - two-lane slice trial 4, crossbar 8 pitches
     - global route
     - +6.0
     - 0
     - +5.0
     - 67 / 67
     -
     - 32,104
     - `Two-lane slice floorplan trials <two_lane_floorplan.rst>`_
   * - two-lane slice trial 5, crossbar 7 pitches
     - global route
     - +4.6
     - 0
     - +5.4
     - 85 / 78
     -
     - 32,175
     - `Two-lane slice floorplan trials <two_lane_floorplan.rst>`_
   * - two-lane slice trial 6, 9 pitches, soft band behind the inner east column
     - global route
     - +1.6
     - 0
     - +5.3
     - 41 / 42
     -
     - 32,316
     - `Two-lane slice floorplan trials <two_lane_floorplan.rst>`_
   * - two-lane slice trial 7, 8 pitches, soft band behind the inner east column
     - global route
     - -29.1
     - -29.1
     - +6.3
     - 105 / 89
     -
     - 32,268
     - `Two-lane slice floorplan trials <two_lane_floorplan.rst>`_
   * - two-lane slice trial 8, 9 pitches, soft band behind both east columns (adopted)
     - global route
     - +0.1
     - 0
     - -11.3
     - 19 / 38
     -
     - 32,257
     - `Two-lane slice floorplan trials <two_lane_floorplan.rst>`_
   * - two-lane slice place and clock, 16 slots (0e2b22b)
     - clock
     - -0.0
     - -0.0
     - -15.6
     -
     -
     - 32,231
     - `Two-lane slice floorplan trials <two_lane_floorplan.rst>`_
   * - two-lane top place and clock, 16 slots (0e2b22b)
     - clock
     - +0.4
     - 0
     - +10.0
     -
     -
     - 205,573
     - `Two-lane placement and clock trials <two_lane_place_clock.rst>`_
   * - two-lane top global route, 16 slots (0e2b22b)
     - global route
     - +1.0
     - 0
     - -17.4
     - 0
     -
     - 205,832
     - `Two-lane placement and clock trials <two_lane_place_clock.rst>`_
   * - two-lane slice synthesis 2 (20 slots, gather holds the tile's first row)
     - synthesis
     -
     -
     -
     -
     -
     - 30,042
     - `Two-lane first synthesis <two_lane_synthesis.rst>`_, `Two-lane throughput <two_lane_throughput.rst>`_
   * - two-lane slice, 20 slots, 8 pitches
     - global route
     - -20.3
     - -68.2
     - +3.4
     - 114 / 122
     -
     - 34,522
     - `Two-lane slice floorplan trials <two_lane_floorplan.rst>`_
   * - two-lane slice route, 20 slots, release tile plan (d6990aa)
     - route
     - -5.1
     - -29.0
     - -9.8
     - 57 / 64
     -
     - 34,440
     - `Two-lane slice floorplan trials <two_lane_floorplan.rst>`_
   * - two-lane top place and clock, 20 slots, release tile plan (d6990aa)
     - clock
     - +0.2
     - 0
     - -20.8
     -
     -
     - 217,675
     - `Two-lane slice floorplan trials <two_lane_floorplan.rst>`_
   * - two-lane top global route, 20 slots, release tile plan (d6990aa)
     - global route
     - -6.4
     - -18.3
     - +6.6
     - 0
     -
     - 217,893
     - `Two-lane slice floorplan trials <two_lane_floorplan.rst>`_
   * - two-lane slice route, tile SRAMs facing above the clock pin
     - route
     - +3.3
     - 0
     - +2.4
     - 1,542 / 1,502
     - 0
     - 34,525
     - `Two-lane slice floorplan trials <two_lane_floorplan.rst>`_
   * - two-lane slice route, tile SRAMs facing in the northeast (6d7018c)
     - route
     - -1.7
     - -2.7
     - +1.4
     - 70 / 59
     - 0
     - 34,680
     - `Two-lane placement and clock trials <two_lane_place_clock.rst>`_
   * - two-lane top ECO (6d7018c)
     - eco
     - +5.1
     - 0
     - +9.7
     - 0
     - 0
     - 217,855
     - `Two-lane placement and clock trials <two_lane_place_clock.rst>`_
   * - two-lane slice sign-off on the route of 6d7018c
     - whole run, SIGNOFF PASS
     - +0.4
     - 0
     - +2.2
     -
     - 0
     -
     - `Two-lane first full pass <two_lane_first_pass.rst>`_, `excerpt <signoff/wdec_slice_two_lane.txt>`__
   * - two-lane top sign-off on the ECO of 6d7018c
     - whole run, SIGNOFF PASS
     - +6.0
     - 0
     - +9.6
     -
     - 0
     -
     - `Two-lane first full pass <two_lane_first_pass.rst>`_, `excerpt <signoff/wdec_two_lane.txt>`__
   * - make signoff-two-lane, clean checkout of 50e7f1b, two-lane slice
     - whole run, SIGNOFF PASS
     - +0.4
     - 0
     - +2.2
     -
     - 0
     -
     - `Two-lane first full pass <two_lane_first_pass.rst>`_, `excerpt <signoff/clean_wdec_slice_two_lane.txt>`__
   * - make signoff-two-lane, clean checkout of 50e7f1b, two-lane top
     - whole run, SIGNOFF PASS
     - +6.0
     - 0
     - +9.6
     -
     - 0
     -
     - `Two-lane first full pass <two_lane_first_pass.rst>`_, `excerpt <signoff/clean_wdec_two_lane.txt>`__
   * - make signoff, clean checkout of 50e7f1b, slice
     - whole run, SIGNOFF PASS
     - +14.9
     - 0
     - +5.0
     -
     - 0
     -
     - `GDS reproducibility <gds_reproducibility.rst>`_
   * - make signoff, clean checkout of 50e7f1b, top
     - whole run, SIGNOFF PASS
     - +9.4
     - 0
     - +10.1
     -
     - 0
     -
     - `GDS reproducibility <gds_reproducibility.rst>`_
   * - two-lane slice, DRC draws ``--seed 2`` to ``--seed 5``, clean checkout of 50e7f1b
     - drc only, pass (each)
     -
     -
     -
     -
     - 0
     -
     - `Two-lane first full pass <two_lane_first_pass.rst>`_, `windows <signoff/drc_windows_two_lane_slice.txt>`__
   * - two-lane top, DRC draws ``--seed 2`` to ``--seed 5``, clean checkout of 50e7f1b
     - drc only, pass (each)
     -
     -
     -
     -
     - 0
     -
     - `Two-lane first full pass <two_lane_first_pass.rst>`_, `windows <signoff/drc_windows_two_lane_top.txt>`__
   * - two-lane slice trial 1, drain register (7507f39)
     - route
     - +6.6
     - 0
     - +1.7
     - 151 / 137
     - 0
     - 34,884
     - `Two-lane derivative closure <two_lane_closure.rst>`_
   * - two-lane slice trial 2, codebook input registers at their pins
     - route
     - -2.8
     - -4.6
     - -16.7
     - 49 / 88
     - 0
     - 34,613
     - `Two-lane derivative closure <two_lane_closure.rst>`_
   * - two-lane slice trial 3, SLVT boundary flops
     - route
     - -5.5
     - -51.7
     - -22.2
     - 86 / 96
     - 0
     - 34,545
     - `Two-lane derivative closure <two_lane_closure.rst>`_
   * - two-lane slice trial 4, pin channels kept free
     - route
     - -0.8
     - -0.8
     - +1.3
     - 33 / 41
     - 0
     - 34,475
     - `Two-lane derivative closure <two_lane_closure.rst>`_
   * - two-lane slice trial 5, SLVT buffers and hold cells
     - route
     - +13.4
     - 0
     - +1.8
     - 52 / 90
     - 0
     - 34,514
     - `Two-lane derivative closure <two_lane_closure.rst>`_
   * - two-lane slice trial 6, drain registers without enable (580b92e)
     - route
     - -0.4
     - -0.4
     - +7.5
     - 51 / 92
     - 0
     - 34,722
     - `Two-lane derivative closure <two_lane_closure.rst>`_
   * - two-lane slice trial 6 with a strip at the tile SRAMs' pin edge
     - route
     - +9.1
     - 0
     - +6.2
     - 105 / 102
     - 0
     - 34,495
     - `Two-lane derivative closure <two_lane_closure.rst>`_
   * - two-lane slice trial 7, words at 240 ps in the slice
     - route
     - +1.0
     - 0
     - +7.9
     - 81 / 111
     - 0
     - 34,505
     - `Two-lane derivative closure <two_lane_closure.rst>`_
   * - two-lane slice trial 8, two smaller hold cells, adopted
     - route
     - +6.7
     - 0
     - +7.6
     - 84 / 106
     - 0
     - 34,535
     - `Two-lane derivative closure <two_lane_closure.rst>`_
   * - two-lane top around the trial 8 slice, R delay cells
     - ECO
     - -0.6
     - -0.6
     - -0.9
     -
     - 0
     - 218,049
     - `Two-lane derivative closure <two_lane_closure.rst>`_
   * - two-lane top around the trial 8 slice, LVT delay cells, adopted
     - ECO
     - +3.1
     - 0
     - +6.4
     -
     - 0
     - 217,855
     - `Two-lane derivative closure <two_lane_closure.rst>`_
   * - two-lane slice sign-off on trial 8 (build/signoff/tl_slice_run4)
     - whole run, SIGNOFF FAIL on sdc alone
     - +9.9
     - 0
     - +7.4
     -
     - 0
     -
     - `Two-lane derivative closure <two_lane_closure.rst>`_
   * - two-lane slice sign-off on trial 8, ports corrected
     - whole run, SIGNOFF PASS
     - +9.9
     - 0
     - +7.4
     -
     - 0
     -
     - `Two-lane derivative closure <two_lane_closure.rst>`_, `excerpt <signoff/wdec_slice_two_lane.txt>`__
   * - two-lane top sign-off around trial 8 (build/signoff/tl_top_run4)
     - whole run, SIGNOFF FAIL on levels alone
     - +5.7
     - 0
     - +7.6
     -
     - 0
     -
     - `Two-lane derivative closure <two_lane_closure.rst>`_
   * - two-lane top with the slice row outputs buffered at their pins
     - ECO
     - +2.9
     - 0
     - +9.3
     -
     - 0
     - 217,874
     - `Two-lane derivative closure <two_lane_closure.rst>`_
   * - two-lane top sign-off with the row outputs buffered (build/signoff/tl_top_run5)
     - whole run, SIGNOFF PASS
     - +1.6
     - 0
     - +8.9
     -
     - 0
     -
     - `Two-lane derivative closure <two_lane_closure.rst>`_, `excerpt <signoff/wdec_two_lane.txt>`__
   * - two-lane slice, DRC draws ``--seed 2`` to ``--seed 9`` on the closure's slice
     - drc only, pass (each)
     -
     -
     -
     -
     - 0
     -
     - `Two-lane derivative closure <two_lane_closure.rst>`_, `windows <signoff/drc_windows_two_lane_slice.txt>`__
   * - release slice, DRC draws ``--seed 2`` to ``--seed 8``, ``10`` and ``11``
     - drc only, pass (each)
     -
     -
     -
     -
     - 0
     -
     - `Release 1.1 <release_1_1.rst>`_, `windows <signoff/drc_windows_1_1_slice.txt>`__
   * - make signoff, clean checkout of 1ae17c8, slice
     - whole run, SIGNOFF PASS
     - +14.9
     - 0
     - +5.0
     -
     - 0
     -
     - `Release 2.0 runs <release_2_0.rst>`_, `excerpt <signoff/release_2_0_clean_wdec_slice.txt>`__
   * - make signoff, clean checkout of 1ae17c8, top
     - whole run, SIGNOFF PASS
     - +9.4
     - 0
     - +10.1
     -
     - 0
     -
     - `Release 2.0 runs <release_2_0.rst>`_, `excerpt <signoff/release_2_0_clean_wdec.txt>`__
   * - make signoff-two-lane, clean checkout of 1ae17c8, two-lane slice
     - whole run, SIGNOFF PASS
     - +9.9
     - 0
     - +7.4
     -
     - 0
     -
     - `Release 2.0 runs <release_2_0.rst>`_, `excerpt <signoff/release_2_0_clean_wdec_slice_two_lane.txt>`__
   * - make signoff-two-lane, clean checkout of 1ae17c8, two-lane top
     - whole run, SIGNOFF PASS
     - +1.6
     - 0
     - +8.9
     -
     - 0
     -
     - `Release 2.0 runs <release_2_0.rst>`_, `excerpt <signoff/release_2_0_clean_wdec_two_lane.txt>`__
   * - release bars, two-lane slice (build/signoff/bar_wdec_slice_two_lane)
     - whole run, ``--release``, SIGNOFF PASS
     - +9.9
     - 0
     - +7.4
     -
     - 0
     -
     - `Release 2.0 runs <release_2_0.rst>`_, `excerpt <signoff/release_2_0_bar_wdec_slice_two_lane.txt>`__
   * - release bars, two-lane top (build/signoff/bar_wdec_two_lane)
     - whole run, ``--release``, SIGNOFF PASS
     - +1.6
     - 0
     - +8.9
     -
     - 0
     -
     - `Release 2.0 runs <release_2_0.rst>`_, `excerpt <signoff/release_2_0_bar_wdec_two_lane.txt>`__
   * - release bars, slice (build/signoff/bar_wdec_slice)
     - whole run, ``--release``, SIGNOFF PASS
     - +14.9
     - 0
     - +5.0
     -
     - 0
     -
     - `Release 2.0 runs <release_2_0.rst>`_, `excerpt <signoff/release_2_0_bar_wdec_slice.txt>`__
   * - release bars, top (build/signoff/bar_wdec)
     - whole run, ``--release``, SIGNOFF PASS
     - +9.4
     - 0
     - +10.1
     -
     - 0
     -
     - `Release 2.0 runs <release_2_0.rst>`_, `excerpt <signoff/release_2_0_bar_wdec.txt>`__
   * - undrawn-window DRC, wdec_slice_two_lane, 181 windows
     - ``make drc-undrawn-wdec_slice_two_lane``, pass
     -
     -
     -
     -
     - 0
     -
     - `Release 2.0 runs <release_2_0.rst>`_, `output <signoff/drc_undrawn_wdec_slice_two_lane.txt>`__
   * - undrawn-window DRC, wdec_two_lane, 2,164 windows
     - ``make drc-undrawn-wdec_two_lane``, pass
     -
     -
     -
     -
     - 0
     -
     - `Release 2.0 runs <release_2_0.rst>`_, `output <signoff/drc_undrawn_wdec_two_lane.txt>`__
   * - undrawn-window DRC, wdec_slice, 170 windows
     - ``make drc-undrawn-wdec_slice``, pass
     -
     -
     -
     -
     - 0
     -
     - `Release 2.0 runs <release_2_0.rst>`_, `output <signoff/drc_undrawn_wdec_slice.txt>`__
   * - undrawn-window DRC, wdec, 1,693 windows
     - ``make drc-undrawn-wdec``, pass
     -
     -
     -
     -
     - 0
     -
     - `Release 2.0 runs <release_2_0.rst>`_, `output <signoff/drc_undrawn_wdec.txt>`__
   * - DRC draws again, wdec_slice_two_lane, ``--seed 11``
     - ``signoff run --only drc``, pass; 377 of 552 windows
     -
     -
     -
     -
     - 0
     -
     - `Release 2.0 runs <release_2_0.rst>`_, `windows <signoff/drc_windows_two_lane_slice_retry.txt>`__, `reach <signoff/drc_reach.txt>`__
   * - DRC draws again, wdec_two_lane, ``--seed 2`` to ``5``
     - ``signoff run --only drc``, each pass; 1,381 of 2,700 windows
     -
     -
     -
     -
     - 0
     -
     - `Release 2.0 runs <release_2_0.rst>`_, `windows <signoff/drc_windows_two_lane_top_retry.txt>`__, `reach <signoff/drc_reach.txt>`__
   * - DRC draws again, wdec_slice, ``--seed 12``
     - ``signoff run --only drc``, pass; 234 of 400 windows
     -
     -
     -
     -
     - 0
     -
     - `Release 2.0 runs <release_2_0.rst>`_, `windows <signoff/drc_windows_1_1_slice_retry.txt>`__, `reach <signoff/drc_reach.txt>`__
   * - DRC draws again, wdec, ``--seed 6``
     - ``signoff run --only drc``, pass; 623 of 2,112 windows with top run 7's draw
     -
     -
     -
     -
     - 0
     -
     - `Release 2.0 runs <release_2_0.rst>`_, `windows <signoff/drc_windows_1_1_top_retry.txt>`__, `reach <signoff/drc_reach.txt>`__
   * - two-lane slice built again from commit ``ba890f6``, timed with the mended constraints
     - route; SRAM pin check passes
     - +6.7
     - 0
     - +7.6
     - 84 / 106
     - 0
     - 34,535
     - `SRAM check guard <sram_guard.rst>`_
   * - one-lane slice, release 2.1 (inputs of ``687f258``)
     - route
     - +14.2
     - 0
     - +4.2
     - 24 / 21
     - 0
     - 25,022
     - `SRAM check guard <sram_guard.rst>`_
   * - one-lane top, release 2.1
     - ECO
     - +8.5
     - 0
     - +10.3
     -
     - 0
     - 162,122
     - `SRAM check guard <sram_guard.rst>`_
   * - two-lane slice, first build with the mended constraints
     - route, stopped after the global route repair
     - -67.1
     - -3,542.9
     - +5.0
     - 103 / 118
     -
     - 34,583
     - `SRAM check guard <sram_guard.rst>`_
   * - two-lane slice, release 2.1, hold repaired first (inputs of ``3eda362``)
     - route
     - +19.7
     - 0
     - +5.1
     - 103 / 107
     - 0
     - 34,637
     - `SRAM check guard <sram_guard.rst>`_
   * - two-lane top, release 2.1
     - ECO
     - +0.6
     - 0
     - +1.1
     -
     - 0
     - 217,890
     - `SRAM check guard <sram_guard.rst>`_
   * - one-lane slice sign-off, release 2.1 (build/signoff/wdec_slice, ``make signoff``)
     - whole run, SIGNOFF PASS, 29 passed
     - +11.8
     - 0
     - +2.5
     -
     - 0
     -
     - `SRAM check guard <sram_guard.rst>`_, `excerpt <signoff/wdec_slice.txt>`__
   * - one-lane top sign-off, release 2.1 (build/signoff/wdec, ``make signoff``)
     - whole run, SIGNOFF PASS, 30 passed
     - +10.4
     - 0
     - +10.1
     -
     - 0
     -
     - `SRAM check guard <sram_guard.rst>`_, `excerpt <signoff/wdec.txt>`__
   * - two-lane slice sign-off, release 2.1 (build/signoff/wdec_slice_two_lane, the commands of ``make signoff-two-lane``)
     - whole run, SIGNOFF PASS, 29 passed
     - +12.1
     - 0
     - +6.3
     -
     - 0
     -
     - `SRAM check guard <sram_guard.rst>`_, `excerpt <signoff/wdec_slice_two_lane.txt>`__
   * - two-lane top sign-off, release 2.1 (build/signoff/wdec_two_lane, the commands of ``make signoff-two-lane``)
     - SIGNOFF PASS, 30 passed, area goals met
     - +5.6
     - 0
     - +3.1
     -
     - 0
     -
     - `SRAM check guard <sram_guard.rst>`_, `excerpt <signoff/wdec_two_lane.txt>`__
   * - make signoff-two-lane, clean checkout of ``598a0fb``, two-lane slice (release 2.1 layouts rebuilt to their bytes)
     - whole run, SIGNOFF PASS, 28 passed, lock not applicable
     - +12.1
     - 0
     - +6.3
     -
     - 0
     -
     - `Release 2.1 sign-off runs <release_2_1.rst>`_, `excerpt <signoff/release_2_1_clean_wdec_slice_two_lane.txt>`__
   * - make signoff-two-lane, clean checkout of ``598a0fb``, two-lane top
     - whole run, SIGNOFF PASS, 29 passed, lock not applicable, area goals met
     - +5.6
     - 0
     - +3.1
     -
     - 0
     -
     - `Release 2.1 sign-off runs <release_2_1.rst>`_, `excerpt <signoff/release_2_1_clean_wdec_two_lane.txt>`__
   * - make wdec.gds, clean checkout of ``598a0fb``, one lane
     - GDS of both levels, release 2.1's bytes
     -
     -
     -
     -
     -
     -
     - `Release 2.1 sign-off runs <release_2_1.rst>`_
   * - one-lane top, DRC draw of release 2.1 (build/signoff/wdec_drc)
     - ``signoff run --only drc``, pass; 419 of 2,112 windows
     -
     -
     -
     -
     - 0
     -
     - `Release 2.1 sign-off runs <release_2_1.rst>`_, `windows <signoff/drc_windows_2_1_top.txt>`__
   * - undrawn-window DRC, wdec_two_lane, release 2.1, 2,164 windows
     - ``make drc-undrawn-wdec_two_lane``, pass
     -
     -
     -
     -
     - 0
     -
     - `Release 2.1 sign-off runs <release_2_1.rst>`_, `output <signoff/drc_undrawn_2_1_wdec_two_lane.txt>`__
   * - undrawn-window DRC, wdec, release 2.1, 1,693 windows
     - ``make drc-undrawn-wdec``, pass
     -
     -
     -
     -
     - 0
     -
     - `Release 2.1 sign-off runs <release_2_1.rst>`_, `output <signoff/drc_undrawn_2_1_wdec.txt>`__
   * - release bars, two-lane top, release 2.1 (build/signoff/bar_wdec_two_lane)
     - whole run, ``--release``, SIGNOFF PASS, 30 passed
     - +5.6
     - 0
     - +3.1
     -
     - 0
     -
     - `Release 2.1 sign-off runs <release_2_1.rst>`_, `excerpt <signoff/release_2_1_bar_wdec_two_lane.txt>`__

The slice area of the early two-lane runs (slice synthesis 1 to the clock
trials) is that of a larger netlist than the current one, so it is not
comparable with the one-lane runs. The runs named two-lane are those of the
two-lane derivative's own levels, with 16 or 20 gather slots as named. Overflow is in
tracks over the adjusted capacity, first pass and after repair; for a clock
stage it is that of the global route on its database. The top's area counts the four slices as macros.
