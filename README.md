# Dowitcher-ATU

Dowitcher-ATU is the per-sample atomic unit of an automotive GPU. It applies 32-bit integer
atomics (add, min, max, and, or, xor, exchange, compare-exchange) to the samples of
fragment-compressed MSAA surfaces with up to 8 samples and 8 fragments a pixel, takes requests
from two shader ports, and keeps the tiles it works on in SRAM backed by the GPU's L2. It is built
on ASAP7 for 900 MHz at SS, 0.63 V, 100 C with a 15-year aging grade, as a top level (`atu_top`)
and four copies of one hardened partition (`atu_partition`), with 42 SRAM macros.

![atu_partition after global placement](runs/atu_partition_placed.png)

This design is **not signed off**. The RTL, testbench, models, constraints and the flow through
global placement exist at full size for both levels. Routing, clock trees, scan stitching and the
whole sign-off run have not been done yet.

## Targets and results

Figures come from commit FIGURES_COMMIT unless a row says otherwise. RTL simulation figures come
from the testbench on the RTL. Placement figures rest on the typical-only SRAM views and are
estimates.

| target | limit | measured | run |
|---|---|---|---|
| sustained rate, spread addresses | 2.0 pixel atomics a cycle | 2.000 | bench `+test=workload` on the RTL |
| request-to-response latency, hit | at most 18 cycles | 15 | bench `+test=latency` on the RTL |
| random addresses (reported only) | none | 1.744 a cycle | bench `+test=random` on the RTL |
| bench runs | all pass | 12 of 12 | `make bench` |
| mutants, all draw / control draw | 26 of 30 / 14 of 20 | MUTANTS_FIGURE | `make mutants` |
| partition cells at synthesis | at most 72,000 (1.5 x 48,000) | 92,563 | runs/partition_synthesis.rst |
| top cells at synthesis | at most 42,000 (1.5 x 28,000) | 44,322 | runs/partition_synthesis.rst |
| partition setup WNS after placement, SS | no worse than -56 ps | PARTITION_WNS | runs/README.rst |
| top setup WNS after placement, SS | no worse than -56 ps | TOP_WNS | runs/README.rst |
| partition utilization | 54% | PARTITION_UTIL | `make check-partition` |
| partition aspect ratio | near 1.4 | 1.40 (248.67 x 177.93 um) | `make check-partition` |
| SLVT share | at most 25% of cells | PARTITION_SLVT | `make check-partition` |
| M6 reserve in the partition | a third of the tracks | 33.6% of the core height in 32 bands | `make check-partition` |
| L2 protocol and pipeline models | no error | no error, 2 min 34 s | `make model` |
| sign-off (`signoff run`) | SIGNOFF PASS at both levels | not run | |

## Open items

OPEN_ITEMS

## Building

The machine needs the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, OpenROAD, Verilator and the `signoff` command, which is the project's sign-off
tool. `make model` also needs Debian's `rumur` package.

| command | what it does |
|---|---|
| `make grade` | writes the graded Liberty (SS cell delays x 1.08) under `build/grade` |
| `make bench` | runs the twelve testbench runs on the RTL through `signoff` |
| `make mutants` | bench and mutants at both levels |
| `make place-partition`, `make place-top` | synthesis, floorplan and placement of each level |
| `make check-partition`, `make check-top` | holds the placed design to the floorplan and scan targets |
| `make early-partition`, `make early-top` | `signoff run --early` on the placed partition and the synthesized top |
| `make model` | the Murphi models of the L2 protocol and the partition pipeline |
| `make ci` | the continuous-integration sequence, run by `.ci/run` |

The test command is `make ci`. `signoff/pending` lists every check that is known to fail, with its
figure and cause.

## Documents

- `doc/specification.rst`: the reference manual (formats, organisation, floorplan, clocking,
  budgets).
- `doc/interface.rst`: ports, registers and ordering rules, enough to verify from.
- `doc/design_review.rst`: the review findings with their fixes and covering runs.
- `doc/models.rst`: the protocol and pipeline models.
- `runs/README.rst`: the table of flow runs and their records.
