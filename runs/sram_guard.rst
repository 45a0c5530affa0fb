=====================================
SRAM check guard and release 2.1 runs
=====================================

The SRAM macros have typical-only Liberty views, so the constraints guard
them by 10% (specification, Budgets, Slice boundary: the tile SRAM's setup
is 50 ps, 55 ps derated). Up to release 2.0 the constraints gave that guard
as ``set_timing_derate -cell_delay`` on the two macro cells. That option
scales delay arcs alone, so the read (218 ps) grew to 240 ps, but the
macros' setup and hold checks of 50 ps on ``addr_in``, ``ce_in``, ``we_in``
and ``wd_in`` stayed at their typical figures, in the layout flow, in the
sign-off runs and in the flat checks.

Mend
====

Each constraint file that derates the SRAMs (``wdec_func.sdc``,
``wdec_shift.sdc``, ``wdec_slice_func.sdc``, ``wdec_slice_shift.sdc`` and
``wdec_slice_two_lane_func.sdc``) also gives the macros
``-cell_check -late 1.10`` and ``-cell_check -early 1.10``. The timer applies
the late factor to setup checks and the early factor to hold checks, so both
grow to 55 ps. An early factor below 1, as the delay derate has, would shrink
the hold check to 45 ps.

``make signoff-sram-pins`` (``scripts/check_sram_pins.tcl``) runs in the flat
sessions of the slice alone and of the flat top, in both modes, at SS and FF.
For each SRAM type it reports the worst setup path (SS) and hold path (SS and
FF) to the macro's input pins, times the same pin again with the macros'
check derate set to 1, and fails unless the library figure on the path is
1.10 times the typical one and the slack is not negative. The two-lane
slice's sessions read its own functional constraints
(``FLAT_SLICE_LEVEL``). ``make signoff-sram-pins-bad`` applies
``tests/cases/sram_checks_typical.tcl`` (the checks left at their typical
figures, as the old constraints left them) and must see all four setup and
hold lines of the slice fail. Both run in ``make signoff`` and
``make signoff-two-lane``, and ``make sram-pins-docs`` writes the excerpts
``runs/signoff/sram_pins.txt`` and ``runs/signoff/sram_pins_two_lane.txt``.

The check was seen to fail before the mend. On the one-lane slice of this
release, timed with the functional constraints of commit ``ba890f6``:

.. code-block:: text

   FAIL sram_pins wdec_slice func FF fakeram_256x128 hold: slack 27.9 ps at u_bank_sched.g_bank[0].u_ram.u_macro/wd_in[119],
     library hold time 50.0 ps against 50.0 ps typical (ratio 1.000, guard 1.10)
   FAIL sram_pins wdec_slice func FF fakeram7_64x256 hold: slack 9.0 ps at u_tile_buffer.g_ram[0].u_ram.u_macro/addr_in[2],
     library hold time 50.0 ps against 50.0 ps typical (ratio 1.000, guard 1.10)

With the mended constraints the same pins read 55.0 ps and 22.9 ps and
4.0 ps of slack. The two-lane slice of release 2.0, built again from commit
``ba890f6`` at 8 threads in a build folder of its own and timed with the
mended constraints, passes every line: its thinnest SRAM pin is a tile
SRAM's ``wd_in[249]`` at FF with 6.1 ps of hold against 55 ps. The release
1.1 and 2.0 layouts were not all timed again in this way; the new layouts
below replace them.

Layouts
=======

The constraints are inputs of every stage, so each level was laid out again
from synthesis, at 8 threads. The synthesized netlists did not change (the
sign-off record checks read the same cell counts), but timing-driven
placement and every repair now see the larger checks.

.. list-table:: Stage figures from each stage's report (setup at SS, hold the worst repaired corner)
   :header-rows: 1

   * - Level and stage
     - Setup ps
     - Hold ps
     - Global route overflow after repair, adjusted capacity
   * - one-lane slice, route
     - +14.2
     - +4.2
     - 21 tracks (release 1.1: 14)
   * - one-lane top, ECO
     - +8.5
     - +10.3
     -
   * - two-lane slice, first route, stopped after the global route repair
     - -67.1
     - +5.0
     - 118 tracks
   * - two-lane slice, route with hold repaired first
     - +19.7
     - +5.1
     - 107 tracks (release 2.0: 106)
   * - two-lane top, route
     - -6.6
     - +4.3
     -
   * - two-lane top, ECO
     - +0.6
     - +1.1
     -

The first route of the two-lane slice stopped at its own gate (setup below
-2% of the period after the global route repair). The global route read
-70.6 ps, from the tile buffer's ``read_buffer`` register through a chain of
seven buffers (fanouts 17 to 46) to ``row_data``. The setup repair reached
+4.5 ps, but its own hold pass left a tile SRAM's ``wd_in[241]`` at -2.0 ps,
and the repair was taken back whole ("it cost hold slack"). These write data
pins are driven straight from the row math's product registers, whose clock
leaves a clock gate about 28 ps before the tile SRAMs' clock at FF, so each
needs about 38 ps of delay after the register's output at FF to meet the
55 ps hold (global route hold report: output at 213.5 ps, required
251.2 ps). The hold repair that
followed inserted 1,477 hold buffers on them, and the setup miss stayed.
The same stage built from commit ``ba890f6`` read -21.3 ps at the global
route and +4.5 ps after its repair, so the 5 ps of hold caused the stop.

The two-lane settings now set ``slice_hold_before_setup``, and the route
stage then repairs hold before setup on the global routes
(``flow/wdec_slice/route.tcl``). The setup repair starts from met hold and is
kept: +7.4 ps of setup and +8.2 ps of hold after the global route repair,
+19.7 ps and +5.1 ps at the route stage. The one-lane slice does not set it,
and its route stage, run again after the change, wrote the same GDS bytes
(``b09b1f1c...``).

The setup repair of the two-lane slice put a clock inverter cell
(``CKINVDCx20``) on scan chain 1, which the scan check did not trace, so it
reported the chain as ending after 1,122 flops. The check now takes
``CKINV`` cells as inverters, and all eight chains shift with no wrong bit.

Sign-off
========

``make signoff`` ran in the working tree on the one-lane layouts: the
sign-off command whole on the slice and then the top, and then the project's
checks with their bad cases, the SRAM pin check and the four-state check
among them (exit 0). On the two-lane layouts the commands of
``make signoff-two-lane`` ran one after another in the working tree, on a
build folder made again from committed files at 8 threads: the slice's
sign-off run (56 minutes, beside the top's GDS stream and a CI run), the
top's, and then ``make -k layout-gate-two-lane signoff-checks-two-lane
signoff-checks-two-lane-bad xcheck-two-lane CHECK_THREADS=4``. They passed, each bad case failing as it must (exit 0 after
77 minutes, beside the DRC check of the undrawn windows of both slices).
Neither ran in a clean checkout here; ``make signoff-two-lane`` did later
(Release 2.1 sign-off runs).

.. list-table:: Worst slack of each sign-off run, from its report.json
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - Release 2.0 (same limits, delay derate alone)
   * - ``wdec_slice``
     - SIGNOFF PASS, 29 passed (record check included)
     - +11.8 ps, ``book_data[44]`` to ``book_input_word[44]``
     - +2.5 ps, ``drain_row[2]`` to a tile SRAM's ``addr_in[2]``, against a 55 ps hold
     - +14.9 ps and +5.0 ps
   * - ``wdec``
     - SIGNOFF PASS, 30 passed
     - +10.4 ps, ``code_data[171]`` to ``u_code_in.input_data[171]``
     - +10.1 ps, a scan path in ``u_code_in``
     - +9.4 ps and +10.1 ps
   * - ``wdec_slice_two_lane``
     - SIGNOFF PASS, 29 passed
     - +12.1 ps, ``book_data[105]`` to ``book_input_word[105]``
     - +6.3 ps, ``scan_in[7]`` to a scan input in the tile buffer
     - +9.9 ps and +7.4 ps
   * - ``wdec_two_lane``
     - SIGNOFF PASS, 30 passed, area goals met
     - +5.6 ps, ``book_addr[10]`` to ``u_book_in.input_addr[10]``
     - +3.1 ps, ``code_valid`` to ``u_code_in.input_data[6]``
     - +1.6 ps and +8.9 ps

The one-lane slice's hold is now set by the drain row pins, which reach the
tile SRAMs without a register at one lane. In the slice alone their input
delay is the boundary's minimum, 0 ps; in the flat top the same pins read
15.5 ps of hold at a tile SRAM (``ce_in``), since the spine's drain
registers launch them. The sign-off command's extraction reads 1.5 ps less
on this path than the router's (4.0 ps in ``make signoff-sram-pins``).

SRAM pins
---------

``runs/signoff/sram_pins.txt`` and ``runs/signoff/sram_pins_two_lane.txt``
hold every line of the SRAM pin check and the capture side of each worst
path. The worst of each kind, in the func mode (shift gives the same hold
figures):

.. list-table::
   :header-rows: 1

   * - Level
     - Bank SRAM setup SS
     - Bank SRAM hold FF
     - Tile SRAM setup SS
     - Tile SRAM hold FF
   * - ``wdec_slice`` alone
     - +134.6 ps
     - +22.9 ps
     - +21.0 ps (``drain_row[5]``)
     - +4.0 ps (``drain_row[2]``)
   * - ``wdec`` flat
     - +134.6 ps
     - +22.9 ps
     - +240.9 ps
     - +15.5 ps
   * - ``wdec_slice_two_lane`` alone
     - +75.7 ps
     - +25.4 ps
     - +231.8 ps
     - +15.4 ps
   * - ``wdec_two_lane`` flat
     - +75.7 ps
     - +25.4 ps
     - +231.8 ps
     - +15.4 ps

Each line reads a library setup or hold time of 55.0 ps against 50.0 ps in
the typical view.

The two-lane top's hold of +3.1 ps at sign-off runs from the ``code_valid``
port (0 ps minimum input delay at FF) to a code input register; it is the
top's own input path and no SRAM pin. The top's ECO stage read +1.1 ps of
hold on the router's parasitics.

Rebuild and CI
==============

The build folder that held the layouts above was lost when the machine was
replaced. A new build folder, made from committed files at 8 threads, gave
the same GDS bytes at all four levels (one-lane top ``d1dd2bce…``, slice
``b09b1f1c…``; two-lane top ``bc5b4b6f…``, slice ``5a5910c8…``), and the
two-lane sign-off runs above ran on it. The one-lane sign-off runs and checks
above ran on the first build folder; their excerpts in ``runs/signoff/`` were
written from it.

CI (``.ci/run``, which calls ``make ci``) ran in a fresh clone of commit
``788f7fa`` with an empty home folder, beside the two-lane build and
sign-off, and passed 24 steps with none failed in 44 minutes. Among them are
the sign-off command's coverage check at all four levels, the proof of each
level's last netlist equal to the RTL at all four levels, the four-state
check at both lane counts, and its last step (``ci_levels``), which found
coverage and a passing proof at every level. The last DEF of each two-lane
level that CI built (slice route, top ECO) is byte-identical to the working
tree's.

Hand-off views
==============

``make handoff`` and ``make handoff-two-lane`` ran in the working tree on
the new build folder and wrote and loaded each configuration's views from the
release 2.1 layouts: 28 checks passed, none failed, in 345 s and 631 s (the
latter beside the two-lane top's sign-off run). The block Liberty's port
timing stays within 0.52 ps of flat timing at SS and FF at two lanes, and
within 0.47 ps at one lane (``reports/liberty_vs_flat.txt``).

DRC
===

Each sign-off run above drew its default DRC windows, and every draw
passes (no marker of a judged rule). The one-lane slice's draw was run again
with ``signoff run signoff/wdec_slice.toml --only drc`` on the new build
folder (``build/signoff/wdec_slice_drc``), since ``make drc-undrawn`` reads
the draws of a run folder and the first one was lost; it drew the same 80
windows. ``scripts/drc_windows.py`` and ``scripts/drc_reach.py`` count them
(``runs/signoff/drc_windows_2_1_*.txt``, ``runs/signoff/drc_reach_2_1.txt``):

.. list-table::
   :header-rows: 1

   * - Level
     - Windows
     - Hold standard cells
     - Drawn
     - ``make drc-undrawn-LEVEL`` on the other windows
   * - ``wdec_slice``
     - 400
     - 312 (78.0%)
     - 80
     - 320 windows, no marker of a judged rule (58 minutes, beside other runs)
   * - ``wdec``
     - 2,112
     - 1,738 (82.3%, counted on the release 2.0 layout)
     - 423 clips (the run's count)
     - not run on this layout
   * - ``wdec_slice_two_lane``
     - 552
     - 415 (75.2%)
     - 110
     - 442 windows, no marker of a judged rule (134 minutes, niced beside other runs)
   * - ``wdec_two_lane``
     - 2,700
     - 2,142 (79.3%)
     - 536, 31 of them without standard cells
     - stopped after 1,150 of 2,164 windows (79 minutes, beside a CI run),
       no marker of a judged rule so far; no pass

The check on the undrawn windows of a top took 129 and 172 minutes on
release 2.0's layouts. On the two-lane top of release 2.1 it ran 1,150
windows and was stopped before its end, for want of time in this release's
runs (``runs/signoff/drc_undrawn_2_1_wdec_two_lane_partial.txt``); on the
one-lane top it did not run, since the sign-off run folder with that top's
draw was lost with its machine and a new draw of the top did not fit either.
Both tops' checks ran to their end later, on a new draw of the one-lane
top, with no marker of a judged rule (Release 2.1 sign-off runs).

CI ran again in a fresh clone of commit ``7411951`` (these records and the
documents added to ``788f7fa``), beside the DRC check of the two-lane top,
and passed 24 steps with none failed in 48 minutes.
