# Puckrel-WDEC

Puckrel-WDEC is the additive-codebook weight decoder that sits beside one
matrix-engine cluster. It takes code words from the NoC, rebuilds each group
of eight BF16 weights as the sum of four codebook vectors times the row's
scale, and sends 1,024-bit rows to the matrix engine. It is built in ASAP7 at
709 ps as four mirrored one-lane slices around a spine.

![Routed slice, slice route 8](doc/images/wdec_slice.png)

The block is not signed off. The slice is routed, and the top has so far been
run only as a trial on an abstract of an earlier slice.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, slice, SS with OCV, extracted | 709 ps period | +13.2 ps | slice route 8 |
| Setup, slice, read by sign-off | 709 ps period | +2.5 ps | sign-off on slice route 7 |
| Hold, slice, SS and FF | 0 ps | +23.0 ps SS, +7.8 ps FF | slice route 8 |
| Setup and hold, block, flat | 0 ps | not yet measured | |
| Clock insertion, pin to any register | 650 ps | not yet measured | |
| Clock skew inside a slice | 60 ps | 43.0 ps SS, 36.7 ps FF | slice route 8 |
| Clock skew across the block | 120 ps | not yet measured | |
| Port and slice-boundary budgets | see the specification, Budgets | not yet measured | |
| Latency, last code word to first row | 21 cycles | 21 cycles | bench, latency run |
| Sustained rate, uniformly random codes, set loading | 24 weights per cycle (one lane) | 30.00 | bench, workload run |
| Sign-off limit on the sustained rate | 48 weights per cycle | 30.00 (missed) | bench, workload run |
| Set load while decoding | none | 3,360 cycles | bench, workload run |
| Slice utilization | 63% | 65.0% | slice route 8 |
| Slice routing layers | M1 to M6 | M2 to M6, no overflow, no router marker | slice route 8 |
| SLVT share of cells | 32% | 12.7% (slice) | slice synthesis 2 |
| Cells, block | about 290,000 | not yet measured (slice 49,650) | slice synthesis 2 |
| Outline | about 1.1 to 1 | not yet measured | |
| Channels between slices | 12 um | 11.88 um | top trial 2 floorplan |
| Static IR drop | 3% per rail | not yet measured | |
| DRC and LVS | no class beyond a stock block's | not yet measured | |

The runs are described in [runs/README.rst](runs/README.rst).

## Closed and open

Closed:

- The RTL of both levels, with one lane per slice. All 12 runs of the
  top-level bench pass on the RTL in two-state and four-state simulation.
- The slice flow from synthesis to a routed layout, GDS and abstract at SS,
  TT and FF. Slice route 8 meets setup and hold with extracted parasitics and
  has no router marker.

Open:

- The top has not been run with the routed slice's abstract, and flat timing
  across both levels has not been run. The top trials missed the insertion
  limit with an older slice model (868 to 874 ps).
- The top has no synthesis of its own in the flow yet.
- The sign-off limit of 48 weights per cycle is the two-lane rate, which one
  lane cannot reach (peak 32).
- No bench run on a netlist, no scan shift simulation, no IR-drop analysis,
  and no DRC or LVS through sign-off on the current slice.

Every miss stands in `signoff/pending` with its figure.

## Running

```
make ci
```

`make ci` is what `.ci/run` calls. It runs the lock, design and bench checks
of both levels through sign-off and the slice flow at full size through
detailed routing. Mutants, the top's flow, the early sign-off checks and the
floorplan check are not yet in CI, because they were not seen to pass there;
they are run by hand (`make wdec`, `make wdec.check-floorplan`,
`signoff run ... --early`). `make wdec_slice.route`,
`make wdec_slice.abstract`, `make wdec_slice.gds` and
`make wdec_slice.picture` build the slice's layout, views, GDS and picture.

## Tools

- The machine's `signoff` command is the project's sign-off. Its
  configuration is in `signoff/`.
- Synthesis, layout, simulation and equivalence tools: see
  [tools/README.rst](tools/README.rst).
- GNU make, Python 3 and the ASAP7 platform (`PLATFORM`).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the top (`wdec`) and the slice (`wdec_slice`), one module per file |
| `rtl/models/` | simulation models of the SRAM macros |
| `model/` | bit-exact reference model and the queue model of the bank scheduler |
| `tb/` | self-checking top-level testbench |
| `tests/` | unit tests (`unit/`) and the project's own test inputs (`cases/`) |
| `constraints/` | constraints of each level by mode |
| `flow/` | flow library and the floorplan, placement, clock and route scripts of each level |
| `scripts/` | CI script and the project's own checks |
| `signoff/` | sign-off configuration, limits and the pending list |
| `designs/` | design descriptions for sign-off |
| `tools/` | everything that names the design tools |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs and run records |

Figures are from the runs named in the tables, on the commits that carry them in `runs/`.
