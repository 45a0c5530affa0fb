===========================
Release 2.0 runs
===========================

These runs judge release 2.0 as it ships: the two-lane configuration on the
closure's layouts (top GDS ``8fd1129c…``, slice ``b99a6278…``, built at
commit ``fbd88fc``) and the one-lane configuration on release 1.1's (top
``9c025ca1…``, slice ``279318dc…``). No layout changed for the release.

One clean checkout
==================

A fresh clone of commit ``1ae17c8`` beside the working tree, with build/
linked to an empty folder under /var/cache and an empty home folder, ran the
four release targets one after another with ``THREADS=8``. The later commits
of the release add the undrawn-window DRC check below, its pending rows and
documents; they change no input of a layout stage.

.. list-table::
   :header-rows: 1
   :widths: 22 14 34 30

   * - Target
     - Exit, time
     - Verdicts
     - GDS (sha256)
   * - ``make signoff``
     - no error, 4,066 s (see below)
     - SIGNOFF PASS ``wdec_slice`` (29 passed) and ``wdec`` (30 passed), each
       with its record check; layout gates and every project check pass,
       each bad case fails as it must
     - top ``9c025ca1…``, slice ``279318dc…``: release 1.1's bytes
   * - ``make signoff-two-lane``
     - 0, 7,272 s
     - SIGNOFF PASS ``wdec_slice_two_lane`` (29 passed) and ``wdec_two_lane``
       (30 passed, area goals met), with their record checks; layout gate and
       project checks pass with their bad cases
     - top ``8fd1129c…``, slice ``b99a6278…``: the closure's bytes
   * - ``make handoff``
     - 0, 242 s
     - 28 checks passed, 0 failed: every view written and loaded, block
       Liberty within 0.5 ps of flat timing at its ports
     - the GDS above
   * - ``make handoff-two-lane``
     - 0, 378 s
     - 28 checks passed, 0 failed: the same checks, the slice LEF and
       Liberty byte for byte those that the top was laid out on
     - the GDS above

The exit status of ``make signoff`` was not captured, since the script that
started it was replaced while it ran (to put the release bars between the
targets); its log holds no make error and ends with every check passing, and
its time runs to when the next script saw it end (within 20 s). The first
run had the machine to itself for its layout stages and shared it
with release-bar and DRC runs later; ``make signoff-two-lane`` ran beside the
undrawn-window DRC runs, so both times are longer than the runs alone would
take. Each of the four sign-off runs passes its record check against
``runs/signoff.csv``, and its worst slacks equal the recorded run's on the
same bytes (setup +14.9/+9.4 ps and hold +5.0/+10.1 ps at one lane,
setup +9.9/+1.6 ps and hold +7.4/+8.9 ps at two lanes; excerpts
runs/signoff/release_2_0_clean_*.txt). The flat checks read the same
figures as before: insertion 500.6 and 614.4 ps, skew across the block 45.6
and 64.1 ps, SLVT 16.44% and 20.36%, 36 of 36 chains at both lane counts.

Release bars
============

``signoff run --release`` ran whole at each shipped level, each with its own
``--out`` (build/signoff/bar_LEVEL), in the working tree on the same GDS
bytes, with the four ``tool:`` rows in ``signoff/pending``. The bars ran one
at a time. Two earlier attempts at ``wdec_slice_two_lane``, beside the clean
checkout's runs and whole-die DRC trials, were ended by the kernel's
out-of-memory killer (at 05:36 and 06:17, with under 100 MB free). A
sign-off run needs about 30 GB at its peak, so two side by side do not fit
in the machine's 47 GB.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time
     - Excerpt
   * - ``wdec_slice_two_lane``
     - SIGNOFF PASS, 29 passed (frozen, antenna, rebuilt, levels and faults
       not applicable)
     - 1,813 s
     - runs/signoff/release_2_0_bar_wdec_slice_two_lane.txt
   * - ``wdec_two_lane``
     - SIGNOFF PASS, 30 passed, area goals met
     - 2,147 s
     - runs/signoff/release_2_0_bar_wdec_two_lane.txt
   * - ``wdec_slice``
     - SIGNOFF PASS, 29 passed
     - 885 s
     - runs/signoff/release_2_0_bar_wdec_slice.txt
   * - ``wdec``
     - SIGNOFF PASS, 30 passed
     - 1,442 s
     - runs/signoff/release_2_0_bar_wdec.txt

Each report records ``"release": true``. Each run's record check passes
against ``runs/signoff.csv``, and its worst setup and hold slacks equal
those of the recorded run on the same bytes. The
rows in ``signoff/pending`` are the project's own (keys without a colon), and
no bar counted them as open items.

Windows that the DRC draws do not reach
=======================================

The sign-off command runs the kit's DRC deck on a fifth of a die's 10 um
windows a draw, and its draws go to windows that hold standard cells. On the
final layouts the draws had reached 371 of the two-lane slice's 552 windows
(nine draws), 536 of the two-lane top's 2,700 (one draw), 230 of the release
slice's 400 (ten draws) and 1,003 of the release top's 2,112 (five draws in
a clean checkout that no longer exists, so that only the default draw of
``wdec_run7``, 419 windows, is counted below). Further draws add ever fewer
windows (at the release slice the last four added 9, 9, 4 and 2), and at
the slices the windows never drawn lie over the SRAMs and their keep-outs, so the 90% that
this release aims at is out of reach of ``--seed`` draws. Each level
therefore keeps a row in ``signoff/pending`` whose reason starts with
``tool:``, and ``make drc-undrawn-LEVEL`` (``scripts/drc_undrawn.py``)
stands in for the rest.

The script reads the passing draws of the level (each run's report must pass
``drc`` on the same GDS bytes) for the windows they reached and for the rules
whose markers they left unjudged. It then clips every other window with a
1 um margin from the GDS, flattens the clip, runs the kit's deck on it as
the kit ships it, and counts the markers whose middle lies in the window. A
marker of a rule that no draw left unjudged fails. At a top, a window that
lies wholly inside a slice keeps only M6 and above (the top's grid and the
slice pins that it lands on), since the slice's own level checks the rest of
the same cell. Two limits hold:

* The latch-up rule ``ACTIVE.LUP.1`` looks 30 um around each device for a
  tap, which a 1 um margin leaves out, so its markers are counted and not
  judged. The sign-off command's tap check measures the same 30 um over the
  whole die and passes at every level (``placement``, item ``taps``: no cell
  farther than 12.42 um from a tap in any of the four release-bar runs). A first try with a 31 um margin ran
  12 minutes on one window and more than 26 on another, too slow for the
  thousands of windows here.
* The deck reports a marker in a child cell in that cell's coordinates, which
  the first runs read as die coordinates. The clips are flattened since, and
  the results below come from the flattened runs.

``make drc-undrawn-bad`` (part of ``make signoff-checks-bad`` from this
release on, so not in the clean checkout's runs above) draws a 10 nm M3
sliver into a copy of the slice GDS and runs the check on its window. Run in
the working tree against the release bars' draws, it fails on ``M3.W.1`` as
it must at both slices (window 10,18 of ``wdec_slice``, window 10,15 of
``wdec_slice_two_lane``).

.. list-table::
   :header-rows: 1

   * - Level
     - Draws read
     - Windows run (M6 and up only)
     - Markers in them
     - Result
   * - ``wdec_slice_two_lane``
     - ``tl_slice_run5`` and ``--seed 2`` to ``9``: 371 of 552
     - 181
     - 39,556 in the 12 rules that the draws leave unjudged; 14 of
       ``ACTIVE.LUP.1``
     - PASS, 659 s; all 552 windows checked
   * - ``wdec_two_lane``
     - ``tl_top_run5``: 536 of 2,700
     - 2,164 (1,607)
     - 333,017 in unjudged rules; 320 of ``ACTIVE.LUP.1``
     - PASS, 10,339 s; all 2,700 windows checked
   * - ``wdec_slice``
     - ``slice_run15`` and nine seeds: 230 of 400
     - 170
     - 28,186 in unjudged rules; 26 of ``ACTIVE.LUP.1``
     - PASS, 535 s; all 400 windows checked
   * - ``wdec``
     - ``wdec_run7``: 419 of 2,112
     - 1,693 (1,226)
     - 241,236 in unjudged rules; 276 of ``ACTIVE.LUP.1``
     - PASS, 7,737 s; all 2,112 windows checked

The draws' rules that stand unjudged are those that stock blocks break too
(``M1.S.2``, ``LIG.S.4-5``, the via ``AUX`` rules and the like, and at the
tops ``M8.W.2`` and the V6 and V7 rules of the grid's via arrays). No window
showed a marker of any other rule besides the latch-up rule. The top runs
took long because they ran at a lower priority beside the sign-off runs; their outputs are excerpted in runs/signoff/drc_undrawn_*.txt.

Draws again, and where the draws can reach
==========================================

The DRC draws of the sign-off command (1.6d, the version of every run
above) were run again on the same GDS bytes, to see whether further seeds
reach 90% of a die, each as ``signoff run --only drc --seed N`` with its own
``--out`` and at a lower priority beside the others:

.. list-table::
   :header-rows: 1

   * - Level
     - New draws (time, threads)
     - Windows reached before
     - Windows reached after
     - drc
   * - ``wdec_slice_two_lane``
     - ``--seed 11`` (1,573 s, 3)
     - 371 of 552
     - 377 (68.3%)
     - PASS
   * - ``wdec_two_lane``
     - ``--seed 2`` to ``5`` (4,870, 3,242, 3,771 and 3,214 s; 4, 6, 5 and 6)
     - 536 of 2,700
     - 817, 1,058, 1,211, 1,381 (51.1%)
     - PASS each
   * - ``wdec_slice``
     - ``--seed 12`` (1,031 s, 3)
     - 230 of 400
     - 234 (58.5%)
     - PASS
   * - ``wdec``
     - ``--seed 6`` (3,257 s, 4)
     - 419 of 2,112 (``wdec_run7`` alone)
     - 623 (29.5%)
     - PASS

The counts come from ``scripts/drc_windows.py`` (runs/signoff/drc_windows_*_retry.txt).
At the release top only ``wdec_run7``'s default draw could be read: the five
draws of release 1.1's clean checkout, which reached 1,003 windows, were not
kept. At the two-lane top the four new draws added 281, 241, 153 and 170 windows.

``scripts/drc_reach.py`` then counted, on each level's DEF (at a top with
the slices' cells moved into the top's frame), the windows that hold at
least one standard cell, fill, taps and decap included, and how many of the
windows that the draws reached lie among them (runs/signoff/drc_reach.txt).
A cell's origin stands for the cell, so that a cell at a window's edge may
count for its neighbour:

.. list-table::
   :header-rows: 1

   * - Level
     - Windows holding standard cells
     - Drawn windows holding none
   * - ``wdec_slice_two_lane``
     - 410 of 552 (74.3%)
     - 10 of 377
   * - ``wdec_two_lane``
     - 2,136 of 2,700 (79.1%)
     - 112 of 1,381
   * - ``wdec_slice``
     - 312 of 400 (78.0%)
     - 0 of 234
   * - ``wdec``
     - 1,738 of 2,112 (82.3%)
     - 3 of 623

The windows that hold no standard cell are 18% to 26% of each die. Reaching
90% would need 44% to 61% of them drawn: at least 87 of the two-lane slice's
142, 294 of the two-lane top's 564, 48 of the release slice's 88 and 163 of
the release top's 374. The draws so far reached 10, 112, 0 and 3 of them. At
the two-lane top 77 of the 112 lie in window columns 1 and 2 and 51 and 52,
and 33 in columns 9 to 11 and 41 to 43, inside the slices; why the command
draws windows that this count finds empty was not looked into (its draw rule
was not read). The rows in ``signoff/pending`` therefore stay, with these
figures, and ``make drc-undrawn-LEVEL`` keeps standing in: its runs above
already cover every window that the new draws reached, so they were not run
again. The new draws found no marker of a judged rule.

Timing views, one corner a session
==================================

A partition's timing view written with several corners loaded gets the
slow corner's delays in its fast view, which hides hold misses at the top.
The views here are written one corner a session: the slice abstract stage
runs once for each of SS, TT and FF with only that corner loaded
(``FLOW_CORNERS`` in the Makefile's abstract rule, and
``flow/wdec_slice/abstract.tcl`` writes the corner loaded), from constraints
without ``set_driving_cell``, and ``make handoff`` and ``make
handoff-two-lane`` run one session for each corner of each view. Read from
the views in the working tree (the first output arc of each, clock to
``book_credit`` for the slices and to ``book_ready`` for the blocks, at the
smallest slew and load), the corners differ as they must:

.. list-table::
   :header-rows: 1

   * - View
     - SS ps
     - TT ps
     - FF ps
   * - ``wdec_slice`` abstract
     - 301.62
     - 225.67
     - 184.49
   * - ``wdec_slice_two_lane`` abstract (and its hand-off copy, the same bytes)
     - 351.33
     - 266.91
     - 221.16
   * - ``wdec`` hand-off, one lane
     - 596.27
     -
     - 349.77
   * - ``wdec`` hand-off, two lanes
     - 718.70
     -
     - 421.24

CI at landing
=============

The CI run on commit ``86e0689`` failed after 244 s: the machine's disk was
full, so that the top's ECO stage could not write its DEF ("No space left on
device"), and every later step failed for want of that stage's outputs.
Nothing in the commit caused it. Old run folders and clean checkouts were
cleared (from 1.7 GB free to 60 GB), and the same commit then passed in a
fresh clone with an empty home folder: 19 passed, 0 failed, in 23.5 minutes
beside one DRC draw. ``scripts/ci.sh`` now prints the free disk and memory
as its first lines.
