===========================
Puckrel-WDEC integration
===========================

One ``wdec`` block sits beside each matrix-engine cluster. It is built with
one decode lane per slice, which you can read in bits 7:0 of the
identification register (0x57440101). The block delivers at most 32 weights
per cycle, and the bench's workload run sustains 30.00 on uniformly random
codes while the other codebook set loads.

The die is derived from the slice outline. With the routed slice it comes to
about 471 um wide and 432 um high, a figure that the top's floorplan has not
yet been run with. The NoC and the register host reach the block on the south
edge, and the matrix engine abuts it on the north edge. Other clusters abut
the east and west edges, which carry no pins.

Clock
=====

Connect the end of the cluster clock spine to ``clk``, which is within 5 um of
the west end of the south edge. ``clk`` runs at 709 ps in the functional mode
and at 5 ns in scan shift. The insertion delay from the pin to any register is
at most 650 ps, so that it balances with the matrix engine. Skew is at most
60 ps inside a slice and 120 ps across the block. The insertion delay of the
whole block is not yet measured, so do not balance the matrix engine against
a figure from this block until it is.

Reset
=====

``rst_n`` is active low and may be asserted and released at any time, because
it is synchronized inside the block. Hold it low for at least 8 cycles of
``clk``. No port takes a transfer from the third edge after the first low
sample until five edges after the first high sample. Codebook contents are
undefined after every reset, so reload both sets before you send a tile.

Port timing
===========

The budgets are external delays each way in the functional mode, counted from
the mean arrival of the clock at the port registers. Every port is registered
close to its pin except ``weight_ready``, which drives the output register's
load enable directly.

===================================  ==============  ===================
Ports                                External delay  Neighbour
===================================  ==============  ===================
``code_*``, ``book_*``               355 ps          NoC router
``reg_*``                            320 ps          register host
``weight_*``                         250 ps          matrix engine
===================================  ==============  ===================

Pin sides
=========

All input ports and their ready or acknowledge outputs are on the south
edge, in a window of at most 160 um centred on the block's spine, except
``clk`` at the west end. ``weight_valid``, ``weight_last``, ``weight_data``
and ``weight_ready`` are on the north edge in a window of at most 160 um
centred on the spine, on M5 and M7. The block routes up to M7, and its power
grid uses M8 and M9 with bump sites on a 50 um grid for each rail.

Weight port
===========

Drive ``weight_ready`` from the matrix engine's buffer space only, never from
``weight_valid``. The block reads its tile buffers only while ``weight_ready``
is high, so a matrix engine that waits for ``weight_valid`` first stalls the
block for good. Rows of one tile follow on consecutive cycles while
``weight_ready`` stays high. After ``weight_ready`` has been low, the block
can wait a few cycles before it offers the next tile's first row, so that the
rest of the tile can follow without a gap.

The latency from a tile's last code word to its first row is at most 21
cycles when the code words come no faster than the block takes them (one
every two cycles) and nothing else is in flight.

Scan
====

The block has 36 scan chains on ``scan_in`` and ``scan_out``, eight through
each slice and four through the top. Shift at 200 MHz with ``scan_en`` and
``test_mode`` both at 1. ``test_mode`` opens every clock gate. In the
functional mode hold both at 0.
