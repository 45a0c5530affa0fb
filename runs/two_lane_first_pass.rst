=============================
Two-lane first full pass
=============================

Both derivative levels were built from synthesis to GDS at commit 6d7018c
(``make wdec_two_lane.gds THREADS=8``, 12 minutes) and judged by the sign-off
command and the project's own checks. CI in a fresh clone of a6dae84 (the
same flow) rebuilt both levels to the same stage figures.

Sign-off
--------

``signoff run signoff/wdec_slice_two_lane.toml -j 8 --record`` ended in
SIGNOFF PASS with 27 checks passed in 41 minutes (excerpt
runs/signoff/wdec_slice_two_lane.txt).

.. code-block:: text

   pass setup/func/SS: 0.000422 ns (at least 0), book_data[122] to book_input_word[122]$_DFF_P_/D
   pass hold/func/FF: 0.002237 ns (at least 0), drain_row[5] to u_tile_buffer.g_ram[0].u_ram.u_macro/addr_in[5]
   pass drop/VDD: 0.36243 % (at most 0.8), 2.54 mV at clkbuf_leaf_151_clk (18.954, 0.81)
   pass drop/VSS: 0.451 % (at most 0.8), 3.16 mV at clkbuf_0_clk (227.934, 106.92)
   pass lines: 99.37 % (at least 90), 631 of 635 covered
   pass branches: 98.788 % (at least 90), 163 of 165 covered
   pass all: 93.333 % (at least 85), 28 of 30 caught

The slice's static drop is 0.36% on VDD and 0.45% on VSS, back to release
1.0's level (release 1.1: 0.72% and 0.69%), since every pin channel now has
a strap pair inside its rows at each edge. The slice draws 139.8 mW on the
workload at TT (release 1.1: 115.9 mW), of which 87.6 mW is the SRAMs'
estimate. Its utilization after routing is 66.4%.

``signoff run signoff/wdec_two_lane.toml -j 10 --record``, with the four
slices by their routed views and GDS and the slice's run above, ended in
SIGNOFF PASS with 29 checks passed in 41 minutes, the goals included (49.34
weights per cycle against 48, 20 cycles against 21; excerpt
runs/signoff/wdec_two_lane.txt).

.. code-block:: text

   pass setup/func/SS: 0.006028 ns (at least 0), code_data[38] to u_code_in.input_data[38]$_DFFE_PP_/D
   pass hold/func/FF: 0.009646 ns (at least 0), u_code_in.u_fifo.g_entry[2].held[185]$_DFF_P_/QN to u_code_in.u_fifo.g_entry[1].held[185]$_DFF_P_/SI
   pass drop/VDD: 1.7779 % (at most 2.2), 12.4 mV at clkbuf_leaf_29_clk (333.234, 495.45)
   pass drop/VSS: 1.7127 % (at most 2.2), 12 mV at output7461 (330.237, 495.72)

The block draws 585.8 mW on the workload at TT (release 1.1: 485 mW), and the
top's drop rises to 1.78% and 1.71% (release 1.1: 1.13% and 1.39%), worst in
the north band at the output registers. The block holds 391,835 cells by the
command's count.

An earlier slice layout, with the tile SRAMs facing a gap above the clock
pin (two-lane floorplan record), also signed off except for its figures'
record (setup +5.3 ps, hold +2.2 ps, drop 0.42%), but its clock spread of
63.6 ps after routing failed the project's 60 ps slice skew, and its global
route overflowed by 1,502 tracks, so it was not kept.

Project checks
--------------

``make signoff-checks-two-lane`` and ``make signoff-checks-two-lane-bad``
(4 threads) ran on the same layouts, and every check passes and every bad
case fails as it must.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Equivalence, slice and top, with ``WDEC_LANES=2``
     - proved at both levels (exit 0)
   * - SLVT share, top and four slices
     - 23.74% (110,176 of 464,038 cells) against 32%
   * - Scan shift
     - 8 of 8 chains on the slice alone (4,022 to 4,038 flops each), 36 of 36
       on the top with four slices
   * - Flat clock insertion
     - 613.7 ps SS (in ``u_slice_nw``), 412.9 ps FF, against 650 ps
   * - Flat clock skew in each slice
     - 47.4 ps SS, 43.1 ps FF, against 60 ps
   * - Flat clock skew across the block
     - 56.1 ps SS, 59.9 ps FF, against 120 ps
   * - Boundary groups, func, four placed slices
     - 72 of 72 within both sides' budgets at SS and at FF; the tightest is
       ``u_slice_sw/row_data``, slice side 259.4 ps against 260 ps
   * - Boundary groups, shift
     - 80 of 80 with positive slack at each corner (least 2,595 ps)
   * - Hold through a slice pin, flat
     - 23.4 ps FF (drain read into ``u_slice_nw``'s tile SRAM)
   * - GDS cells, slice and top
     - each cell defined once, with the kit's layout

The flat insertion delay is 613.7 ps, 113 ps more than release 1.1's and 37
ps under the limit: the trunk to the north slices is 81 um longer and the
slice's own tree, with 32,254 sinks, reaches 318.2 ps at SS where release
1.1's reached about 240 ps. The plan's estimate was 550 to 570 ps.

One command from a clean checkout
---------------------------------

``make signoff-two-lane THREADS=8`` ran once in a fresh clone of commit
50e7f1b beside the working tree, with build/ linked to a folder under
/var/cache, an empty home folder and nothing built. It rebuilt both
derivative levels from synthesis to GDS, the top's ECO included (12
minutes), ran the sign-off command whole on ``wdec_slice_two_lane`` and then
on ``wdec_two_lane`` (about 30 minutes each by the reports' clocks), then the
layout gate and the project's checks with their bad cases, and ended with
exit 0 after 6,732 s (112 minutes). Its last 40 minutes shared the machine
with the release's ``make signoff`` (Release 1.1 record, GDS
reproducibility).

.. list-table:: Verdicts of ``make signoff-two-lane`` in the clean checkout
   :header-rows: 1

   * - Step
     - Verdict
   * - GDS, slice and top
     - byte-identical to the working tree's layouts that the runs above
       judged: sha256 ``589d7e90a018c04d…`` (slice) and ``7579872a0376dfb4…``
       (top)
   * - ``signoff run`` on ``wdec_slice_two_lane``
     - SIGNOFF PASS, 28 passed (the figures' record check now applies and
       passes against runs/signoff.csv); not applicable: frozen, antenna,
       rebuilt, levels, goals, faults
   * - ``signoff run`` on ``wdec_two_lane``
     - SIGNOFF PASS, 30 passed, goals and record included; not applicable:
       frozen, antenna, rebuilt, faults
   * - Layout gate, both levels
     - pass, with the slice route stage's -1.7 ps setup at SS listed
       (signoff/pending) and every other figure within its bound
   * - Project checks and their bad cases
     - pass; every figure in the table above repeats (equivalence at both
       levels, SLVT 23.74%, scan 8 of 8 and 36 of 36, flat insertion
       613.7 ps, skew 47.4 and 56.1 ps, 72 of 72 boundary groups, flat hold
       23.4 ps, GDS cells), and every bad case fails as it must

The figures of both sign-off runs are those of the working tree's runs, which
the record check compares with runs/signoff.csv; the check times differ. The
excerpts are runs/signoff/clean_wdec_slice_two_lane.txt and
runs/signoff/clean_wdec_two_lane.txt, written by scripts/signoff_excerpt.py.

DRC draws
---------

The kit's deck runs on a fifth of a die's windows in each draw. Four further
draws at each level ran on the clean checkout's layouts (the same GDS bytes
as the recorded runs') after its ``make signoff-two-lane``, each in its own
folder:
``signoff run signoff/LEVEL.toml --only drc --seed N -j CORES --out build/signoff/LEVEL_drc_seedN``,
with 4 cores for a slice draw and 6 for a top draw, up to three at a time.
``scripts/drc_windows.py`` counted the distinct windows that the draws ran on
from their window clips (runs/signoff/drc_windows_two_lane_slice.txt and
runs/signoff/drc_windows_two_lane_top.txt; slice 23 x 24 windows, top 54 x
50).

.. list-table:: DRC draws on the derivative's layouts (clean checkout of 50e7f1b)
   :header-rows: 1

   * - Level and draw
     - Verdict
     - Clips
     - Distinct windows so far
   * - slice, default draw (``make signoff-two-lane``)
     - pass, 826 s
     - 111
     - 110 of 552
   * - slice, ``--seed 2``
     - pass, 1,024 s
     - 111
     - 186
   * - slice, ``--seed 3``
     - pass, 1,044 s
     - 111
     - 241
   * - slice, ``--seed 4``
     - pass, 998 s
     - 111
     - 277
   * - slice, ``--seed 5``
     - pass, 1,027 s
     - 111
     - 307 of 552 (56%)
   * - top, default draw (``make signoff-two-lane``)
     - pass, 1,843 s
     - 540
     - 537 of 2,700
   * - top, ``--seed 2``
     - pass, 2,887 s
     - 540
     - 807
   * - top, ``--seed 3``
     - pass, 2,873 s
     - 540
     - 1,048
   * - top, ``--seed 4``
     - pass, 2,763 s
     - 540
     - 1,200
   * - top, ``--seed 5``
     - pass, 2,850 s
     - 540
     - 1,368 of 2,700 (51%)

Every draw found no judged marker. The markers in the rules that stock
blocks break too (66,571 to 71,587 in a slice draw, 247,436 to 257,432 in a
top draw) are not judged, as in every sign-off run, and no draw has a marker
of M7.W.2 or V6.S, the rules that an earlier top grid's via stacks broke. The
counter places a clip by the middle of its short layers, and it put some
draws' 540 top clips in 529 to 537 windows, so its counts may be a few
windows off. The draws leave about 245 of the slice's 552 windows and 1,332
of the top's 2,700 unchecked by the deck.

Open
----

* The slice's route stage reads -1.7 ps of setup on the drain read pins with
  its own extraction (signoff/pending), where the sign-off command reads
  +0.4 ps at another path. The drain read is within 2 ps of setup and hold
  in both.
* The slice's global route overflows the adjusted capacity by 59 tracks after
  repair (release 1.1: 14), none of the raw capacity.
* The row output's slice side has 0.6 ps left of its 260 ps budget in
  ``u_slice_sw``.
* The DRC deck has run on about 307 of the slice's 552 windows and 1,368 of
  the top's 2,700 in five draws each (DRC draws above); the rest are
  unchecked.
* SRAM views are typical-only, so SRAM paths, power and drop are estimates.

Not run: the release-style hand-off views of the derivative.

The closure of these items is recorded in runs/two_lane_closure.rst.
