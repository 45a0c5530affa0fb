=========================================
Hand-off views of the two-lane derivative
=========================================

``make handoff-two-lane THREADS=3`` wrote the hand-off views of the two-lane
derivative from the layouts that ``make signoff-two-lane`` built in a clean
checkout of commit ``50e7f1b`` (two-lane first full pass record). These are
the top ECO of 19:04 on 25 December (build/wdec_two_lane/eco, 5.1 ps of
setup slack at SS by the router's extraction, +6.0 ps by the sign-off
command) and the slice route of 19:02 (build/wdec_slice_two_lane/route, slice
views in build/wdec_slice_two_lane/abstract of 19:02), with the GDS of
build/wdec_two_lane/final and build/wdec_slice_two_lane/final. The views are
in build/handoff_two_lane and are not committed. The file names inside that
folder are the release's, since the derivative's modules are still
``wdec`` and ``wdec_slice``.

The handed-off GDS are the bytes that both sign-off runs judged (sha256
``7579872a0376dfb4…`` for the block and ``589d7e90a018c04d…`` for the
slice). The slice LEF and the three slice Liberty files are byte for byte
those of build/wdec_slice_two_lane/abstract (sha256 ``d9154d02650bd381…``
for the LEF, ``4f0d07e22f904332…``, ``1c3296b69d30f590…`` and
``0f77eb7519f4c1ec…`` for SS, TT and FF). The logs of every top stage from
floorplan to ECO name those four files, and their file times are older
than the top's floorplan.

The rules are those of commit ``36aed16``. Make was told to take the five
stage outputs as they were (``-o`` on the slice's route.odb, the slice's
abstract LEF, the top's eco.odb and both GDS). Without it make would lay out
the top again from its floorplan, because the top's floorplan content key in
that build differs from the one that make writes now. The key lists the
slice Liberty files by a wildcard that make expands when it reads the
makefiles. In the clean checkout those files did not exist yet at that point,
so the stored key holds the slice LEF alone. Recomputed without the three
Liberty files it matches the stored key, and the other eleven content keys
of both levels match as they stand.

The run took 5 min 53 s: about 34 s to write the views and 319 s to load and
compare them. Each session ran with two threads, one session at a time. A
second run of the target on the views already written, at commit
``36aed16`` itself, gave the same 28 passes in 306 s. ``make
handoff-two-lane-bad`` took 20 s (17 s the second time).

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
     - one top cell each, ``wdec`` 536.382 x 497.880 um with 51 layers and
       ``wdec_slice`` placed 4 times; ``wdec_slice`` 229.176 x 230.040 um
       with 35 layers
   * - ``wdec_slice.v``, ``wdec_top.v``, ``wdec.v``
     - OpenSTA, kit Liberty at SS (and the slice Liberty for the top), linked
     - 106,311, 38,838 and 464,082 instances (the block is the top and four
       slices)
   * - SPEF of each level at SS, TT and FF
     - OpenSTA, read on its level's netlist
     - 12 of 106,311 slice drivers and 5 of 38,838 top drivers without
       parasitics
   * - SDC of each level in ``func`` and ``shift``, as in ``constraints/`` and
       as written on the routed layout
     - OpenSTA, one file a session on its level's netlist, tree built
     - one clock, no warning in any of the eight

The constraints files are those that the levels' make variables name
(``SDC_`` for the block views, ``MODES_`` for each mode). For both
derivative levels these are still the release's files in ``constraints/``.
The 31 block inputs without an arc are ``scan_en`` and ``test_mode``, held
at 0 in ``func``, and ``reg_wdata[31:3]``, which the register map leaves
unread, as in the release. At zero clock slew the block model gives a rising
maximum clock tree path of 573.8 ps at SS and 388.5 ps at FF (release
473.9 ps and 319.5 ps), and a minimum period of 678.3 ps at SS.

As in the release, the three SPEF files of a level are copies of its one
extraction. The SDC files written on the routed layout name the SS library
in their driving cells (481 lines in the block's ``func`` file), so they
serve SS sessions. The files as in ``constraints/`` source
``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which integration must
supply.

Liberty against flat timing
===========================

The block Liberty was read in OpenROAD with the func constraints less
``set_driving_cell``. The flat session read the handed-off netlists and SPEF,
the four slices annotated by path (49 of 464,082 drivers without
parasitics), with the same constraints. The figures are taken as in the
release record. The report is
build/handoff_two_lane/reports/liberty_vs_flat.txt.

.. list-table:: SS, Liberty against flat, ps
   :header-rows: 1

   * - Port
     - Figure
     - Liberty
     - Flat
     - Difference
   * - ``code_valid``
     - setup / hold
     - -249.14 / 466.08
     - -249.14 / 466.08
     - 0.00 / 0.00
   * - ``code_data[255]``
     - setup / hold
     - -270.61 / 398.14
     - -270.61 / 398.14
     - 0.00 / 0.00
   * - ``code_ready``
     - clock to output, late / early
     - 748.11 / 648.87
     - 747.59 / 649.43
     - +0.52 / -0.56
   * - ``book_data[127]``
     - setup / hold
     - -278.57 / 417.49
     - -278.57 / 417.49
     - 0.00 / 0.00
   * - ``book_ready``
     - clock to output, late / early
     - 721.13 / 621.04
     - 720.70 / 621.38
     - +0.42 / -0.34
   * - ``reg_req``
     - setup / hold
     - -265.05 / 403.55
     - -265.05 / 403.55
     - 0.00 / 0.00
   * - ``reg_rdata[31]``
     - clock to output, late / early
     - 773.84 / 660.40
     - 773.36 / 660.76
     - +0.48 / -0.36
   * - ``weight_ready``
     - setup / hold
     - -153.10 / 432.30
     - -153.10 / 432.30
     - 0.00 / 0.00
   * - ``weight_data[0]``
     - clock to output, late / early
     - 847.05 / 718.36
     - 846.76 / 718.84
     - +0.29 / -0.48

The 22 ports compared are the release's. The largest differences over all
of them:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - setup (13 inputs)
     - 0.00 ps
     - -0.01 ps (``code_data[255]``)
   * - hold (13 inputs)
     - 0.00 ps
     - 0.00 ps
   * - clock to output, late (9 outputs)
     - +0.63 ps (``reg_ack``)
     - +0.39 ps (``reg_ack``)
   * - clock to output, early (9 outputs)
     - -0.56 ps (``code_ready``)
     - -0.18 ps (``reg_ack``)

The input checks agree to the hundredth of a picosecond. The clock to output
of the Liberty is up to 0.6 ps later for the late path and 0.6 ps earlier
for the early one, so it errs on the safe side at both, as in the release.

Checks of the checks
====================

``make handoff-two-lane-bad`` gives each load check the release's bad views,
built from the derivative's files, and each failed as it must: the block LEF
with the slice's Liberty (the LEF's pins missing from the Liberty), the
slice GDS named as the block (top cell ``wdec_slice``), the constraints of
``tests/cases/handoff_unmatched.sdc`` on the top (four warnings), the top's
SPEF cut to its first net (40,457 drivers reported without parasitics), and
the Liberty paths with one port's path removed.

Closure layouts
===============

``make handoff-two-lane`` ran again on the closure's layouts (top ECO of
03:08 on 26 December, GDS ``8fd1129c…``; slice route of 01:23, GDS
``b99a6278…``; runs/two_lane_closure.rst) in 389 s for the checks with two
threads, after the first attempt had copied the earlier top's GDS and was
deleted. All 26 views were written and 28 checks passed, none failed: the
block and slice LEF and Liberty link with 1,578 and 514 pins, the netlists
link with 469,940 (block), 107,639 (slice) and 39,384 (top) instances, every
SDC reads with one clock and no warning, and the SPEF leave 12 slice and 7
top drivers without parasitics. The handed-off GDS are the signed-off bytes,
and the slice LEF and its three Liberty views are byte for byte the
abstract's files that the top was laid out on. The block Liberty agrees with
flat timing to 0.49 ps (``code_ready``, clock to output, late, at SS).
``make handoff-two-lane-bad`` failed each of its five bad views, as it must.

What this does not show
=======================

- The derivative is not released (runs/two_lane_closure.rst says what is
  open). The first part of this record describes the layouts of 50e7f1b,
  whose slice route stage read -1.7 ps on the drain read pins.
- Every compared port is registered in the spine, so no compared path
  crosses a slice, and the slice Liberty inside the block model is not
  tested by the comparison.
- The view writer and the flat session run in the same timer. No chip-level
  tool read the views. The TT block Liberty was not written, and the SDC
  files written on the layout were read at SS only.
- Neither GDS was run through DRC or LVS here. The sign-off runs checked
  these same bytes.
- ``make handoff`` was not run in this tree, which holds no release layouts.
  Its expanded commands (``make -n handoff`` and ``make -n handoff-bad``,
  with no line of either that calls make) are the same, byte for byte,
  before and after the rules were shared.
