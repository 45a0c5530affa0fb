===================
GDS reproducibility
===================

The GDS merge (``flow/lib/stream_gds.py``) writes the slice GDS from the
routed slice DEF, and the top GDS from the top's ECO DEF with the slice GDS
merged into its four placements. Two runs on the same DEF gave different
bytes at both levels.

Cause
=====

The merge set ``write_timestamp = False`` on KLayout's save options. That
option does not exist. KLayout's GDS option is ``gds2_write_timestamps``, and
the Python binding accepts any new attribute on the options object without an
error, so the setting did nothing. Every file carried the time of writing, to
the second, in its library header (BGNLIB) and in the header of every
structure (BGNSTR).

A record-by-record comparison of two runs of the old script at each level
found no other difference. Every cell, shape, instance and name was written in
the same order, so cell order, set iteration, hash seeds, temporary names and
the input GDS of the cells were not involved. The merge runs in one thread.

.. list-table:: Records that differ between two runs of the old script
   :header-rows: 1

   * - Level
     - Runs compared
     - Differing records
   * - slice
     - 21:29:50 and 21:56:36
     - BGNLIB 1, BGNSTR 267 (all the structures written)
   * - top
     - 21:48:08 and the 18:23 file in build/wdec/final
     - BGNLIB 1, BGNSTR 296 (all the structures written)

Note that the slice sign-off recorded as run on the GDS without a time stamp
read a file that was dated (18:04:30 in every header).

The library name was taken from the last cell GDS that the merge read, so
both levels were named ``asap7sc7p5t_28_SRAM``. That name did not change
between runs, but it would change with the order of the inputs.

Fix
===

The merge sets ``gds2_write_timestamps = False``, which writes zero dates,
and ``gds2_libname`` to the top cell's name (``wdec_slice`` or ``wdec``).
After writing, it reads the library header back. If the header carries a
date, the merge removes the file and stops with an error, so a misspelt option
cannot pass silently again and make does not take the file as up to date. A
copy of the merge with the old misspelt option stopped on the slice with
``carries a date in its library header, removed`` and left no file. The header
test found the old script's slice and top GDS dated, and the new files
undated.

How it was checked
==================

Each level was streamed twice with the new script into its own folder, from
build/wdec_slice/route/route.def (slice route 10) and
build/wdec/eco/eco.def (top run 4, with build/wdec_slice/abstract/wdec_slice.lef).
The two runs of a level started 12 to 15 seconds apart, ended in different
seconds and had different ``PYTHONHASHSEED`` values. Both top runs read the
slice GDS of the first new slice run. ``cmp`` found each pair identical. A
third run of each level with the final script (a later edit changed only the
error path) gave the same sha256 at both levels.

.. list-table:: sha256 of the streamed files
   :header-rows: 1

   * - File
     - Script
     - sha256
   * - build/gdsrepro_slice_new_a/wdec_slice.gds
     - new
     - ``b9534b1723be252cd99f37e88a898b6a80dcadc91e634d0e531c9db501905255``
   * - build/gdsrepro_slice_new_b/wdec_slice.gds
     - new
     - ``b9534b1723be252cd99f37e88a898b6a80dcadc91e634d0e531c9db501905255``
   * - build/gdsrepro_top_new_a/wdec.gds
     - new
     - ``e4693e9f1c23aa1e2016a01d8d9e9c28b2a0d878fd6739fdfd73fc30fe48d7d3``
   * - build/gdsrepro_top_new_b/wdec.gds
     - new
     - ``e4693e9f1c23aa1e2016a01d8d9e9c28b2a0d878fd6739fdfd73fc30fe48d7d3``
   * - build/gdsrepro_slice_new_c/wdec_slice.gds
     - new, final
     - ``b9534b1723be252cd99f37e88a898b6a80dcadc91e634d0e531c9db501905255``
   * - build/gdsrepro_top_new_c/wdec.gds
     - new, final
     - ``e4693e9f1c23aa1e2016a01d8d9e9c28b2a0d878fd6739fdfd73fc30fe48d7d3``
   * - build/gdsrepro_slice_old_a/wdec_slice.gds (21:29:50)
     - old
     - ``a946b9b5154c79085603d2a40b172e8c4634f71be183031acbc7fdb075c83591``
   * - build/gdsrepro_slice_old_c/wdec_slice.gds (21:56:36)
     - old
     - ``b0e949e2145dc92c74b0de3e4240ef5a7ff59b7af8067d6d58fa557d9cbe4024``
   * - build/gdsrepro_top_old/wdec.gds (21:48:08)
     - old
     - ``3d252d3316b9bd1a9eb6b114148912ee532cfe3037afaaa0a91c89b4bec4581f``
   * - build/wdec/final/wdec.gds (18:23)
     - old
     - ``6e1817abbc34ba43b95a17c4088d52ec2fb46ee253b549ee0e9f3eb17c922ef3``

Two runs of the old script that ended in the same second also gave identical
files, which agrees with a cause that depends only on the time of writing.

The layouts are unchanged. Between the old script's output and the new one
(slice old_a against new_a, top old against new_a, where the old top read the
old slice GDS), KLayout's ``LayoutDiff`` found no difference in cells,
instances, shapes or layers, and a hierarchical XOR of every layer in
KLayout's Python module gave 0 polygons at both levels. The records differ
only in BGNLIB, LIBNAME and BGNSTR. The comparison was run once on a bad
input: a copy of the new slice GDS with one M1 shape moved by one database
unit gave a difference in ``LayoutDiff`` and 1 polygon in the XOR.

.. list-table:: Old script against new script
   :header-rows: 1

   * - Level
     - Layers compared
     - LayoutDiff
     - XOR polygons
   * - slice
     - 34
     - identical
     - 0
   * - top
     - 50
     - identical
     - 0

Not checked
===========

- The sign-off command's DRC and LVS were not run on the new files, which
  have zero dates and a new library name.
- Only the stream from one DEF was repeated. Whether the router gives the
  same DEF when a commit is built again was not checked, and two builds of a
  commit give identical GDS only as far as their DEFs are identical.
- One machine, one KLayout version (0.30.12) and one file system were used.
- The script reads back the library header only. The structure headers take
  the same option, and were found undated in these runs by the record
  comparison.
- The top reads the kit's cell GDS and then the slice GDS, which carries the
  same standard cells again, so each standard cell that the slice uses has
  its shapes twice in the top GDS (``INVx1_ASAP7_75t_R``: 51 shapes in the
  slice GDS, 102 in the top). This is the same in every run and leaves the
  geometry unchanged, and it was left as it is.
- The SRAM macros have no layout in the kit, so both levels reference
  ``fakeram_256x128`` and ``fakeram7_64x256`` without writing them, as before.

A fresh clone of commit ``4065262`` built both levels from synthesis to GDS
(CI's flow, then ``make handoff``) beside the working tree. Its GDS are
byte-identical to those that the sign-off runs of top run 6 and slice route 12
judged: sha256 ``7ecb1b85d9d2c8f5…`` for the top and ``5f9d4e55adabcc3d…`` for
the slice.

``make signoff`` in a clean checkout of commit ``93adf82`` (a fresh clone
beside the working tree, with an empty home folder, 92 minutes on 15 cores)
built both levels again from synthesis and gave the same two files
(``7ecb1b85d9d2c8f5…`` and ``5f9d4e55adabcc3d…``). The sign-off command then
judged them in that checkout, with the same figures as build/signoff/wdec_run6
and build/signoff/slice_run13 except for one slice mutant proof (see the
mutants record).

Release 1.1
===========

The doubled standard cells are gone since the merge skips a block's cells
that the kit already defines (GDS cells defined once). The release layouts
were built in the working tree (top run 7 and slice route 13, judged by
build/signoff/wdec_run7 and build/signoff/slice_run15), and ``make signoff``
in a clean checkout of commit ``6f5d027`` (a fresh clone beside the working
tree, with an empty home folder) built both levels again from synthesis to
the same bytes: sha256 ``9c025ca1925da98e…`` for the top and
``279318dc8d6cbaa8…`` for the slice.

With the two-lane derivative in the same tree
=============================================

The derivative changed shared files: the package, the synthesis script, the
stage driver, the slice's bank, grid and floorplan scripts (behind settings
that only the derivative sets) and the make rules. ``make signoff`` in a clean
checkout of commit ``0e2b22b`` rebuilt both release levels to the same GDS
bytes (top ``9c025ca1…``, slice ``279318dc…``), gave SIGNOFF PASS at
``wdec_slice`` (29 passed) and ``wdec`` (30 passed) and passed the project's
checks with their bad cases (exit 0 in 5,349 s). After the later changes to
shared files the one-lane netlists of both levels are byte-identical, the
release slice's floorplan DEF is byte-identical to that checkout's
(``7e0d226b…``), and the release's bench, coverage, gate-level, mutant and
record checks pass with the new bench.

``make signoff THREADS=8`` then ran again in a clean checkout of commit
``50e7f1b``, after the last change to a file that the release and the
derivative share (a fresh clone beside the working tree, build/ linked under
/var/cache, an empty home folder). It rebuilt both release levels to the same
GDS bytes (top ``9c025ca1925da98e…``, slice ``279318dc8d6cbaa8…``), gave
SIGNOFF PASS at ``wdec_slice`` (29 passed) and ``wdec`` (30 passed), each
with its figures' record check passing against runs/signoff.csv (slice setup
+14.9 ps and hold +5.0 ps, top +9.4 ps and +10.1 ps), and passed the layout
gate and the project's checks with their bad cases (exit 0 in 3,832 s). It
shared the machine with the derivative's ``make signoff-two-lane`` for its
first 40 minutes.

The two-lane derivative
=======================

``make signoff-two-lane THREADS=8`` in a clean checkout of commit ``50e7f1b``
rebuilt both derivative levels from synthesis to the same GDS bytes as the
working tree's build of commit ``6d7018c``, which the derivative's recorded
sign-off runs judged: sha256 ``589d7e90a018c04d…`` for the slice and
``7579872a0376dfb4…`` for the top (two-lane first full pass).

After the derivative's closure
==============================

The closure changed shared RTL checks and layout scripts behind settings
that only the derivative sets. The CI run of commit ``0b22aad`` in a fresh
clone (``.ci/run`` with an empty home folder, 19 passed, 0 failed, 22
minutes) built both configurations from synthesis through the top's ECO at
8 threads, and ``make wdec.gds`` and ``make wdec_two_lane.gds`` then streamed
them in the same clone without laying anything out again:

.. list-table::
   :header-rows: 1

   * - Level
     - sha256 of the GDS
     - Against
   * - ``wdec_slice``
     - ``279318dc8d6cbaa8…``
     - release 1.1, the same bytes
   * - ``wdec``
     - ``9c025ca1925da98e…``
     - release 1.1, the same bytes
   * - ``wdec_slice_two_lane``
     - ``b99a62789d857e0d…``
     - the closure's signed-off slice, the same bytes
   * - ``wdec_two_lane``
     - ``8fd1129c62d41006…``
     - the closure's signed-off top, the same bytes

So the shared changes leave the release's layouts byte for byte as they were,
and the derivative's closure layouts rebuild from committed files. The
sign-off command and the project's checks were not run in that clone, and a
whole ``make signoff`` or ``make signoff-two-lane`` from a clean checkout has
not run since the closure.

Release 2.0
===========

``make signoff`` and then ``make signoff-two-lane`` ran in one clean
checkout of commit ``1ae17c8`` (a fresh clone beside the working tree, build/
linked to an empty folder under /var/cache, an empty home folder,
``THREADS=8``). Both ended with no error (``make signoff-two-lane`` with
exit 0; the exit status of ``make signoff`` was not captured, and its log
holds no make error) and rebuilt all four levels from
synthesis to the recorded bytes: ``wdec`` ``9c025ca1…`` and ``wdec_slice``
``279318dc…`` (release 1.1), ``wdec_two_lane`` ``8fd1129c…`` and
``wdec_slice_two_lane`` ``b99a6278…`` (the closure). Each of the four
sign-off runs gave SIGNOFF PASS with its record check; the release 2.0 runs
record has the times and verdicts.
