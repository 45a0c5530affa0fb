==============
Hand-off views
==============

``make handoff`` wrote the hand-off views of the top ECO of 22:17 on
24 December (build/wdec/eco, 5.2 ps of setup slack at SS) and of the slice
route of 22:33 (build/wdec_slice/route, slice views of 22:34), with the GDS
streamed at 22:40 and 22:36. The slice Liberty and LEF that the top was laid
out on are byte for byte those handed off. The target ran at commit
``56a4f9d`` with the layouts already built, so make was told to take the
five stage outputs as they were (``-o``). It took 5 min 7 s with at most two
threads: 37 s to write the views and 270 s to load and compare them.
``make handoff-bad`` took 22 s. The views themselves are in build/handoff and
are not committed.

Views and loads
===============

Every view was present and loaded (28 checks passed, none failed).

.. list-table::
   :header-rows: 1

   * - View
     - How it was loaded
     - Result
   * - ``wdec.lef`` with ``wdec_ss.lib`` and ``wdec_ff.lib``
     - OpenROAD, technology LEF, one session a corner, linked in a wrapper
       that places the block once, every arc reported
     - same 1,578 signal pins in LEF and Liberty; clock to output on 1,097
       outputs, setup on 449 and hold on 448 inputs; 31 inputs without an arc
   * - ``wdec_slice.lef`` with ``wdec_slice_ss.lib``, ``_tt``, ``_ff``
     - as above
     - 514 pins; clock to output on 270, setup and hold on 241; no arc on
       ``scan_en`` and ``test_mode``
   * - ``wdec.gds``, ``wdec_slice.gds``
     - KLayout (``klayout.db``)
     - one top cell each, ``wdec`` 470.718 x 433.080 um with 50 layers and
       ``wdec_slice`` placed 4 times; ``wdec_slice`` 196.344 x 197.640 um with
       34 layers
   * - ``wdec_slice.v``, ``wdec_top.v``, ``wdec.v``
     - OpenSTA, kit Liberty at SS (and the slice Liberty for the top), linked
     - 55,823, 36,184 and 259,476 instances (the block is the top and four
       slices)
   * - SPEF of each level at SS, TT and FF
     - OpenSTA, read on its level's netlist
     - 3 of 55,823 slice drivers and 5 of 36,184 top drivers without
       parasitics
   * - SDC of each level in ``func`` and ``shift``, as in ``constraints/`` and
       as written on the routed layout
     - OpenSTA, one file a session on its level's netlist, tree built
     - one clock, no warning in any of the eight

The 31 block inputs without an arc are ``scan_en`` and ``test_mode``, held at
0 in ``func``, and ``reg_wdata[31:3]``, which the register map leaves unread.
The block model gives a clock tree path of 473.9 ps at SS and 319.5 ps at FF
at zero clock slew, and a minimum period of 682.3 ps at SS.

The kit's extraction rules hold a single model, so the three SPEF files of a
level are copies of its one extraction. The SDC files written on the routed
layout name the reference pins of that layout, and their driving cells name
the SS library, so they serve SS sessions. The files as in ``constraints/``
source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which integration
must supply.

Liberty against flat timing
===========================

The block Liberty was read in OpenROAD with the func constraints less
``set_driving_cell``, the same file that the views were written from. The
flat session read the handed-off netlists and SPEF, the four slices
annotated by path (13 of 259,476 drivers without parasitics), with the same
constraints. For each port the worst path was taken in both sessions. Setup
and hold are the times before and after the edge at the block's ``clk`` pin
that the port needs; clock to output runs from that edge to the port with
the 5 fF load of the constraints. The report is
build/handoff/reports/liberty_vs_flat.txt.

.. list-table:: SS, Liberty against flat, ps
   :header-rows: 1

   * - Port
     - Figure
     - Liberty
     - Flat
     - Difference
   * - ``code_valid``
     - setup / hold
     - -163.65 / 360.52
     - -163.65 / 360.52
     - 0.00 / 0.00
   * - ``code_data[255]``
     - setup / hold
     - -177.63 / 320.98
     - -177.63 / 320.99
     - 0.00 / -0.01
   * - ``code_ready``
     - clock to output, late / early
     - 663.93 / 567.48
     - 663.48 / 567.82
     - +0.45 / -0.34
   * - ``book_data[127]``
     - setup / hold
     - -185.75 / 321.18
     - -185.75 / 321.18
     - 0.00 / 0.00
   * - ``book_ready``
     - clock to output, late / early
     - 683.82 / 577.07
     - 683.39 / 577.40
     - +0.43 / -0.33
   * - ``reg_req``
     - setup / hold
     - -161.03 / 291.87
     - -161.03 / 291.87
     - 0.00 / 0.00
   * - ``reg_rdata[31]``
     - clock to output, late / early
     - 669.59 / 569.25
     - 669.14 / 569.58
     - +0.45 / -0.33
   * - ``weight_ready``
     - setup / hold
     - -64.11 / 363.74
     - -64.11 / 363.74
     - 0.00 / 0.00
   * - ``weight_data[0]``
     - clock to output, late / early
     - 724.49 / 624.07
     - 724.00 / 624.45
     - +0.49 / -0.38

The 22 ports compared are ``code_valid``, ``code_last``, ``code_data[0]``,
``code_data[255]``, ``code_ready``, ``book_valid``, ``book_addr[10]``,
``book_data[0]``, ``book_data[127]``, ``book_ready``, ``reg_req``,
``reg_write``, ``reg_addr[7]``, ``reg_wdata[0]``, ``reg_ack``,
``reg_rdata[0]``, ``reg_rdata[31]``, ``weight_ready``, ``weight_valid``,
``weight_last``, ``weight_data[0]`` and ``weight_data[1023]``. The largest
differences over all of them:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - setup (13 inputs)
     - +0.00 ps
     - +0.00 ps
   * - hold (13 inputs)
     - -0.01 ps
     - 0.00 ps
   * - clock to output, late (9 outputs)
     - +0.49 ps (``weight_data[0]``)
     - +0.32 ps (``weight_data[0]``)
   * - clock to output, early (9 outputs)
     - -0.38 ps (``weight_last``)
     - -0.08 ps (``weight_data[0]``)

The input checks agree to the hundredth of a picosecond. The clock to output
of the Liberty is up to 0.5 ps later for the late path and 0.4 ps earlier
for the early one, so it errs on the safe side at both. The cause of that
half picosecond was not traced.

Checks of the checks
====================

``make handoff-bad`` gives each load check a bad view, and each failed as it
must: the block LEF with the slice's Liberty (no common pin), the slice GDS
named as the block (top cell ``wdec_slice``), constraints that name a port, a
pin and a net that the top does not have
(``tests/cases/handoff_unmatched.sdc``, four warnings), the top's SPEF cut to
its first net (37,800 drivers reported without parasitics), and the Liberty paths with one
port's path removed.

What this does not show
=======================

- Every compared port is registered in the spine within a few microns of its
  pin, so none of these paths crosses a slice. The comparison tests the
  block model against the top's own extraction and clock tree, and not the
  slice Liberty inside the block model.
- The view writer and the flat session run in the same timer, so a fault
  that both share would not show. Only the reading of the block Liberty is
  done by another timer.
- No chip-level tool read the views. The TT block Liberty was not written,
  and the SDC files written on the layout were read at SS only.
- Flat timing with the constraints' ``BUFx4`` driving cell was not compared,
  since the views are written without it.
- Neither GDS was run through DRC or LVS here. The sign-off runs check them.
