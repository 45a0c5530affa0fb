===================================================
Top runs 5 and 6: supply grid and boundary budgets
===================================================

Top run 5 (build/wdec) has a new supply grid, its own split of every slice
boundary group, and the slice of slice route 11, whose M6 supply pins are cut
into eight pieces. The netlist is that of top run 4.

Supply grid
===========

The whole sign-off run on top run 4 failed ir (7.96% VDD, 9.65% VSS at
``u_slice_nw``) and drc in the grid's M6 to M9 via stacks:

.. code-block:: text

   FAIL  ir    drop/VDD 7.96% > 2.2%, drop/VSS 9.65% > 2.2%
   FAIL  drc   M7.W.2 963 markers, V6.S.1-2-3 12,638 markers

Three causes were read off the layout and the solver's current file.

* The top grid's M8 straps stopped at the slices, because the slices' own
  grid (M6 to M9 stacks) blocks M7 and M8 of the top grid over them. Over a
  slice the current could spread east and west only through the slice's M6
  pins.
* The solver draws a hardened block's current at the middle of each of its
  supply pin shapes. Each slice M6 pin spans the slice, so the whole 166 mA
  of a slice entered the grid at its centre line: the stacks at x = 95.6 and
  101.9 um of ``u_slice_sw`` carried 108 of its 172 mA, those 40 um away
  less than 1 mA each.
* For the 288 nm M6 straps the stack generator picked the kit's wide-strap
  V6 rule, whose cuts are 288 nm bars. At the cut pitch of 114 nm it set
  them 322 nm apart, 34 nm of space against 45 nm, and drew the stack's M7
  pad across the whole 2 um of the M9 strap, against the 640 nm that M7
  allows across its direction.

The fixes, now in ``flow/wdec/grid.tcl`` and derived in the specification
(Budgets, Power and cells):

* M8 rows of 2 um over the slices, in the gaps between the slice's M6 pin
  pairs, and a pair of 2 um M8 rows in each gap between the top's own M6
  pairs, all 1.3 um or more from the stacks' M8 pads.
* M9 columns of 2 um every 6.25 um for each rail (12.5 um before).
* Square V6 cuts in four columns and three rows (the wide-strap rule is not
  used), so that cuts keep 82 nm of space and the M7 pad is 374 nm wide.
* Each slice M6 pin cut into eight pieces of about 24 um (slice route 11),
  which the slice's M5 straps join.
* The bumps, 16 um wide, now feed every M9 column of their rail that lies
  under them, at three points each (``scripts/bump_sources.tcl``).

The grids were compared before the layout was rebuilt by a static drop
trial: openroad's ``analyze_power_grid`` on top run 4's routed layout with
its grid replaced, with the instance powers and layer resistances that the
sign-off run had used and the bump points as sources. The trial script lies
outside the project and is not a sign-off check. It gave the sign-off run's
7.96% exactly on the unchanged layout.

.. list-table:: Drop trials, worst of the rail
   :header-rows: 1

   * - Grid
     - Slice pins
     - VDD
     - VSS
   * - top run 4 (M9 2 um every 12.5 um, M8 0.96 um, no M8 over slices)
     - whole
     - 7.96%
     - not run
   * - M8 rows over the slices, M9 every 12.5 um, one point column a bump
     - whole
     - 4.00%
     - 5.57%
   * - M8 rows over the slices, M9 every 6.25 um, all columns under a bump
     - whole
     - 3.42%
     - 3.51%
   * - M8 rows over the slices, M9 every 12.5 um, all columns under a bump
     - eight pieces
     - 1.46%
     - 1.95%
   * - M8 rows over the slices, M9 every 6.25 um, all columns under a bump
     - eight pieces
     - 1.28%
     - 1.41%
   * - top run 5 as routed, with its own bumps
     - eight pieces
     - 1.40%
     - 1.53%

The denser M9 was kept for the margin on VSS, whose bumps are fewer (72
against 90). It doubles the stacks over the slices to about 1,100 for each
slice and rail, whose M7 pads block 0.75 um in every 6.25 um of M7 at each
slice pin row. The top routed with no wiring fault.

Boundary budgets
================

Top run 4 had 8 boundary groups over the single split of 320 ps top and
215 ps slice. Each group now has its own split (specification, Budgets, Slice
boundary). The slice's constraints hold the slice side, and
``flow/wdec/budgets.tcl`` holds the top side in the top's layout as path
delays to and from the slice pins, which the layout takes off again before
its final reports. The slice's view adds its own setup at a pin, so a budget
into a slice is lowered by the group's smallest setup in the slow view and a
further 10 ps for the crossing net inside the slice.

The first slice layout with the new split failed setup on two pins by 10.2
and 2.1 ps: ``code_valid`` and ``book_valid`` reach the clock gates of the
input registers, whose clock leaves the tree 89 and 109 ps before the mean
and whose setup is 81 ps. These two pins now have their own group (230 ps
top, 290 ps slice).

.. list-table:: Flat boundary, func SS, worst top side of a group (``make signoff-boundary``)
   :header-rows: 1

   * - Group
     - Top run 4 (split 320 / 215)
     - Top run 5
     - Top run 6
     - Budget, top side
   * - ``row_data`` of ``u_slice_sw``
     - 389.8 ps
     - 201.7 ps
     - 154.3 ps
     - 260 ps
   * - ``code_index`` of ``u_slice_ne``
     - 389.5 ps
     - 230.6 ps
     - 226.0 ps
     - 320 ps
   * - ``code_index`` of ``u_slice_nw``
     - 366.4 ps
     - 223.3 ps
     - 204.2 ps
     - 320 ps
   * - ``book_data`` of ``u_slice_nw``
     - 332.3 ps
     - 198.0 ps
     - 181.5 ps
     - 320 ps
   * - ``drain_buffer`` of ``u_slice_nw``
     - 209.1 ps
     - 106.1 ps
     - 108.6 ps
     - 210 ps

Every group of every slice is within both of its budgets at SS and FF in
``func``, and every path has positive slack in ``shift`` (``PASS boundary``,
build/signoff_checks/flat/boundary_table.txt). The slice side of ``row_data``
is 224.1 to 240.7 ps against 260 ps.

Stages
======

.. list-table:: Stages of top run 5, SS with 5% OCV (router's extraction), budgets included up to the ECO's start
   :header-rows: 1

   * - Stage
     - WNS ps
     - TNS ps
     - Hold ps
   * - place
     - +15.6
     - 0
     - +5.0
   * - clock
     - +0.1
     - 0
     - +10.0
   * - global route, repaired
     - +6.2
     - 0
     - +8.8
   * - route
     - -6.7
     - -21.5
     - +9.1
   * - ECO
     - +5.2
     - 0
     - +8.6

Flat clock (``make signoff-clock signoff-clock-slice``, 13 of about 259,500
drivers without parasitics): insertion 509.0 ps at SS and 340.7 ps at FF,
skew inside a slice 48.7 ps (SS) and across the block 49.6 ps (SS), all
within 650, 60 and 120 ps. The SLVT share over all levels is 14.13%.

Top run 6
=========

Top run 6 is top run 5 on slice route 12 (hold repair on the slice's drain read
pins), with two changes found by the sign-off run on top run 5 and by the
flat checks.

* The budgets out of a slice were path delays from the slice pins. A path
  delay from a pin starts paths there and cuts the other paths through it, so
  the top's hold repair never saw the hold paths out of the slices. With the
  spine registers now beside the pins, flat hold read -1.3 ps at SS from
  ``u_slice_nw/row_data[239]`` to ``u_out.row_data[495]``, and the layout gate
  read -1.4 ps at SS. These budgets now run through the slice pins from the
  slice's clock pin, and take in the group's smallest clock to output in the
  slow view.
* The top's route stage aims 10 ps of hold margin (5 ps before), since flat
  timing reads a path out of a slice up to 6 ps worse than the slice's view.

.. list-table:: Stages of top run 6, SS with 5% OCV (router's extraction), budgets included up to the ECO's start
   :header-rows: 1

   * - Stage
     - WNS ps
     - TNS ps
     - Hold ps
   * - place
     - -24.4
     - -148.3
     - +4.9
   * - clock
     - -12.7
     - -13.4
     - +10.0
   * - global route, repaired
     - +6.2
     - 0
     - +10.0
   * - route
     - -10.8
     - -10.8
     - +9.7
   * - ECO
     - +6.3
     - 0
     - +9.7

The ECO's layout gate, without the budgets: setup +6.3 ps at SS, hold +21.5 ps
at SS and +9.7 ps at FF, no router marker. The flat checks on top run 6 with
slice route 12: every boundary group within both budgets at SS and FF, hold
through a slice pin +30.4 ps (SS) and +25.3 ps (FF) in ``func``, clock
insertion 508.5 ps (SS) and 338.8 ps (FF), skew 45.5 ps inside a slice and
49.4 ps across the block at SS, SLVT share 14.15%. The excerpt is in the
flat timing record (runs/flat_timing.txt).

Sign-off
========

The whole run on top run 5 (build/signoff/wdec_run5) ended in SIGNOFF FAIL on
ir, drc and levels. The ir and drc checks found nothing, but the pending rows
of top run 4 were still listed when the run read them, and a row under which
nothing fails is itself a failure. The levels check failed because no run of
the slice had yet judged the slice GDS that the top merged. That run's drop
(1.13% VDD, 1.35% VSS) counted the top's own 20.6 mW alone, since a slice
takes its power from its own run on the same GDS.

The whole run on top run 6 (build/signoff/wdec_run6), after the slice's run
on slice route 12 (build/signoff/slice_run13, SIGNOFF PASS), ended in
SIGNOFF PASS with 29 checks passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 423 of the die's 2112 windows; --seed draws others
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS wdec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Sign-off figures, top run 6
   :header-rows: 1

   * - Figure
     - Top run 4
     - Top run 6
   * - Setup, SS
     - +4.5 ps (``book_data[92]``)
     - +2.2 ps (``code_data[8]``)
   * - Hold, SS and FF
     - +9.0 ps
     - +21.3 ps and +9.1 ps
   * - Static drop, VDD and VSS
     - 7.96%, 9.65%
     - 1.31%, 1.53%
   * - DRC, M7.W.2 and V6.S.1-2-3
     - 963 and 12,638 markers
     - none
   * - Power at TT, workload
     - 485 mW
     - 485 mW

The thinnest path is now the port path from ``code_data[8]`` to its input
register, 4.1 ps thinner at sign-off than at the router's extraction
(+6.3 ps). The drop map is doc/images/wdec_ir.png (``make wdec.ir-map``).


Two more draws of the deck's windows ran on top run 6's GDS to their end
(``signoff run signoff/wdec.toml --only drc --seed 2`` and ``--seed 3``,
build/signoff/wdec_drc_seed2 and wdec_drc_seed3, 423 windows each, with 5
and 4 cores beside other runs, 78 and 127 minutes). Both pass, with no
marker of a judged rule and no M7.W.2 or V6.S.1-2-3 marker.

.. list-table:: DRC draws on top run 6
   :header-rows: 1

   * - Draw
     - Windows
     - Verdict
     - Markers in stock rules, not judged
   * - default (build/signoff/wdec_run6)
     - 423
     - pass
     - 163,808
   * - ``--seed 2``
     - 423
     - pass
     - 170,691
   * - ``--seed 3``
     - 423
     - pass
     - 160,372

The draws overlap. Located by their shapes, the three ran on about 784
distinct windows of the die's 2,112 (37%), and the default draw and seed 2
together on about 618 (``scripts/drc_windows.py``, output in
runs/signoff/drc_windows.txt). The script places a few windows of each draw
on a neighbour's grid cell (2, 8 and 6 of 423 share a cell), so these counts
can be off by that many. About 63% of the die was not checked by the deck.
