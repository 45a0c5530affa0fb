=======
Budgets
=======

Every path that leaves or enters Puckrel-WDEC, or crosses the edge of a
slice, has a budget. This page gives them in one place for chip integration
and shows the measured figure of each slice boundary group in the four placed
slices. The specification (Budgets) derives them.

Ports of the block
==================

The external delays hold in the ``func`` mode at SS, counted from the mean
clock arrival at the port registers. The internal share is what is left for
the path between the pin and its port register after 21 ps of setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - External delay, each way
     - Internal share
     - Reason
   * - ``code_*``, ``book_*``
     - 355 ps
     - 333 ps
     - the NoC router is a cluster away
   * - ``reg_*``
     - 320 ps
     - 368 ps
     - register port of the cluster
   * - ``weight_*``
     - 250 ps
     - 438 ps
     - abutting matrix engine; ``weight_ready`` reaches 1,026 flip-flops
       unregistered

Slice boundary
==============

A flat path across a slice edge shares 709 ps as 21 ps of setup uncertainty,
33 ps of OCV on up to 650 ps of unshared clock, 120 ps for the block's skew
limit, 15 ps of margin and 520 ps for the two sides. The side that drives the
crossing net holds its register's clock to output and the whole crossing
net. The other side holds the rest and the capturing setup.

.. list-table::
   :header-rows: 1

   * - Group (slice pins)
     - Top side
     - Slice side
     - What the slice side holds
   * - Registered inputs (``code_last``, ``code_set``, ``code_scale``,
       ``code_index``, ``book_addr``, ``book_data``, ``drain_release``,
       ``rst_n``)
     - 320 ps
     - 200 ps
     - input buffer, up to 100 um of wire to the input register, setup
   * - Clock-gate enables (``code_valid``, ``book_valid``)
     - 230 ps
     - 290 ps
     - the input register's clock gate, clocked 90 ps before the mean, and
       its 80 ps setup
   * - Register outputs (``code_credit``, ``book_credit``, ``tile_full``,
       ``stat_conflict``, ``row_valid``)
     - 320 ps
     - 200 ps
     - clock to output and wire to the pin
   * - Row data (``row_data``)
     - 260 ps
     - 260 ps
     - register at the tile SRAMs' read pins, wire across the 33 um SRAMs to
       the spine edge
   * - Drain read (``drain_read``, ``drain_buffer``, ``drain_row``)
     - 210 ps
     - 310 ps
     - unregistered: wire to the tile SRAMs, read and write select, SRAM
       setup

Each spine register of a boundary path stands beside its slice's pin group,
so the top side is short in every context. The slice's constraints hold the
slice side, and the top's layout holds the top side (``flow/wdec/budgets.tcl``).
In ``shift`` the budgets are not applied, and every path must have positive
slack.

Measured
========

The tables below are written by ``scripts/budget_table.py`` from the output
of ``make signoff-boundary`` (flat timing of both levels with extracted
parasitics at SS and FF). Each cell is the worst top side and the worst slice
side of the group in that slice, in ps. The worst paths behind them are
excerpted in the runs folder (flat timing excerpt).

.. include:: budgets_measured.rst

Two-lane derivative
===================

The two-lane block keeps these budgets except for two groups. Its slices
register the drain read beside their tile SRAMs, so the drain pins are a
registered boundary whose top side is the spine's issue logic and its run to
all four slices. The code and codebook words give the slice 40 ps more,
because their registers take their clock about 50 ps before the mean at SS
(specification, Drain read and boundary split).

.. list-table::
   :header-rows: 1

   * - Group (slice pins)
     - Top side
     - Slice side
     - What the slice side holds
   * - Drain read (``drain_read``, ``drain_buffer``, ``drain_row``)
     - 320 ps
     - 200 ps
     - input buffer, wire to the drain registers beside the tile SRAMs, setup
   * - Code and codebook words (``code_last``, ``code_set``, ``code_scale``,
       ``code_index``, ``book_addr``, ``book_data``)
     - 280 ps
     - 240 ps
     - input buffer, wire and hold delay to the input register, setup

The two-lane slice's constraints (``constraints/wdec_slice_two_lane_func.sdc``)
hold its sides, the two-lane top's settings move its layout budgets, and the
flat check takes the same splits. The two-lane top buffers each slice row
output beside its pin, so that the crossing net stays short.

The tables below come from ``make flat-docs-two-lane`` on the derivative's
closure layouts (runs/flat_timing_two_lane.txt has the worst paths). The
tightest group is ``row_data`` of ``u_slice_sw``, whose slice side is
256.5 ps of 260 ps at SS.

.. include:: budgets_measured_two_lane.rst
