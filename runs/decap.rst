=============================
Decap cells at both levels
=============================

Up to release 1.0 neither level placed decap cells. The fillers go in after
the repair on routed wires, and decaps could not go in with them, because
their M1 shapes can meet the routed pin access. Both route stages now place
the kit's ``DECAPx1`` to ``DECAPx10`` (RVT) after the global route repair and
before the detailed route, so that the router sees their M1 shapes, and the
top's ECO keeps them.

The runs below are ``make wdec_slice.route wdec_slice.abstract wdec.eco
THREADS=4`` on commit 0f9ef6a, with the 1.0 floorplan. The slice's
floorplan, placement and clock stages print the same figures as route
12's. A second run of the slice route and the top's clock to ECO stages gave
byte-identical DEF files.

Rule
====

``place_decaps`` in ``flow/lib/decap.tcl`` reads every row's free segments
from the database. A site is free when no cell, macro or placement blockage
covers it. Each segment is cut into equal pieces of at most 40 sites
(2.16 um), so that the free sites stay spread along the row. In each piece
the decaps take at most 60% of the sites, side by side in the middle, with
at least 5 sites (one ``BUFx2``) free at either end, so a piece under 14
sites gets none. The widths are made up of the five sizes (4, 6, 10, 14 and
22 sites) with the fewest cells.

The 60% comes from route 12, where free segments under 14 sites held 13.9%
of the free row space. Those segments stay empty and the widths round down,
so 60% of each piece comes to about half of the free row space. The other
half is left to the repair on routed wires and to the top's ECO.

The decaps are locked. The first run left them only fixed, and the repair
on routed wires then undid its first round, because the legalizer could not
refill the rows (no filler for the SLVT implant). That route ended at +4.5 ps
of setup and +2.6 ps of hold. The repair treats every
fixed cell of the filler class as a filler: it takes them out where it needs
room and lays the gaps again with the masters that it found, which were the
RVT decaps alone. A trial with fillers laid before the repair kept the round,
but replaced 9 decaps and laid new ones after routing. Locked decaps are left
where they are, and the round is kept. The legalizer warns that cells of
the filler class are present, and moves none of them.

The top's ECO took out every cell of the filler class before it legalized,
decaps included. It now removes the fillers by master name, and the locked
decaps stay where the router saw them.

Figures
=======

Each stage prints a ``stage:`` line with the decaps in its final database.
Free row space counts fillers and decaps as free.

.. code-block:: text

   stage: route decaps 35026 area 5734.7 um2 share 47.6% of 12056.0 um2 free row space    (slice)
   stage: eco decaps 81316 area 19170.3 um2 share 55.0% of 34827.4 um2 free row space     (top)

.. list-table:: Decaps in each level's final database
   :header-rows: 1

   * - Master
     - Slice route
     - Top ECO
   * - DECAPx10 (22 sites)
     - 6,359
     - 42,400
   * - DECAPx6 (14 sites)
     - 9,572
     - 15,139
   * - DECAPx4 (10 sites)
     - 3,926
     - 9,522
   * - DECAPx2 (6 sites)
     - 9,741
     - 8,925
   * - DECAPx1 (4 sites)
     - 5,428
     - 5,330
   * - Total
     - 35,026
     - 81,316
   * - Area
     - 5,734.7 um2
     - 19,170.3 um2
   * - Share of the free row space
     - 47.6%
     - 55.0%

The top's share is higher because its free space lies mostly in long
segments in the spine and the bands, where every piece is filled to 60%. The
four slices and the top together hold 221,420 decaps of 42,109 um2.

Routing and timing
==================

The figures are the layout gate's, at the router's extraction with 5% OCV.
None of these runs went through sign-off.

.. list-table:: Slice, route 12 against the route with decaps
   :header-rows: 1

   * - Figure
     - Route 12
     - With decaps
   * - Setup SS, ps
     - +9.0
     - +8.7
   * - Hold SS, ps
     - +23.0
     - +23.0
   * - Setup FF, ps
     - +97.9
     - +97.2
   * - Hold FF, ps
     - +3.8
     - +3.8
   * - Router markers, wiring faults, antenna violations
     - 0, 0, 0
     - 0, 0, 0
   * - Wire length, um
     - 690,707
     - 690,708
   * - Vias
     - 739,488
     - 739,477

The detailed route of the slice met the same violation counts in its first
three iterations as route 12 (7,926, 2,275 and 820), so the decaps added
nothing that the router had to clear. The worst paths are those of route 12:
setup at ``drain_row[5]`` into the tile SRAM, hold at FF from
``book_data[106]``. The 0.3 ps of setup is lost in the repair on routed
wires, which starts from a slightly different route.

.. list-table:: Top, run 6 against the top with the new slice views, without and with decaps
   :header-rows: 1

   * - Figure
     - Top run 6
     - New slice views, no decaps
     - New slice views, decaps
   * - Setup SS, ps
     - +6.3
     - +5.1
     - +5.1
   * - Hold SS, ps
     - +21.5
     - +21.3
     - +21.3
   * - Hold FF, ps
     - +9.7
     - +7.9
     - +7.9
   * - Router markers, wiring faults
     - 0, 0
     - 0, 0
     - 0, 0
   * - Wire length after ECO, um
     - 518,033
     - 531,097
     - 531,097

The run without decaps is commit c812069, which has the slice's decaps but
not the top's, on the same slice abstract. The top's own decaps change
nothing: its route, ECO and timing are the same figure for figure. The loss
against top run 6 comes from the slice's new timing views, which move the
top's placement and clock tree (place WNS -17.6 ps against -24.4 ps, clock
WNS -26.4 ps against -12.7 ps) and add 2.5% of wire. The worst setup is now at ``code_data[136]``
(+5.1 ps) and the worst hold at FF is a scan hop from
``u_drain.tile_done_count[4]`` to ``u_regs.group_counter[23]`` (+7.9 ps),
below the route stage's 10 ps aim, as top run 6 was.

Checks
======

``make layout-gate`` passes at both levels, and ``make layout-gate-bad``,
``make wdec.check-floorplan`` (26 passed) and ``make wdec.check-floorplan-bad``
behave as before. The floorplan check reads the placed top, which has no
decaps yet. ``make wdec.gds`` streams both levels, and only the SRAM macros
are listed as cells without layout.

The SLVT check (``make signoff-vt``) sorts every master that begins with
``DECAP`` into the physical-only group, beside fillers and taps. The judged
share counts standard cells alone, so the decaps neither add to it nor thin
it: 13.88% against 32%. The second figure of its last line, 1.82%, counts the
physical-only cells as well, decaps included, although its label names only
fillers and taps.

Not checked
===========

* Sign-off was not run on these layouts, so the DRC deck, LVS, sign-off
  timing, slew and the static drop are unchecked. The kit's DRC deck was read
  for rules on the threshold-voltage layers, and it has only the rule that
  they must not overlap. The RVT decaps draw none of them.
* The flat timing and boundary checks were not run.
* No dynamic drop analysis was run, because no tool here does it. The
  decaps' capacitance is not counted anywhere, and their leakage is not in
  the power figures, since the kit has no Liberty for them.
