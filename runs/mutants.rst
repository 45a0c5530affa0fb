==================
Mutation survivors
==================

The mutation check of the sign-off command draws 30 mutants over all modules
and 20 more in control logic at each level, and runs the twelve bench runs
against each. The sign-off run of the top on top run 4
(build/signoff/wdec_run4) caught 28 of 30 and 18 of 20, and that of the slice
on slice route 10 (build/signoff/slice_run11) caught 30 of 30 and 18 of 20.
Both runs used the RTL and the bench of commit ``7f75bd9``. This record takes the six survivors in turn. For each it says what
the mutant changes, whether a test that the specification supports can show
it, and what was run to settle it.

Mutant 3 is a real fault that shows only after 2\ :sup:`22` stall cycles. A
new bench run, ``long_stall``, kills it in 6.4 s in the simulator, but the
sign-off command's own simulator takes over five minutes for it, so it is run by
hand and the sign-off check still counts mutant 3 as a survivor. The other
five are equivalent in every state that the specification allows, for the
reasons below, and no test was added for them.

.. list-table::
   :header-rows: 1
   :widths: 8 8 44 14 26

   * - Level
     - Mutant
     - Change
     - Outcome
     - Reason
   * - top
     - 3
     - ``wdec_regs.sv`` line 169, bit 22 of the next value of
       ``stall_counter`` stuck at 0
     - killed by ``long_stall``, a survivor of the sign-off check
     - needs 4,194,304 stall cycles, too long for the sign-off runs
   * - top
     - 16
     - ``wdec_clock_gate.sv`` line 16, clock inverted at the gate of book
       FIFO entry 6 in slice 2 (``u_slice_se``)
     - equivalent
     - the entry loads the same value half a cycle early, and nothing reads it
       in that half cycle
   * - top
     - 95
     - ``wdec_drain.sv`` line 169, ``start`` stuck at 0 in
       ``else if (start)``
     - equivalent
     - a waiting start is raised again in the next cycle with the same row and
       last row
   * - top
     - 109
     - ``wdec_out.sv`` line 174, ``output_pop`` loses its reset
     - equivalent
     - shows only after a logic reset of one edge, and the shortest allowed
       reset gives at least seven
   * - slice
     - 90
     - ``wdec_unpacker.sv`` line 127, ``row_count[5]`` stuck at 0
     - equivalent in the block
     - the spine itself marks the 64th code word as last
   * - slice
     - 103
     - ``wdec_clock_gate.sv`` line 14, the reset no longer opens the gate of
       entry 1 of index queue 1
     - equivalent, proved in one run
     - only an unreset data register stands behind the gate, and it is written
       before it is read

Top mutant 3
============

The mutant holds bit 22 of the multiplexer that clears ``stall_counter`` on a
write, so the counter wraps at 2\ :sup:`22` instead of 2\ :sup:`32`. Below
2\ :sup:`22` every bit of the next value is the same as in the design, and a
register read can show the fault only after 4,194,304 cycles of
``weight_valid`` high and ``weight_ready`` low since the last reset or clear.
The interface gives the counters a wrap at 2\ :sup:`32`, so the mutant is not
equivalent.

The ``long_stall`` run of the bench holds a row of a 4-row tile with
``weight_ready`` low for 2\ :sup:`22` + 64 cycles (``LONG_STALL_CYCLES``),
lets the tile drain and compares the tile, group and stall counters with the
bench's own counts, three reads each. It runs for 4,194,753 cycles. You run
it by hand with ``+test=long_stall`` on the bench files that
``designs/wdec.json`` lists. Both
builds below are the sign-off command's mutated netlist of the top
(build/signoff/wdec_run4/mutants), built again with the bench.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
     - Simulator
     - Sign-off command's simulator
   * - none
     - BENCH PASS
     - 6.9 s
     - 329 s
   * - 3
     - stall counter 64 at each read, the bench saw 4,194,368
     - 6.4 s
     - 366 s

On the RTL the simulator runs it in 5.1 s and passes. The sign-off runs are
held to 40 s together, and the mutation check stops each run after 13 s of
CPU time, so ``long_stall`` is not among the twelve runs. Mutant 3 therefore
stays a survivor of the sign-off check, within its bars (28 of 30 against
26).

Top mutant 16
=============

With its clock inverted, the gate's latch is open while ``clk`` is high, and
the gated clock rises at the falling edge of ``clk``. Entry 6 of the book
FIFO in slice 2 then loads its push data half a cycle before the rising edge
at which the design loads it. The push data is ``book_input_word``, a register
that changes only at rising edges, and the entry's enable settles right after
the rising edge. The entry therefore takes the same value as in the design,
only earlier.

The early value can reach a port only if a register samples entry 6 at the
rising edge that ends the writing cycle. The FIFO presents entry 6 at its head
only while the read pointer is 6 and the FIFO is not empty, and a write to
entry 6 in that state needs a full FIFO. The spine's book credits never push
into a full FIFO, and the slice asserts that. While the FIFO is empty, the head
comes from the push data and not from the entry. The mutant is therefore
equivalent in zero-delay simulation with ``test_mode`` at 0, at any reset
length. With real delays the entry would be timed against the falling edge,
which zero-delay simulation does not model.

Top mutant 95
=============

The branch runs in a cycle in which the drain of a tile can start but its
first read is not issued, because the registered ``weight_ready`` is low or the
output FIFO is full. The design then sets ``active`` and clears ``row``. The
mutant leaves ``active`` low, so ``start`` is raised again in the next cycle,
and the last row is taken from ``queue_last_row[drain_pointer]`` instead of
``last_row``. The first read then goes out with row 0 in both cases, and
``read_skipped`` is the same in every cycle. The two agree as long as these
hold while the drain waits:

* ``buffer_complete[current_buffer]`` stays high. A slice clears
  ``tile_full[b]`` only on ``drain_release`` for buffer *b*, which comes with
  the last read of the tile (specification, Pipeline and latency), and
  ``wait_clear`` for *b* is set only by that same read.
* ``queue_last_row[drain_pointer]`` is not rewritten. The next write to that
  entry is the ninth ``tile_end`` after it, while ``tile_space`` keeps the
  tiles started and not drained to eight, this one included.

Both hold with the slices in place, so the mutant is equivalent. The
command's proof left it undecided in all three top runs.

Top mutant 109
==============

``output_pop`` is the registered load of the output register and returns
room to the drain. The logic reset clears the output FIFO and ``align_valid``
at its first edge (*a* + 4 in the specification, section Reset), so ``load``
is 0 from then on and the unreset ``output_pop`` is 0 after the second reset
edge. The drain's ``space``, which ``output_pop`` feeds, is held at 5 at every
reset edge up to *b* + 3. The mutant can therefore leave a false pop behind
only after a logic reset of a single edge, which needs ``rst_n`` sampled low
at one or two edges. The specification's minimum low time of 8 cycles gives
at least seven edges of logic reset.

The bench holds ``rst_n`` low for exactly 8 edges in every reset (power-up,
``reset_mid``, ``reset_edges``, ``reset_random``), from all ones and from
random starts, and the mutant passes all of them. In scratch runs of
``reset_mid``, ``reset_edges`` and ``reset_random`` with 1 to 5 low edges, 14
of the 15 failed without any mutant, because such resets break the reset
timeline that the bench checks. The one that passed (``reset_edges`` at 5
edges) and the three at 7 edges passed with the mutant too. The mutant is
equivalent within the specification's reset length.

Slice mutant 90
===============

With ``row_count[5]`` at 0 the slice's own count never reaches 63, so the slice
no longer ends a tile at its 64th code word by itself and relies on
``code_last``. The spine sets the last flag on the 64th code word of an
overlong tile (``tile_ends`` in ``wdec_code_in``) and sends it to every slice
with the word (specification, Tiles on the code port). Inside the block every
slice therefore sees the last flag on the 64th word, and its count is
redundant. The ``framing`` and ``registers`` runs send 64-word tiles without
``code_last`` and pass with the mutant. A test would have to drive the slice's
pins directly, which the block's bench cannot do and the specification does not
define.

Slice mutant 103
================

The only flip-flops behind this gate are the entry's data register, which has
no reset. In the design, the forced clock loads that register with the push
data during reset, and with the mutant it keeps its earlier value. The reset
clears the queue's pointers and count, and entry 1 becomes valid only after a
write to it, which opens the gate through the entry's write select. While the
entry is not valid, the bank scheduler uses the head only through
``index_valid``, which masks both the bank request and the pushed entry. No
output depends on the register before its first write after reset, so the
mutant is equivalent. The command's proof left it undecided in
build/signoff/slice_run11 and build/mut_slice_1 and proved it equivalent in
build/mut_slice_2, which then drew mutant 110 in its place (the reset value of
``stat_conflict`` stuck at 1, caught by the ``registers`` run). Top mutant 101,
the same change on entry 0 of index queue 3 in slice 2, was proved equivalent
in every top run. The slice run of ``make signoff`` in a clean checkout of
commit 93adf82 left mutant 103 undecided again and counts 18 of 20 control
mutants. Its draw is that of build/signoff/slice_run13 less mutant 110, which
slice_run13 drew after it had proved mutant 103 equivalent (19 of 20 there).

Runs
====

For the scratch runs the mutated netlists of build/signoff/wdec_run4 and
build/signoff/slice_run11 were built again with the bench for the sign-off
command's simulator, in build/mut_scratch. Each of the five equivalent
mutants ran all twelve runs with four more stimulus seeds (11, 22, 33 and 44)
from all ones, and the reset, ``registers`` and ``framing`` runs with six
random starts. None of these runs failed.

The sign-off command's bench and mutants checks were run twice at each level
on 3 cores, first on the unchanged bench and then with the ``long_stall`` run
added. Every run passed its bench check (15 of 15 items, with the same
figures). The draws and verdicts were the same as in the earlier runs, except
that the proof of slice mutant 103 finished in build/mut_slice_2, which drew
mutant 110 in its place.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Bench
     - All mutants
     - Control mutants
     - Survivors
     - Mutants time
   * - top
     - build/mut_top_1
     - unchanged
     - 28 of 30
     - 18 of 20, one more proved equivalent
     - 3, 16, 95, 109
     - 800 s
   * - slice
     - build/mut_slice_1
     - unchanged
     - 30 of 30, one more proved equivalent
     - 18 of 20
     - 90, 103
     - 247 s
   * - top
     - build/mut_top_2
     - with ``long_stall``
     - 28 of 30
     - 18 of 20, one more proved equivalent
     - 3, 16, 95, 109
     - 811 s
   * - slice
     - build/mut_slice_2
     - with ``long_stall``
     - 30 of 30, one more proved equivalent
     - 19 of 20, one more proved equivalent
     - 90
     - 196 s

The arguments above come from reading the RTL and from the scratch runs. Of
the five equivalences only that of mutant 103 was proved, by the command and
in one run of three. Its proofs of mutants 16, 95, 109 and 90 ended without
showing them equivalent, and no other proof was attempted.

Two-lane derivative
===================

The mutants check of the derivative's levels, on the RTL of commit
``7507f39`` with the stop assertion rewritten (below), left the same
survivors, with the same numbers, as on commit ``d232ef8``: four at the slice
(``wdec_slice_two_lane``) and three at the top (``wdec_two_lane``).
Three slice survivors change only the order in which the banks serve the
lookups. The specification leaves that order free for the results, but it
defines the scheduling that sets it (Bank scheduling), and the queue model
implements that scheduling at the RTL's loop timing. A new bench run,
``service_order``, compares the latency of short conflict streams with the
queue model's and kills all three.

.. list-table::
   :header-rows: 1
   :widths: 8 8 40 18 26

   * - Level
     - Mutant
     - Change
     - Outcome
     - Test or reason
   * - slice
     - 15
     - ``wdec_bank_sched.sv`` line 202, an entry of lookup register 0 at
       position 4 of bank 7's window is left out of the registered request
       matrix, so bank 7 does not offer lookup register 0 that entry for a cycle
     - killed
     - ``service_order`` streams 0 and 1: 31 and 33 cycles, the model 32 and 34
   * - slice
     - 29
     - ``wdec_bank_sched.sv`` line 128, in the admission of lookup register 4
       to bank 6, register 1 alone counts as two lower heads, so register 4 is
       not queued beside register 1 and waits a cycle
     - killed
     - streams 2 and 3: 30 and 33 cycles, the model 29 and 32
   * - slice
     - 97
     - ``wdec_bank_sched.sv`` line 128, lookup register 5 is never the second
       head queued into bank 5 in a cycle
     - killed
     - streams 4 and 5: 29 and 27 cycles, the model 31 and 26
   * - slice
     - 92
     - ``wdec_unpacker.sv`` line 129, ``row_count[5]`` stuck at 0
     - equivalent in the block
     - as slice mutant 90 of the release: the spine marks the 64th code word
       as last (``tile_ends`` in ``wdec_code_in``) at both lane counts
   * - top
     - 2
     - ``wdec_regs.sv`` line 169, bit 22 of the next value of
       ``stall_counter`` stuck at 0
     - killed by ``long_stall``, a survivor of the sign-off check
     - as top mutant 3 of the release
   * - top
     - 99
     - ``wdec_drain.sv`` line 173, ``start`` stuck at 0 in
       ``else if (start)``
     - equivalent
     - as top mutant 95 of the release. Commit ``7507f39`` changed only the
       registers behind the drain pins, not ``start``, ``active`` or the
       tile queue
   * - top
     - 109
     - ``wdec_out.sv`` line 174, ``output_pop`` loses its reset
     - equivalent
     - as top mutant 109 of the release; the output stage and the reset
       sequence are the release's

Service order streams
---------------------

Each stream is one tile sent at the full code port rate into an idle block,
with the same banks in every slice: two conflict-free code words, then two to
four code words whose lookups meet on a few banks. The two lead words are
served in their first cycle whatever the priority diagonal, and the head
search then sets the diagonal, so the latency does not depend on where the
idle block's rotating diagonal stood. The queue model gives the same figure
from all eight starting diagonals. The bench compares each tile's latency
(last code word to first row) with the pipeline table's 20 cycles plus the
cycles that the model adds over a conflict-free tile. You print the model's
figures with ``python3 model/queue_model.py --streams``.

The queue model now takes a stream of banks in place of random ones and a
starting diagonal, and its random figures are unchanged. The streams were
chosen by search in scratch runs on the sign-off command's mutated slice
netlist (build/signoff/tl_mut_slice), built again with a probe version of the
bench in build/scratch/slice_mut. In 400 random streams of two to six words
after the lead words, each run after eight different idle gaps, the netlist
without a mutant matched the model in all 3,200 tiles. Mutants 15, 29 and 97
differed from the model at every gap in 3, 2 and 8 of the streams and at no
gap in the others, and two streams were kept for each. Mutants 15 and 97 make
some streams faster. Without the lead words, the latency of 900 random
streams was always one of the model's figures for the eight starting
diagonals, but for 391 of them those figures differ, so the lead words are
needed.

The sign-off command takes twelve bench runs at most, and the bench has
twelve, so the ``latency`` run takes the six streams at two lanes after its
own checks, and ``+test=service_order`` runs them alone. The ``latency`` run
grows from 800 to 1,710 cycles. The twelve runs take 4.8 s of the 40 s budget
(build/signoff/tl_mut_slice_2). At one lane the streams run with every row
checked, but their latency is not compared, because the model's figures are
for two lanes.

The bad case ``tests/cases/wdec_bank_sched_one_push.sed`` lets the scheduler
queue at most one head per bank in a cycle instead of two. Applied to a copy
of the sources, it fails the ``latency`` run at two lanes on five of the six
streams (33, 33, 37, 29 and 27 cycles against 32, 34, 32, 31 and 26), with no
RTL assertion firing.

Top mutant 2
------------

You run ``long_stall`` at two lanes with ``make bench-long-stall-two-lane``,
which compiles a one-line file defining ``WDEC_LANES`` ahead of the package,
as the derivative's design files do. On the RTL it passes in 7.7 s.
On the sign-off command's mutated top netlist (build/signoff/tl_mut_top),
built again with the bench for the command's simulator in
build/scratch/top_mut, mutant 2 fails it: the stall counter reads 64 at each
of the three reads where the bench saw 4,194,368 (687 s). The same build
without a mutant passes (681 s). The sign-off check still counts mutant 2 as
a survivor, within its bars, because its runs stop long before 2\ :sup:`22`
cycles.

Stop assertion
--------------

Commit ``7507f39`` wrote the stop assertion in ``wdec.sv`` as
``!weight_ready |-> ##STOP_EDGES (drain_read == 4'd0)``, which the sign-off
command's simulator does not build ("Unsupported: Implication with sequence
expression"). The bench and mutants checks of both derivative levels then
ended in ERROR. It now reads
``!$past(weight_ready, STOP_EDGES) |-> (drain_read == 4'd0)``, the same
check. It still fails on the stop's bad cases, ``wdec_drain_stop_late.sed``
and ``wdec_out_ready_late.sed`` in tests/cases/, in the ``backpressure`` run
at both lane counts (24 and 529 failed checks at two lanes, 35 and 528 at
one). The twelve runs pass at both lane counts in the simulator, and at two
lanes in the sign-off command's runs below.

Runs
----

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Bench
     - All mutants
     - Control mutants
     - Survivors
     - Mutants time
   * - slice
     - build/signoff/tl_mut_slice
     - before ``service_order``
     - 28 of 30
     - 18 of 20
     - 15, 29, 92, 97
     - 392 s
   * - top
     - build/signoff/tl_mut_top
     - before ``service_order``
     - 29 of 30
     - 18 of 20
     - 2, 99, 109
     - 558 s
   * - slice
     - build/signoff/tl_mut_slice_2
     - with ``service_order``
     - 30 of 30
     - 19 of 20
     - 92
     - 389 s
   * - top
     - build/signoff/tl_mut_top_2
     - with ``service_order``
     - 29 of 30
     - 18 of 20
     - 2, 99, 109
     - 800 s

Each run is ``signoff run`` with ``--only lock,design,bench,mutants`` on 2 or
3 cores, and every bench check passed 15 of 15 items. The command's proofs
did not show mutants 92, 99 or 109 equivalent, as in the release, and the
arguments for them come from reading the RTL. Not run here: coverage and the
gate-level runs, which only a whole sign-off run makes.
