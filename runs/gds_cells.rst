======================
GDS cells defined once
======================

The GDS merge (``flow/lib/stream_gds.py``) writes the top GDS from the top's
ECO DEF, the kit's cell layouts and the slice GDS. In release 1.0 every
standard cell that the slice uses held each of its shapes twice in the top
GDS. The slice GDS itself was correct.

Cause
=====

The merge read the kit's cell layouts into the top's layout and then the slice
GDS. By default KLayout adds the content of a cell that it reads to a cell of
the same name that the layout already holds. The slice GDS carries the 254
standard cells that the slice places, with the kit's shapes, so each of them
received a second copy of every shape (``INVx1_ASAP7_75t_R``: 51 shapes in
the slice GDS, 102 in the top). Nine via cells that the top's DEF and the
slice GDS both define (``VIA_VIA12`` to ``VIA_VIA56`` and four generated vias
of the same names) were doubled in the same way. The 16 standard cells that
only the top uses were correct. The drawn geometry was unchanged, and DRC and
LVS passed on the file.

Fix
===

The merge now reads each hardened block's GDS twice. The first read goes into
a layout of its own, and every cell of it that the top's layout already
defines (a kit cell or a via of the DEF) is compared shape for shape with that
cell. If one differs, the merge stops with an error and writes no file. The
second read uses KLayout's ``SkipNewCell`` conflict mode, which keeps the
cells that the layout already holds and skips the block's copies. The slice's
own cell still comes in, because the DEF reader leaves it as a placeholder
(a ghost cell), and KLayout always fills a ghost cell. The stream log names
the cells that were skipped::

   stream: wdec_slice.gds merged, 263 of its cells skipped as equal to those read
   stream: wrote build/gds_new_c/wdec.gds with 361 cells

The 263 cells are the 254 standard cells and the 9 vias. The log used to give
the number of cells in KLayout's table (1,420 at the top), and it now gives
the number of structures written. The SRAM macros have no layout in the kit,
so both levels reference ``fakeram_256x128`` and ``fakeram7_64x256`` without a
structure, as in 1.0.

A copy of the slice GDS with one M1 shape of ``INVx1_ASAP7_75t_R`` moved by
one database unit stopped the top's merge after 15 s with ``defines
INVx1_ASAP7_75t_R otherwise than the kit or the DEF``, and no file was written.

The check
=========

``scripts/check_gds_cells.py`` judges one level's GDS. It reads the file
record by record and fails on a structure defined more than once and on a
reference without a structure, other than the SRAM macros. It then loads the
file and the kit's four cell layouts in KLayout and compares every standard
cell with the kit's cell of that name, by the count of each shape on each
layer and datatype. A shape repeated in the file, one missing from it or one
the kit does not have fails the cell. Via cells have no kit layout, so they
fail on any repeated shape. A cell that is neither a kit cell, a via, the top
nor a named hardened block fails too. The level's own cell and the slice's
cell are not compared. The kit's cells themselves repeat 297 to 342 shapes a
library, and the check accepts these because it compares counts with the kit.
A missing file or an unreadable record fails the check.

``make signoff`` runs the check on both levels' GDS (``make
signoff-gds-cells``) and its bad cases (``make signoff-gds-cells-bad``).

The check fails on the 1.0 top GDS, in 17 s. It was run on
build/gds_old/wdec.gds, which the 1.0 script wrote again from the released
DEF and which is byte-identical to the released file:

.. code-block:: text

   gds_cells: 361 structures, 361 names, sha256 7ecb1b85d9d2c8f5
   gds_cells: comparing 270 standard cells with the kit
   gds_cells: AND2x2_ASAP7_75t_L: 80 shapes over the kit's (80 repeated), 0 under
   FAIL gds_cells wdec standard_cells: 254 of 270 differ from the kit: 34786 shapes over the kit's (34786 repeated), 0 under
   FAIL gds_cells wdec vias: 9 of 89 via cells repeat a shape: VIA_VIA12 VIA_VIA23 VIA_VIA23_1_3_36_36 VIA_VIA34 VIA_VIA34_1_2_58_52 VIA_VIA45 VIA_VIA45_1_2_58_58 VIA_VIA56 and 1 more
   FAIL gds_cells wdec: 2 faults in build/gds_old/wdec.gds

The 1.0 slice GDS passes (254 standard cells equal to the kit's, 15 via
cells). On the new merge both levels pass:

.. code-block:: text

   gds_cells: 270 standard cells equal to the kit's, 89 via cells without a repeated shape, every structure defined once
   PASS gds_cells wdec: build/wdec/final/wdec.gds
   gds_cells: 254 standard cells equal to the kit's, 15 via cells without a repeated shape, every structure defined once
   PASS gds_cells wdec_slice: build/wdec_slice/final/wdec_slice.gds

The bad cases are written from the new GDS by ``tests/cases/gds_cells_bad.py``.
The first reads the kit's cell layouts into the top GDS a second time, which
repeats every standard cell as the 1.0 merge did. The other two copy the slice
GDS with its first standard cell written twice or left out. Each failed as it
must:

.. code-block:: text

   FAIL gds_cells wdec standard_cells: 270 of 270 differ from the kit: 37385 shapes over the kit's (37385 repeated), 0 under
   PASS gds_cells_bad kit_again: failed, as it must
   FAIL gds_cells wdec_slice structures: 1 defined more than once: ICGx5p33DC_ASAP7_75t_L (2 times)
   PASS gds_cells_bad twice: failed, as it must
   FAIL gds_cells wdec_slice missing: 1 referenced without a structure: ICGx5p33DC_ASAP7_75t_L
   PASS gds_cells_bad drop: failed, as it must

The two checks and their bad cases took 3 minutes 10 s.

How it was checked
==================

Both levels were streamed from the released DEFs, slice route 12
(build/wdec_slice/route/route.def) and top run 6 (build/wdec/eco/eco.def with
the slice abstract), once with the 1.0 script and three times with the new
one. The 1.0 script gave the released bytes again at both levels. Runs ``a``
and ``b`` of each level ran side by side, started 17 s (slice) and 23 s (top)
apart with different ``PYTHONHASHSEED`` values, and each top read the slice
GDS of its own run. ``cmp`` found each pair identical. Run ``c`` used the
committed script, whose only later change was the wording of one log line,
and gave the same sha256. The slice's bytes are those of 1.0, because the
slice's merge reads no hardened block.

.. list-table:: Streamed files
   :header-rows: 1

   * - File
     - Script
     - Bytes
     - Structures
     - Stream time
     - sha256
   * - build/gds_old/wdec_slice.gds
     - 1.0
     - 136,967,064
     - 270
     - 69 s
     - ``5f9d4e55adabcc3dd479f0f8fcc5971738ffc99f76f30c040a8bcffe74904a36``
   * - build/gds_new_a, _b, _c/wdec_slice.gds
     - new
     - 136,967,064
     - 270
     - 78, 80, 92 s
     - ``5f9d4e55adabcc3dd479f0f8fcc5971738ffc99f76f30c040a8bcffe74904a36``
   * - build/gds_old/wdec.gds
     - 1.0
     - 283,741,710
     - 361
     - 172 s
     - ``7ecb1b85d9d2c8f5cc666043ac6922af4c22e6db5d8923910f34abf33c8661bf``
   * - build/gds_new_a, _b, _c/wdec.gds
     - new
     - 281,454,116
     - 361
     - 164, 170, 178 s
     - ``e3c2ee6593cfa4af5a5d6cd980a7f950893649d6681f5740c884b4cbd84d9e7b``

The stream times of the new script were taken with another stream or check
running beside each one, and the 1.0 script's alone. The top's merge took
1.4 GB of memory with either script.

The layout is otherwise unchanged. A comparison of every cell of the 1.0 top
GDS with the new one, by name, found the same cells and the same instances in
each. 100 cells have the same shapes, and the other 263 have the same set of
shapes once the repeats are removed. A copy of the new top with one M1 shape of
``INVx1_ASAP7_75t_R`` moved by one database unit was found to differ in that
cell.

Not checked
===========

- The sign-off command's DRC and LVS were not run on the new top GDS, and
  ``make signoff`` was not run as a whole. The levels were not rebuilt from
  synthesis. The new GDS was streamed from the released DEFs only.
- The merge copies each level's pin shapes to the drawn datatype, and some of
  them are already drawn there: 592 supply pins on M6 in the slice's cell and
  149 on M9 in the top's cell are written twice. The check does not compare a
  level's own cells, and these repeats were left as they are.
- One machine and one KLayout version (0.30.12) were used.
