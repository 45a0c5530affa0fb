=============================
Puckrel-WDEC specification
=============================

Design
======

Puckrel-WDEC decodes additive-codebook weights for one matrix-engine cluster.
Code words arrive from the NoC on a 256-bit port. Each group of eight weights
is rebuilt as the sum of four 128-bit codebook vectors, scaled by the BF16
scale of its row, and sent to the abutting matrix engine as a 1,024-bit row of
64 BF16 weights. The block is built in ASAP7 at 709 ps (1.41 GHz), the only
clock, as four identical slice partitions (``wdec_slice``) placed around a
spine that belongs to the top level (``wdec``).

Every slice decodes two of the eight groups of a row in one decode lane
(``LANES`` = 1, set in ``wdec_pkg``). The lane takes the first group of a code
word in one cycle and the second in the next. A slice contains:

* a code FIFO of 16 words and a book FIFO of 8 writes, with credits returned
  to the spine,
* an unpacker that writes each group's four indices into four per-codebook
  index queues (depth 4),
* eight 256 x 128 codebook banks (``wdec_bank_ram``), which hold both sets of
  four codebooks, so the next layer's set can load while this one decodes,
* a bank scheduler with a wavefront allocator, a return crossbar and a gather
  buffer of 16 groups,
* an adder tree of eight element sums and eight scale multipliers,
* two 64 x 256 tile SRAMs (``wdec_tile_ram``) that double-buffer the output
  tile.

The spine holds the code input register and scale store, the code
distribution, the codebook broadcast, the set interlock, the register block,
the drain controller, the output stage at the north edge, the reset
synchronizer and its distribution, and the clock trunk.

Slices are numbered by the groups that they decode. Slice *s* receives groups
2\ *s* and 2\ *s* + 1, in that order.

=====  ==============  =============  ===========
Slice  Instance        Orientation    Groups
=====  ==============  =============  ===========
0      ``u_slice_sw``  R0             0 and 1
1      ``u_slice_nw``  R0             2 and 3
2      ``u_slice_se``  MY             4 and 5
3      ``u_slice_ne``  MY             6 and 7
=====  ==============  =============  ===========

Lane count
----------

The architecture accepts one or two lanes per slice. The first synthesis of
the full slice gave 92,428 cells with two lanes and a 24-group gather window,
and 49,650 cells with one lane and a 16-group window. Four two-lane slices
come to about 370,000 cells before the top, against the planned 290,000 and
against about 110,000 cells that one level of sign-off can hold. Four
one-lane slices come to about 199,000 cells, which is nearest the plan, so
``LANES`` is 1 in the release. The gather window is 16 groups
at one lane (``GATHER_DEPTH``, Bank scheduling). The two-lane derivative,
with ``LANES`` set to 2 by its design files, has a section of its own at the
end of this specification, with its window of 20 groups.

One lane halves the rates. The block peaks at 32 weights per cycle, and the
sustained rate that this specification requires becomes 24 weights per cycle,
half of the 48 required of two lanes. The latency grows by one edge, because
the lane takes the second group of the last code word one cycle after the
first.

Floorplan
=========

The top die is derived from the slice outline. From west to east it holds a
west slice, the spine (78.03 um) and an east slice. From south to north it
holds the south band (10.8 um), a south slice, a plain channel (11.88 um), a
north slice and the north band (15.12 um). The slices stand on a 2.16 um step,
so that their M4 pins meet the top's tracks. The east slices are the west
slices mirrored about the vertical axis (MY), so the same slice layout and pin
plan serve all four places.

=======================  =====================  ==============================
Outline                  Size                   Derived from
=======================  =====================  ==============================
Slice core               195.264 x 196.560 um   63% utilization at the floorplan
Slice outline            196.344 x 197.640 um   core and a 0.54 um margin
Top die                  470.718 x 433.080 um   two slices, spine, channel, bands
=======================  =====================  ==============================

The die is 1.087 wide to 1 high. These are the outlines of slice route 10 and
top run 3, and they join the limits with the RTL freeze below.

The south band carries the clock trunk and the fan-in from the south pins,
and the north band carries the fan-out to the north pins. M7 runs vertically,
so a horizontal run outside the spine has only M2, M4 and M6. For this reason
the 1,027 north pins (``weight_data``, ``weight_valid``, ``weight_last`` and
``weight_ready``) stand in a window of at most 160 um centred on the spine, on
M5 and M7. The south pins stand in a window of at most 160 um centred on the
spine as well, except ``clk``, which is within 5 um of the west end of the
south edge. No pin is placed on the east or west edge, where other clusters
abut.

Layers are shared out as follows. The slices route on M1 to M6, the top also
uses M7 (over the slices too), and the power grid uses M8 and M9. The spine
carries the vertical buses on M3, M5 and M7.

Slice
-----

The slice core is sized for 63% utilization of its cells after the scan swap
and its macros (24,180 um2 at the floorplan of slice route 13, 63.0% of
38,381 um2). After the clock tree, repair and routing the cells and macros
fill 64.9% of the core, decap and filler cells not counted.

Every slice pin is on the slice's spine edge (east in R0, west in MY), on M4.
From south to north that edge holds scan and reset, codebook writes, codes,
the clock at mid-edge, status and drain control, and the 256-bit row output.
Because the mirror is about the vertical axis, this order is the same in both
orientations.

The eight banks (16.72 x 84 um each) stand in four columns of two in the west
117 um of the core (in R0), flush with the west, south and north edges, which leaves a 28.5 um
middle band between the two rows. The two inner columns face each other across
a 38 um crossbar channel, and each outer column faces a 6 um pin channel of its
own, against the back of the inner column beside it. The south row is flipped,
so both rows have their read data at the middle.

======================  ====================  ==========  ==============  ===========
Column                  x in R0 (um)          Pins face   Orientation     Banks
======================  ====================  ==========  ==============  ===========
West outer              0.54 to 17.26         east        R180 and MY     0 and 4
West inner              23.26 to 39.98        east        R180 and MY     1 and 5
East inner              77.98 to 94.70        west        MX and R0       2 and 6
East outer              100.70 to 117.42      west        MX and R0       3 and 7
======================  ====================  ==========  ==============  ===========

The arrangement follows the banks' data flow. Each bank has 267 signal pins
on M4 along one long edge: 128 read-data bits, which go to all eight lookup
registers of the crossbar and on to the gather buffers, 128 write-data bits,
which all eight banks share, eight address bits, write and chip enables from
the bank scheduler, and the clock. The read data takes the 37 um of the edge
nearest the middle band. M1 to M4 stop at a bank, and M2 and M4 run
horizontally, so a pin channel can only be followed on M3, and a bank's nets
otherwise go up to M5 in its channel and across on M6 over the banks. In
release 1.0 the banks stood as two face-to-face pairs in each row. All 2,136
bank pins then opened into two 14 um channels that led out on M2 to M4 only at
their mouths on the middle band, and the read data of the east pair crossed
those mouths towards the crossbar, so the global route overflowed there (108
tracks after repair in slice route 12). Here four of the banks open straight
onto the crossbar channel, which holds the lookup registers and most of the
gather next to their read data. An outer column's nets go up to M5 in its own
channel and cross the inner column on M6, so the outer channels carry no
through routes. The lookup results leave the crossbar channel eastwards,
through the middle band and on M6 over the east columns, to the adder trees
and multipliers in the east part of the core. M5 and M6 over every SRAM are
free for signals between the straps of its grid (M5 every 5.4 um) and the
slice's M6 straps (every 5.4 um).
Slice route 13 has this arrangement. Its global route overflows the adjusted
capacity by 14 tracks after repair, one track on each of 14 edges, nine where
the crossbar channel meets the middle band, one in an outer channel and four
at the tile SRAMs' pin edge, and none over the raw capacity. The trial arrangements and their figures are recorded
with the slice's runs.

The two tile SRAMs (33.25 x 46.8 um each) are stacked in the northeast, 4.32 um
apart, with their
pins facing west and 20 um clear of the spine edge. They are flipped (MX), so
their address and enable pins sit at their south ends, near the drain pins,
and their read data at their north ends. The gap lets the read data of the
south one leave eastwards. The spine edge is kept free of macros for the pin
plan.

The slice grid has rails on M1 and M2, straps on M5 and M6 and supply pins on
M6, and each SRAM carries its own grid on M4 to M6.

Clocking
========

``clk`` enters on the south edge at the southwest corner, where the cluster's
clock spine ends. The trunk runs east along the south band to the spine, north
up the spine to the centre of the die, and splits there to the four slice
clock pins at the middle of each slice's spine edge. The top's own registers
are balanced to the slice registers.

Inside a slice the tree starts at the mid-edge pin, and the SRAM clock pins
are sinks of the tree among the registers. An SRAM clock pin that arrives
more than 10 ps before the first register after the tree is built gets one
delay buffer ahead of it.

======================================  ===========
Clock target                            Limit
======================================  ===========
Insertion delay, pin to any register    650 ps
Skew inside a slice                     60 ps
Skew across the block                   120 ps
======================================  ===========

The plan estimates 270 ps for the top trunk and 220 to 290 ps inside a slice,
which gives 490 to 560 ps. The routed slice measures 193.6 to 236.6 ps at SS,
with a spread of 43.0 ps (slice route 8). The top's trunk has been measured
only on a trial with an earlier slice abstract, which put the slice clock pins
at 305 to 311 ps at SS, so the insertion of the block is not yet measured.

Data formats
============

Tiles on the code port
----------------------

A tile is a header, then exactly four scale words, then 1 to 64 code words.
``code_last`` marks the last code word. The first word after reset, and the
word after the last code word of a tile, is a header.

==========  ==========================================  ==================================
Word        Field                                       Bits of ``code_data``
==========  ==========================================  ==================================
Header      codebook set of the tile (0 or 1)           ``[16]``
Header      reserved, zero                              every other bit
Scale *w*   BF16 scale of row 16\ *w* + *i*             ``[16i+15:16i]``, *i* = 0 to 15
Code *r*    index of codebook *k* for group *g*         ``[32g+8k+7:32g+8k]``
==========  ==========================================  ==================================

Here *w* is 0 to 3, *g* is 0 to 7 and *k* is 0 to 3. Code word *r* becomes
output row *r*, and every weight of row *r* is multiplied by the scale of row
*r*. Scales of rows beyond the tile's length are ignored.

The framing errors below set a sticky bit in the error register. They do not
change how the word is taken.

* A reserved header bit at 1. The header is taken with its set bit.
* ``code_last`` on a header or a scale word. The flag is ignored.
* A 64th code word without ``code_last``. The tile ends with that word
  anyway, and the next word is a header (overlong error).

The spine keeps the 64 scales of the tile that it is receiving. For each code
word it sends every slice that slice's 64-bit field ``code_data[64s+63:64s]``,
the tile's set, the row's scale and the last flag.

Codebook writes
---------------

A codebook write carries one vector of eight BF16 values on ``book_data``,
element *j* at bits ``[16j+15:16j]``, and its address on ``book_addr``.

=====================  =====================================================
Bits of ``book_addr``  Meaning
=====================  =====================================================
``[10:8]``             codebook *b*. 0 to 3 form set 0 and 4 to 7 form set 1
``[7:0]``              entry *e*
=====================  =====================================================

Entry *e* of codebook *b* is held in bank ``e[2:0]`` at row
``{b[2:0], e[7:3]}``. Every write goes to all four slices. A write replaces the
whole vector.

Output rows
-----------

Group *g* of a row is ``weight_data[128g+127:128g]``, and weight *j* of the
group is bits ``[16j+15:16j]`` of that field. ``weight_last`` marks the row of
the tile's last code word. Rows leave in order, and tiles leave in the order
in which their headers were accepted.

Arithmetic
==========

The decoder defines its arithmetic exactly, and the reference model
(``wdec_model_pkg``) implements the same definition. Weight *j* of group *g*
in row *r* is ``mul(sum4(v0[j], v1[j], v2[j], v3[j]), scale_r)``. Here
``vk`` is the vector of codebook 4 x *set* + *k* at the entry given by the
index of codebook *k* for group *g* in code word *r*.

BF16 values have a sign *s*, an 8-bit exponent *e* with bias 127 and a 7-bit
fraction *f*. An exponent of 0 is a zero. A nonzero fraction with *e* = 0 is a
subnormal, which is flushed to a zero of the same sign. *e* = 255 with *f* = 0
is an infinity, and *e* = 255 with a nonzero *f* is a NaN. Every NaN result is
the canonical NaN 0x7FC0.

Sum of four
-----------

``sum4(a0, a1, a2, a3)`` is defined in these steps.

1. If any operand is a NaN, or +Inf and -Inf are both present, the result is
   0x7FC0.
2. Otherwise, if an operand is an infinity, the result is that infinity.
3. Otherwise, if every operand is a zero, the result is -0 (0x8000) when all
   four are negative zeros and +0 otherwise.
4. Over the nonzero operands, let ``M_i = {1, f_i}`` (8 bits),
   ``emax = max(e_i)`` and ``d_i = emax - e_i``. Form
   ``A_i = (M_i << 3) >> d_i`` (11 bits). The bit ``sticky_i`` is 1 when any
   set bit of ``M_i << 3`` is shifted out, so *d_i* of 11 or more gives
   ``A_i = 0`` and ``sticky_i = 1``. Let ``V_i = {A_i, sticky_i}`` (12 bits).
   A zero operand gives ``V_i = 0``. Sum ``S`` is the signed sum of ``+V_i``
   for positive operands and ``-V_i`` for negative ones, which fits 15 bits.
5. If ``S`` is 0, the result is +0. Otherwise the sign is the sign of ``S``,
   ``N = |S|``, and *p* is the position of the leading one of ``N``. The value
   that is rounded is ``N * 2^(emax - 138)``.
6. ``N`` is rounded to 8 significant bits to nearest, ties to even. Bits
   ``[p:p-7]`` are kept, bit *p* - 8 is the round bit, and the OR of the bits
   below it is the sticky bit. When *p* is 7 or less, ``N`` is shifted left
   and nothing is rounded. A rounded significand of 2^8 is shifted right by one
   and *p* is increased by one.
7. The biased exponent is ``E = emax + p - 11``. If ``E`` is 255 or more the
   result is an infinity of the sign, if ``E`` is 0 or less it is a zero of the
   sign, and otherwise it is ``{sign, E[7:0], significand[6:0]}``.

The integer sum is independent of operand order, so the result does not depend
on the order in which the four lookups return.

Note that the sum is not exactly rounded. Everything of an operand below the
window is reduced to one sticky bit, which is added with the weight
``2^(emax - 138)``, so each operand is represented within less than that
weight, and an operand with the largest exponent exactly. The sum therefore
meets this property.

* Before rounding, ``N * 2^(emax - 138)`` differs from the exact sum of the
  four operands by less than ``3 * 2^(emax - 138)``.
* The result is that value rounded to 8 significant bits, so outside overflow
  to infinity and flush to zero it differs from the exact sum by less than
  ``3 * 2^(emax - 138)`` plus half a unit in the last place of the result.
  Here ``emax`` is the largest exponent among the nonzero operands.

The bound is relative to the largest operand, not to the result. When large
operands cancel, the result can be far from the exact sum. For example,
+2^127, +2^-126, -2^127 and +0 (0x7F00, 0x0080, 0xFF00 and 0x0000) give
``emax`` = 254, ``S`` = 1, ``p`` = 0 and ``E`` = 243, so the result is 2^116
(0x7980), whereas the exact sum is 2^-126. The error of about 2^116 is within
the bound of 3 x 2^116.

Scale multiply
--------------

``mul(x, scale)`` is defined in these steps.

1. A NaN in either operand, or an infinity times a zero, gives 0x7FC0.
2. An infinity times a nonzero value gives an infinity with sign
   ``s_x ^ s_scale``.
3. A zero, including a flushed subnormal, times a finite value gives a zero
   with sign ``s_x ^ s_scale``.
4. Otherwise ``P = {1, f_x} * {1, f_scale}`` (16 bits) and
   ``E0 = e_x + e_scale - 127``. If ``P[15]`` is set, ``E0`` is increased by
   one and the significand is ``P[15:8]`` with round bit ``P[7]`` and sticky
   bits ``P[6:0]``. Otherwise the significand is ``P[14:7]`` with round bit
   ``P[6]`` and sticky bits ``P[5:0]``. The significand is rounded to nearest,
   ties to even. A carry out of the rounding gives a significand of 2^7 and
   increases ``E0`` by one. If ``E0`` is 255 or more the result is an infinity,
   if ``E0`` is 0 or less it is a zero, and otherwise it is
   ``{s_x ^ s_scale, E0[7:0], significand[6:0]}``.

Pipeline and latency
====================

The latency limit is 21 cycles from the edge that accepts a tile's last code
word (edge 0) to the edge after which ``weight_valid`` is high with the tile's
first row, without contention. Every FIFO on this path passes a word through
in the cycle in which it arrives when it is empty. The lane takes the first
group of the last code word at edge 3 and the second at edge 4, and the table
follows the second group from there. The first row is valid after edge 21.

====  ===================================================================
Edge  Stage
====  ===================================================================
0     code input register accepts the last code word
1     spine distribution register at the top side of the slice boundary
2     slice input register, code FIFO passing through
3     unpacker writes the first group's indices into the index queues
4     unpacker writes the second group's indices
5     per-bank request queues
6     pick registers (allocation in the cycle before)
7     SRAM read, with the pick register driving the bank pins
8     return crossbar into the lookup registers
9     gather buffer slot
10    adder tree, first stage
11    adder tree, second stage
12    adder tree, third stage
13    scale multiplier, first stage
14    scale multiplier, second stage
15    tile SRAM write of the last row, and ``tile_full`` set on the same edge
16    top-side register of ``tile_full``
17    drain issue register
18    tile SRAM read, driven from the drain issue register
19    slice row output register
20    top-side boundary register
21    output register, ``weight_valid`` high
====  ===================================================================

The latency is measured without contention, which means that:

* code words are offered no faster than the slices take them, one every two
  cycles with one lane, so every queue holds no more than the word in flight,
* the block is otherwise idle and its queues are empty,
* ``weight_ready`` is held high and the tile buffer that the tile fills is
  free,
* in each slice the eight lookups of every code word fall in eight different
  banks.

The bench's latency run sends a 64-row tile under these conditions, measures
21 cycles and prints ``FIGURE tile_latency_cycles``. A tile whose code words
come at the full port rate waits in the queues, and is not held to the limit.

Tiles alternate between the two tile SRAMs of a slice. Tile *k* fills buffer
*k* mod 2. A slice sets ``tile_full[b]`` on the edge that writes the tile's
last row into buffer *b*, and clears it when the spine's drain of that buffer
ends (``drain_release``). A slice takes the first code word of a tile only
when the buffer that it will fill is not full, so the datapath never stalls
behind the output. With two lanes the gather holds the tile's first row
instead (Two-lane derivative). The spine starts draining buffer *b* when all four slices
show ``tile_full[b]`` and *b* is the next buffer in order.

Output stage
------------

The drain issues one tile SRAM read per cycle while the registered copy of
``weight_ready`` is high and the output FIFO (5 rows) has room. A read lands
in the output FIFO four cycles after it is issued. A low ``weight_ready``
therefore costs read slots that no later cycle can make up, and if a tile's
first row were offered at once, the rows behind it would arrive with gaps.

To avoid that, the output stage offers a tile's first row only when one of
these holds:

* ``weight_ready`` is high at that edge, and the FIFO holds (or receives at
  that edge) more rows than the read slots lost in the last four cycles,
* the whole tile, down to its last row, is in the FIFO, in which case the row
  is offered whatever the level of ``weight_ready``.

At most four slots are counted, and the FIFO holds five rows, so the
condition is always met in time. Once a tile's first row is offered, its rows
follow on consecutive cycles while ``weight_ready`` is high. Rows after the
first are offered as soon as they are at the head of the FIFO.

Throughput and set load time
============================

A lane retires at most one group per cycle, so the block peaks at 32 weights
per cycle (four slices, one lane, eight weights). A 64-row tile occupies the
code port for 69 cycles (header, four scale words and 64 code words), which
allows 64 x 64 / 69 = 59.4 weights per cycle at the port, so the port does not
limit the block at one lane. At two lanes these five framing words cap the
rate across back-to-back 64-row tiles at 59.4 weights per cycle, and the peak
of 64 holds within a tile.

The target is at least 24 weights per cycle on uniformly random codes while
the other set loads in the background. The bench's workload run sends 64-row
tiles of uniformly random codes on one set while it loads the other at the
full port rate, and prints ``FIGURE weights_per_cycle`` and
``FIGURE set_load_cycles``. The rate counts the rows taken, with
``weight_ready`` high, in the 2,048 cycles that begin 128 cycles after the
first row, and the other set's single load of 1,024 writes lasts through that
window. A load's cycles run from the offer of its first write to the edge that
takes its last, at the full port rate.

=====================================  =====================  ===============
Figure                                 Workload run           Queue model
=====================================  =====================  ===============
Weights per cycle, other set loading   30.00                  30.5
Weights per cycle, no load             not measured           30.7
Set load while decoding                3,360 cycles           about 2,550
Set load alone, on an idle block       2,032 cycles           not modelled
=====================================  =====================  ===============

The queue model figures come from ``model/queue_model.py --ideal`` at one
lane, 20,000 cycles, seed 1, the first fifth excluded. Seed 2 gives 30.5 and
30.6. This ideal timing leaves out the pipeline between a bank pick and the
gather, so it is an estimate, and its load time is 1,024 writes at its 0.402
writes per cycle. With the RTL's loop timing, the model's default, it gives
29.6 weights per cycle without a load and 29.3 with the other set loading,
and 0.306 writes per cycle, which is about 3,350 cycles for a set. Neither
models the code port's framing or the tile buffers.

A load at the full port rate would leave at most 7 of 8 bank slots for reads,
so writes are limited by the credits of the 8-entry book FIFO and by the bank
rule below.

Bank scheduling
===============

In each slice the four lookup registers (one for each codebook) are the
destinations, and the eight banks are the sources.

* The unpacker moves index queue heads into eight per-bank request queues of
  16 entries. At most two entries are written into one bank's queue per cycle,
  from the lowest-numbered lookup registers whose heads want that bank.
* From the registered queues a request matrix of banks against destinations
  is formed over the first 8 entries of each queue (lookahead 8). Entries
  chosen in the previous cycle are masked.
* A wavefront allocator finds a maximal matching of banks to destinations in
  one cycle, starting from a priority diagonal.
* Each matched bank takes the oldest entry among its first 8 that has the
  matched destination. The entry's SRAM address, destination and tag are
  registered in the bank's pick register, which drives the bank pins in the
  next cycle. The entry leaves the queue on that edge.
* The return crossbar routes each bank's read data to the lookup register of
  its destination in the cycle of the read. By construction of the matching,
  a lookup register receives at most one bank per cycle.
* The gather buffer holds 16 groups (tags 0 to 15, wrapping), each with four
  128-bit slots. A group leaves for the adder tree in order when all four of
  its vectors are present.

The priority diagonal gives precedence to the head group, the oldest group
not yet retired. Each cycle the scheduler searches for the lowest lookup
register *d* whose lookup of the head group waits in the window of a bank
*b*, and registers the result. Two edges after a search that found one, the
priority diagonal is (*b* + *d*) mod 8. When none waits, the diagonal
advances by one. The queue model (``model/queue_model.py --ideal``, two
lanes, seed 1) gives these figures for the choices that were weighed, in the
ideal timing in which the choice was made.

=========================================  ==========  =============
Allocation                                 No load     Other set loads
=========================================  ==========  =============
Wavefront, rotating, gather 16             49.8        47.9
Wavefront, rotating, gather 24             51.3        50.5
Wavefront, head-group priority, gather 16  51.2        50.2
=========================================  ==========  =============

Head-group priority keeps the 16-group window above the two-lane target in
this timing, so the window of 24 groups, which cost about 39,000 cells per
slice, was not kept. With the RTL's loop timing (the model's default) a group
keeps its slot about four cycles longer, and head-group priority gives 48.6
and 47.5 weights per cycle at 16 groups and 50.1 and 49.3 at 20 groups. The
two-lane derivative therefore has 20 groups (Two-lane derivative).

A codebook write waiting at the head of the book FIFO takes its bank when that
bank's request queue is empty or when the write has waited 2 cycles. The bank
does no read in that cycle. Writes leave the book FIFO in order, and the
credit returns to the spine when the write is performed.

The results do not depend on the order in which lookups are served. The order
itself follows the rules above, and at two lanes the bench holds the latency
of short conflict streams to the queue model's (``model/queue_model.py
--streams``).

Set interlock
-------------

The spine orders codebook writes against lookups of the same set.

* A write to set *s* is sent to the slices only when no tile of set *s*
  accepted before it is still in flight. A tile is in flight from the
  acceptance of its header until all four slices have set ``tile_full`` for
  it, which bounds its lookups.
* A header of set *s* is accepted while a write to set *s* accepted before it
  is not yet performed in every slice, and the tile is held at the head of the
  spine's code queue until that write is performed in every slice. The words
  behind the header fill the queue, so ``code_ready`` is low from the tile's
  fourth scale word at the latest until then.
* A header and a write of the same set accepted in the same cycle are ordered
  header first.
* Inside a tile the code port waits only for writes taken before the tile's
  header.

Reset
=====

The block has one clock and one reset. ``rst_n`` is sampled by a two-flop
synchronizer (``wdec_sync``). Its inverted output, ``reset_request``, drives
the handshake output registers directly and the logic reset through
registered distribution stages. The block has no asynchronous reset path,
and every other flip-flop uses a synchronous reset. Because ``rst_n`` is
asynchronous and enters only the synchronizer, its path from the pin is
bounded to one period and has no hold requirement. No other timing exception
concerns reset.

The logic reset of a slice passes two registers after the synchronizer, one
in the spine beside the slice's pins and the slice's own input register. The
spine delays its own logic reset by two registers as well, so every level
enters reset at the same edge and leaves it at the same edge.

Let edge *a* be the first edge at which ``rst_n`` is sampled low, and edge *b*
the first edge at which it is sampled high again.

==========  ==================================================================
Edge        Event
==========  ==================================================================
*a* + 1     ``reset_request`` rises
*a* + 2     ``code_ready``, ``book_ready``, ``reg_ack`` and ``weight_valid``
            are low after this edge
*a* + 4     first edge at which the logic reset acts, in the spine and in
            every slice
*b* + 1     ``reset_request`` falls
*b* + 3     last edge at which the logic reset acts
*b* + 4     ``code_ready`` and ``book_ready`` of an idle block rise at this
            edge
*b* + 5     first edge at which a transfer can complete
==========  ==================================================================

Each handshake output is the output of a flip-flop with no logic after it,
and takes ``reset_request`` in its next-state logic. A transfer can still
complete at edge *a* + 2 or earlier, and such a transfer may be lost. No
transfer completes from edge *a* + 3 until edge *b* + 5. The handshake outputs
stay low while the logic reset acts and for the cycle after it.

The minimum low time of ``rst_n`` is 8 cycles of ``clk``. A low time of *L*
cycles gives *L* cycles of ``reset_request``, or *L* - 1 when the first sample
resolves late, and the distribution stages delay that pulse without shortening
it. One cycle of logic reset clears every flip-flop, and the handshake outputs
are already low two edges after the first low sample, so 8 cycles leave a wide
margin. The bench applies resets of exactly this length.

The logic reset clears every control flip-flop. This includes the code input
register, FIFO and queue pointers, the credits, the set
interlock, the pick registers, the gather buffer's slot flags, the pipeline
valid bits, the ``tile_full`` flags, the drain controller, the output
register's valid bit, and the register block with its error bits and
counters. Every clock gate (``wdec_clock_gate``) forces its enable on while
its local reset is asserted, so flip-flops behind a closed gate are cleared
too.

Reset does not clear the SRAMs. The tile SRAM contents are never read before
they are written again. Codebook writes that were in flight at the reset may
have been performed in some slices and not in others, so every codebook entry
is undefined after a reset until it is written again. You must reload both
sets after every reset.

After reset the first word on the code port is a header, and a tile that was
partly transferred before the reset is discarded.

Scan and clock gating
=====================

Every flip-flop is on a scan chain. The block has 36 chains, 8 in each slice
and 4 in the top, stitched by location after placement. Chains 8\ *s* to
8\ *s* + 7 of ``scan_in`` and ``scan_out`` run through slice *s*, and chains
32 to 35 through the top. In the ``shift`` mode the clock runs at 200 MHz
(5 ns), and ``scan_en`` and ``test_mode`` are both 1. In the ``func`` mode
both are 0.

Every clock gate is an integrated clock gate (ICGx1_ASAP7_75t_R) behind the
``wdec_clock_gate`` wrapper. Its test enable is ``test_mode``, so every gated
branch is clocked while shifting, and its enable is forced on while its local
reset is asserted.

Budgets
=======

Ports
-----

The port budgets are external delays each way in the ``func`` mode, counted
from the mean arrival of the clock at the port registers. They leave the
internal share below for the path between the pin and the port register after
21 ps of setup uncertainty.

=======================================  ===============  ==============
Ports                                    External delay   Internal share
=======================================  ===============  ==============
``code_*``, ``book_*``                   355 ps           333 ps
``reg_*``                                320 ps           368 ps
``weight_*``                             250 ps           438 ps
=======================================  ===============  ==============

Every top port except ``weight_ready`` is registered within a few microns of
its pin. ``weight_ready`` reaches the output register's load enable
unregistered, because a valid/ready output cannot decide on a registered
ready, and its 438 ps must cover the fan-out to 1,026 flip-flops.

Slice boundary
--------------

Every slice input except the three drain pins is registered inside the slice
(at two lanes the drain pins are registered too, Drain read and boundary
split), and every slice output is a flip-flop output, so these boundary paths
run from a register on one side to a register on the other.
A flat path across the boundary must also carry 21 ps of setup uncertainty,
33 ps of OCV (5% of up to 650 ps of unshared clock) and up to 120 ps of skew,
the block's limit. That leaves 535 ps of the 709 ps period. The budgets
below share out 520 ps, so that every group keeps a margin of 15 ps at the
skew limit.

Each side is counted as the flat boundary check measures it. The side that
drives the crossing net holds the launching register's clock to output and
the whole crossing net, also the part inside the slice up to its input
buffer. The receiving side holds the rest of the path and the setup of the
capturing register or SRAM. Clock skew is not part of either side.

The slice side of each group follows from what the slice holds between its
pins and its registers. At SS a scan flip-flop (SDFHx1) takes about 95 ps
from clock to output and 60 ps of setup, and a buffer stage about 40 ps.

* A registered input crosses the input buffer and up to about 100 um of
  buffered wire to its input register, 200 ps with the setup.
* The write and code valids (``book_valid``, ``code_valid``) enable the clock
  gates of the input registers. A gate's clock leaves the tree about 90 ps
  before the registers' mean, and its setup is about 80 ps, so these pins take
  290 ps.
* A register output has its clock to output and the wire to the pin, 200 ps.
* The row data register stands at the tile SRAMs' west pin edge, because
  the SRAM's read (218 ps in its typical-only view, 240 ps with the 10%
  derate) and the buffer select fill most of its cycle. Its output crosses
  the 33 um tile SRAM and the clearance to the spine edge, so the group takes
  260 ps.
* The drain read pins cross the slice to the tile SRAMs' pins (about 100 um),
  the read and write select in front of them and the SRAM's setup of 50 ps,
  55 ps derated, 310 ps in all.

The top side is the rest of the 520 ps. Every spine register of a boundary
path stands beside its slice's pin group in every placed context, so its
side is the register's clock to output or setup and the wire along the pin
group and the spine edge. The long runs through the spine, such as the code
distribution to the north slices about 300 um from the code input register,
lie on paths inside the top, which have the whole period.

.. list-table::
   :header-rows: 1

   * - Group (slice pins)
     - Top side
     - Slice side
   * - Registered inputs (``code_last``, ``code_set``, ``code_scale``,
       ``code_index``, ``book_addr``, ``book_data``, ``drain_release``,
       ``rst_n``)
     - 320 ps
     - 200 ps
   * - Clock-gate enables (``code_valid``, ``book_valid``)
     - 230 ps
     - 290 ps
   * - Register outputs (``code_credit``, ``book_credit``, ``tile_full``,
       ``stat_conflict``, ``row_valid``)
     - 320 ps
     - 200 ps
   * - Row data (``row_data``)
     - 260 ps
     - 260 ps
   * - Drain read (``drain_read``, ``drain_buffer``, ``drain_row``)
     - 210 ps
     - 310 ps

The drain issue register in the spine drives the tile SRAMs' read enable,
buffer select and row address without a register in the slice. This keeps the
two-cycle stop on ``weight_ready`` and saves a pipeline edge. The register
stands between the four slices' drain pins, about 150 um from the farthest.

The slice's constraints hold the slice side of each group as an external
delay of the rest of the period after the uncertainty. The top's layout holds
the top side of each group as a path delay from or to the slice pins, which
the layout takes off again for its final reports. The flat timing of all
four placed slices with extracted parasitics must show every group within
its budget at SS and FF in the ``func`` mode, and positive slack in
``shift``.

Power and cells
---------------

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. The top grid takes 2.2% and the slice grid 0.8%. At the
nominal 0.7 V these are 15.4 mV and 5.6 mV. The analysis counts each codebook
bank at 5 mW and each tile SRAM at 3 mW, which puts 46 mW of macro power in
each slice and 184 mW in the block. The top is fed at 16 um bumps on a 50 um
grid for each rail, the chip's supply, with the other rail's bumps halfway
between them: 90 VDD and 72 VSS bumps on this die.

The top grid is sized from the current. The block draws 485 mW on the
workload at TT, 116 mW in each slice and about 20 mW in the top's own cells,
so each rail carries 0.69 A. Over a slice this is 3 W/mm2, and a bump there
serves about 10.6 mA. M8 and M9 have 0.4 ohm a square at sign-off and at
most 2 um of width, and a wide strap needs 1 um of space to any other shape
on its layer.

* M9 runs north to south, 2 um wide every 6.25 um for each rail, 1.125 um
  apart. This gives 1.25 ohm a square along the columns, and every bump
  covers two or three columns of its rail.
* M8 runs east to west in the gaps between the M6 pairs. Over a slice each
  4.7 um gap between the slice's pin pairs (5.4 um pitch) holds one 2 um
  strap, the two rails in turn, 2.17 ohm a square for each rail. Over the
  bands, the channel and the spine, each 10.1 um gap between the top's own
  M6 pairs holds one strap of each rail. Every strap stays 1.3 um or more
  from the via stacks' M8 pads.
* M9 reaches the slices' M6 supply pins through a via stack at every
  crossing with a pin of its rail: about 1,100 stacks for each slice and
  rail, 0.15 mA each on average. A stack has 12 cuts on V6 and V7 and 8 on
  V8 (8.2, 8.2 and 6.3 ohm a cut), about 2.2 ohm. Its cuts are square and
  in four columns, so that V6 cuts keep 45 nm of space and the M7 pad stays
  under the 640 nm that M7 allows across its direction.
* The top's own rows get the same stacks on their M6 pairs every 10.8 um,
  M5 straps every 10.8 um and the M1 and M2 rails.

The drop analysis draws a hardened block's current at the middle of each of
its supply pin shapes. A slice pin across the whole slice drew all of the
slice's current at its centre line, which gave 4.0% on VDD and 5.6% on VSS
with this grid in a trial. Each slice M6 pin is therefore cut into eight
pieces of about 24 um, which the slice's M5 straps join, and the trial then
read 1.28% and 1.41%.

Both levels place the kit's decap cells (DECAPx1 to DECAPx10, RVT) after the
repair on the global route and before the detailed route, so that the router
sees their M1 shapes. Each free row segment is cut into pieces of at most 40
sites, and decaps fill up to 60% of the middle of each piece, with at least 5
sites free at each end. This takes about half of the free row space and leaves
the rest for the repair on routed wires and the top's ECO, which keeps the
decaps in place and refills only the fillers. A slice holds 33,457 decaps
(5,501 um2, 47.4% of its free row space) and the top 80,924 (19,170 um2,
55.1%) in slice route 13 and top run 7. The amount follows from the space
that the repair needs, not from a drop analysis, since no dynamic drop
analysis was run. The decaps count as physical cells, outside the utilization
and the SLVT share.

Synthesis uses RVT, LVT and SLVT cells, and SLVT cells must be at most 32% of
all cells.

RTL freeze
==========

The RTL is frozen at the commit that added ``wdec_check_enable`` (the check
enable after reset, review row A6). The first full pass at both levels (slice
route 10, top run 3) called for no change to the logic. The misses that it
left are in the layout or in the limits, and the README lists them. A change
to the RTL after the freeze needs a reason from a report, a review or a
failing test, and a row in the design review.

The outline is frozen with the RTL, and the sign-off limits hold it as a goal
on the die area of each level:

=====================  ======================  ==========  ==========
Level                  Outline                 Area um2    Limit um2
=====================  ======================  ==========  ==========
Slice                  196.344 x 197.640 um    38,805      38,900
Top die                470.718 x 433.080 um    203,859     204,000
=====================  ======================  ==========  ==========

Cell counts at the freeze, from synthesis:

=====================  ========  ==========
Level                  Cells     Area um2
=====================  ========  ==========
Slice, each            49,650    22,471
Slices, four           198,600   89,884
Top, without slices    26,528    4,862
Block                  225,128   94,746
=====================  ========  ==========

The block is 22% below the plan's 290,000 cells with one lane per slice. The
lane count and its reason are in the review table (row A1).

Two-lane derivative
===================

The two-lane derivative builds the same RTL with two decode lanes in each
slice. Its levels, ``wdec_slice_two_lane`` and ``wdec_two_lane``, have design
files that define ``WDEC_LANES=2``, which the package reads as ``LANES``. No
instance overrides a parameter. Modules, instances, the clock, the modes, the
ports, the boundary budgets and the bench's figures keep the release's names,
and every target of this specification holds as it does for the release. Only
the rates double: the block peaks at 64 weights per cycle within a tile, 59.4
across back-to-back 64-row tiles (Throughput and set load time), and must
sustain 48 on uniformly random codes while the other set loads. The derivative is built
in folders of its own, and its changes to the RTL leave the release's
netlists byte-identical.

Gather window and tile buffer claim
-----------------------------------

At two lanes a gather slot holds one group of each lane, and the window is 20
slots (16 at one lane). The tile buffer that a tile fills is claimed by the
gather, which holds the tile's first row at its head until the drain has
released that buffer. At one lane the unpacker claims it with the tile's
first code word (Pipeline and latency).

Both follow from the workload run. With 16 slots and the unpacker's claim the
run gave 45.84 weights per cycle at two lanes, against 48 required, and with
24 slots 46.22. Two things cost the rate. A group keeps its slot for about
four cycles after its last bank read (pick register, SRAM read, lookup
register, head register and the registered free-slot count), which the first
queue model left out, so about three of 16 slots were idle. And the unpacker
claimed a tile buffer with a tile's first code word, about 20 cycles before
the tile's rows reach the tile SRAM, so it stalled 109 to 166 cycles in 2,048
waiting for a release, and a wider window only reached that stall sooner.
With the claim in the gather and 20 slots the run gives 49.34 weights per
cycle (48.50 to 49.34 over eight seeds), and the latency stays at 20 cycles.
The 20 slots cost about 4,400 flip-flops per slice.

The release ports from the drain to the gather exist only where a design
file defines ``WDEC_LANES``, because a port added to a kept unit changes the
one-lane netlist even when it is unused.

At two lanes the lanes take the two groups of the last code word at the same
edge, so the second group no longer waits a cycle and the latency count of
Pipeline and latency drops by one edge to 20 cycles. This leaves one edge
below the limit of 21. A register stage after the bank read, if the return
crossbar needs one, would take that edge, and no second stage can be added.

Synthesis
---------

The first synthesis of the two-lane RTL had the 16-group window. The counts
below are those of it and of the RTL with 20 slots and the gather's claim,
from which the outline is sized (slow corner, macros included in the area).

=============================  ===========  ==========  ===========  ==========
Level                          Cells        Area um2    One lane     Area um2
=============================  ===========  ==========  ===========  ==========
Slice, 16 slots (first)        85,319       28,420      49,531       22,457
Slice, 20 slots                91,711       30,042
Top, without slices            26,659       4,861       26,528       4,862
Block, 20 slots                393,503      125,029     224,652      94,690
=============================  ===========  ==========  ===========  ==========

The slice lies below the roughly 110,000 synthesized cells that one level of
sign-off holds on this machine, and below the 92,428 cells of the 24-group
window (Lane count), which were an upper bound. The second lane doubles the
units that follow the lane count: the gather buffer, the return crossbar,
the bank scheduler's own logic and the row arithmetic (two adder trees and
two scale multipliers).

Slice outline
-------------

The outline follows the release's rule. The cells after the scan swap and the
macros take 32,698 um2 at the floorplan. At 63% this needs 51,902 um2, a
square of 227.8 um, which rounds up to 228.096 um (eight-site steps) by
228.960 um (eight-row steps). With the 0.54 um margin the slice outline is
229.176 x 230.040 um (52,720 um2), 33 um wider and taller than the release's.

Slice floorplan
---------------

The slice keeps the release's split arrangement: four columns of two banks,
the two inner columns facing a crossbar channel, the outer columns facing
6 um channels of their own, the rows flush with the south and north core
edges. The taller core gives a 60.96 um middle band.

The crossbar channel is sized in M5 strap pitches. Its rows hold nine pitches
of 5.28 um between a strap pair 0.2 um inside the rows at each edge, which
makes the channel 50.392 um wide (two 1.08 um halos, two 0.2 um insets, the
0.312 um pair and nine pitches), and the slice's M5 pairs are placed from that
edge (offset 3.820 um). Every pin channel then has a strap pair inside its
rows at each edge, and no pair falls into a bank halo, where it would have no
via to the rows.

======================  =====================  ==========  ==============  ===========
Column                  x in R0 (um)           Pins face   Orientation     Banks
======================  =====================  ==========  ==============  ===========
West outer              0.54 to 17.26          east        R180 and MY     0 and 4
West inner              23.26 to 39.98         east        R180 and MY     1 and 5
East inner              90.372 to 107.092      west        MX and R0       2 and 6
East outer              113.092 to 129.812     west        MX and R0       3 and 7
======================  =====================  ==========  ==============  ===========

The eight lookups of two lanes receive every bank's 128 read-data bits in the
cycle of the read. At the placement of this floorplan the worst path from a
bank's read data to a lookup register has 120.8 ps of slack at SS with ideal
clocks (bank 0 to lookup 0), so the return crossbar needs no register stage.
The bank's read delay comes from its typical-only view, so this is an
estimate.

The lookup results leave the crossbar channel eastwards to the adder trees
and multipliers. In the trials these wires crowded the middle band behind
the east columns, where the placer also put gather and adder-tree cells. A
soft placement blockage over the band behind both east columns (39.4 um wide)
keeps it free of logic at global placement, and the wires then cross there
and on M6 over the east banks. The trials and their figures are recorded with
the derivative's runs.

The plan below was made when the drain read reached the tile SRAMs from the
spine without a slice register, so that its slice side had to fit between
the SRAM's 50 ps setup at SS and its 50 ps hold at FF, over a path that is
about 2.3 times slower at SS than at FF. The slice now registers the read
beside the tile SRAMs (Drain read and boundary split), and the plan is kept.
The tile SRAMs stand in the northeast, 20 um clear of
the spine edge, 4.32 um apart, with their address and enable ends facing the
gap between them: the north one flipped (MX), the south one in R0. Status and
drain control move up the spine edge to that gap (y = 180.5 um in R0), with
147 of the 257 row output pins below them and 110 above. Otherwise the spine
edge keeps the release's pin groups and order, spread over the taller edge
with the clock at its middle. The order is the same in both orientations, so
one pin plan serves all four slices.

Top floorplan
-------------

The top die follows from the slice outline by the release's rule.

=======================  =====================  ==============================
Outline                  Size                   Derived from
=======================  =====================  ==============================
Slice core               228.096 x 228.960 um   63% utilization at the floorplan
Slice outline            229.176 x 230.040 um   core and a 0.54 um margin
Top die                  536.382 x 497.880 um   two slices, spine, channel, bands
=======================  =====================  ==============================

The spine (78.03 um), the south band (10.8 um), the channel (11.88 um) and the
north band (15.12 um) keep the release's widths. The die is 267,053 um2 and
1.077 wide to 1 high. The north pins stand within 156 um and the south pins
within 100 um around the spine centre at x = 268.191 um, and the clock pin
is at the southwest corner. The top's supply grid keeps the release's
pitches, and the bumps are placed on the same 50 um grid for each rail over
the larger die: 110 VDD and 100 VSS bumps.

Clock
-----

The clock trunk runs from the southwest corner along the south band to the
spine and up the spine, as in the release. Each slice clock pin stands at
the middle of the taller spine edge, so the trunk is about 49 um longer to
the south slices (352 um) and about 81 um longer to the north ones (673 um).
The trial trees of both levels give these arrivals at SS (estimates, since
the SRAM views are typical-only; the slice tree is given after routing, the
top's at its clock stage, with the slice's views from its routed layout).

======================================  ==========  ==========
Figure (ps)                             Release     Two lanes
======================================  ==========  ==========
Top, clock pin to slice clock pin       274 to 279  329 to 338
Slice, clock pin to its registers       up to 240   up to 296
Slice tree in its timing view           291         353
Insertion, top pin and slice view       565 to 570  682 to 691
Insertion, top pin and slice tree       up to 519   up to 635
======================================  ==========  ==========

The figure from the slice's timing view takes the worst entry of its clock
tree table, which includes slews that the trunk does not give. In the
release the first figure was 570 ps and the signed-off flat insertion 500.6
ps. The trial puts the derivative at about 635 ps, within the 650 ps limit
but above the plan's 550 to 570 ps, so the flat clock check on the routed
layouts decides, and the trunk and the slice tree are the first places to
look for time.

Drain read and boundary split
-----------------------------

At two lanes each slice registers the drain read before its tile SRAMs.
The spine sends its issue, buffer and row unregistered, and the slice's
read, buffer and row registers stand in for the spine's issue register of
one lane, so every read keeps its edge: the latency stays 20 cycles and the
stop two edges. The buffer and row registers load at every edge, since they
matter only with the read. The one-lane RTL keeps the spine's register.

The drain pins are then a registered boundary, but not one whose spine
register stands beside each slice's pin group: the spine's issue logic
(about six gate levels from the drain's state registers, the registered
``weight_ready`` and the output FIFO's room) drives all 32 drain pins of the
four slices, whose pin groups lie up to 320 um apart (about 229 um by 191 um
and 307 um by 433 um for the south-west and north-east slices), so at least
one group is 160 um or more from the logic. Its top side is therefore the
issue logic's clock to output and gates, a buffered run of 160 um or more and
the fanout, about 300 ps of the 320 ps, and it has the least margin of any
group on both sides. The flat boundary check measures it in all four placed
slices. The code and codebook words
give the slice 40 ps more than the other registered inputs, because their
registers take their clock about 50 ps before the mean at SS and 15 to 30 ps
after it at FF, and the hold delay that this needs at FF costs setup at SS.
The top's side of these groups measured at most 234 ps of its 320 ps in the
first full pass's flat timing.

.. list-table:: Slice boundary split at two lanes, where it differs from one lane
   :header-rows: 1

   * - Group (slice pins)
     - Top side
     - Slice side
   * - Drain read (``drain_read``, ``drain_buffer``, ``drain_row``)
     - 320 ps
     - 200 ps
   * - Code and codebook words (``code_last``, ``code_set``, ``code_scale``,
       ``code_index``, ``book_addr``, ``book_data``)
     - 280 ps
     - 240 ps

The two-lane top buffers each slice row output beside its pin in its
placement, so that the crossing net, which the row output group's slice side
holds, stays short against the up to 29 fF runs to the output registers.

Both levels of the derivative buffer and add hold delay only on their clock
tree's threshold voltage (SLVT in the slice, LVT at the top), and with the
two smaller hold cells, because R cells slow down about 2.2 times from FF to
SS against 1.7 times for the tree.

RTL freeze of the derivative
----------------------------

The derivative's RTL is frozen at the commit that moved the tile buffer claim
into the gather at two lanes and set its window to 20 groups. A change to the
RTL after the freeze needs a reason from a report, a review or a failing
test, and a row in the design review, and must leave the one-lane netlists
unchanged. One change followed: the drain read register moved into the
slices at two lanes (Drain read and boundary split), because the first full
pass's route stage read -1.7 ps of setup and +1.4 ps of hold on the
unregistered read (runs: two-lane first full pass and two-lane closure;
review row D6). The outline is unchanged.

=====================  ======================  ==========
Level                  Outline                 Area um2
=====================  ======================  ==========
Slice                  229.176 x 230.040 um    52,720
Top die                536.382 x 497.880 um    267,053
=====================  ======================  ==========

=====================  ========  ==========
Level                  Cells     Area um2
=====================  ========  ==========
Slice, each            91,751    30,043
Slices, four           367,004   120,172
Top, without slices    26,591    4,843
Block                  393,595   125,015
=====================  ========  ==========
