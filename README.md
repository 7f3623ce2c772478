# Dowitcher-ATU

Dowitcher-ATU is the per-sample atomic unit of an automotive GPU. It applies 32-bit integer
atomics (add, min, max, and, or, xor, exchange, compare-exchange) to the samples of
fragment-compressed MSAA surfaces with up to 8 samples and 8 fragments a pixel, takes requests
from two shader ports, and keeps the tiles it works on in SRAM backed by the GPU's L2. It is built
on ASAP7 for 900 MHz at SS, 0.63 V, 100 C with a 15-year aging grade, as a top level (`atu_top`)
and four copies of one hardened partition (`atu_partition`), with 42 SRAM macros.

![atu_partition after placement](runs/atu_partition_placed.png)

This design is **not signed off**. The RTL, testbench, models, constraints and the flow through
placement exist at full size for both levels, and the partition meets its placed timing target.
Clock trees, scan stitching, routing, GDS and the whole sign-off run have not been done yet.

## Targets and results

RTL simulation figures come from the testbench on the RTL of commit 97d6664. Partition placement
figures come from the flow on commit cd39c84, whose partition RTL, constraints and flow are those
of 97d6664. The top's placement figures come from the top RTL of commit 5e3799c.
Placement figures rest on the typical-only SRAM views and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| sustained rate, spread addresses | 2.0 pixel atomics a cycle | 2.000 | bench `+test=workload` on the RTL |
| request-to-response latency, hit | at most 18 cycles | 16 | bench `+test=latency` on the RTL |
| random addresses (reported only) | none | 1.743 a cycle | bench `+test=random` on the RTL |
| bench runs | all pass | 12 of 12 | `make bench` |
| coverage of the RTL by all runs | 90% of lines and branches | 100% of lines, 99.8% of branches | `signoff run signoff/atu_top.toml --only coverage` |
| mutants, all draw / control draw | 26 of 30 / 14 of 20 | top 26 / 15, partition 27 / 19 | `make mutants` |
| partition cells at synthesis | at most 72,000 (1.5 x 48,000) | 93,371 | partition synthesis by the flow |
| top cells at synthesis | at most 42,000 (1.5 x 28,000) | 47,354 | top synthesis by the flow |
| partition setup WNS after placement, SS | no worse than -56 ps | -9.7 ps (TNS -36 ps) | runs/README.rst, partition 5 |
| partition hold WNS after placement, FF, ideal clocks | not negative | -12.0 ps (hold is repaired after the clock tree) | runs/README.rst, partition 5 |
| top setup WNS after placement, SS | no worse than -56 ps | -533 ps (TNS -68 ns), on the revised top RTL | runs/README.rst, top 3 |
| partition utilization after placement | 54% | 63.1% | `make check-partition` |
| partition outline | near 1:1.4 | 248.67 x 177.93 um (1.40) | `make check-partition` |
| top channels between partitions | at most 12 um | 11.97 um | `make check-top` |
| SLVT share | at most 25% of cells | partition 9.3%, top 7.1% | `make check-partition`, `make check-top` |
| M6 reserve in the partition | a third of the tracks | 33.6% of the core height in 32 bands | `make check-partition` |
| L2 protocol and pipeline models | no error | no error, 2 min 34 s | `make model` |
| sign-off (`signoff run`) | SIGNOFF PASS at both levels | not run | |

## Open items

Each of these stands in `signoff/pending` with its figure.

- **Cell counts.** Both levels are over the sign-off size limit: the partition at 93,371 cells
  (20,301 flops) against 72,000, the top at 47,354 (17,430 flops) against 42,000. The plan's
  queue, tile table, buffers and reorder-buffer side bits alone need these flops, and every ASAP7
  flop comes with an output inverter. Meeting the limit needs a reviewed change of the plan (for
  example a shallower queue or reorder buffer), not a synthesis setting.
- **Partition utilization.** 63.1% after placement against 54%: placement repair added about
  31,000 cells to the synthesized count. An outline of 268.7 x 192.2 um gives 54% at the placed
  count, and the top's outline grows with it.
- **Top timing.** The revised top RTL (+234 ps at synthesis) placed at -533 ps. The worst paths
  are the L2 port registers and their reset synchronizer, which the placer put in the spine, far
  from the south L2 pins; a placement region over the south band for them is the next step.
- **Not yet run.** Scan stitching and the chain flush, clock trees at both levels, routing, GDS,
  the partition's routed views, the whole `signoff run`, flat timing across the hierarchy, IR
  drop and the four-state simulation of the whole top. Coverage is measured but not yet part of
  CI, which adds it at RTL freeze.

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

The test command is `make ci`. It takes over an hour on 15 cores, most of it the partition's
timing-driven placement and setup repair, against the 20 minutes aimed at. `signoff/pending` lists
every check that is known to fail, with its figure and cause.

## Documents

- `doc/specification.rst`: the reference manual (formats, organisation, floorplan, clocking,
  budgets).
- `doc/interface.rst`: ports, registers and ordering rules, enough to verify from.
- `doc/design_review.rst`: the review findings with their fixes and covering runs.
- `doc/models.rst`: the protocol and pipeline models.
- `runs/README.rst`: the table of flow runs and their records.
