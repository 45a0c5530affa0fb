# Puckrel-WDEC

Puckrel-WDEC is the additive-codebook weight decoder that sits beside one
matrix-engine cluster. It takes code words from the NoC, rebuilds each group
of eight BF16 weights as the sum of four codebook vectors times the row's
scale, and sends 1,024-bit rows to the matrix engine. It is built in ASAP7 at
709 ps as four mirrored one-lane slices around a spine, 225,128 cells and 40
SRAM macros.

![Top after its ECO, top run 4, drawn from its GDS with the slices' layout; supply grid and fill cells left out](doc/images/wdec.png)

The slice (`wdec_slice`) is signed off: a whole run of the sign-off command on
slice route 10 ends in SIGNOFF PASS. The top (`wdec`) is routed on the slice's
views, and its whole run ends in SIGNOFF FAIL on two checks, static IR drop
and DRC of the top's supply grid; timing, LVS, clocks, levels and the rest
pass. The RTL is frozen (see the specification, RTL freeze).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, slice, sign-off at SS | 0 ps | +8.0 ps | sign-off on slice route 10 |
| Hold, slice, sign-off at FF | 0 ps | +7.4 ps | sign-off on slice route 10 |
| Setup and hold, top, router's extraction | 0 ps | +5.8 ps SS, +7.7 ps FF | top run 4, ECO |
| Setup and hold, top, sign-off | 0 ps | +4.5 ps SS, +9.0 ps FF | sign-off on top run 4 |
| Clock insertion, pin to any register, flat | 650 ps | 512.5 ps SS, 342.6 ps FF | flat clock, top run 4 with slice route 10 |
| Clock skew inside a slice, flat | 60 ps | 48.4 ps SS, 33.3 ps FF | flat clock, top run 4 |
| Clock skew across the block, flat | 120 ps | 50.9 ps SS, 35.4 ps FF | flat clock, top run 4 |
| Slice boundary budgets, flat | see the specification, Budgets | 8 groups over in func SS, all with 91.7 ps or more of slack (listed) | flat boundary, top run 4 |
| Latency, last code word to first row | 21 cycles | 21 cycles | bench, latency run |
| Sustained rate, uniformly random codes, set loading | 24 weights per cycle (one lane) | 30.00 | bench, workload run |
| Set load while decoding | none | 3,360 cycles | bench, workload run |
| Static IR drop, slice | 0.8% | 0.474% VDD, 0.404% VSS | sign-off on slice route 10 |
| Static IR drop, top | 2.2% | 7.96% VDD, 9.65% VSS (missed, listed) | sign-off on top run 4 |
| Power, slice, workload at TT | none | 116.2 mW | sign-off on slice route 10 |
| SLVT share of cells, all levels | 32% | 13.05% | `make signoff-vt`, top run 4 with slice route 10 |
| Cells, block | about 290,000 | 225,128 (slice 49,650, top 26,528) | synthesis of slice route 10 and top run 4 |
| Slice utilization at the floorplan | 63% | 62.9% (64.7% routed) | slice route 10 |
| Die | about 1.1 to 1 | 470.718 x 433.080 um, 1.087 to 1 | top run 4 |
| Die area at RTL freeze | 204,000 um2 top, 38,900 um2 slice | 203,859 um2 top, 38,805 um2 slice | top run 4, slice route 10 |
| Channels between slices | 12 um | 11.88 um | top run 4 |
| Line and branch coverage | 90% | 99.4% and 98.8% (slice run) | sign-off on slice route 10 |
| Mutants caught, all and control | 85% and 70% | slice 30 of 30 and 18 of 20, top 28 of 30 and 18 of 20 | sign-off mutants runs |
| Gate-level bench, 12 runs, 3 random starts and all ones | every run | 24 of 24 items (synthesized and routed slice) | sign-off on slice route 10 |
| Equivalence, slice netlist to RTL | proof | proved (exit 0) | `make signoff-equiv-slice`, slice route 10 |
| Equivalence, top netlist to RTL | proof | no answer within 900 to 1,500 s (exit 2, listed) | top run 3 and CI |
| DRC and LVS, slice | no class beyond a stock block's | pass | sign-off on slice route 10 |
| DRC and LVS, top | no class beyond a stock block's | LVS pass; DRC 963 M7.W.2 and 12,638 V6.S markers in the grid (listed) | sign-off on top run 4 |
| Scan shift through every chain | 8 chains a slice, 36 in all | slice: 8 of 8 pass; top with four slices: 36 of 36 pass | `make signoff-scan-slice signoff-scan-top` |

The runs are described in [runs/README.rst](runs/README.rst). The figures come
from layouts built from commit `53a86d3`; later commits change only documents,
records and the pending list. The
sign-off reports are excerpted in [runs/signoff/](runs/signoff).

## Sign-off

| Level | Run | Verdict | Checks |
|---|---|---|---|
| `wdec_slice` | slice route 10, build/signoff/slice_run11 | SIGNOFF PASS | 27 passed, 7 not applicable |
| `wdec` | top run 4, build/signoff/wdec_run4 | SIGNOFF FAIL | 26 passed; ir and drc failed; goals open (listed) |

The top's misses are in its supply grid. The static drop is 7.96% on VDD and
9.65% on VSS at the slices against 2.2%, since the M8 and M9 mesh is too
thin at this power (485 mW), and the deck marks the grid's M6 to M9 via
stacks (963 on the M7 maximum width, 12,638 on V6 spacing). The pending
rows were written after this run had started, so the run reads FAIL and not
OPEN. Both levels record their figures in `runs/signoff.csv`. The excerpts
are [runs/signoff/wdec_slice.txt](runs/signoff/wdec_slice.txt) and
[runs/signoff/wdec.txt](runs/signoff/wdec.txt), written by
`scripts/signoff_excerpt.py`.

## Closed and open

Closed:

- RTL of both levels, frozen. All 12 runs of the top-level bench pass on the
  RTL in two-state and four-state simulation, and on the synthesized and the
  routed slice netlist from three random starts and from all ones.
- The slice from synthesis to GDS, signed off (SIGNOFF PASS).
- The top from its own synthesis through routing and a scripted ECO on the
  routed layout, with GDS, on the routed slice's views at SS, TT and FF.
- Flat clock timing across both levels within every limit.

Open, each listed in `signoff/pending` with its figure:

- Static IR drop and DRC of the top's supply grid (above, and
  runs/top_run_4.rst). The next grid keeps wide M8 straps clear of the M6
  pairs, limits the stacks' columns and widens the M6 pair spacing.
- Eight slice-boundary groups are over their budget split in func SS, though
  every path has 91.7 ps or more of slack. The top flow does not yet hold the
  top side of each path to its budget.
- The top's equivalence search ends without an answer.
- The mutants that survive are listed by the sign-off runs (top: 3, 16, 95,
  109; slice: 90 and one whose proof ran out of time). Mutant 95 is
  equivalent with the slices in place; 3 needs 2^22 stall cycles; 16 and 109
  change nothing visible in zero-delay simulation within the specification's
  reset length.
- Global routing of the slice starts with an overflow at the bank channels,
  which detailed routing clears (no marker).
- The GDS merge writes files that differ from run to run for the same layout
  (checked on the slice); the levels check passed on the file it was given.

## Running

```
make ci
```

`make ci` is what `.ci/run` calls (20 minutes on 15 cores in a fresh clone, with 10 steps passed and the top's listed equivalence miss). It builds
both levels at full size from synthesis through the top's routed ECO, runs the
layout gate on each level's last stage (slack at each corner, unconstrained
endpoints, constraints that matched nothing, illegal macros, open supply
pins, unrouted nets and router markers) and the floorplan check, each with a
bad case that must fail, `signoff run --early` on each level's placed DEF,
equivalence of each level's last netlist, and, beside the flow, the sign-off
command's lock, design, bench and mutants checks at both levels. A failure
that `signoff/pending` lists is reported and does not fail CI.

`make signoff` rebuilds both levels to GDS, runs the sign-off command whole on
the slice and then the top, and runs the project's own checks with their bad
cases (`make signoff-checks signoff-checks-bad`: equivalence, SLVT share,
scan shift through every chain, flat clock and flat boundary timing). Other
targets: `make wdec_slice.route`, `make wdec_slice.abstract`, `make wdec.eco`,
`make wdec.gds`, `make wdec.picture` and `make wdec_slice.picture` (which draw
the pictures in `doc/images/` from each level's GDS), `make pin-plan` (the
tables of `doc/pin_plan.rst`, with `make pin-plan-bad` as its bad case),
`make wdec.check-floorplan`.

`make handoff` writes the views for chip integration into `build/handoff/`
from the slice's route and the top's ECO, and builds those stages first where
they are missing or out of date. It then reads each view once in the open
tools (LEF and Liberty in OpenROAD, GDS in KLayout, netlists, SPEF and SDC in
OpenSTA), fails on a view that is missing or does not load, and compares the
block Liberty's port timing with flat timing, in about 5 minutes on built
layouts. `make handoff-bad` shows each load check failing on a bad view. The record is
[runs/handoff_views.rst](runs/handoff_views.rst).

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
  the scan check), KLayout's Python module (GDS merge and pictures) and the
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
