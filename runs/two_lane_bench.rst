======================
Two-lane bench runs
======================

The top-level bench runs unchanged at both lane counts; the package's
``LANES`` sets what differs (the code word pace of the latency run, the
expected latency, the identification value). It was read against the
specification for two lanes, and these checks were added:

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - Before
     - Now
   * - latency
     - latency
     - figure printed only
     - fails over 21 cycles, or off the pipeline table's count (21 at one
       lane, 20 at two)
   * - peak rate
     - collisions
     - not measured
     - codes that send each lookup register of a slice to a bank of its own;
       code words taken per cycle while the queues are full, at least 63.75
       weights per cycle at two lanes and 31.75 at one
   * - two-cycle stop on ``weight_ready``
     - backpressure
     - an RTL assertion on the spine's read signal only
     - nine cases at the ports: a waiting tile of 1 to 5 rows gets
       ``weight_ready`` for as many edges as it has rows, or one fewer, and
       must then be offered exactly four edges after its last legal read, or
       not at all
   * - conflict counter
     - collisions
     - not checked on a conflict-free stream
     - must not move during the peak window
   * - sums of opposite infinities
     - scales
     - only among random values
     - directed case, added for a surviving mutant
   * - order of service
     - latency (``service_order``)
     - results only
     - six short conflict streams from an idle block at two lanes, each with
       the latency that the queue model gives, added for three surviving
       mutants

The peak is measured at the code port, because rows leave one a cycle within
a tile at either lane count. Across tiles the port's five framing words per
64-row tile cap the output at 64 x 64 / 69 = 59.4 weights per cycle, which a
scratch run with conflict-free codes confirmed (59.34 at two lanes). The
window at two lanes is 20 code words, since the 20-slot gather takes part of
the tile before the port stalls; the check needs at least 16.

.. list-table:: Figures of the bench runs (RTL of commit d6990aa, Verilator)
   :header-rows: 1

   * - Run
     - One lane
     - Two lanes
   * - workload, weights per cycle
     - 30.00
     - 49.34
   * - workload, set load while decoding
     - 3,360 cycles
     - 3,874 cycles
   * - latency
     - 21 cycles
     - 20 cycles
   * - collisions, peak weights per cycle
     - 32.00
     - 64.00

All twelve runs end in BENCH PASS at both lane counts.

Each new check was seen to fail on a bad case, a sed script in tests/cases/
applied by hand to a copy of the sources: a 6-slot gather window (peak 54.40
at two lanes, 24.15 at one), codes that share a bank (38.21), a conflict flag
raised whenever a request waits (176 conflict cycles on the conflict-free
stream), one more register on the drain's ready copy and a drain that issues
one cycle after ready falls (both fail the stop cases at both lane counts),
a code FIFO without pass-through (21 cycles at two lanes against the
table's 20, and 22 at one lane), and a scheduler that queues at most one head
per bank in a cycle (five of the six service order streams off the queue
model's latency). No make target runs these cases.

Mutants
-------

The sign-off command's lock, design, bench and mutants checks
(``--only lock,design,bench,mutants``) pass at all four levels, against the
bars of 26 of 30 drawn mutants and 14 of 20 in control logic. The two-lane
rows are from the RTL of commit ``7507f39`` with its stop assertion rewritten
and the bench with the ``service_order`` streams (build/signoff/tl_mut_slice_2
and build/signoff/tl_mut_top_2). Before the streams they were 28 of 30 and
18 of 20 at the slice, with survivors 15, 29, 92 and 97.

.. list-table::
   :header-rows: 1

   * - Level
     - All
     - Control
     - Survivors
   * - ``wdec_slice_two_lane``
     - 30 of 30
     - 19 of 20
     - 92
   * - ``wdec_two_lane``
     - 29 of 30
     - 18 of 20
     - 2, 99, 109
   * - ``wdec_slice``
     - 30 of 30
     - 19 of 20
     - 90
   * - ``wdec``
     - 28 of 30
     - 18 of 20
     - 3, 16, 95, 109

Slice mutants 15, 29 and 97 change only the order in which the banks serve
the lookups, which leaves the results alone but moves the latency of some
conflict streams by one or two cycles. The ``service_order`` streams, which
the ``latency`` run takes at two lanes, compare that latency with the queue
model's and kill all three (runs/mutants.rst, section Two-lane derivative).
Slice mutant 92 (like the release's 90) sits in the unpacker's 64-word guard,
which the spine's own last-word mark makes unreachable through the top. Top
mutant 2 (the stall counter's bit 22) is killed by
``make bench-long-stall-two-lane``, which runs ``long_stall`` at two lanes.
Top mutants 99 and 109 are the release's 95 and 109, which runs/mutants.rst
argues are equivalent in every state the specification allows. The first
two-lane draw (RTL of d232ef8) left a sum mutant alive that the new infinity
case kills.

Not run here: coverage and the gate-level runs, which only a whole sign-off
run makes. Found while reading, and left as they are: the drain's
``else if (start)`` branch and the unpacker's 64-word guard are redundant.
The RTL assertion on the stop, which needed two low samples and watched only
the spine, takes one sample at the drain pins of all four slices since commit
``7507f39``.
