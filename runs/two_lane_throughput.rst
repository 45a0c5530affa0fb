=======================
Two-lane throughput
=======================

The requirements ask for at least 48 weights per cycle at two lanes on
uniformly random codes while the other set loads. The bench's workload run
measures it over 2,048 cycles once the pipeline is full. All figures here are
from that run at two lanes (``WDEC_LANES=2``) in two-state simulation, on the
bench's default seed unless a range over eight seeds is given.

With the 16-group window (commit d232ef8) the run gave 45.84, and with a
24-group window 46.22, although the queue model predicted 50.2 at 16 groups.
The RTL was instrumented in a copy, outside the repository, to count over the
run's window.

.. list-table:: Counts over the workload window, 16 groups, per slice (sw / nw / se / ne)
   :header-rows: 1

   * - Count
     - Cycles
   * - gather retires a group per lane
     - 1461 / 1465 / 1465 / 1462
   * - unpacker stalled, index queues full
     - 279 / 247 / 194 / 242
   * - unpacker stalled, gather window full
     - 211 / 249 / 240 / 243
   * - unpacker stalled, tile buffer still claimed
     - 123 / 109 / 166 / 126
   * - unpacker holds both tile buffers
     - 2018 / 2007 / 2021 / 2010
   * - code FIFO empty at the unpacker
     - 0 / 0 / 1 / 0

A tile finished within 8.1 cycles of the other slices on average (15 at most)
against a tile period of about 89 cycles, so the slowest slice does not set
the pace. One slice's scheduler and gather alone, in the bank scheduler's unit
bench, gave 47.0 with the other set loading. Two causes were found.

* A group keeps its gather slot for about four cycles after its last bank
  pick (pick register, SRAM read, lookup register, head register and the
  unpacker's registered free-slot count), which the queue model left out.
  About three of the 16 slots are idle for this. A copy of the model with
  these delays gave 47.2, which matches the unit bench.
* The unpacker claims a tile buffer with a tile's first code word and keeps
  it until the drain releases it, about 70 cycles after the last slice has
  finished the tile before in that buffer. The first word of a tile comes
  about 20 cycles before its rows reach the tile SRAM, so the unpacker waits,
  and the gather window and the bank queues run empty. A wider window only
  reaches this stall sooner, which is why 24 groups gave 46.22.

.. list-table:: Changes tried at two lanes
   :header-rows: 1

   * - Change
     - Workload
     - Eight seeds
     - Latency
     - Flip-flops per slice
   * - none
     - 45.84
     - 45.56 to 46.22
     - 20
     - 0
   * - window 20
     - 46.47
     - 45.66 to 46.47
     - 20
     - +4,387
   * - window 24
     - 46.22
     -
     -
     - about +8,800
   * - the gather holds a tile's first row until its buffer is released
     - 46.88
     - 46.66 to 47.44
     - 20
     - 0
   * - the same, window 18
     - 48.66
     - 48.00 to 48.78
     - 20
     - +2,287
   * - the same, window 20 (adopted)
     - 49.34
     - 48.50 to 49.34
     - 20
     - +4,387
   * - the same, window 24
     - 50.56
     - 49.59 to 50.56
     - 20
     - about +8,800

The adopted change (commit d6990aa) moves the claim into the gather at two
lanes and takes 20 slots, for 91,711 cells per slice (+6,392) and +1,622 um2.
All twelve bench runs pass at both lane counts, at two lanes also on three
other seeds, and at one lane the workload and latency figures stay 30.00 and
21. A copy of the RTL without the hold was stopped by the tile buffer's
assertion that no row is written into a full buffer, in the workload and
backpressure runs. The four-state unknown check passes at both lane counts.
The one-lane netlists of both levels stay byte-identical, because the new
release ports of the gather and the bank scheduler exist only where a design
file defines ``WDEC_LANES``.

The 24-group window with the gather's hold would give 50.56 for about 4,400
more flip-flops per slice than the adopted 20. The 20-group figure keeps 1.3
weights per cycle over the target, 0.5 on its worst seed.

The queue model (``model/queue_model.py``) now has the RTL's loop timing by
default, and ``--ideal`` gives the earlier figures exactly. At two lanes with
head-group priority and the other set loading it gives 47.5 at 16 groups,
49.3 at 20 and 50.5 at 24 (seed 1; seed 2: 47.2, 49.2 and 50.0), against the
bench's 45.84 at 16 groups before the claim moved and 49.34 at 20 after. The
model is one slice without tile buffers, so it has no part of the claim.
