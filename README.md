# Puckrel-WDEC

Puckrel-WDEC is the additive-codebook weight decoder that sits beside one
matrix-engine cluster. It takes code words from the NoC, rebuilds each group
of eight BF16 weights as the sum of four codebook vectors times the row's
scale, and sends 1,024-bit rows to the matrix engine. It is built in ASAP7 at
709 ps as four mirrored slices around a spine, with 40 SRAM macros.

Release 2.1 ships the block in two configurations of one RTL, chosen by the
`WDEC_LANES` define:

| Configuration | Levels | Rates | Figures from |
|---|---|---|---|
| Two lanes a slice | `wdec_two_lane` with four `wdec_slice_two_lane` | 64 weights per cycle peak, 49.34 sustained: meets the planned rates | layouts built from the inputs of commit `3eda362` (top GDS `bc5b4b6f...`, slice `5a5910c8...`) |
| One lane a slice | `wdec` with four `wdec_slice` | 32 weights per cycle peak, 30.00 sustained: half the planned rates | layouts built from the inputs of commit `687f258` (top GDS `d1dd2bce...`, slice `b09b1f1c...`) |

Use the two-lane configuration where the cluster needs the planned rates.
The one-lane configuration has release 1.1's RTL, outline and pin plan, for
a cluster that can live with half the rate in 76% of the area. Both are laid
out with the SRAMs' 10% guard on their setup and hold checks as well as on
their delays ([runs/sram_guard.rst](runs/sram_guard.rst)).

![Two-lane top, drawn from its GDS with the slices' layout; supply grid and fill cells left out](doc/images/wdec_two_lane.png)

Release 2.1 is not signed off. `signoff/pending` holds one `tool:` row a
level, because the sign-off command's DRC draws reach about a fifth of each
die; the project's check of the other windows (`make drc-undrawn-LEVEL`)
stands in, and on the release 2.1 layouts it ran on every undrawn window of
all four levels with no marker of a rule that the draws judge. Two lanes:
`make signoff-two-lane` in a clean checkout rebuilt both levels to their
release bytes and gave SIGNOFF PASS at both, and the project's checks
passed with their bad cases. One lane: `make signoff` passed at both levels
in the working tree only; a clean checkout rebuilt its GDS bytes, but its
sign-off runs and checks did not run there. Of the release bars
(`signoff run --release`), only the two-lane top's ran on these layouts
(SIGNOFF PASS); `signoff/pending` lists both gaps. See Sign-off, and
Closed and open.

## Targets and results

| Target | Limit | Two lanes | One lane |
|---|---|---|---|
| Peak rate within a tile, no bank conflicts | 64 weights per cycle (two lanes) | 64.00; across back-to-back 64-row tiles the code port's five framing words cap it at 59.4 | 32.00 |
| Sustained rate, uniformly random codes, rows taken in the 2,048 cycles from 128 after the first row, while one load of the other set runs through them | 48 weights per cycle (24 at one lane) | 49.34 (48.50 to 49.34 over eight seeds) | 30.00 |
| Latency, last code word to first row | 21 cycles | 20 cycles | 21 cycles |
| Stop after `weight_ready` falls | two cycles | two edges, checked at every slice's tile SRAMs | two edges |
| Setup, sign-off at SS, slice and top | 0 ps | +12.1 ps and +5.6 ps | +11.8 ps and +10.4 ps |
| Hold, sign-off at FF, slice and top | 0 ps | +6.3 ps and +3.1 ps | +2.5 ps and +10.1 ps |
| SRAM pins' setup at SS and hold at FF, 55 ps checks (50 ps typical plus 10%), flat top | 0 ps | +75.7 ps and +15.4 ps | +134.6 ps and +15.5 ps (slice alone, drain pins at 0 ps input delay: +21.0 ps and +4.0 ps) |
| Clock insertion, pin to any register, flat, SS | 650 ps | 609.8 ps | 493.1 ps |
| Clock skew inside a slice and across the block, flat, SS | 60 ps and 120 ps | 47.2 ps and 48.1 ps | 39.9 ps and 46.2 ps |
| Slice boundary budgets, flat, four placed slices, SS and FF | each group's split ([doc/budgets.rst](doc/budgets.rst)) | all 72 groups within both sides (tightest u_slice_sw/row_data at 253.4 ps of 260 ps) | every group within both sides (tightest 195.9 ps of 200 ps) |
| Static IR drop, slice and top, worse rail (estimate) | 0.8% and 2.2% | 0.57% and 1.72% | 0.72% and 1.45% |
| Power, block, workload at TT (estimate) | none | 583.7 mW | 487.7 mW |
| SLVT share of cells, all levels | 32% | 22.04% | 17.99% |
| Standard cells routed, block, decaps, fillers and taps aside | about 290,000 | 475,595 (109,148 a slice) | 263,566 (56,195 a slice) |
| Die, aspect and area | about 1.1 to 1 | 536.382 x 497.880 um, 1.077 to 1, 267,053 um2 (at most 267,200) | 470.718 x 433.080 um, 1.087 to 1, 203,859 um2 |
| Slice area | near-square at 63% | 229.176 x 230.040 um, 52,720 um2 (at most 52,800), 63.1% at the floorplan | 196.344 x 197.640 um, 38,805 um2, 63.0% |
| Channels between slices | 12 um | 11.88 um | 11.88 um |
| Slice global route overflow after repair, adjusted capacity | none | 107 tracks (listed miss) | 21 tracks (listed miss) |
| Line and branch coverage, slice | 90% | 99.4% and 98.8% | 99.4% and 98.8% |
| Mutants caught, all and control, slice and top | 85% and 70% | 30 of 30 and 19 of 20; 29 of 30 and 18 of 20 | 30 of 30 and 18 of 20; 28 of 30 and 18 of 20 |
| Equivalence of each level's last netlist with the RTL | proof | proved at both levels | proved at both levels |
| Scan shift through every chain | 8 a slice, 36 in all | 36 of 36 | 36 of 36 |
| DRC and LVS | no class beyond a stock block's | pass at both levels; the deck ran on every window of the slice and of the top (the default draw, and `make drc-undrawn` on the other 442 and 2,164), no judged marker (listed) | pass at both levels; the deck ran on every window of the slice and of the top (a draw of 80 and of 419 windows, and `make drc-undrawn` on the other 320 and 1,693), no judged marker (listed) |

Figures at both lane counts come from the sign-off runs and checks on the
release 2.1 layouts ([runs/sram_guard.rst](runs/sram_guard.rst)); the rates,
latency, stop, die and outlines are release 2.0's, whose RTL, floorplans and
pin plans release 2.1 keeps. Figures that rest on the SRAMs' typical-only
views are estimates. The release notes ([doc/releases.rst](doc/releases.rst))
give the run behind every figure.

## Sign-off

| Configuration | Level | Run | Verdict |
|---|---|---|---|
| Two lanes | `wdec_slice_two_lane` | `make signoff-two-lane` in a clean checkout of `598a0fb` | SIGNOFF PASS, 28 passed (lock not applicable, see below) |
| Two lanes | `wdec_two_lane` | the same | SIGNOFF PASS, 29 passed (lock not applicable), area goals met |
| One lane | `wdec_slice` | `make signoff` in the working tree, build/signoff/wdec_slice | SIGNOFF PASS, 29 passed |
| One lane | `wdec` | the same, build/signoff/wdec | SIGNOFF PASS, 30 passed |

The project's own checks pass on the same layouts of each configuration,
each with its bad cases (`make signoff-checks`, `make signoff-checks-two-lane`
and their `-bad` targets, in the same runs): equivalence at both levels, the
SLVT share, scan shift through every chain, the flat clock, flat boundary
timing in all four placed slices at SS and FF, the SRAM pins' setup and hold
with their 10% guard, the four-state check, and each level's GDS against the
kit's cell layouts. The excerpts are in [runs/signoff/](runs/signoff),
written by `scripts/signoff_excerpt.py` and `scripts/sram_pins_excerpt.py`,
and the flat timing in [runs/flat_timing.txt](runs/flat_timing.txt) and
[runs/flat_timing_two_lane.txt](runs/flat_timing_two_lane.txt). The top's IR
drop counts each slice at the power of its own run on the same GDS.

The clean checkout stood where no lock folder was beside it, so its runs'
`lock` check compared nothing; `signoff lock` at the same commit in the
working tree passes, as did the lock check of the working tree's sign-off
runs on the same GDS bytes. At one lane, a clean checkout of `598a0fb` ran
the layout stages of `make signoff` and rebuilt both GDS files to the bytes
above, but `make signoff` itself (its sign-off runs and checks) did not run
in a clean checkout on these layouts, for want of time in this release's
runs; it passed in one on release 2.0's
([runs/release_2_0.rst](runs/release_2_0.rst)). Of the sign-off command's
release bars (`signoff run --release`), the two-lane top's ran on these
layouts and passed (30 passed, build/signoff/bar_wdec_two_lane, in the
working tree); the other three levels' did not run on them, and passed on
release 2.0's. The one-lane runs and checks
ran on a first build folder that was later lost with its machine, whose GDS
bytes the clean checkout and a second build folder both rebuilt
([runs/release_2_1.rst](runs/release_2_1.rst),
[runs/sram_guard.rst](runs/sram_guard.rst)).

## Closed and open

Closed in both configurations:

- The RTL, frozen, with the drain read registered beside the tile SRAMs at
  two lanes the one change after the freeze (specification, RTL freeze). The
  sign-off command's bench check passes on the RTL at every level and its
  gate-level runs on the synthesized and routed netlists of every level, at
  both lane counts.
- Every level from synthesis to GDS, each top with a scripted ECO on its
  routed layout. Each layout stage repeats its bytes at 8 threads: clean
  checkouts of `598a0fb` rebuilt all four levels from synthesis to the
  release 2.1 GDS bytes (`make signoff-two-lane`, and the layout stages of
  `make signoff`), as a second build folder had before
  ([runs/release_2_1.rst](runs/release_2_1.rst),
  [runs/sram_guard.rst](runs/sram_guard.rst)).
- Floorplans derived from the data flow in the specification (Floorplan, and
  Two-lane derivative), decap cells placed before the detailed route
  ([runs/decap.rst](runs/decap.rst)), the top's supply grid from the current
  (Budgets, Power and cells), and each block GDS with every cell defined once
  ([runs/gds_cells.rst](runs/gds_cells.rst)).
- Hand-off views (`make handoff`, `make handoff-two-lane`, 28 checks each on
  the release 2.1 layouts), pin plans ([doc/pin_plan.rst](doc/pin_plan.rst)), budgets
  ([doc/budgets.rst](doc/budgets.rst)), integration notes
  ([doc/integration.rst](doc/integration.rst)) and release notes
  ([doc/releases.rst](doc/releases.rst)).
- At two lanes: the gather window and tile buffer claim that reach the rate
  ([runs/two_lane_throughput.rst](runs/two_lane_throughput.rst)), the drain
  read registered in the slice, the registered boundary pins' window, the
  slice's row outputs buffered beside their pins in the top, and the stop
  checked with one low sample at every slice's tile SRAMs
  ([runs/two_lane_closure.rst](runs/two_lane_closure.rst)).

Listed and open:

- `signoff/pending` holds one DRC row a level, each starting with `tool:`. The
  sign-off command's DRC draws go mostly to windows that hold standard
  cells, which are 74% of the two-lane slice's windows, 79% of the two-lane
  top's, 78% of the release slice's and 82% of the release top's. On the
  release 2.0 layouts, with further seeds on signoff 1.6d, the draws reached
  68%, 51%, 58% and (of the draws kept) 30%, and of the windows without a
  standard cell they reached 10 of 142, 112 of 564, none of 88 and 3 of 374,
  where 90% would need more than 40% of them. On the release 2.1 layouts
  the draws read are the default draws of sign-off runs: 80 of the one-lane
  slice's 400 windows, 419 of the one-lane top's 2,112 (a `--only drc` run),
  110 of the two-lane slice's 552 and 536 of the two-lane top's 2,700, all
  passing. `make drc-undrawn-LEVEL` runs the kit's deck on every window that
  the draws it reads did not reach, and stands in. On the release 2.1
  layouts it ran on the other 320, 1,693, 442 and 2,164 windows and found no
  marker of a rule that the draws judge, so the deck has run on every window
  of all four levels. It does not judge the latch-up rule, whose 30 um reach
  exceeds a window's clip, and which the command's tap check covers
  ([runs/release_2_1.rst](runs/release_2_1.rst),
  [runs/sram_guard.rst](runs/sram_guard.rst)). While these rows stay listed,
  the release is not signed off.
- At one lane `make signoff` has not run in a clean checkout on the release
  2.1 layouts, and the release bars (`signoff run --release`) have run on
  the two-lane top alone of these layouts (see Sign-off; `signoff/pending`
  rows `signoff_clean_wdec` and `release_bars`).
- At two lanes the top's hold at sign-off is +3.1 ps, from `code_valid`
  (0 ps minimum input delay) to a code input register, and at one lane the
  tile status output of `u_slice_sw` (`tile_full`) is 4.1 ps inside its
  200 ps slice side, both under the 5 ps that the closures aimed at; the
  limits are met. The tightest two-lane boundary group, the row output of
  `u_slice_sw`, is 6.6 ps inside its slice side
  ([runs/sram_guard.rst](runs/sram_guard.rst)).
- The one-lane slice's hold at sign-off is +2.5 ps, from the drain row pins
  to a tile SRAM's address, which the slice alone times from the boundary's
  0 ps minimum input delay; in the flat top the same pins keep 15.5 ps, since
  the spine's drain registers launch them
  ([runs/sram_guard.rst](runs/sram_guard.rst)).
- Each slice's global route overflows the adjusted capacity after repair,
  107 tracks at two lanes (release 2.0: 106, best trial 41) and 21 at one
  lane (release 1.1: 14), and the raw capacity by none. Detailed routing
  clears it with no marker. Three different attempts at each missed zero
  before release 2.1, so these are listed misses
  ([runs/two_lane_closure.rst](runs/two_lane_closure.rst),
  [runs/slice_bank_arrangement.rst](runs/slice_bank_arrangement.rst)).
- The SRAM macros have typical-only views, so SRAM paths, power, current and
  IR drop are estimates.
- The one-lane slice's static drop is 0.72% against its 0.8%, worst at the
  crossbar channel's clock buffers (now its south end, in release 1.1 its
  north end); the cause was read from the grid and not tried
  ([runs/release_1_1.rst](runs/release_1_1.rst)).
- The tops' equivalence takes the RTL's x values as any value; CI proves that
  the one x that can reach state, a read past the end of the output FIFO,
  cannot happen. The mutants that survive the command's bench set are killed
  by a longer bench run or argued equivalent in [runs/mutants.rst](runs/mutants.rst).
- The drop analysis draws a hardened block's current at the middle of each of
  its supply pin shapes, so each slice's M6 supply pins are cut into eight
  pieces (design review, row A8). Decaps are placed by a fixed rule and no
  dynamic drop analysis was run, since no tool here does it.
- The three SPEF files of a level come from the one set of RC rules that the
  kit has.
- The two-lane block holds 475,595 standard cells, above the plan's estimate
  of about 290,000 for two lanes.

## Running

```
make ci
```

`make ci` is what `.ci/run` calls (48 minutes on 15 cores in a fresh clone of commit `7411951`, with an empty home folder and 24 steps passed, beside a DRC run). It needs about 6 GB of free disk: the CI run at the landing of commit `86e0689` failed when the machine's disk was full, and passed once old runs were cleared (runs/release_2_0.rst, CI at landing); the log's first lines give the free disk and memory. It builds
both levels at full size from synthesis through the top's routed ECO, runs the
layout gate on each level's last stage (slack at each corner, unconstrained
endpoints, constraints that matched nothing, illegal macros, open supply
pins, unrouted nets and router markers) and the floorplan check, each with a
bad case that must fail, `signoff run --early` on each level's placed DEF,
equivalence of each level's last netlist with the RTL at all four levels, the
proof of the output FIFO's pointer range on which the top's equivalence rests
(with its bad case), the bench's `long_stall` run and the four-state check
(`make xcheck`, `make xcheck-two-lane`) at both lane counts, and, beside the
flow, the sign-off command's lock, design, bench, mutants and coverage checks
at every level. It also builds both levels of the two-lane derivative through
the top's ECO, gates their last stages, checks the two-lane top's floorplan
targets and runs `signoff run --early` on each placed derivative level. Its
last step fails unless coverage ran and an equivalence proof passed at every
level that it built. A failure that `signoff/pending` lists is reported and
does not fail CI.

`make signoff-two-lane` does for the two-lane derivative what `make signoff`
does for the one-lane block (251 minutes in a clean checkout of `598a0fb`
on release 2.1's layouts, beside DRC runs; a sign-off run needs about 30 GB,
so run one at a time), and `make signoff-checks-two-lane` and
`make signoff-checks-two-lane-bad` run the project's checks alone on its
layouts (results under `build/signoff_checks_two_lane/`). The derivative's
levels take the same stage targets (`make wdec_slice_two_lane.route`,
`make wdec_two_lane.eco`, `make wdec_two_lane.gds`, and
`make wdec_slice_two_lane.picture wdec_two_lane.picture`).

`make signoff` rebuilds both levels to GDS, runs the sign-off command whole on
the slice and then the top, and runs the project's own checks with their bad
cases (`make signoff-checks signoff-checks-bad`: equivalence, SLVT share,
scan shift through every chain, flat clock, flat boundary timing, the worst
flat paths, the SRAM pins' setup and hold with their 10% guard
(`make signoff-sram-pins`), and each level's GDS against the kit's cell
layouts; the bad cases include `make drc-undrawn-bad`) and the four-state
check (`make xcheck`). `make sram-pins-docs` writes the SRAM pin excerpt. `make flat-docs` writes the measured budget tables of
[doc/budgets.rst](doc/budgets.rst) and the flat timing excerpt, and
`make wdec.ir-map` the drop map, from those runs. Other
targets: `make wdec_slice.route`, `make wdec_slice.abstract`, `make wdec.eco`,
`make wdec.gds`, `make wdec.picture` and `make wdec_slice.picture` (which draw
the pictures in `doc/images/` from each level's GDS), `make pin-plan` and
`make pin-plan-two-lane` (the release's and the derivative's tables of
`doc/pin_plan.rst`, with `make pin-plan-bad` and `make pin-plan-two-lane-bad`
as their bad cases),
`make wdec.check-floorplan`.

`make drc-undrawn-LEVEL` runs the kit's DRC deck on the windows of one
level that no sign-off draw reached, judged by the rules that the passing
draws leave unjudged (`DRC_DRAWN_LEVEL` names the draws; by default the
level's whole sign-off run), and `make drc-undrawn-bad` shows it failing on
an M3 sliver.
`scripts/drc_windows.py` counts the windows that a level's draws reached, and
`scripts/drc_reach.py` counts the windows that hold standard cells against
them (outputs in `runs/signoff/drc_windows_*.txt`, `runs/signoff/drc_reach.txt` and,
for the release 2.1 layouts, `runs/signoff/drc_reach_2_1.txt`).

`make handoff` writes the views for chip integration into `build/handoff/`
from the slice's route and the top's ECO, and builds those stages first where
they are missing or out of date. It then reads each view once in the open
tools (LEF and Liberty in OpenROAD, GDS in KLayout, netlists, SPEF and SDC in
OpenSTA), fails on a view that is missing or does not load, and compares the
block Liberty's port timing with flat timing, in about 6 minutes on built
layouts (28 checks passed on the release 2.1 layouts). `make handoff-bad` shows each load check failing on a bad view. The record is
[runs/handoff_views.rst](runs/handoff_views.rst).
`make handoff-two-lane` and `make handoff-two-lane-bad` do the same for the
two-lane derivative from `wdec_slice_two_lane`'s route and abstract and
`wdec_two_lane`'s ECO, into `build/handoff_two_lane/` with the same file names
(28 checks passed in 11 minutes on the release 2.1 layouts, beside a sign-off run, [runs/sram_guard.rst](runs/sram_guard.rst); earlier runs in
[runs/handoff_views_two_lane.rst](runs/handoff_views_two_lane.rst)).

| Folder | Views |
|---|---|
| `gds/` | `wdec.gds` (the block with the four slices merged), `wdec_slice.gds` |
| `lef/` | `wdec.lef` (the block), `wdec_slice.lef` (the slice abstract) |
| `lib/` | `wdec_ss.lib` and `wdec_ff.lib` (the block), `wdec_slice_ss.lib`, `_tt`, `_ff` |
| `netlist/` | `wdec_slice.v`, `wdec_top.v`, and `wdec.v` (the top and the slice in one file) |
| `spef/` | `wdec_slice_ss.spef` and `wdec_top_ss.spef`, likewise for `tt` and `ff` |
| `sdc/` | `LEVEL_MODE.sdc` as in `constraints/`, and `LEVEL_MODE_routed.sdc` written on the routed layout, for `func` and `shift` |
| `reports/` | `handoff.txt` (views and checks), `liberty_vs_flat.txt`, `gds.txt` |

## Tools

- The machine's `signoff` command is the project's sign-off, and the project
  needs it. Its configuration is in `signoff/`.
- Synthesis, layout, simulation and equivalence tools: see
  [tools/README.rst](tools/README.rst).
- GNU make, Python 3, OpenROAD (the floorplan check), Yosys (cell models for
  the scan check), KLayout's Python module (GDS merge, the GDS cell check and pictures) and the
  ASAP7 platform (`PLATFORM`).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the top (`wdec`) and the slice (`wdec_slice`), one module per file |
| `rtl/models/` | simulation models of the SRAM macros |
| `model/` | bit-exact reference model and the queue model of the bank scheduler |
| `tb/` | self-checking top-level testbench |
| `tests/` | unit tests (`unit/`), the four-state check (`xcheck/`) and the project's bad cases (`cases/`) |
| `constraints/` | constraints of each level by mode |
| `flow/` | flow library and the floorplan, placement, clock, route and ECO scripts of each level |
| `scripts/` | CI script and the project's own checks |
| `signoff/` | sign-off configuration, limits and the pending list |
| `designs/` | design descriptions for sign-off |
| `tools/` | everything that names the design tools |
| `doc/` | specification, interface, integration notes, design review and pictures |
| `runs/` | table of runs, run records, sign-off figures and report excerpts |
