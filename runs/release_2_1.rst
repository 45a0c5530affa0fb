=========================
Release 2.1 sign-off runs
=========================

These runs judge the release 2.1 layouts after the runs of the SRAM check
guard record, in which each level passed the sign-off command in the
working tree: the
two-lane top GDS ``bc5b4b6f…`` with slice ``5a5910c8…``, and the one-lane
top ``d1dd2bce…`` with slice ``b09b1f1c…``. No layout input changed: the
commits after ``e839f95`` change documents and records only.

Clean checkouts
===============

Two fresh clones of commit ``598a0fb``, each under /var/cache with build/
linked to an empty folder of its own, ran with an environment of ``PATH``,
an empty home folder, ``PYTHON_EXE``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PDK``
only, at ``THREADS=8``. A sign-off run takes about 30 GB of the machine's
47 GB at its peak (the two-lane slice's took 37 GB beside the DRC runs
below), so no two sign-off runs ran side by side.

.. list-table::
   :header-rows: 1
   :widths: 24 16 34 26

   * - Target
     - Exit, time
     - Verdicts
     - GDS (sha256)
   * - ``make signoff-two-lane``
     - 0, 15,034 s (see below)
     - SIGNOFF PASS ``wdec_slice_two_lane`` (28 passed) and
       ``wdec_two_lane`` (29 passed, area goals met), lock not applicable in
       both (below); layout gate and project checks pass, each bad case
       failing as it must (``PASS signoff-two-lane``)
     - top ``bc5b4b6f…``, slice ``5a5910c8…``: release 2.1's bytes
   * - ``make wdec.gds``, the layout stages of ``make signoff``
     - 0, 880 s (niced, beside the two-lane target)
     - synthesis to GDS of both one-lane levels, ECO included
     - top ``d1dd2bce…``, slice ``b09b1f1c…``: release 2.1's bytes
   * - ``make signoff`` (one lane)
     - not run
     - see below
     -

The two-lane make process was held (stopped, its running sign-off run not)
from 08:20 to 09:18, so that it would not start the top's sign-off run while
the one-lane top's DRC draw below ran; the slice's run ended at 09:12, so
the hold delayed the target by six minutes, which its time includes.

The clones had no lock folder beside them, so the sign-off command's
``lock`` check reads not applicable in their runs: it compared nothing.
``signoff lock`` in the working tree at the same commit, whose ``signoff/``
files are the clones', reads ``LOCK PASS`` (0 of 4 locked files missing or
changed), and the working tree's sign-off runs of the SRAM check guard
record ran the lock check and passed it.

``make signoff-two-lane`` built both levels from synthesis to GDS in 21
minutes (07:31 to 07:52), ran the slice's sign-off run (07:52 to 09:12,
beside the DRC runs below), the top's (09:18 to 10:35), and then the
layout gate, the project's checks and their bad cases and the four-state
check (``make -k layout-gate-two-lane signoff-checks-two-lane
signoff-checks-two-lane-bad xcheck-two-lane CHECK_THREADS=4``, 10:35 to 11:41). Every check passed and each
bad case failed as it must (excerpt
``runs/signoff/release_2_1_clean_checks_two_lane.txt``, its equivalence
lines in ``tools/logs/release_2_1_clean_equivalence.txt``), with the figures
of the SRAM check guard record: flat clock insertion 609.8 ps at SS and
405.8 ps at FF, skew 47.2 ps inside a slice and 48.1 ps across the block,
SLVT 22.04% (104,803 of 475,595 cells), 36 of 36 chains shifted, the
tightest boundary group ``u_slice_sw/row_data`` at 253.4 of 260 ps, and
the SRAM pins' worst flat slack +75.7 ps of setup and +15.4 ps of hold).
Both sign-off runs read the worst slacks of the working tree's runs on the
same bytes: slice +12.1 ps of setup at SS (``book_data[105]``) and +6.3 ps
of hold at FF (``scan_in[7]``), top +5.6 ps of setup (``book_addr[10]``)
and +3.1 ps of hold (``code_valid``). Each passes its record check against
``runs/signoff.csv`` (19 and 20 items), the top its three area goals, and
the mutant checks caught 30 of 30 and 19 of 20 in the slice and 29 of 30
and 18 of 20 in the top, with the survivors of the mutants record. Excerpts:
``runs/signoff/release_2_1_clean_wdec_slice_two_lane.txt`` and
``runs/signoff/release_2_1_clean_wdec_two_lane.txt``.

``make signoff`` (one lane) did not run in a clean checkout. Its two
sign-off runs could only follow the two-lane target's, the DRC check of both
tops' undrawn windows below took the cores in that time, and for want of
time in this release's runs it was not started after them.
The clean checkout's layout stages rebuilt both one-lane GDS files to the
bytes that the working tree's ``make signoff`` passed (slice SIGNOFF PASS
with 29 checks, top with 30; SRAM check guard record), so what stays
unproven is the one-lane sign-off runs and project checks in a clean
checkout, not the layouts' bytes.

DRC of the tops' undrawn windows
================================

``make drc-undrawn-LEVEL`` runs the kit's deck on each window of a level
that no passing sign-off draw reached, and stands in for the sign-off
command's DRC reach (the ``tool:`` rows of ``signoff/pending``). On the
release 2.1 slices it ran on every undrawn window before (SRAM check guard
record). Both tops ran in the working tree, on the GDS bytes above.

.. list-table::
   :header-rows: 1
   :widths: 16 34 26 24

   * - Level
     - Draw read
     - Run
     - Result
   * - ``wdec_two_lane``
     - the default draw of the working tree's whole sign-off run
       (build/signoff/wdec_two_lane): 536 of 2,700 windows, 16 rules left
       unjudged
     - ``make drc-undrawn-wdec_two_lane CHECK_THREADS=7``, 08:20 to 10:55 (154 minutes), beside the clean checkout's sign-off runs
     - PASS: 2,164 windows run (1,604 inside a slice, M6 and up there), 334,549 markers inside them, none in a rule that the draw judges; the draw and the run cover 2,700 of 2,700 windows
   * - ``wdec``
     - ``signoff run signoff/wdec.toml --only drc --out
       build/signoff/wdec_drc``, drc PASS: 423 clips, 419 of 2,112 windows
       (runs/signoff/drc_windows_2_1_top.txt), 15 rules left unjudged
     - ``make drc-undrawn-wdec CHECK_THREADS=7 DRC_DRAWN_wdec=build/signoff/wdec_drc``, 09:18 to 11:05 (107 minutes), beside other runs
     - PASS: 1,693 windows run (1,226 inside a slice, M6 and up there), 240,297 markers inside them, none in a rule that the draw judges; the draw and the run cover 2,112 of 2,112 windows

A first attempt at the two-lane top at 3 jobs beside the clean checkout's
slice sign-off run had run 317 windows, with no output yet, when it was
stopped for its pace and started again at 7 jobs; it judged nothing. The
first one-lane draw was ended by the kernel's out-of-memory killer beside
the two-lane slice's sign-off run, and ran again once that run had passed
its memory peak.

Every marker that the runs found lies in a rule that the draw leaves
unjudged too (the classes that stock blocks break), or in the latch-up rule
(318 and 272 markers), which a clip cannot judge and the sign-off command's
tap check covers. With the slices' runs of the SRAM check guard record, the
kit's deck has now run on every window of all four release 2.1 levels. The
outputs are ``runs/signoff/drc_undrawn_2_1_wdec_two_lane.txt`` and
``runs/signoff/drc_undrawn_2_1_wdec.txt``; the one-lane draw's windows are
in ``runs/signoff/drc_windows_2_1_top.txt``. The ``tool:`` rows of
``signoff/pending`` stay, since the sign-off command's own draws still
reach about a fifth of each die.

Release bar
===========

``signoff run signoff/wdec_two_lane.toml --release --out
build/signoff/bar_wdec_two_lane`` ran whole in the working tree on the
two-lane top's GDS ``bc5b4b6f…`` from 11:42 to 12:31, with nothing heavy
beside it but the one-lane slice's equivalence bad case: SIGNOFF PASS with
30 checks passed (lock included), the same worst slacks as the other runs
(+5.6 ps of setup at SS, +3.1 ps of hold at FF) and its record check
passing (excerpt ``runs/signoff/release_2_1_bar_wdec_two_lane.txt``). The
other three levels' bars did not run, for want of time in this release's
runs.

Not run
=======

* ``make signoff`` in a clean checkout at one lane (above).
* The sign-off command's release bars (``signoff run --release``) at the
  two slices and the one-lane top. They passed at all four levels on
  release 2.0's layouts (Release 2.0 runs).
* Further DRC draws with other seeds.

With the ``tool:`` rows listed and these runs missing, release 2.1 is not
signed off (README).
