========
Releases
========

Release 2.1
===========

Release 2.1 puts the SRAMs' 10% guard on their setup and hold checks, which
the constraints of release 2.0 gave to the macros' delays alone, and lays
all four levels out again with it. The RTL, the outlines, the pin plans and
the budgets are those of release 2.0. The one-lane layouts were built from
the layout inputs of commit ``687f258`` (top GDS ``d1dd2bce…``, slice
``b09b1f1c…``), the two-lane layouts from those of ``3eda362`` (top
``bc5b4b6f…``, slice ``5a5910c8…``). Of the later commits only ``3eda362``
changes an input of a one-lane stage, the slice route script, and the
one-lane slice's route stage run again with it wrote the same GDS bytes. Each layout stage repeats these bytes at 8 threads. The run
record is *SRAM check guard and release 2.1 runs*.

What changed
------------

* Every constraint file that derates the SRAMs adds ``-cell_check -late 1.10``
  and ``-cell_check -early 1.10`` on the two macro cells, so their 50 ps
  setup and hold checks are timed as 55 ps in the layout flow, in the
  sign-off runs and in the flat checks. ``make signoff-sram-pins`` reports the
  worst setup and hold path at each SRAM type's pins in the slice alone and in
  the flat top and fails unless the check on it carries the guard; its bad
  case, the old constraints' typical checks, fails.
* The two-lane slice's route stage repairs hold before setup on the global
  routes (``slice_hold_before_setup``). With the 55 ps hold at the tile SRAMs'
  write data, setup first stopped the stage at -67.1 ps. The one-lane slice
  keeps setup first, and its layout does not depend on the change.
* The scan check traces the clock inverter cells (``CKINV``) that the
  two-lane slice's setup repair now puts on a scan chain.
* ``make xcheck`` and ``make xcheck-two-lane`` (the four-state check) run from
  a clean checkout and in ``make signoff`` and ``make signoff-two-lane``, each
  with its bad case.
* CI runs the sign-off command's coverage check at all four levels, proves
  the last netlist of both two-lane levels equal to the RTL, runs the
  four-state check at both lane counts, and fails in its last step unless
  coverage ran and a proof passed at every level that it built.
* The interface and the specification state the set interlock's header hold,
  the code port's cap of 59.4 weights per cycle across 64-row tiles at two
  lanes, and the points that a reader had to guess (conflict count, unlisted
  bits, a request held across reset, the cycle of an error and of a read, the
  sustained rate's window, the set load's measure, tiles taken while
  ``weight_ready`` is low, and an idle block's ready levels).

Figures against release 2.0
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Two lanes, 2.0
     - Two lanes, 2.1
     - One lane, 2.0
     - One lane, 2.1
   * - Setup at sign-off, slice and top (SS)
     - +9.9 and +1.6 ps
     - +12.1 and +5.6 ps
     - +14.9 and +9.4 ps
     - +11.8 and +10.4 ps
   * - Hold at sign-off, slice and top (FF)
     - +7.4 and +8.9 ps
     - +6.3 and +3.1 ps
     - +5.0 and +10.1 ps
     - +2.5 and +10.1 ps
   * - Worst SRAM pin, setup (SS) and hold (FF), flat top
     - not reported
     - +75.7 and +15.4 ps
     - not reported
     - +134.6 and +15.5 ps (slice alone +21.0 and +4.0 ps)
   * - Clock insertion, flat, SS
     - 614.4 ps
     - 609.8 ps
     - 500.6 ps
     - 493.1 ps
   * - Skew inside a slice / across the block, flat, SS
     - 50.2 / 64.1 ps
     - 47.2 / 48.1 ps
     - 44.3 / 45.6 ps
     - 39.9 / 46.2 ps
   * - Tightest slice boundary group, flat
     - 256.5 of 260 ps
     - ``u_slice_sw/row_data`` 253.4 of 260 ps
     - within both sides
     - ``u_slice_sw/tile_full`` 195.9 of 200 ps
   * - Static drop, slice and top, worse rail (estimate)
     - 0.46% and 2.04%
     - 0.57% and 1.72%
     - 0.72% and 1.39%
     - 0.72% and 1.45%
   * - Power, block, workload at TT (estimate)
     - 584.1 mW
     - 583.7 mW
     - 485 mW
     - 487.7 mW
   * - SLVT share of cells
     - 20.36%
     - 22.04%
     - 16.44%
     - 17.99%
   * - Standard cells routed, decaps, fillers and taps aside
     - 469,896 (107,629 a slice)
     - 475,595 (109,148 a slice)
     - 263,244 (56,012 a slice)
     - 263,566 (56,195 a slice)
   * - Slice global route overflow after repair, adjusted capacity
     - 106 tracks
     - 107 tracks
     - 14 tracks
     - 21 tracks

Sign-off
--------

Release 2.1 is not signed off: ``signoff/pending`` lists the sign-off
command's DRC reach at every level (below), the one-lane ``make signoff`` has
not run in a clean checkout on these layouts, and of the release bars
(``signoff run --release``) only the two-lane top's have run on them
(SIGNOFF PASS, 30 checks passed, in the working tree).

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off run
     - Verdict
   * - ``wdec_slice_two_lane``, ``wdec_two_lane``
     - ``make signoff-two-lane`` in a clean checkout of ``598a0fb``, which
       rebuilt both levels from synthesis to the GDS bytes above
     - SIGNOFF PASS, 28 and 29 checks passed (lock not applicable:
       no lock folder beside the checkout; ``signoff lock`` passes at the
       same commit in the working tree)
   * - ``wdec_slice``, ``wdec``
     - ``make signoff`` in the working tree; a clean checkout of ``598a0fb``
       rebuilt both GDS files to the bytes above, and ran no sign-off
     - SIGNOFF PASS, 29 and 30 checks passed

The project's own checks passed in the same runs with their bad cases:
equivalence of every level's last netlist with the RTL, the SLVT share, scan
shift through all 36 chains, the flat clock, every slice boundary group within
both sides of its split, the SRAM pins' setup and hold with the guard, the
four-state check and each level's GDS against the kit's cell layouts
(``make signoff-checks`` and ``make signoff-checks-two-lane`` with their
``-bad`` targets). ``make handoff`` and ``make handoff-two-lane`` wrote and
loaded each configuration's views from these layouts (28 checks each). The
kit's DRC deck has run on every window of all four levels: the default draw
of a sign-off run and ``make drc-undrawn-LEVEL`` on the windows that it did
not reach, with no marker of a rule that the draws judge. CI passed in fresh
clones of ``788f7fa`` and ``7411951`` with 24 steps, in 44 and 48 minutes.
The run record is *Release 2.1 sign-off runs*.

Listed and known
----------------

``signoff/pending`` holds the four DRC rows of release 2.0 with the release
2.1 figures (reason ``tool:``), and two rows for what has not run on these
layouts (``signoff_clean_wdec``: the one-lane ``make signoff`` in a clean
checkout; ``release_bars``: the bars of three levels). These weaknesses are
known and written down:

* The sign-off command's DRC draws go mostly to windows that hold standard
  cells. On these layouts the draws read are 80 of the one-lane slice's 400
  windows, 419 of the one-lane top's 2,112 (``signoff run --only drc``), 110
  of the two-lane slice's 552 and 536 of the two-lane top's 2,700, all
  passing. ``make drc-undrawn-LEVEL`` ran the deck on the other 320, 1,693,
  442 and 2,164 windows and found no marker of a rule that the draws judge,
  so the deck has run on every window of all four levels. It does not judge
  the latch-up rule, whose reach exceeds a window's clip; the command's tap
  check covers it.
* The one-lane slice's hold at sign-off is +2.5 ps, from ``drain_row`` to a
  tile SRAM's address, timed from the boundary's 0 ps minimum input delay; in
  the flat top the same pins keep 15.5 ps.
* At two lanes the top's hold at sign-off is +3.1 ps, from ``code_valid``
  (0 ps minimum input delay) to a code input register, and at one lane
  ``u_slice_sw/tile_full`` is 4.1 ps inside its 200 ps slice side, both under
  the 5 ps that the closures aimed at. The limits are met.
* Each slice's global route overflows the adjusted capacity after repair
  (107 tracks at two lanes, 21 at one lane) and the raw capacity by none.
  Detailed routing clears it with no marker.
* The SRAM macros have typical-only timing and power views, so every figure
  that rests on them is an estimate; the guard of 10% on their delays and
  checks is the specification's, not a characterized figure.
* The one-lane slice's static drop is 0.72% against its 0.8%; the cause was
  read from the grid's geometry and not tried.
* The tops' equivalence takes an x value of the RTL as any value, and the
  surviving mutants are argued in the mutants record.

Release 2.0
===========

Release 2.0 ships the block in two configurations of one RTL. The two-lane
configuration (``wdec_two_lane`` with four ``wdec_slice_two_lane``) meets the
planned rates, 64 weights per cycle at its peak and 49.34 sustained on
uniformly random codes. The one-lane configuration (``wdec`` with four
``wdec_slice``) is release 1.1, rebuilt to its recorded GDS bytes, at half the
rates in 76% of the die area. The define ``WDEC_LANES`` chooses between them
(design files ``designs/*_two_lane.json``), and the one-lane netlists of both
levels are byte-identical to release 1.1's.

The two-lane layouts were built at commit ``fbd88fc`` (top GDS
``8fd1129c…``, slice ``b99a6278…``); the one-lane layouts at ``de70e44``
(top ``9c025ca1…``, slice ``279318dc…``). ``make signoff`` and
``make signoff-two-lane`` in one clean checkout of commit ``1ae17c8``
rebuilt all four levels from synthesis to these bytes and signed them off
with no error, and ``make handoff`` and ``make handoff-two-lane`` in the
same checkout wrote and loaded both configurations' views (28 checks each).
The later commits add a DRC check of the windows that the sign-off draws do
not reach, its pending rows, run records and documents; none changes an
input of a layout stage.

What changed
------------

* Two decode lanes a slice at ``WDEC_LANES=2``. The gather holds a tile's
  first row until its buffer is released, with a window of 20, which lifts
  the workload from 45.84 to 49.34 weights per cycle (two-lane throughput
  record).
* At two lanes each slice registers the drain read (read, buffer and row)
  beside its tile SRAMs, in place of the spine's issue register. Latency stays
  at 20 cycles and the stop at two edges. This is the one change to the RTL
  after its freeze, and its reason is the closure record's first class.
* New outlines: slice 229.176 x 230.040 um at 63.1%, die 536.382 x
  497.880 um. The tile SRAMs face a gap that holds the drain pins and
  status, with 147 of the 257 row output pins below them (pin plan).
* The boundary split gives the slice 240 ps of the code and codebook words'
  520 ps and 200 ps of the registered drain read (budgets). The slice's delay
  and hold cells are SLVT and the top's LVT, on each tree's own threshold
  voltage, and the two-lane top buffers each slice row output beside its pin.
* ``make signoff-two-lane``, ``make signoff-checks-two-lane``,
  ``make handoff-two-lane`` and ``make pin-plan-two-lane`` serve the
  derivative as the plain targets serve the release.
* A directed conflict test against the queue model kills the two-lane
  mutants in the bank scheduler's order of service, and the stop assertion
  now takes one low sample of ``weight_ready`` at every slice's tile SRAMs.
* ``make drc-undrawn-LEVEL`` runs the kit's DRC deck on the windows of one
  level that the sign-off command's draws did not reach, since the draws go
  only to windows with standard cells (Listed and known).

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 24 14 31 31

   * - Target
     - Limit
     - Two lanes
     - One lane
   * - Peak rate, no bank conflicts
     - 64 weights per cycle at two lanes
     - 64.00 (bench, collisions run, in the slice sign-off ``tl_slice_run5``)
     - 32.00 (the same run at one lane, ``slice_run15``)
   * - Sustained rate, uniformly random codes, set loading
     - 48 weights per cycle (24 at one lane)
     - 49.34, 48.50 to 49.34 over eight seeds (bench, workload run)
     - 30.00 (bench, workload run)
   * - Latency, last code word to first row
     - 21 cycles
     - 20 cycles (bench, latency run)
     - 21 cycles (bench, latency run)
   * - Stop of all four tile reads after ``weight_ready`` falls
     - two cycles
     - two edges (bench, backpressure run; RTL assertion at each slice's tile SRAMs)
     - two edges (bench, backpressure run)
   * - Setup at SS, slice and top, sign-off command
     - 0 ps
     - +9.9 ps and +1.6 ps (``tl_slice_run5``, ``tl_top_run5``)
     - +14.9 ps and +9.4 ps (``slice_run15``, ``wdec_run7``)
   * - Hold at FF, slice and top, sign-off command
     - 0 ps
     - +7.4 ps and +8.9 ps (same runs)
     - +5.0 ps and +10.1 ps (same runs)
   * - Clock insertion, pin to any register, flat, SS
     - 650 ps
     - 614.4 ps (``make signoff-checks-two-lane``)
     - 500.6 ps (``make signoff-checks``)
   * - Clock skew inside a slice and across the block, flat, SS
     - 60 ps and 120 ps
     - 50.2 ps and 64.1 ps (same)
     - 44.3 ps and 45.6 ps (same)
   * - Slice boundary budgets, flat, four placed slices, SS and FF
     - each group's split
     - all 72 groups within both sides, tightest ``u_slice_sw/row_data`` at 256.5 ps of 260 ps (same)
     - every group within both sides (same)
   * - Static IR drop, slice and top, worse rail (estimate)
     - 0.8% and 2.2% (3% shared)
     - 0.46% and 2.04% (``tl_slice_run5``, ``tl_top_run5``)
     - 0.72% and 1.39% (``slice_run15``, ``wdec_run7``)
   * - SLVT share of cells
     - 32%
     - 20.36% (``make signoff-checks-two-lane``)
     - 16.44% (``make signoff-checks``)
   * - Outline, slices mirrored east of the spine
     - about 1.1 to 1; channels at most 12 um
     - 1.077 to 1, 267,053 um2 (goal at most 267,200); channels 11.88 um (``tl_top_run5``)
     - 1.087 to 1, 203,859 um2; channels 11.88 um (``wdec_run7``)
   * - Slice area and utilization
     - near-square, 63%
     - 52,720 um2 (goal at most 52,800), 63.1% at the floorplan (``tl_slice_run5``)
     - 38,805 um2, 63.0% at the floorplan (``slice_run15``)
   * - Clock pin at the southwest corner
     - southwest
     - southwest (pin plan)
     - southwest (pin plan)
   * - Power, block, workload at TT (estimate)
     - none
     - 584.1 mW (``tl_top_run5``)
     - 485 mW (``wdec_run7``)
   * - Standard cells routed, decaps, fillers and taps aside
     - about 290,000
     - 469,896, of them 107,629 in each slice (counted from the routed netlists)
     - 263,244, of them 56,012 in each slice (same count)
   * - Coverage, mutants, equivalence, scan
     - 90%; 85% and 70%; proof; every chain
     - 99.4% and 98.8%; slice 30 of 30 and 19 of 20, top 29 of 30 and 18 of 20; proved at both levels; 36 of 36 chains
     - 99.4% and 98.8%; slice 30 of 30 and 19 of 20, top 28 of 30 and 18 of 20; proved at both levels; 36 of 36 chains
   * - DRC and LVS
     - no class beyond a stock block's
     - pass at both levels; the draws and ``make drc-undrawn`` together ran the deck on every window of both levels, with no marker of a judged rule
     - pass at both levels; the draws and ``make drc-undrawn`` together ran the deck on every window of both levels, with no marker of a judged rule

The two-lane block holds 1.8 times the one-lane block's standard cells and
lies above the plan's estimate of about 290,000 for two lanes. Each slice
gains about 16,000 cells after synthesis (91,741 synthesized against 107,629
routed) from scan, the clock tree, repair and hold buffers.

Signed off
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off run
     - Verdict
   * - ``wdec_slice_two_lane``
     - closure, build/signoff/tl_slice_run5, with ``--record``
     - SIGNOFF PASS, 28 checks passed
   * - ``wdec_two_lane``
     - closure, build/signoff/tl_top_run5, with ``--record``
     - SIGNOFF PASS, 29 checks passed, area goals met
   * - ``wdec_slice``
     - slice route 13, build/signoff/slice_run15, with ``--record``
     - SIGNOFF PASS, 28 checks passed
   * - ``wdec``
     - top run 7, build/signoff/wdec_run7, with ``--record``
     - SIGNOFF PASS, 29 checks passed
   * - ``wdec_slice_two_lane``, ``wdec_two_lane``
     - ``make signoff-two-lane`` in a clean checkout of ``1ae17c8``
     - SIGNOFF PASS, 29 and 30 checks passed
   * - ``wdec_slice``, ``wdec``
     - ``make signoff`` in a clean checkout of ``1ae17c8``
     - SIGNOFF PASS, 29 and 30 checks passed
   * - ``wdec_slice_two_lane``, ``wdec_two_lane``
     - ``signoff run --release`` (release bars), build/signoff/bar_LEVEL
     - SIGNOFF PASS, 29 and 30 checks passed
   * - ``wdec_slice``, ``wdec``
     - ``signoff run --release`` (release bars), build/signoff/bar_LEVEL
     - SIGNOFF PASS, 29 and 30 checks passed

The project's own checks pass on the same layouts of each configuration
with their bad cases: equivalence of every level's last netlist with the
RTL, the SLVT share, scan shift through all 36 chains, the flat clock, every
slice boundary group within both sides of its split in all four placed
slices at SS and FF, and each level's GDS against the kit's cell layouts.
``make handoff`` and ``make handoff-two-lane`` write and load each
configuration's views.
The release bars had not run on this project before; the release 2.0 runs
record has their times and excerpts. CI passed in a fresh clone of
``ef3574e`` with 19 steps, and runs on every landing; its run at the
landing of ``86e0689`` failed on a full disk of the machine, and passed once
old runs were cleared (release 2.0 runs, CI at landing).

Listed and known
----------------

``signoff/pending`` holds four rows, one a level, each a fault of the
sign-off command's DRC sampling (reason ``tool:``). These weaknesses are
known and written down:

* The command's DRC draws go mostly to windows that hold standard cells,
  which are 74% to 82% of each die. They reached 371 of the two-lane slice's
  552 windows, 536 of the two-lane top's 2,700, 230 of the release slice's
  400 and 1,003 of the release top's 2,112; run again with further seeds
  after the release (release 2.0 runs, Draws again), they reached 377,
  1,381 and 234 at the first three, and 10, 112 and none of the windows
  without a standard cell, where 90% would need 87, 294 and 48 of them.
  ``make drc-undrawn-LEVEL`` ran the
  kit's deck on every window that the draws it read had not reached (181,
  2,164, 170 and 1,693), found no marker of a rule that the draws judge, and
  so the deck has now run on every window of every level. It leaves the
  latch-up rule (a 30 um look-around) to the command's tap check, and checks
  only M6 and up at a top where a window lies inside a slice.
* At two lanes the top's setup at sign-off is +1.6 ps, at the code and
  codebook input registers, and ``u_slice_sw/row_data`` is 3.5 ps inside its
  slice side, under the 5 ps that the closure aimed at. The limits are met.
* Each slice's global route overflows the adjusted capacity after repair
  (106 tracks at two lanes, best trial 41; 14 at one lane) and the raw
  capacity by none. Detailed routing clears it with no marker, and three
  different attempts at each level missed zero.
* The SRAM macros have typical-only timing and power views, so every figure
  that rests on them is an estimate.
* The one-lane slice's static drop is 0.72% against its 0.8%; the cause was
  read from the grid's geometry and not tried.
* The tops' equivalence takes an x value of the RTL as any value, and the
  surviving mutants are argued in the mutants record.
* Decaps are placed by a fixed rule, with no dynamic drop analysis. The drop
  analysis draws a hardened block's current at the middle of each supply pin
  shape, so the slices' M6 supply pins are cut into eight pieces.
* The three SPEF files of a level come from the one set of RC rules that the
  kit has.

Release 1.1
===========

Release 1.1 answers a hand-off review of release 1.0 (design review, rows H1
to H5) and lays both levels out again. Its layouts are top run 7 and slice
route 13, built from commit ``de70e44``. ``make signoff`` in a clean
checkout of commit ``6f5d027`` rebuilt both from synthesis to the same GDS
bytes (top ``9c025ca1…``, slice ``279318dc…``), signed them off and passed
the project's own checks (exit 0, 78 minutes). The commits after it change
documents and records only. Release 1.0 stays as it was
released, from commit ``857eb68`` (layouts from ``4065262``).

What changed
------------

* The slice's eight banks stand in four columns of two around a 38 um
  crossbar channel (the split arrangement), derived in the specification
  (Floorplan, Slice) and reviewed as the design review asks (rows V1 to V5).
  It was chosen over two other new arrangements and 14 sizes, all judged at
  global route with route 12's layer adjustments (slice bank arrangement
  record). The slice outline, the 63% utilization at the floorplan, layers
  M1 to M6, the pin plan and both orientations are unchanged.
* Both levels place decap cells before the detailed route and keep them
  through the top's ECO (decap record).
* The block's GDS defines every cell once, with the kit's shapes, and a check
  in ``make signoff`` compares each standard cell of both levels' GDS with the
  kit's (record "GDS cells defined once").
* The slice route delays an SRAM clock pin only where it leads the registers
  by more than 16.5 ps, and the top's layout budgets take each slice pin's own
  timing (release 1.1 runs record).
* Four further DRC draws at each level (``--seed 2`` to ``--seed 5``) on the
  release layouts, in the clean checkout after its ``make signoff``, all
  passing (release 1.1 runs record).

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Slice global route overflow after repair, adjusted capacity
     - 108 tracks
     - 14 tracks
   * - The same against the raw capacity
     - none
     - none
   * - Setup at sign-off, top (SS)
     - +2.2 ps
     - +9.4 ps
   * - Hold at sign-off, top (FF)
     - +9.1 ps
     - +10.1 ps
   * - Setup at sign-off, slice (SS)
     - +12.2 ps
     - +14.9 ps
   * - Hold at sign-off, slice (FF)
     - +4.9 ps
     - +5.0 ps
   * - Clock insertion, flat, SS
     - 508.5 ps
     - 500.6 ps
   * - Skew inside a slice / across the block, flat, SS
     - 45.5 / 49.4 ps
     - 44.3 / 45.6 ps
   * - Static drop, slice, VDD / VSS (estimate)
     - 0.34% / 0.38%
     - 0.72% / 0.69%
   * - Static drop, top, VDD / VSS (estimate)
     - 1.31% / 1.53%
     - 1.13% / 1.39%
   * - Power, block, workload at TT (estimate)
     - 485 mW
     - 485 mW
   * - SLVT share
     - 14.15%
     - 16.44%
   * - Decap cells, each slice / top
     - none
     - 33,457 / 80,924
   * - Slice wire length at sign-off
     - 690,707 um
     - 665,083 um
   * - DRC windows drawn, top / slice
     - 784 of 2,112 / 80 of 400
     - 1,003 of 2,112 / 197 of 400

Signed off
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off run
     - Verdict
   * - ``wdec_slice``
     - slice route 13, build/signoff/slice_run15
     - SIGNOFF PASS, 28 checks passed
   * - ``wdec``
     - top run 7, build/signoff/wdec_run7
     - SIGNOFF PASS, 29 checks passed
   * - ``wdec_slice``
     - ``make signoff`` in a clean checkout of ``6f5d027``
     - SIGNOFF PASS, 29 checks passed
   * - ``wdec``
     - ``make signoff`` in a clean checkout of ``6f5d027``
     - SIGNOFF PASS, 30 checks passed

The project's own checks pass on the same layouts: equivalence of both
levels' last netlists with the RTL, the SLVT share (16.44%), scan shift
through all 36 chains, the flat clock (insertion 500.6 ps, skew 44.3 ps
inside a slice and 45.6 ps across the block at SS), every slice boundary
group within its budget in all four placed slices at SS and FF, and each
level's GDS against the kit's cell layouts. ``make handoff`` passes on them
(28 checks). CI
passed in a fresh clone of commit ``de70e44`` with 13 steps and no listed
miss.

Listed and known
----------------

``signoff/pending`` is empty for this release. These weaknesses are known
and written down:

* The slice's global route overflows the adjusted capacity by 14 tracks after
  repair, one track an edge, where the crossbar channel meets the middle band
  and at the tile SRAMs' pin edge, and the raw capacity by none. Detailed
  routing clears it with no marker. Three arrangements and 14 sizes were
  judged and none reached zero, so this is a listed miss with its cause in
  the slice bank arrangement record.
* The slice's static drop rose to 0.72% on VDD and 0.69% on VSS against its
  0.8% (1.0: 0.34% and 0.38%). The worst point lies at the north end of the
  crossbar channel, whose edge rows get no strap pair of their own; this was
  read from the grid's geometry and not tried.
* The SRAM macros have typical-only timing and power views, so every figure
  that rests on them is an estimate, as in release 1.0.
* The top's equivalence proof takes an x value of the RTL as any value, and
  the mutants that survive the sign-off command's bench set are those of
  release 1.0 (top 3, 16, 95 and 109, slice 90), with the same arguments.
* Decaps are placed by a fixed rule. No dynamic drop analysis was run, since
  no tool here does it, and the kit has no Liberty view of the decap cells,
  so their capacitance and leakage appear in no figure.
* The drop analysis draws a hardened block's current at the middle of each of
  its supply pin shapes, so the slice's M6 supply pins are cut into eight
  pieces (review row A8).
* The DRC deck runs on a fifth of each die's windows a draw. The default draw
  and the draws ``--seed 2`` to ``--seed 5`` pass at both levels and cover
  1,003 of the top's 2,112 windows and 197 of the slice's 400, so about half
  of each die is not checked by the deck.
* The three SPEF files of a level (SS, TT and FF) come from the one set of RC
  rules that the kit has.

Release 1.0
===========

Release 1.0 is the first hand-off of Puckrel-WDEC to chip integration. Its
layouts are top run 6 and slice route 12, built from commit ``4065262`` of
this repository. ``make signoff`` in a clean checkout of commit ``93adf82``
rebuilt both from synthesis to the same GDS bytes, signed them off and passed
the project's own checks. The later commits of the release change documents,
run records, generated tables and report scripts only. ``make handoff`` writes the views listed in the README into
``build/handoff/``.

Signed off
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off run
     - Verdict
   * - ``wdec_slice``
     - slice route 12, build/signoff/slice_run13
     - SIGNOFF PASS, 28 checks passed
   * - ``wdec``
     - top run 6, build/signoff/wdec_run6
     - SIGNOFF PASS, 29 checks passed
   * - ``wdec_slice``
     - ``make signoff`` in a clean checkout of ``93adf82``
     - SIGNOFF PASS, 29 checks passed
   * - ``wdec``
     - ``make signoff`` in a clean checkout of ``93adf82``
     - SIGNOFF PASS, 30 checks passed

The project's own checks pass on the same layouts: equivalence of both
levels' last netlists with the RTL, the SLVT share (14.15%), scan shift
through all 36 chains, the flat clock (insertion 508.5 ps, skew 45.5 ps
inside a slice and 49.4 ps across the block at SS) and every slice boundary
group within its budget in all four placed slices at SS and FF. CI passed in
a fresh clone of commit ``7af0d5c`` with 13 steps and no listed miss.

Listed and known
----------------

``signoff/pending`` is empty for this release. These weaknesses are known
and written down:

* The SRAM macros have typical-only timing and power views. Every figure that
  rests on them (SRAM paths at SS and FF, power, current, IR drop) is an
  estimate.
* The top's equivalence proof takes an x value of the RTL as any value. The
  one x that can reach state, the read past the end of the five-entry output
  FIFO, is shown unreachable by a k-induction proof that CI runs.
* Mutants that survive the sign-off command's bench set: at the top 3, 16, 95
  and 109, at the slice 90. Mutant 3 is killed by the bench's ``long_stall``
  run, which CI runs and which is too long for the command's set. The others
  are equivalent in every state that the specification allows, with the
  argument in the mutants record.
* The slice's global route overflows at the mouths of the east bank channel
  (111 tracks at its first pass, 93 at its last), which detailed routing
  clears with no marker. The trials on slice routes 10 to 12 (channel
  blockages, wider channels, banks turned out of a channel, long nets on M5
  and M6, routability-driven placement) lowered it to 39 tracks at best and none reached zero, so the
  slice is unchanged. The cause is the floorplan's channels and middle band,
  as the global route record explains.
* The drop analysis draws a hardened block's current at the middle of each of
  its supply pin shapes, so the slice's M6 supply pins are cut into eight
  pieces (review row A8).
* The top's GDS holds the standard cells that the slice uses twice, once from
  the kit and once from the slice's GDS. The shapes are identical, and DRC and
  LVS pass on it.
* The top's DRC deck runs on 423 of the die's 2,112 windows a draw. The
  default draw and two further ones (``--seed 2`` and ``--seed 3``) pass and
  cover about 784 distinct windows together, so about 63% of the die is not
  checked by the deck.
* The three SPEF files of a level (SS, TT and FF) come from the one set of RC
  rules that the kit has.
