========
Releases
========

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
