========
Releases
========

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
