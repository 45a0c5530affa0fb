===========================
Puckrel-WDEC integration
===========================

One ``wdec`` block sits beside each matrix-engine cluster. It takes code words
and codebook writes from the NoC and register accesses from the register host
on its south edge, and it sends 1,024-bit rows of BF16 weights to the matrix
engine, which abuts its north edge. Other clusters abut the east and west
edges. The block is built with one decode lane per slice, which you can read
in bits 7:0 of the identification register (0x57440101). It delivers at most
32 weights per cycle, and the bench's workload run sustains 30.00 on
uniformly random codes while the other codebook set loads.

The figures below come from the one-lane layouts of release 2.1: the top
(``build/wdec``, after its ECO stage) with four instances of the slice
(``build/wdec_slice``, route stage), both built from the layout inputs of
commit 687f258 (top GDS ``d1dd2bce…``, slice GDS ``b09b1f1c…``). They were
read from ``make signoff`` in the working tree, which runs the sign-off on the
slice (``build/signoff/wdec_slice``) and on the top (``build/signoff/wdec``)
and the project's flat checks of both levels (``build/signoff_checks``). Both
sign-off runs end in SIGNOFF PASS (see Open items for what they leave
unchecked). Figures marked *(estimate)* rest on the slice abstract or on the
SRAMs' typical-only views (see SRAM views).

Outline and abutment
====================

The die is 470.718 um wide and 433.080 um high (sign-off on the one-lane
top of release 2.1, ``build/signoff/wdec``). From west to east it holds a
west slice, the spine (78.030 um) and an east slice, and from south to north
the south band, a south slice, an 11.88 um channel, a north slice and the
north band. The slices reach the east and west edges of the die, and the
top's standard-cell rows in the south and north bands run from edge to edge,
ending in tap cells.

No pin stands on the east or west edge, so you can abut other clusters there
without a connection. The ports stand on the south edge (551 ports, ``clk``
included) and on the north edge (1,027 ports). The Puckrel-WDEC pin plan
gives every port's layer and position, and how one slice pin plan serves both
slice orientations.

Clock
=====

Connect the end of the cluster clock spine to ``clk``, which is on M7 at
x = 2.512 um on the south edge. ``clk`` is the only clock. It runs at 709 ps
in the functional mode (``func``) and at 5 ns in scan shift (``shift``).

The port budgets are counted from the mean arrival of the clock at the top's
11,709 registers, which the constraints take at the register nearest to it.
This is the figure to balance the matrix engine's registers against. The
table gives it with the arrival at the port registers and with the insertion
delay and skew across both levels. The first three rows come from the sign-off
run on the one-lane top of release 2.1 (``build/signoff/wdec``). The other
figures come from the project's flat clock check (``make signoff-clock``) on
that top with four instances of its slice and the parasitics of both levels,
in which 17 of about 263,610 drivers have no parasitics. That check takes
each sink's arrival midway between its early and late arrival, and the
insertion delay at the latest late arrival. Shift gives the same figures.

====================================================  ========  ========  ========
Clock figure                                          SS        FF        Limit
====================================================  ========  ========  ========
Mean arrival at the top's registers                   454.3 ps  293.6 ps
Arrival at the port register furthest from that mean  442.5 ps  286.6 ps
Largest offset of the 1,494 port registers from it    11.8 ps   7.1 ps    35.45 ps
Insertion delay, pin to the latest register           493.1 ps  330.1 ps  650 ps
Arrival at the top's own registers                    433.8 to  276.1 to
                                                      456.6 ps  293.2 ps
Skew inside a slice (worst of the four)               39.9 ps   31.4 ps   60 ps
Skew across the block                                 46.2 ps   37.8 ps   120 ps
Worst slew in the tree                                76.8 ps   66.8 ps
====================================================  ========  ========  ========

At TT the mean arrival is 351.5 ps. The constraints set no transition limit
on clock paths. The worst slew in the tree is at the
input of a leaf buffer inside a slice. The sign-off check of clock slew at
TT measures 32.3 ps at the worst register clock pin of the top against 60 ps.

Reset
=====

``rst_n`` is active low and you may assert and release it at any phase of
``clk``, because it enters a two-flop synchronizer in the spine and nothing
else. Its path from the pin is bounded to one period (709 ps, met by 645.8 ps
at SS in the sign-off run on the one-lane top of release 2.1) and has no hold
requirement. Hold it low for at least 8 cycles of ``clk``. The bench applies
resets of exactly this length.

Let edge *a* be the first edge at which ``rst_n`` is sampled low and edge *b*
the first edge at which it is sampled high again. The specification (section
Reset) gives the whole sequence. At the ports it is as follows.

==========  ==================================================================
Edge        At the ports
==========  ==================================================================
*a* + 2     ``code_ready``, ``book_ready``, ``reg_ack`` and ``weight_valid``
            are low after this edge. A transfer taken at this edge or
            earlier may be lost.
*b* + 4     ``code_ready`` and ``book_ready`` of an idle block rise, and
            stay high while it is idle
*b* + 5     first edge at which a transfer can complete
==========  ==================================================================

After every reset the codebook contents are undefined, so reload both sets
before you send a tile. The first word on the code port after a reset is a
header. Rows of a tile that was unfinished at the reset are not sent, so the
matrix engine must drop a partial tile.

Port timing
===========

The budgets are external delays each way in ``func``, counted from the mean
clock arrival at the port registers. The Budgets page gives them with the
internal share that each leaves, and it gives the split of every slice
boundary group between the top and the slice with the sides measured in the
four placed slices. The constraints drive every input with
``BUFx4_ASAP7_75t_R`` and load every output with 5 fF. In ``shift`` every
port is timed with 2,000 ps each way. Every port is registered close to its
pin except ``weight_ready``.

The table gives the budget and the worst slack with it in the sign-off run on
the one-lane top of release 2.1, setup at SS and hold at FF. The worst port
slack is +10.4 ps of setup at ``code_data[171]``. The worst hold is +18.1 ps
at ``book_valid``, and every worst hold path in the table except that of
``scan_in`` runs through the top's own cells alone.

======================================  ==========  ==========  ==========
Ports                                   Budget      Setup, SS   Hold, FF
======================================  ==========  ==========  ==========
``code_valid``, ``code_last``,          355 ps      +10.4 ps    +19.5 ps
``code_data``
``code_ready``                          355 ps      +165.7 ps   +61.7 ps
``book_valid``, ``book_addr``,          355 ps      +14.0 ps    +18.1 ps
``book_data``
``book_ready``                          355 ps      +132.7 ps   +68.8 ps
``reg_req``, ``reg_write``,             320 ps      +83.1 ps    +20.1 ps
``reg_addr``, ``reg_wdata``
``reg_ack``, ``reg_rdata``              320 ps      +160.9 ps   +59.6 ps
``weight_ready``                        250 ps      +29.7 ps    +26.6 ps
``weight_valid``, ``weight_last``,      250 ps      +86.3 ps    +55.5 ps
``weight_data``
``scan_in``, in ``func``                250 ps      +52.5 ps    +18.1 ps
                                                    (estimate)  (estimate)
``scan_out``, in ``func``               250 ps      +100.3 ps   +53.8 ps
                                                    (estimate)
======================================  ==========  ==========  ==========

The scan figures marked as estimates have their worst path ending or
starting at a slice pin, which the sign-off run times with the slice's
Liberty views.

The ready rule
--------------

``weight_ready`` must be valid 250 ps after the clock edge at the block's
port registers. It reaches the load enables of the output register and the
output FIFO unregistered, because a valid/ready output cannot decide on a
registered ready, and the drain logic uses a copy registered at the pin.

* Drive ``weight_ready`` from the matrix engine's buffer space only, never
  from ``weight_valid``. The block reads its tile buffers only while
  ``weight_ready`` is high, so a matrix engine that waits for
  ``weight_valid`` before it raises ``weight_ready`` can wait forever.
* When ``weight_ready`` is low at edge *t*, no tile SRAM read is issued from
  edge *t* + 2 until ``weight_ready`` is high again. The output FIFO holds
  the rows that were already read.
* Once ``weight_valid`` is high, the row stays offered unchanged until it is
  taken. Every row is sent exactly once and in order.
* Once a tile's first row is offered, its rows follow on consecutive cycles
  while ``weight_ready`` is high. To keep this rule, the block can wait a few
  cycles after ``weight_ready`` has been low before it offers the next tile's
  first row.

The latency from a tile's last code word to its first row is 21 cycles in
the bench's latency run, when code words come no faster than the block takes
them (one every two cycles) and nothing else is in flight. The limit is 21.

Layers and blockages
====================

============  ========================================================================
Layers        Use
============  ========================================================================
M1 to M6      the slices' own cells, wiring and supply grid. Each slice abstract
              obstructs M1 to M6 over its whole outline.
M2 to M7      the top's signal wiring, in the spine, the bands and on M7 over the
              slices. No signal net is routed above M7.
M5 and M7     the ports, alternating from pin to pin
M1, M2, M5,   the top's supply rails and straps in the spine and the bands
M6
M6 to M9      the supply grid's via stacks from M9 down to the M6 straps, with
              pads on M7 and M8
M8 and M9     the top's supply grid over the whole die, reserved for it
============  ========================================================================

The top's signal wiring measures 41,163 um on M2, 111,324 um on M3, 86,938 um
on M4, 154,915 um on M5, 39,651 um on M6 and 85,204 um on M7, and none on M1,
M8 or M9 (sign-off on the one-lane top of release 2.1). No layer is left
free for chip wiring over the block. Keep the chip's signal wiring off the
outline and connect the supply at the bumps below.

Inside the top, the channels between the slices on each side of the spine
have no rows and carry only the supply grid, and the rows stop 1.08 um short
of every slice.

Power
=====

Bump plan
---------

The top is fed at bumps on a 50 um grid for each rail, which the
specification takes as the chip's supply. Each bump is a 16 um pad, and the
VSS bumps stand halfway between the VDD bumps in both directions. On the
one-lane top of release 2.1 the sites are these (``signoff/wdec.toml``,
written by ``make wdec.bumps`` from the floorplan):

====  =====  ==========================  ==========================
Rail  Sites  x                           y
====  =====  ==========================  ==========================
VDD   90     12.5 um + 50 um *i*,        12.5 um + 50 um *j*,
             *i* = 0 to 9                *j* = 0 to 8
VSS   72     37.5 um + 50 um *i*,        37.5 um + 50 um *j*,
             *i* = 0 to 8                *j* = 0 to 7
====  =====  ==========================  ==========================

Each bump feeds every M9 column of its rail that lies wholly under its pad,
two columns at every site of this die, at three points 6 um apart along each
column. The analysis therefore takes 540 source points on VDD and 432 on VSS.
``make wdec.bumps`` writes the sites again when the die or the grid changes.

Current
-------

The block draws 487.7 mW at TT on the bench's workload run (sign-off on the
one-lane top of release 2.1, ``build/signoff/wdec``). That run counts each
slice with the 116.6 mW of the slice's own sign-off run
(``build/signoff/wdec_slice``), which judged the same slice GDS, and the top's
own cells draw the other 21.3 mW. At 0.7 V this is 697 mA on each rail on
average, or 7.7 mA for each VDD site if the sites share it evenly. These are
estimates. The SRAMs' share comes from their typical-only Liberty (86.1 mW of
the 116.6 mW of a slice),
and the activity comes from a simulation without cell delays, so glitch power
is left out.

Decap cells
-----------

Each slice holds 32,990 decap cells (5,381.3 um2, 46.7% of its free row
space) and the top holds 81,814 (19,204.3 um2, 55.1%), as the flow reports
them in the build of the one-lane layouts of release 2.1 (slice route stage,
top route and ECO stages). They are placed by a fixed rule before the
detailed route and then locked. Every free row segment is cut into pieces of
at most 40 sites, and decaps fill up to 60% of the middle of each piece, with
5 sites left free at each end. The amount follows from this rule and not from a drop analysis.

No dynamic drop analysis was run, because none of the flow's tools does one.
The kit has no Liberty view of the decap cells, so their capacitance and
leakage appear in none of the figures on this page.

Static IR drop
--------------

The limit of 3% per rail is shared as 2.2% for the top grid and 0.8% for a
slice grid, because their drops add. The slice grid drops 0.72% on VDD and
0.66% on VSS (5.07 mV and 4.59 mV, sign-off on the one-lane slice of release
2.1, ``build/signoff/wdec_slice``), fed at its M6 supply pins. Both worst
points are clock buffers at the south end of the crossbar channel between
the bank columns: ``clkbuf_leaf_59_clk`` at its west side on VDD (41.688,
0.81 um in the slice) and ``clkbuf_leaf_60_clk`` at its east side on VSS
(76.302, 1.08 um). The VDD drop leaves 0.08% of the slice's share. These are
estimates, since they rest on the SRAM power above.

The top grid lies on M8 and M9, which no signal uses. M9 columns 2 um wide
run north to south every 6.25 um for each rail. M8 rows 2 um wide run east
to west in the gaps between M6 pairs: over the slices one row in each gap
between the slice's pin pairs, the two rails in turn, and over the bands, the
channel and the spine a pair of rows, one of each rail, in each gap between
the top's own M6 pairs. A via stack from M9 lands on every crossing with a
slice M6 supply pin of its rail, with square cuts in four columns and three
rows, 1,181 to 1,258 stacks for each slice and rail (counted in the ECO
DEF of the one-lane top of release 2.1). Each slice M6 supply pin is
cut into eight pieces, so the analysis draws the slice's current along the
pin and not at its middle.

The sign-off run on the one-lane top of release 2.1 draws the current of the
top's own cells and of the four slices (see Current), and measures a worst
drop of 1.26% on VDD (8.8 mV) and 1.45% on VSS (10.1 mV) against 2.2%. Both
worst points are clock buffers in the spine. On VDD it is
``clkbuf_leaf_57_clk`` at (232.794, 39.69) um, beside the south slices, and
on VSS ``clkbuf_10_11__f_clk`` at (198.018, 387.72) um, at the spine's west
edge beside ``u_slice_nw``. With the slice grid's worst drop added, the sum
stays at most 1.98% on VDD and 2.10% on VSS against 3%. Every drop figure is
an estimate, since the slices' current rests on the SRAMs' typical-only
power.

.. figure:: images/wdec_ir.png
   :alt: Static drop over the top die, scaled to 2.2%

   Static drop of the top in the sign-off run on the one-lane top of release
   2.1, scaled to the top's 2.2%, with the top's own cells and the four slices
   drawing current. Each slice shows as one square at its middle, with the
   drop at its worst supply pin.

Scan
====

The block has 36 scan chains on ``scan_in`` and ``scan_out``. Chains 8\ *s*
to 8\ *s* + 7 run through slice *s* (``u_slice_sw``, ``u_slice_nw``,
``u_slice_se`` and ``u_slice_ne`` for *s* = 0 to 3), and chains 32 to 35
through the top. To shift, hold ``scan_en`` and ``test_mode`` at 1 and clock
at 200 MHz (5 ns). ``test_mode`` opens every clock gate. In the functional
mode hold both at 0. Both are timed as constants in each mode, so a change of
``scan_en`` between shift and capture is not timed.

The lengths below were traced by ``scripts/check_scan_chains.py`` through the
netlists of the one-lane top (ECO stage) and slice (route stage) of release
2.1 (``make signoff-scan-slice signoff-scan-top``), and that check then
shifted a random pattern through all 36 chains in simulation without an
error. An inverted chain delivers the complement of what was shifted in. The
longest chain has 2,928 flip-flops, so a full load takes 2,928 shift cycles
(14.6 us at 5 ns).

=============  =====================  =====  ========
Chains         Through                Flops  Polarity
=============  =====================  =====  ========
0, 8, 16, 24   chain 0 of each slice  2,079  inverted
1, 9, 17, 25   chain 1 of each slice  2,083  inverted
2, 10, 18, 26  chain 2 of each slice  2,069  inverted
3, 11, 19, 27  chain 3 of each slice  2,086  direct
4, 12, 20, 28  chain 4 of each slice  2,077  inverted
5, 13, 21, 29  chain 5 of each slice  2,074  direct
6, 14, 22, 30  chain 6 of each slice  2,084  direct
7, 15, 23, 31  chain 7 of each slice  2,059  inverted
32, 33, 34     top                    2,927  inverted
35             top                    2,928  direct
=============  =====================  =====  ========

Every flip-flop of both levels is on a chain (16,611 in each slice and
11,709 in the top).

SRAM views
==========

The two SRAM macros, ``fakeram_256x128`` (the codebook banks) and
``fakeram7_64x256`` (the tile buffers), have one Liberty view each, at the
typical corner (0.7 V, 25 C). No slow or fast view exists. The flow, the
sign-off runs and the flat timing sessions use that view at every corner,
with a 10% guard from the constraints: the macros' late delays grow by 10%,
their early ones shrink by 10%, and their setup and hold checks both grow by
10% (50 ps to 55 ps). ``make signoff-sram-pins`` reports the worst setup and
hold path at each macro's pins and fails unless the check on it carries the
guard. The figures that rest on these views are estimates:

* setup and hold of every path into or out of an SRAM at SS and FF, among
  them the bank reads through the return crossbar, the tile SRAM writes and
  the drain read from the spine, and so the slice's sign-off slack and every
  slice-side boundary figure,
* the slice's timing views (``wdec_slice_ss.lib``, ``wdec_slice_tt.lib`` and
  ``wdec_slice_ff.lib``), and with them every top-level path that the
  sign-off run times through a slice, such as the scan rows above,
* the SRAMs' power, and with it the block's power, the current and the static
  IR drop,
* the clock figures, as far as they include the SRAM clock pins, whose load
  comes from the same views.

Note that the SRAMs' power in the analysis comes from their Liberty (about
86 mW of macro power in each slice), while the specification assumes 5 mW for
each codebook bank and 3 mW for each tile SRAM (46 mW in each slice).

Two-lane configuration
======================

The two-lane block (``wdec_two_lane`` with four ``wdec_slice_two_lane``)
has the same ports, pin order, clock pin, modes and port budgets, and
differs where this section says. Its figures come from the two-lane
layouts of release 2.1 (slice GDS ``5a5910c8…``, top GDS ``bc5b4b6f…``;
sign-off runs ``build/signoff/wdec_slice_two_lane`` and
``build/signoff/wdec_two_lane``, and ``make signoff-checks-two-lane``).
``make signoff-two-lane`` in a clean checkout rebuilt both levels to these
bytes, and both sign-off runs and the project's checks passed there too.

* The die is 536.382 x 497.880 um (one lane: 470.718 x 433.080 um) and each
  slice 229.176 x 230.040 um. The ports keep their order along the south and
  north edges, spread over the wider die (doc/pin_plan.rst, Two-lane
  derivative).
* The bumps stay on the 50 um grid of each rail: 110 VDD and 100 VSS sites
  on this die, 660 and 600 source points (``signoff/wdec_two_lane.toml``,
  written by ``make wdec_two_lane.bumps``).
* Balance the matrix engine against a longer clock: the insertion delay is
  609.8 ps at SS and 405.8 ps at FF (one lane: 493.1 ps and
  330.1 ps), under the 650 ps limit. Skew is 47.2 ps inside a slice
  and 48.1 ps across the block at SS.
* Port slacks at sign-off are +5.6 ps of setup at SS, at the codebook address input register (``book_addr[10]``), and
  +3.1 ps of hold at FF (one lane: +10.4 ps and +10.1 ps).
* The block draws 583.7 mW at TT on the workload (one lane: 487.7 mW), of
  which each slice draws 139.3 mW, about 834 mA on each rail at 0.7 V.
  The static drop is 1.72% on VDD and 1.59% on VSS at the top and 0.40% on VDD and 0.57%
  on VSS inside a slice.
* Scan keeps 36 chains, 8 in each slice and 4 at the top, all shifted in the
  project's scan check.
* The SRAM paths, the SRAM power and both drops rest on the SRAMs'
  typical-only views and are estimates, as at one lane. The SRAM pins' worst
  flat slack is +75.7 ps of setup and +15.4 ps of hold
  against the 55 ps checks.
* The DRC deck ran on the default draw of each sign-off run (110 of the
  slice's 552 windows, 536 of the top's 2,700) and, by the project's check of
  the undrawn windows, on every other window of both levels, with no marker
  of a rule that the draws judge (README, Closed and open).

Open items
==========

* Release 2.1 is not signed off. The sign-off run on the top
  (``build/signoff/wdec``) ends in SIGNOFF PASS on 30 checks, among them ir
  with the slices' current and levels, which passes because the slice's own
  run (``build/signoff/wdec_slice``, SIGNOFF PASS on 29 checks) judged the
  slice GDS that the top merges. Its worst slack is +10.4 ps of setup at SS
  and +10.1 ps of hold at FF. What is missing: ``make signoff`` ran in the
  working tree and not in a clean checkout (a clean checkout rebuilt both GDS
  files to the same bytes and ran no sign-off), the release bars of the
  sign-off command (``signoff run --release``) have not run on these
  layouts, and ``signoff/pending`` lists the command's DRC reach (below).
* The sign-off command's DRC deck runs on a sample of windows, 423 clips of
  the die's 2,112 on the top and 80 of 400 on the slice, and does not judge
  the marker classes that stock blocks break too (157,215 markers on the
  top, 42,449 on the slice). The project's check ran the deck on every other
  window of both levels (1,693 on the top, 320 on the slice) with no marker
  of a rule that the draws judge; it stands in for the command's reach,
  which ``signoff/pending`` lists at each level.
* The kit has no LVS deck. Both runs traced the GDS's metal and vias to the
  cells' pins and extracted no device, and the top's run traced the slices
  to their pins only.
* The equivalence checks compare with ``scan_en`` and ``test_mode`` at 0 and
  leave ``scan_out`` out, so scan rests on the scan chain check (see Scan).
  On the slice, 54 of 51,731 compare points of the RTL check rest on 20,000
  random cycles and not on a proof.
* The SRAM figures remain estimates until slow and fast views of the macros
  exist.
