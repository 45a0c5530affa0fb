==============
Design review
==============

The architecture plan came with a design review. Each finding below has a failing case worked through the plan,
the fix that the specification now carries, and the test or run that covers
it. Rows R1 to R11 come from the first review. Rows C1 to C5 come from a
second review of the revised plan, and Q1 from a rerun of the queue model
after C5. Rows A1 to A8 are the changes to the architecture and its checks
made after the plan, during the design. The bench runs are named as in the testbench
(workload, latency, backpressure, collisions, scales, ordering, reload,
framing, registers, reset_mid, reset_edges and reset_random).

The results are those of the top-level bench on the RTL as it stands. All 12
runs pass in two-state simulation (Verilator, with the RTL assertions) and in
four-state simulation. The workload run prints 30.00 weights per cycle and a
set load of 3,360 cycles, and the latency run measures 21 cycles. No bench
run has been made on a netlist yet.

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
     - pass: collisions, workload. The assertion held in all 12 runs
   * - R2
     - The header put scale *g* at bit 16\ *g* and the set at bit 128, but
       slice *s* receives only bits 64\ *s* + 63 to 64\ *s*. Slice 1 gets the
       scales of groups 4 and 5, and three slices never see the set bit.
     - medium
     - The set moves to ``code_data[16]``, and the spine sends the set and
       the row's scale beside each slice's field. C4 later replaced the
       header scales by scale words.
     - scales
     - pass: scales
   * - R3
     - At one codebook write per cycle only 7 of 8 bank slots remain for
       reads, at most about 47 weights per cycle. With a 4-entry book FIFO a
       set took about 6,000 cycles to load.
     - medium
     - Book FIFO of 8, a write takes its bank after at most 2 cycles of
       waiting, and loads are limited by credits (about 0.35 writes per
       cycle, about 2,900 cycles a set at two lanes). The specification
       states the load time.
     - workload, which loads the other set and prints the load time
     - pass: workload. A set loads in 3,360 cycles while decoding and 2,032 alone
   * - R4
     - The latency table left out the plan's own boundary registers and came
       to 21 cycles, and a tile SRAM read could still happen two edges after
       ``weight_ready`` fell.
     - high
     - The slice flags a full tile on the edge of its last write, the top
       registers the flags, and the drain issue register drives the tile SRAM
       pins directly with its own budget. The plan was 20 edges after C5 and
       is 21 with one lane (A1).
     - latency, RTL assertion of the two-cycle stop
     - pass: latency, 21 cycles (limit 21). The stop assertion held in all 12 runs
   * - R5
     - A ``weight_ready`` registered at its pin breaks the output handshake.
       With ready 1 then 0 the next row overwrites one that was not taken,
       and with ready 0, 1, 1 a row is taken twice.
     - high
     - The output register takes ``weight_ready`` from the pin, within the
       250 ps budget. The drain uses a registered copy.
     - backpressure
     - pass: backpressure
   * - R6
     - The kit's bank model ORs a write into the old row, so 1.0 (0x3F80)
       then 2.0 (0x4000) reads back 0x7F80 (+Inf), and the tile SRAM has no
       model at all.
     - high
     - Both wrappers carry the project's own models, in which a write
       replaces the row and an unknown pin corrupts the array.
     - reload, gate-level runs
     - pass on RTL: reload. No gate-level run yet
   * - R7
     - A port accepted a transfer at the edge of reset. ``code_ready`` from a
       synchronously reset register still read 1 one edge after the
       synchronizer cleared, and after release the spine ran before the
       slices and dropped a register read.
     - medium
     - The spine leaves reset at the same edge as the slices. The gating of
       the ready outputs first chosen here was replaced by C2.
     - reset_mid, reset_edges
     - pass: reset_mid, reset_edges
   * - R8
     - A flip-flop behind a closed clock gate sees no edge during a
       synchronous reset. A row counter gated by the drain keeps row 30
       through reset, and the next tile is read from row 30.
     - medium
     - ``wdec_clock_gate`` forces its enable on while its local reset is
       asserted.
     - reset_mid with every queue, counter and FIFO busy, reset_random
     - pass: reset_mid, reset_random
   * - R9
     - A 10 um north band has about 364 horizontal tracks on M4 and M6, but
       north pins spread over the 498 um edge need about 432 wires past each
       spine edge.
     - high
     - The 1,027 north pins stand within 160 um of the spine centre on M5
       and M7, and the north band is 15 um.
     - floorplan check script, global route overflow of the top
     - open. The floorplan check passes 26 of 26 on the trial top. The trial global route, with an earlier slice abstract, is routable, the worst gcell at 112%
   * - R10
     - A slice boundary split of 60% and 40% used the whole period. A path of
       420 ps in the top and 280 ps in the slice meets both budgets but misses
       flat by 45 ps at zero skew and by 165 ps at the skew limit.
     - medium
     - After uncertainty, OCV and skew about 535 ps are shared out, 320 ps to
       the top and 215 ps to the slice.
     - flat timing script over the four placed slices
     - not yet run. The flat timing script is not written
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
     - pass: the model check and the slice arithmetic unit test return 0x7980. Workload compared 1,792 rows, none differ
   * - C1
     - A matrix engine that raises ``weight_ready`` only after it sees
       ``weight_valid`` never gets a row, because the drain reads the tile
       SRAMs only while ``weight_ready`` is high.
     - high
     - A port rule. The matrix engine drives ``weight_ready`` from its own
       buffer space only. The two-cycle stop is unchanged.
     - backpressure
     - pass: backpressure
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
     - pass: reset_edges, reset_mid, reset_random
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
     - pass: backpressure, ordering, workload
   * - C4
     - The header carried one scale per group position, but the scale is per
       output channel, which is the row. A 64-row tile could apply only eight
       scales, and to the wrong weights.
     - high
     - Four scale words follow the header, with the scale of row *r* in word
       *r*/16. The peak port rate for 64-row tiles becomes 59.4 weights per
       cycle.
     - scales, framing
     - pass: scales, framing
   * - C5
     - Each bank's choice depended on the choices of the banks before it in
       the same cycle, a chain of eight searches over eight entries before
       the SRAM address setup, which cannot close at 709 ps.
     - high
     - A wavefront allocator with rotating priority finds the matching in
       one cycle and a pick register drives the bank pins. This adds one
       edge, so the latency plan is 20 against the limit of 21.
     - collisions, latency, workload
     - pass: collisions, latency, workload
   * - Q1
     - The queue model rerun with the wavefront allocator and a gather window
       of 16 groups gave 49.8 weights per cycle, and 47.9 with the other set
       loading, which misses the target of 48.
     - high
     - The gather window first grew to 24 groups per lane. The queue model then
       gives 51.3 and 50.5 (``python3 model/queue_model.py``, 20,000 cycles,
       seed 1). A2 later replaced this fix.
     - workload
     - pass: workload, 30.00 weights per cycle at one lane
   * - A1
     - The first synthesis of the two-lane slice with a 24-group window gave
       92,428 cells, 37% over the plan's 67,500. Four slices come to about
       370,000 cells before the top, against 290,000 planned and about
       110,000 that one level of sign-off can hold.
     - high
     - ``LANES`` = 1. The one-lane slice synthesizes to 49,650 cells, so four
       slices come to about 199,000. The block peaks at 32 weights per cycle,
       the required sustained rate becomes 24, and the latency grows to 21
       edges (limit 21), because the lane takes a code word's second group
       one cycle after the first. The sign-off limits still carry 48 weights
       per cycle, which stands as a listed miss.
     - slice synthesis, workload, latency, registers (identification
       0x57440101)
     - pass: 49,650 cells, workload 30.00 weights per cycle, latency 21
       cycles, registers
   * - A2
     - The 24-group window of Q1 cost about 39,000 cells per slice (the
       two-lane gather buffer alone was 38,500 cells), and a 16-group window
       with a rotating priority misses the target (47.9 weights per cycle
       with a set loading, two lanes).
     - high
     - Gather window of 16 groups with head-group priority. The priority
       diagonal points at the first waiting lookup of the oldest group. The
       queue model gives 51.2 and 50.2 at two lanes, and 30.7 and 30.5 at one
       lane (seed 1).
     - workload, head-priority assertions of the bank scheduler
     - pass: workload 30.00 weights per cycle, the assertions held in all 12
       runs
   * - A3
     - After ``weight_ready`` was low, the drain had lost read slots that no
       later cycle makes up, yet the output offered a tile's first row as
       soon as it arrived. The backpressure run found a gap inside a tile at
       cycle 4529 with ``weight_ready`` high.
     - high
     - The output stage offers a tile's first row only at an edge at which
       ``weight_ready`` is high and the output FIFO holds more rows than the
       read slots lost in the last four cycles, or when the whole tile is
       buffered. An RTL assertion checks that no gap follows.
     - backpressure, assertion that rows follow while ``weight_ready`` is
       high
     - pass: backpressure, the assertion held in all 12 runs
   * - A4
     - A write to a counter loaded the written data, where the register map
       says that any write clears it. The registers run read 2,488,834,002
       back from a counter after a write (cycle 308).
     - medium
     - Any write to a counter clears it, whatever the data.
     - registers
     - pass: registers
   * - A5
     - The drain read budget gave the slice 185 ps, which leaves out the tile
       SRAM's 50 ps setup and its clock, which the slice tree delivers up to
       60 ps before the register mean. Flat timing of the routed block
       measured the slice side at 257 to 285 ps (slack over 200 ps), while
       the top side used 133 to 165 ps of its 350 ps.
     - low
     - The 535 ps are shared as 200 ps on the top side and 335 ps on the
       slice side. The slice constraints give the drain pins an arrival of
       353 ps.
     - flat boundary timing (own check), slice sign-off timing
     - see the README's targets table
   * - A6
     - The RTL checks were held off only while the unit's own reset was
       unknown or low. From an all-ones or random start, the two private
       reset registers in front of a slice or the spine can pulse low for one
       or two edges before the shared synchronizer's reset arrives, so a
       check judged units that no reset had cleared. Every gate-level run
       from ones failed on the code credit check, and one random start failed
       on every run of the routed slice.
     - low
     - Each unit's checks start once its reset has been low at three edges
       in a row (module ``wdec_check_enable``, simulation only). Three edges
       can only come from the shared synchronizer. The design logic is
       unchanged.
     - gate-level runs of sign-off, bench from random starts
     - see the README's targets table
   * - A7
     - One split of 320 ps top and 215 ps slice for every boundary group
       cannot hold. The row data register stands at the tile SRAMs' read
       pins, across the SRAMs from the slice pins (up to 241 ps from its
       clock to the pin), and the code valid reaches a clock gate whose clock
       is about 90 ps early. Top run 4 measured 8
       groups over their split, such as 389.8 ps on the top side of the
       south-west row data, where the spine register stood far from the pins.
     - medium
     - Each group gets its own split of 520 ps (specification, Budgets,
       Slice boundary), 15 ps under the 535 ps that uncertainty, OCV and the
       skew limit leave. The slice constraints hold the slice sides, and the
       top's layout holds the top sides, which keeps each spine register
       beside its pins.
     - flat boundary timing (own check) at SS and FF in both modes
     - see the README's targets table
   * - A8
     - The drop analysis draws a hardened block's current at the middle of
       each of its supply pin shapes, so each slice drew 166 mA at its centre
       line over a few via stacks. With M8 and M9 meshes that pass at
       distributed load, the slices read 4.0% on VDD and 5.6% on VSS against
       the top's 2.2%.
     - medium
     - Each slice M6 supply pin is cut into eight pieces of about 24 um,
       which the slice's M5 straps join, so the current enters the top grid
       where the cells draw it.
     - sign-off ir at both levels
     - see the README's targets table

Release 1.1
===========

Release 1.1 answers a hand-off review of release 1.0, which read its
floorplans, records and GDS (rows H1 to H5). The revised slice floorplan was
then reviewed as the first plan was, by one reviewer who got only the
requirements and the revised floorplan section of the specification (rows V1
to V5). The results name the runs of release 1.1 (slice route 13, top run 7).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 14 6

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Result
   * - H1
     - Slice route 12 starts detailed routing with 108 tracks of global-route
       overflow after repair, at the mouths of the east bank-pair channel, so
       the block leaves no routing room for a later metal ECO. Changes inside
       that arrangement lowered it but none reached zero.
     - medium
     - The banks stand around the crossbar (split arrangement), judged
       against two other new arrangements and 14 sizes at route 12's layer
       adjustments: 14 tracks after repair, none over the raw capacity. Zero
       was not reached, and the rest is listed with its cause.
     - runs: slice bank arrangement
     - 14 tracks, listed
   * - H2
     - Neither level places decap cells. The kit's decaps are of the fillers'
       class, so the top's ECO, which removes that class before it
       legalizes, would also remove decaps placed at routing.
     - medium
     - Decaps are placed before the detailed route at both levels, locked,
       and the ECO removes fillers by name only. The final databases hold
       33,457 decaps in each slice and 80,924 in the top.
     - runs: decap cells; the count in each level's last stage
     - placed, routed clean
   * - H3
     - The top's GDS defines every standard cell of the slice twice: the
       merge read the kit's cells and then the slice's GDS, which defines the
       same cells again, so each cell held every shape twice.
     - low
     - The merge skips a block's cells that the kit already defines, after
       checking that they are equal. A check compares every standard cell of
       each level's GDS with the kit's, and fails on the 1.0 GDS.
     - runs: GDS cells defined once; the check in make signoff
     - pass
   * - H4
     - The DRC deck runs on a fifth of a die's windows a draw. Three draws of
       the top covered 784 of 2,112 windows, and the slice was drawn once.
     - medium
     - Seeds 2 to 5 are drawn at each level on the release layouts, in the
       release's clean checkout, and counted by scripts/drc_windows.py.
     - runs: release 1.1 runs (DRC draws)
     - pass; top 1,003 of 2,112, slice 197 of 400
   * - H5
     - The thinnest sign-off margins of 1.0 are the top's port path from
       ``code_data[8]`` (+2.2 ps setup, SS) and the slice's hold (+4.9 ps,
       FF), and a new layout could thin them.
     - low
     - Both are read again on the release runs and recorded beside 1.0's.
       The first builds thinned both, and their causes were fixed in the
       flow (an SRAM clock delay that overshot, layout budgets taken from
       each group's fastest pin).
     - runs: release 1.1 runs
     - top +9.4 ps, slice hold +5.0 ps
   * - V1
     - The 4.32 um gap between the tile SRAMs holds about 277 horizontal
       tracks, and the read data of the south tile SRAM (256 bits) and the
       north one's address pins both use it, so the reviewer counted it 95
       to 100% full.
     - high
     - The read data does not have to pass the gap, because M5 and M6 over
       the tile SRAMs are free for signals between their straps, which the
       specification now states. The reviewer's fix, both tile SRAMs facing
       east, was laid out: 15 tracks after repair against 11, hold 1.6 ps
       after routing against 6.5 ps, so the SRAMs keep facing west.
     - runs: slice bank arrangement (trials with the tile SRAMs facing east);
       route 13's global route, 4 tracks at the tile SRAMs
     - not adopted, measured
   * - V2
     - The north tile SRAM's read data (256 bits) sits at its north end, in
       the corner, and its only way east is M6 over the macro, which the
       plan did not state to be free.
     - high
     - As V1: M5 and M6 over every SRAM are free between the straps of its
       grid and the slice's M6 straps, and the specification says so.
     - route 13's detailed route, no marker
     - pass
   * - V3
     - No run backs the revised arrangement: its utilization after routing
       was cited from slice route 10 and no overflow was given.
     - medium
     - The specification cites route 13's floorplan, utilization after
       routing and global-route overflow.
     - runs: slice bank arrangement
     - fixed
   * - V4
     - The plan said that a pin channel is left on M2 to M4. M2 and M4 run
       horizontally, so a vertical channel can only be followed on M3, and
       266 nets of an outer column would fill 91% of a 6 um channel.
     - low
     - The specification states that an outer column's nets go up to M5 in
       its channel and cross the inner column on M6, so the channel carries
       no through routes.
     - route 13's global route (no overflow in the outer channels)
     - fixed
   * - V5
     - The plan gave 2,136 bank pins, but 128 + 128 + 10 pins a bank give
       2,128.
     - low
     - The specification counts 267 pins a bank with the clock.
     - none needed
     - fixed

Two-lane derivative
===================

The plan for the two-lane derivative was reviewed by one reviewer who got
the requirements, the plan with its two-lane section and the released
project to read (rows D1 to D5). The change that moved the drain read
register into the slices was reviewed by another reviewer who got the
requirements, the specification's budget and derivative sections, the
interface and the RTL (rows D6 to D9). The results name the derivative's runs of
its own levels, ``wdec_slice_two_lane`` and ``wdec_two_lane``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 14 6

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Result
   * - D1
     - The gather window at two lanes was unsettled: the package set 24
       groups for two lanes, while Bank scheduling had chosen 16 groups with
       head-group priority. The outline had been sized from the 24-group
       count (92,428 cells), so a slice sized from it would sit near 57%
       instead of 63%.
     - high
     - The package was set to 16 groups at both lane counts before the first
       synthesis (85,319 cells). The workload run then gave 45.84 weights per
       cycle, and 46.22 with 24 groups. A group holds its slot about four
       cycles after its last bank read, and the unpacker's tile buffer claim
       stalled it, so at two lanes the gather now holds a tile's first row
       until its buffer is released and has 20 groups (91,711 cells), from
       which the outline is sized. The queue model has the RTL's timing.
       Lane count and the derivative's section say so, and the one-lane
       netlists are byte-identical.
     - runs: two-lane first synthesis and two-lane throughput; the bench's
       workload run at two lanes
     - 45.84 at 16 groups; 49.34 with 20
   * - D2
     - The plan's latency table counts 19 edges, the specification 21 at
       one lane, so a designer reading the plan would see two spare edges.
     - medium
     - The derivative's section takes the specification's count, 20 at two
       lanes, which leaves one edge, so at most one register stage may follow
       the bank read. None was needed: the crossbar path has 120.8 ps of
       slack at placement.
     - the bench's latency run at two lanes; runs: two-lane placement
     - 20 cycles
   * - D3
     - The slice's cell key is a planned size and the size check allows
       1.5 times it, so a slice past what one level of sign-off holds would
       pass that check and fail the run.
     - low
     - The specification states the synthesis counts (85,319 cells at 16
       groups, 91,711 at 20) beside the roughly 110,000 cells that one level
       of sign-off holds.
     - runs: two-lane first synthesis
     - fixed
   * - D4
     - The die and trunk figures were low: a 229.08 um slice gives a die of
       536.2 x 496.0 um, and the trunk grows by about 80 um to each slice
       clock pin.
     - low
     - The derivative's section derives the die from the synthesis at 20
       groups (536.382 x 497.880 um) and the trunk from the pin places (about
       49 um longer to the south slices and 81 um to the north ones).
     - runs: two-lane placement and clock trials, two-lane first full pass
       (flat clock check)
     - flat 613.7 ps SS
   * - D5
     - Older sections of the plan contradict the specification (scale words,
       drain read budget), so a bench written from the plan would be wrong.
     - low
     - The bench and the model follow the specification at both lane counts.
     - the bench's twelve runs at two lanes; runs: two-lane bench runs
     - 12 of 12 pass
   * - D6
     - The derivative's first full pass read -1.7 ps of setup and +1.4 ps of
       hold at the slice route stage on the unregistered drain read into the
       tile SRAMs, whose slice side had to fit between the SRAM's setup at SS
       and its hold at FF.
     - high
     - At two lanes each slice registers the drain read beside its tile SRAMs
       in place of the spine's issue register; the reads keep their edges, so
       latency and stop are unchanged. The drain pins became a registered
       boundary (320 ps top, 200 ps slice).
     - runs: two-lane closure; the bench's latency and backpressure runs at
       two lanes; sign-off of both derivative levels
     - see runs
   * - D7
     - The drain group's top side was set to 320 ps without a derivation.
       The spine's one issue logic drives all four slices' drain pins, whose
       groups lie up to 320 um apart, so at least one group is 160 um or more
       from it and the premise that each spine register stands beside its
       slice's pins does not hold.
     - medium
     - The specification derives the top side from the issue logic and the
       run (about 300 ps), names it the group with the least margin, and the
       flat boundary check measures it in all four placed slices at SS and
       FF.
     - flat boundary check of the derivative
     - see runs
   * - D8
     - The specification's derivative floorplan, the slice's boundary rule and
       a settings comment still called the drain read unregistered.
     - low
     - Reworded: the tile SRAM plan was made for the unregistered read and is
       kept.
     - none needed
     - fixed
   * - D9
     - The tile buffer's new stop check could not fail, since a full
       buffer's enable is the drain read pin by construction.
     - low
     - Replaced by a slice check at both tile SRAMs' read enables against the
       pin at the edge before (two lanes) or the same edge (one lane), seen
       to fail on tests/cases/wdec_slice_drain_read_held.sed.
     - the bench's runs at both lane counts; the bad case
     - fires 2,123 times on the bad case
   * - D10
     - The slice's registered boundary pins had a window of a few
       picoseconds between setup at SS and hold at FF (first pass: slice
       setup +0.4 ps at ``book_data[122]``), because their registers take
       their clock about 50 ps before the mean at SS and after it at FF, and
       R-Vt hold cells slow down more from FF to SS than the SLVT tree.
     - medium
     - Buffers and hold cells on the tree's threshold voltage only, the two
       smaller hold cells, and 240 ps of 520 for the code and codebook words
       in the slice, whose top side measured at most 234 ps.
     - runs: two-lane closure, trials 1 to 8; slice sign-off
     - slice +9.9 ps setup, +7.4 ps hold
   * - D11
     - The slice's row output pins drove the top's crossing nets of up to
       28.7 fF through a BUFx2 sized for 4 fF, and the flat check put
       ``u_slice_sw/row_data`` 14 ps over its slice side.
     - medium
     - The two-lane top buffers each slice row output beside its pin.
     - flat boundary check of the derivative
     - 256.5 ps of 260 ps
   * - D12
     - The slice's global route overflows the adjusted capacity at the bank
       pin channels, the crossbar channel's mouths and the tile SRAMs' pin
       edge (first pass: 59 tracks after repair).
     - low
     - A soft blockage over the pin channels for the first placement; a strip
       at the tile SRAMs' edge made it worse. The rest moves with placement
       by up to about 100 tracks; detailed routing clears it with no marker.
     - runs: two-lane closure, global route
     - 106 tracks after repair (best trial 41); listed miss
   * - D13
     - The DRC deck's draws can not reach 90% of a die: after ten draws
       on the release slice and nine on the two-lane slice each draw adds
       few windows, and the windows never drawn hold almost no standard
       cells.
     - low
     - None in the layout. Each level keeps a ``tool:`` row in
       ``signoff/pending``, and ``make drc-undrawn-LEVEL`` runs the kit's
       deck on every window that no draw reached, judged by the rules that
       the passing draws leave unjudged; its latch-up rule is left to the
       command's tap check.
     - runs: release 2.0, DRC on the undrawn windows
     - every window of all four levels checked (draws and this check); no
       marker of a judged rule
