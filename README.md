# Puckrel-WDEC

Puckrel-WDEC is the additive-codebook weight decoder that sits beside one
matrix-engine cluster. It takes code words from the NoC, rebuilds each group
of eight BF16 weights as the sum of four codebook vectors times the row's
scale, and sends 1,024-bit rows to the matrix engine. It is built in ASAP7 at
709 ps as four mirrored one-lane slices around a spine, about 263,000 cells
and 40 SRAM macros.

![Top run 7, drawn from its GDS with the slices' layout; supply grid and fill cells left out](doc/images/wdec.png)

Both levels are signed off (release 1.1). A whole run of the sign-off command
ends in SIGNOFF PASS on the slice (`wdec_slice`, slice route 13) and on the
top (`wdec`, top run 7, with the four slices by their views and their GDS), and
the project's own checks pass on the same layouts: equivalence at both levels,
the SLVT share, scan shift through all 36 chains, the flat clock and every
slice boundary group within its budget in all four placed slices. The RTL is
frozen (see the specification, RTL freeze). Figures that rest on the SRAMs'
typical-only views are estimates.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, slice, sign-off at SS | 0 ps | +14.9 ps | sign-off on slice route 13 |
| Hold, slice, sign-off at SS and FF | 0 ps | +5.0 ps | sign-off on slice route 13 |
| Setup and hold, top, sign-off, slices by their views | 0 ps | setup +9.4 ps SS (port `code_data[164]`); hold +10.2 ps SS, +10.1 ps FF | sign-off on top run 7 |
| Setup and hold, top, router's extraction | 0 ps | +5.2 ps SS; +18.4 ps SS, +10.2 ps FF | top run 7, ECO gate |
| Clock insertion, pin to any register, flat | 650 ps | 500.6 ps SS, 334.4 ps FF | flat clock, top run 7 with slice route 13 |
| Clock skew inside a slice, flat | 60 ps | 44.3 ps SS, 33.4 ps FF | flat clock, top run 7 |
| Clock skew across the block, flat | 120 ps | 45.6 ps SS, 36.4 ps FF | flat clock, top run 7 |
| Slice boundary budgets, flat, four placed slices | each group's split, [doc/budgets.rst](doc/budgets.rst) | every group within both sides at SS and FF; hold through a slice pin +27.6 ps SS, +25.4 ps FF | flat boundary, top run 7 with slice route 13 |
| Latency, last code word to first row | 21 cycles | 21 cycles | bench, latency run |
| Sustained rate, uniformly random codes, set loading | 24 weights per cycle (one lane) | 30.00 | bench, workload run |
| Set load while decoding | none | 3,360 cycles | bench, workload run |
| Static IR drop, slice | 0.8% | 0.72% VDD, 0.69% VSS (estimate: typical-only SRAM power) | sign-off on slice route 13 |
| Static IR drop, top, slices drawing their own run's power | 2.2% | 1.13% VDD, 1.39% VSS (estimate) | sign-off on top run 7 |
| Power, block, workload at TT | none | 485 mW, of it 115.9 mW in each slice (estimate) | sign-off on top run 7 and slice route 13 |
| SLVT share of cells, all levels | 32% | 16.44% | `make signoff-vt`, top run 7 with slice route 13 |
| Cells, block | about 290,000 | 263,244 standard cells routed, decaps and fillers aside | top run 7 with slice route 13 |
| Slice utilization at the floorplan | 63% | 63.0% (65% routed) | slice route 13 |
| Slice global route overflow after repair | none | 14 tracks over the adjusted capacity, none over the raw capacity | slice route 13 |
| Die and its area at RTL freeze | about 1.1 to 1; 204,000 um2 | 470.718 x 433.080 um, 1.087 to 1; 203,859 um2 | top run 7 |
| Slice area at RTL freeze | 38,900 um2 | 196.344 x 197.640 um, 38,805 um2 | slice route 13 |
| Channels between slices | 12 um | 11.88 um | top run 7 |
| Line and branch coverage | 90% | 99.4% and 98.8% (slice run) | sign-off on slice route 13 |
| Mutants caught, all and control | 85% and 70% | slice 30 of 30 and 19 of 20, top 28 of 30 and 18 of 20 | sign-off runs of both levels |
| Gate-level bench, 12 runs, 3 random starts and all ones | every run | 24 of 24 items at each level | sign-off on slice route 13 and top run 7 |
| Equivalence of each level's last netlist to RTL | proof | proved at both levels (exit 0) | `make signoff-equiv`, top run 7 and slice route 13 |
| DRC and LVS, both levels | no class beyond a stock block's | pass at both levels; with the draws `--seed 2` to `--seed 5`, the deck ran on 1,003 of the top's 2,112 windows and 197 of the slice's 400 | sign-off on slice route 13 and top run 7, DRC draws |
| Standard cells of each level's GDS against the kit's | each cell once, the kit's shapes | pass at both levels | `make signoff-gds-cells` |
| Scan shift through every chain | 8 chains a slice, 36 in all | 36 of 36 pass (8 of 8 on the slice alone) | `make signoff-scan`, top run 7 with slice route 13 |

The runs are described in [runs/README.rst](runs/README.rst), and the
changes of release 1.1 in [doc/releases.rst](doc/releases.rst). The figures
come from layouts built in the working tree at commit `de70e44` and built
again to the same bytes by `make signoff` in a clean checkout of `6f5d027`;
the commits between them change only the sign-off record, documents, records
and one check's label. Later commits add the two-lane derivative, and
`make signoff` in a clean checkout of `0e2b22b` rebuilt the release to the
same GDS bytes and signed it off again (see Two-lane derivative below). The sign-off
reports are excerpted in [runs/signoff/](runs/signoff), the flat timing in
[runs/flat_timing.txt](runs/flat_timing.txt), and the drop map of the top is
[doc/images/wdec_ir.png](doc/images/wdec_ir.png).

## Sign-off

| Level | Run | Verdict | Checks |
|---|---|---|---|
| `wdec_slice` | slice route 13, build/signoff/slice_run15 | SIGNOFF PASS | 28 passed, 6 not applicable |
| `wdec` | top run 7, build/signoff/wdec_run7 | SIGNOFF PASS | 29 passed, 5 not applicable |
| `wdec_slice` | `make signoff` in a clean checkout of `6f5d027`, its build/signoff/wdec_slice | SIGNOFF PASS | 29 passed, 5 not applicable |
| `wdec` | `make signoff` in a clean checkout of `6f5d027`, its build/signoff/wdec | SIGNOFF PASS | 30 passed, 4 not applicable |

The first two runs recorded their figures in `runs/signoff.csv`, and their
excerpts are [runs/signoff/wdec_slice.txt](runs/signoff/wdec_slice.txt) and
[runs/signoff/wdec.txt](runs/signoff/wdec.txt). The clean checkout's runs
judged GDS byte-identical to theirs
([runs/gds_reproducibility.rst](runs/gds_reproducibility.rst)) with the same
figures, and their record checks pass against `runs/signoff.csv`; their
excerpts are [runs/signoff/clean_wdec_slice.txt](runs/signoff/clean_wdec_slice.txt)
and [runs/signoff/clean_wdec.txt](runs/signoff/clean_wdec.txt). Every excerpt
is written by `scripts/signoff_excerpt.py`. The top's IR drop counts each
slice at the power of its own run on the same GDS (485 mW in all).

## Closed and open

Closed:

- RTL of both levels, frozen. All 12 runs of the top-level bench pass on the
  RTL and on the synthesized and routed netlists of both levels, from three
  random starts and from all ones.
- Both levels from synthesis to GDS, the top with a scripted ECO on its routed
  layout. `make signoff` in a clean checkout of commit `6f5d027` rebuilt both
  from synthesis to the same GDS bytes as top run 7 and slice route 13, ended
  in SIGNOFF PASS at both levels and passed the project's own checks with
  their bad cases (exit 0, 78 minutes). `make handoff` passes on them (28
  checks).
- The slice's banks stand around the crossbar, derived in the specification
  (Floorplan, Slice) from the data flow and chosen over two other new
  arrangements at global route ([runs/slice_bank_arrangement.rst](runs/slice_bank_arrangement.rst)).
- Decap cells at both levels, placed before the detailed route and kept
  through the top's ECO: 33,457 in each slice and 80,924 in the top
  ([runs/decap.rst](runs/decap.rst)).
- The block GDS defines each cell once, with the kit's shapes, which
  `make signoff` checks at both levels ([runs/gds_cells.rst](runs/gds_cells.rst)).
- The top's supply grid, derived from the current in the specification
  (Budgets, Power and cells), with its drop map beside this page
  ([doc/images/wdec_ir.png](doc/images/wdec_ir.png)).
- Every slice boundary group within its own split in all four placed slices
  at SS and FF ([doc/budgets.rst](doc/budgets.rst)).
- Equivalence of both levels' last netlists with the RTL, flat clock, SLVT
  share and scan shift through all 36 chains.
- Hand-off views (`make handoff`), pin plan ([doc/pin_plan.rst](doc/pin_plan.rst)),
  integration notes ([doc/integration.rst](doc/integration.rst)) and release
  notes ([doc/releases.rst](doc/releases.rst)).

Known and written down for release 1.1 (`signoff/pending` holds no row of its levels):

- The SRAM macros have typical-only views, so SRAM paths, power, current and
  IR drop are estimates.
- The top's equivalence takes the RTL's x values as any value; CI proves that
  the one x that can reach state, a read past the end of the output FIFO,
  cannot happen.
- Mutants that the sign-off command's bench set leaves: top 3, 16, 95 and
  109, slice 90. The bench's `long_stall` run in CI kills 3; the others are
  equivalent in every state that the specification allows, as
  [runs/mutants.rst](runs/mutants.rst) argues.
- The slice's global route still overflows the adjusted capacity by 14 tracks
  after repair (108 in release 1.0), one track an edge where the crossbar
  channel meets the middle band and at the tile SRAMs' pin edge, and by none
  of the raw capacity. Detailed routing clears it with no marker. No
  arrangement or size tried reached zero, so this stays a listed miss
  ([runs/slice_bank_arrangement.rst](runs/slice_bank_arrangement.rst)).
- The slice's static drop doubled to 0.72% (VDD) against its 0.8%, worst at
  the north end of the crossbar channel, where the grid's strap pairs at the
  channel's edges fall beside the rows ([runs/release_1_1.rst](runs/release_1_1.rst)).
- The drop analysis draws a hardened block's current at the middle of each of
  its supply pin shapes, so the slice's M6 supply pins are cut into eight
  pieces (design review, row A8).
- Decaps are placed by a fixed rule; no dynamic drop analysis was run, since
  no tool here does it, and the kit has no Liberty view of the decap cells.
- The DRC deck runs on a fifth of each die's windows a draw. The default draw
  and the draws `--seed 2` to `--seed 5` pass at both levels on the release
  layouts and cover 1,003 of the top's 2,112 windows (47%) and 197 of the
  slice's 400 (49%), so about half of each die is not checked by the deck
  ([runs/release_1_1.rst](runs/release_1_1.rst)).

## Two-lane derivative

![Two-lane top, drawn from its GDS with the slices' layout; supply grid and fill cells left out](doc/images/wdec_two_lane.png)

The two-lane derivative builds the same RTL with two decode lanes in each
slice, as the levels `wdec_slice_two_lane` and `wdec_two_lane` (design files
`designs/*_two_lane.json`, which define `WDEC_LANES=2`; sign-off
configurations `signoff/*_two_lane.toml` on their own locked limits; build
folders of their own). Its derivation is the specification's last section,
Two-lane derivative. Its figures below come from the layouts built at commit
`fbd88fc` (slice GDS `b99a6278...`, top GDS `8fd1129c...`;
[runs/two_lane_closure.rst](runs/two_lane_closure.rst)). At two lanes each
slice registers the drain read beside its tile SRAMs, the one change to the
RTL after its freeze. Both derivative levels give SIGNOFF PASS on these
layouts and the project's checks pass, with nothing in `signoff/pending`;
the derivative is still not released, because the DRC deck has not run on a
large part of each die, no `make signoff-two-lane` from a clean checkout has
run on these layouts, and the release bars (`--release`) have not run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, uniformly random codes, set loading | 48 weights per cycle | 49.34 (48.50 to 49.34 over eight seeds) | bench, workload run at two lanes |
| Peak rate, no bank conflicts | 64 weights per cycle | 64.00 (59.4 across back-to-back tiles, the code port's framing) | bench, collisions run |
| Latency, last code word to first row | 21 cycles | 20 cycles | bench, latency run at two lanes |
| Stop after `weight_ready` falls | two edges | two edges, checked at every slice's tile SRAMs | bench, backpressure run; RTL checks |
| Mutants caught, all and control | 85% and 70% | slice 30 of 30 and 19 of 20, top 29 of 30 and 18 of 20 | sign-off command ([runs/mutants.rst](runs/mutants.rst)) |
| Cells, slice, synthesis | about 110,000 a level | 91,751 | two-lane closure |
| Die area, slice and top | 52,800 and 267,200 um2 | 52,720 and 267,053 um2 | sign-off command, goals |
| Setup and hold after routing, router's extraction | 0 ps | slice +6.7 ps and +7.6 ps; top ECO +2.9 ps and +9.3 ps | two-lane closure |
| Sign-off command, slice and top | SIGNOFF PASS | PASS at both levels (28 and 29 passed); setup +9.9 and +1.6 ps SS, hold +7.4 and +8.9 ps FF | two-lane closure, whole runs with `--record` |
| Drain read, sign-off | 0 ps | setup +9.9 ps, hold +13.0 ps | slice sign-off |
| Slice global route overflow after repair | none | 106 tracks over the adjusted capacity (best trial 41), none over the raw capacity | two-lane closure |
| Static IR drop, slice and top | 0.8% and 2.2% | 0.46% and 2.04% (estimate) | sign-off command |
| Clock insertion and skew, flat | 650 ps; 60 and 120 ps | 614.4 ps SS; 50.2 ps in each slice, 64.1 ps across the block | `make signoff-checks-two-lane` |
| Slice boundary budgets, flat, four placed slices | each group's split | all 72 groups within both sides at SS and FF (tightest `u_slice_sw/row_data`, 256.5 ps of 260 ps) | `make signoff-checks-two-lane` |
| Equivalence, SLVT share, scan, GDS cells | proof; 32%; 36 chains | proved at both levels; 20.36%; 8 of 8 and 36 of 36; pass | `make signoff-checks-two-lane` |
| Power, block, workload at TT | none | 584.1 mW (estimate) | sign-off on the top |

Closed: the gather window and tile buffer claim that reach the rate
([runs/two_lane_throughput.rst](runs/two_lane_throughput.rst)), the bench at
both lane counts ([runs/two_lane_bench.rst](runs/two_lane_bench.rst)), the
synthesis, floorplans, placement, clock trees and routing
([runs/two_lane_floorplan.rst](runs/two_lane_floorplan.rst),
[runs/two_lane_place_clock.rst](runs/two_lane_place_clock.rst),
[runs/two_lane_first_pass.rst](runs/two_lane_first_pass.rst)), and the
closure ([runs/two_lane_closure.rst](runs/two_lane_closure.rst)): the drain
read registered in the slice, which leaves setup and hold of 6.7 ps or more at
the route stage and 9.9 ps or more at sign-off; the registered boundary pins'
window widened by delay cells on the tree's own threshold voltage and by
40 ps more for the code and codebook words in the slice; the slice's row
outputs buffered beside their pins in the top; the stop assertion checked with
one low sample at every slice's tile SRAMs; the order-of-service survivors
killed by a directed conflict test against the queue model. CI builds both
derivative levels through the top's ECO, gates their last stages, checks the
top's floorplan targets and runs the early sign-off, the bench and mutants at
both levels and the long stall bench at both lane counts.

Open: the top's setup at sign-off is +1.6 ps, at the code and codebook input
registers, under the 5 ps that the closure aimed at, and the row output of
`u_slice_sw` is 3.5 ps inside its slice side; the slice's global route
overflows the adjusted capacity by 106 tracks after repair (none of the raw
capacity; three different attempts recorded, the best 41, against release
1.1's 14); the DRC deck has run on 371 of the slice's 552 windows and 536 of
the top's 2,700 on these layouts, all passing, and the draws go only to
windows with standard cells, so that further draws will not reach 90% of
either die; `make signoff-two-lane` from a clean checkout and the release
bars have not run on these layouts. The hand-off views of the derivative
are written from these layouts and load (`make handoff-two-lane`, 28 of 28 checks; [runs/handoff_views_two_lane.rst](runs/handoff_views_two_lane.rst)).

Release 1.1 stays as it was: the derivative's changes to shared RTL and
scripts leave the one-lane netlists of both levels byte-identical, and
`make signoff` in a clean checkout of `0e2b22b` rebuilt both release layouts
to their recorded GDS bytes (top `9c025ca1...`, slice `279318dc...`), gave
SIGNOFF PASS at both levels (29 and 30 passed) and passed the project's
checks (exit 0, 89 minutes). After the later changes to shared files (the
bench's new checks and the slice floorplan's tile SRAM plans), `make signoff`
in a clean checkout of `50e7f1b` did the same again: the same GDS bytes,
SIGNOFF PASS at both levels (29 and 30 passed, each with its figures' record
check) and the project's checks passing (exit 0, 64 minutes, beside the
derivative's run; [runs/gds_reproducibility.rst](runs/gds_reproducibility.rst)).
The derivative's closure then changed shared RTL checks and layout scripts
(the slice's setup and clock stages, the top's budgets and the views in its
content key) only behind settings that the derivative sets. The one-lane
netlists of both levels were synthesized again and are byte-identical, and
the CI run of commit `0b22aad` in a fresh clone rebuilt both release levels to
their recorded GDS bytes (and both derivative levels to the closure's signed-off
bytes); `make signoff` itself has not run again since
([runs/gds_reproducibility.rst](runs/gds_reproducibility.rst)).

## Running

```
make ci
```

`make ci` is what `.ci/run` calls (21 minutes on 15 cores in a fresh clone of commit `ef3574e`, with an empty home folder and 19 steps passed). It builds
both levels at full size from synthesis through the top's routed ECO, runs the
layout gate on each level's last stage (slack at each corner, unconstrained
endpoints, constraints that matched nothing, illegal macros, open supply
pins, unrouted nets and router markers) and the floorplan check, each with a
bad case that must fail, `signoff run --early` on each level's placed DEF,
equivalence of each level's last netlist, the proof of the output FIFO's
pointer range on which the top's equivalence rests (with its bad case), the
bench's `long_stall` run at both lane counts, and, beside the flow, the
sign-off command's lock, design, bench and mutants checks at every level. It
also builds both levels of the two-lane derivative through the top's ECO,
gates their last stages, checks the two-lane top's floorplan targets and runs
`signoff run --early` on each placed derivative level. A failure that `signoff/pending` lists is
reported and does not fail CI.

`make signoff-two-lane` does for the two-lane derivative what `make signoff`
does for the release (112 minutes in a clean checkout of `50e7f1b`), and `make signoff-checks-two-lane` and
`make signoff-checks-two-lane-bad` run the project's checks alone on its
layouts (results under `build/signoff_checks_two_lane/`). The derivative's
levels take the same stage targets (`make wdec_slice_two_lane.route`,
`make wdec_two_lane.eco`, `make wdec_two_lane.gds`, and
`make wdec_slice_two_lane.picture wdec_two_lane.picture`).

`make signoff` rebuilds both levels to GDS, runs the sign-off command whole on
the slice and then the top, and runs the project's own checks with their bad
cases (`make signoff-checks signoff-checks-bad`: equivalence, SLVT share,
scan shift through every chain, flat clock, flat boundary timing, the worst
flat paths, and each level's GDS against the kit's cell layouts). `make flat-docs` writes the measured budget tables of
[doc/budgets.rst](doc/budgets.rst) and the flat timing excerpt, and
`make wdec.ir-map` the drop map, from those runs. Other
targets: `make wdec_slice.route`, `make wdec_slice.abstract`, `make wdec.eco`,
`make wdec.gds`, `make wdec.picture` and `make wdec_slice.picture` (which draw
the pictures in `doc/images/` from each level's GDS), `make pin-plan` and
`make pin-plan-two-lane` (the release's and the derivative's tables of
`doc/pin_plan.rst`, with `make pin-plan-bad` and `make pin-plan-two-lane-bad`
as their bad cases),
`make wdec.check-floorplan`.

`make handoff` writes the views for chip integration into `build/handoff/`
from the slice's route and the top's ECO, and builds those stages first where
they are missing or out of date. It then reads each view once in the open
tools (LEF and Liberty in OpenROAD, GDS in KLayout, netlists, SPEF and SDC in
OpenSTA), fails on a view that is missing or does not load, and compares the
block Liberty's port timing with flat timing, in about 5 minutes on built
layouts. `make handoff-bad` shows each load check failing on a bad view. The record is
[runs/handoff_views.rst](runs/handoff_views.rst).
`make handoff-two-lane` and `make handoff-two-lane-bad` do the same for the
two-lane derivative from `wdec_slice_two_lane`'s route and abstract and
`wdec_two_lane`'s ECO, into `build/handoff_two_lane/` with the same file names
(28 checks passed in 6 minutes on the layouts of `50e7f1b`,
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
