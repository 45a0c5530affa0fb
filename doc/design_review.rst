==============
Design review
==============

Before any design work the architecture plan was reviewed by reviewers who had
no part in it. Each finding below has a failing case worked through the plan,
the fix that the specification now carries, and the test or run that covers
it. Rows R1 to R11 come from the first review. Rows C1 to C5 come from a
second review of the revised plan, and the last row from a rerun of the queue
model after C5. The bench runs are named as in the testbench (workload,
latency, backpressure, collisions, scales, ordering, reload, framing,
registers, reset_mid, reset_edges and reset_random).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 14 6

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Result
   * - R1
     - Two banks return to one lookup register in the same cycle. Word *r*
       queues lane 0 codebook 0 in bank 3 behind a lane 1 request, word
       *r* + 1 sends the same destination to the idle bank 5, and both read
       at one edge. One lookup is lost and lane 0 hangs.
     - high
     - A bank serves only a request whose destination has no other return in
       that cycle, now by the matching of C5. Bank queues hold 16 entries.
     - collisions, workload, RTL assertion of one return per lookup register
       per cycle
     - not yet run
   * - R2
     - The header put scale *g* at bit 16\ *g* and the set at bit 128, but
       slice *s* receives only bits 64\ *s* + 63 to 64\ *s*. Slice 1 gets the
       scales of groups 4 and 5, and three slices never see the set bit.
     - medium
     - The set moves to ``code_data[16]``, and the spine sends the set and
       the row's scale beside each slice's field. C4 later replaced the
       header scales by scale words.
     - scales
     - not yet run
   * - R3
     - At one codebook write per cycle only 7 of 8 bank slots remain for
       reads, at most about 47 weights per cycle. With a 4-entry book FIFO a
       set took about 6,000 cycles to load.
     - medium
     - Book FIFO of 8, a write takes its bank after at most 2 cycles of
       waiting, and loads are limited by credits (about 0.35 writes per
       cycle, about 2,900 cycles a set). The specification states the load
       time.
     - workload, which loads the other set and prints the load time
     - not yet run
   * - R4
     - The latency table left out the plan's own boundary registers and came
       to 21 cycles, and a tile SRAM read could still happen two edges after
       ``weight_ready`` fell.
     - high
     - The slice flags a full tile on the edge of its last write, the top
       registers the flags, and the drain issue register drives the tile SRAM
       pins directly with its own budget. The plan is 20 edges since C5.
     - latency, RTL assertion of the two-cycle stop
     - not yet run
   * - R5
     - A ``weight_ready`` registered at its pin breaks the output handshake.
       With ready 1 then 0 the next row overwrites one that was not taken,
       and with ready 0, 1, 1 a row is taken twice.
     - high
     - The output register takes ``weight_ready`` from the pin, within the
       250 ps budget. The drain uses a registered copy.
     - backpressure
     - not yet run
   * - R6
     - The kit's bank model ORs a write into the old row, so 1.0 (0x3F80)
       then 2.0 (0x4000) reads back 0x7F80 (+Inf), and the tile SRAM has no
       model at all.
     - high
     - Both wrappers carry the project's own models, in which a write
       replaces the row and an unknown pin corrupts the array.
     - reload, gate-level runs
     - not yet run
   * - R7
     - A port accepted a transfer at the edge of reset. ``code_ready`` from a
       synchronously reset register still read 1 one edge after the
       synchronizer cleared, and after release the spine ran before the
       slices and dropped a register read.
     - medium
     - The spine leaves reset at the same edge as the slices. The gating of
       the ready outputs first chosen here was replaced by C2.
     - reset_mid, reset_edges
     - not yet run
   * - R8
     - A flip-flop behind a closed clock gate sees no edge during a
       synchronous reset. A row counter gated by the drain keeps row 30
       through reset, and the next tile is read from row 30.
     - medium
     - ``wdec_clock_gate`` forces its enable on while its local reset is
       asserted.
     - reset_mid with every queue, counter and FIFO busy, reset_random
     - not yet run
   * - R9
     - A 10 um north band has about 364 horizontal tracks on M4 and M6, but
       north pins spread over the 498 um edge need about 432 wires past each
       spine edge.
     - high
     - The 1,027 north pins stand within 160 um of the spine centre on M5
       and M7, and the north band is 15 um.
     - floorplan check script, global route overflow of the top
     - not yet run
   * - R10
     - A slice boundary split of 60% and 40% used the whole period. A path of
       420 ps in the top and 280 ps in the slice meets both budgets but misses
       flat by 45 ps at zero skew and by 165 ps at the skew limit.
     - medium
     - After uncertainty, OCV and skew about 535 ps are shared out, 320 ps to
       the top and 215 ps to the slice.
     - flat timing script over the four placed slices
     - not yet run
   * - R11
     - An exactly rounded sum of four BF16 values needs a window of about 260
       bits. +2^127, +2^-126, -2^127 and 0 sum to 2^-126, which a narrower
       window aligned to the largest exponent cannot return.
     - high
     - The sum is defined on a fixed window with three guard bits and a
       sticky bit per operand and one rounding, independent of the return
       order. The case gives 2^116 by that definition, and the specification
       states the error bound.
     - model arithmetic check, arithmetic unit tests against the model,
       workload
     - not yet run
   * - C1
     - A matrix engine that raises ``weight_ready`` only after it sees
       ``weight_valid`` never gets a row, because the drain reads the tile
       SRAMs only while ``weight_ready`` is high.
     - high
     - A port rule. The matrix engine drives ``weight_ready`` from its own
       buffer space only. The two-cycle stop is unchanged.
     - backpressure
     - not yet run
   * - C2
     - R7's fix gated the ready and ack outputs with the synchronizer output
       after their registers. A reset asserted just before an edge then cuts
       ``code_ready`` short, so the source and the block can disagree about
       whether a word was taken, and the outputs need an asynchronous
       exception.
     - medium
     - No asynchronous reset path remains. Each handshake output is a
       flip-flop that takes ``reset_request`` in its next-state logic, the
       logic reset follows through equal registered stages, and the
       specification gives the reset timeline and a minimum of 8 cycles.
     - reset_edges, reset_mid, reset_random
     - not yet run
   * - C3
     - One tile-done flag per slice cannot serve two tile buffers. A slice
       that finishes the next tile while the top still drains the other
       buffer shows no new flag, and a slice that starts a third tile
       overwrites rows that were not yet read.
     - high
     - Each slice keeps ``tile_full`` for each buffer, cleared by the spine's
       ``drain_release``, and takes the first word of a tile only when its
       buffer is free.
     - backpressure, ordering, workload
     - not yet run
   * - C4
     - The header carried one scale per group position, but the scale is per
       output channel, which is the row. A 64-row tile could apply only eight
       scales, and to the wrong weights.
     - high
     - Four scale words follow the header, with the scale of row *r* in word
       *r*/16. The peak port rate for 64-row tiles becomes 59.4 weights per
       cycle.
     - scales, framing
     - not yet run
   * - C5
     - Each bank's choice depended on the choices of the banks before it in
       the same cycle, a chain of eight searches over eight entries before
       the SRAM address setup, which cannot close at 709 ps.
     - high
     - A wavefront allocator with rotating priority finds the matching in
       one cycle and a pick register drives the bank pins. This adds one
       edge, so the latency plan is 20 against the limit of 21.
     - collisions, latency, workload
     - not yet run
   * - Q1
     - The queue model rerun with the wavefront allocator and a gather window
       of 16 groups gave 49.8 weights per cycle, and 47.9 with the other set
       loading, which misses the target of 48.
     - high
     - The gather window grows to 24 groups per lane. The queue model then
       gives 51.3 and 50.5 (``python3 model/queue_model.py``, 20,000 cycles,
       seed 1).
     - workload
     - not yet run
