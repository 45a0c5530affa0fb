=========================
Top run 4: the top's grid
=========================

Top run 4 (build/wdec) is top run 3 with a new supply mesh on M8 and M9 and
the GDS merge fixed. The netlist, floorplan, placement and clock tree are
those of top run 3.

The whole sign-off run on top run 3 (build/signoff/wdec_run3, stopped once
its results were known) failed ir, lvs, structure, crossings and a stale
pending row. Structure and crossings were configuration faults: the 29
unread ``reg_wdata`` bits 31:3 are now allowed with the register map's reason,
and the shift-mode reset crossing, which matched nothing, is gone. LVS failed
because the GDS merge was given the slice LEF by a relative path, which the
DEF reader looks for in the DEF's folder. It placed the two mirrored slices
by a dummy macro of no size, so they landed one slice width off. The merge
now passes whole paths and stops on a missing input.

Supply mesh
===========

M8 and M9 have 0.4 ohm a square at sign-off. Three meshes were tried, each
timed by ``signoff run --only ir`` or the whole run:

.. list-table::
   :header-rows: 1

   * - Mesh
     - Worst drop at the slices
     - Worst drop at top cells
     - Cause
   * - M8 and M9 1.6 um every 25 um (top run 3)
     - 10.9% VDD, 10.7% VSS
     - 4.7% (south band)
     - sheet resistance of the mesh
   * - M8 and M9 2.0 um every 12.5 um
     - under 0.01%
     - 15.8% VDD, 16.1% VSS (north band)
     - a 2 um M8 strap needs 1 um of spacing, which kept the M6 to M9 via
       stacks off the bands, so the north band hung on its rails
   * - M9 2.0 um every 12.5 um, M8 0.96 um every 10.8 um between the M6
       pairs (top run 4)
     - 7.96% VDD, 9.65% VSS
     - 4.8% (north band)
     - sheet resistance of the narrower M8

Top run 4 has 5,294 M6 to M9 via stacks (2,600 in top run 3). The bump rows
now lie on their own 50 um grid, 90 VDD and 72 VSS bumps with three points
each along an M9 strap. The drop still misses the limit of 2.2%. A mesh that
keeps wide M8 straps clear of the M6 pairs (M8 on the M6 pitch, or M7 straps
in the bands) is the next step, and was not run.

Timing and figures
==================

.. list-table:: Stages of top run 4, SS with 5% OCV (router's extraction)
   :header-rows: 1

   * - Stage
     - WNS ps
     - TNS ps
     - Hold ps
   * - global route, repaired
     - +7.5
     - 0
     - +9.7
   * - route
     - -7.1
     - -8.5
     - +7.7
   * - ECO
     - +5.8
     - 0
     - +7.7

The flat checks on top run 4 with slice route 10 (``make signoff-clock
signoff-boundary``, 33 of about 260,000 drivers without parasitics):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Latest register ps
     - Skew in a slice ps
     - Skew across the block ps
     - Top registers ps
   * - func SS
     - 512.5
     - 48.4
     - 50.9
     - 449.5 to 472.0
   * - func FF
     - 342.6
     - 33.3
     - 35.4
     - 285.9 to 308.2

Shift gives the same clock figures. The boundary check fails the same groups
as in top run 3, all with positive slack (91.7 ps or more): the top side of
``u_slice_sw`` ``row_data`` up to 389.8 ps (18 pins), ``code_index`` of
``u_slice_nw`` and ``u_slice_ne`` up to 366.4 and 389.5 ps (19 and 9 pins)
and one ``book_data`` pin of ``u_slice_nw`` at 332.3 ps, against 320 ps;
``drain_buffer`` of ``u_slice_nw`` at 209.1 ps against 200 ps; and the slice
side of ``row_data`` at 216.6 to 220.8 ps against 215 ps in three slices.
Hold through a slice pin is +17.2 ps or more. The SLVT share over all levels
is 13.05%.

Sign-off
========

The whole run on top run 4 (build/signoff/wdec_run4, with ``--record``)
passed 26 checks and ended in SIGNOFF FAIL on ir and drc, with goals open on
the listed rate. Setup was +4.5 ps at SS (``book_data[92]`` to its input
register) and hold +9.0 ps at FF. LVS passed with the mirrored slices in
place, levels passed on slice route 10's run, and the block drew 485.5 mW on
the workload at TT.

DRC marked the top grid's M6 to M9 via stacks: 963 M7 pads wider than the
640 nm that M7 allows across its direction, since they take the 2 um width of
the M9 straps, and 12,638 V6 cuts closer than 45 nm, where the VDD and VSS M6
straps stand 96 nm apart. The deck ran on 423 of the die's 2,112 windows.
Neither was worked on in this run.
