# Dowitcher-ATU

Dowitcher-ATU is the per-sample atomic unit of an automotive GPU. It applies 32-bit integer
atomics (add, min, max, and, or, xor, exchange, compare-exchange) to the samples of
fragment-compressed MSAA surfaces with up to 8 samples and 8 fragments a pixel, takes requests
from two shader ports, and keeps the tiles it works on in SRAM backed by the GPU's L2. It is built
on ASAP7 for 900 MHz at SS, 0.63 V, 100 C with a 15-year aging grade, as a top level (`atu_top`)
and four copies of one hardened partition (`atu_partition`), with 42 SRAM macros.

![atu_partition after placement](runs/atu_partition_placed.png)

This design is **not signed off**. The RTL, testbench, models, constraints and the flow through
the clock tree exist at full size for both levels, with the scan chains stitched and a flush
command added. Neither level has been routed: global routing overflows in the partition and stops
with an error at the top (runs/partition_route.rst, runs/top_route.rst). GDS, the partition's
routed views and the whole sign-off run have therefore not been made, and RTL freeze has not been
declared, because the top's placement calls for two more pipeline stages in its RTL.

## Targets and results

Bench, coverage and mutant figures come from the RTL and bench of commit 9b6c5e2 at both levels
(the mutant figures before the `buffer_merge` run was added in commit 2f14f94). Layout figures
come from the flow of commit 9b6c5e2 (partition 8, with an earlier form of the SRAM clock
script, and top 6's placement), 2f14f94 (partition 9) and 32d6748 (top 6's tree and route,
partition 10, and partition 11 with the placement density set to 0.48 on the command line), all
on that RTL, in the runs that the last column names (runs/README.rst). They rest on the typical-only SRAM views and on placement
parasitics, so they are estimates.

| target | limit | measured | run |
|---|---|---|---|
| sustained rate, spread addresses | 2.0 pixel atomics a cycle | 2.000 | bench `+test=workload` on the RTL |
| request-to-response latency, hit | at most 18 cycles | 16 | bench `+test=latency` on the RTL |
| random addresses (reported only) | none | 1.743 a cycle | bench `+test=random` on the RTL |
| bench runs | all pass | 12 of 12 (17 tests, some in one simulation) | `make bench` |
| coverage of the RTL | 90% of lines and branches | top 100% / 99.8%, partition 100% / 100% | `make mutants` (coverage check) |
| mutants, all draw / control draw | 85% / 70% | top 29 of 30 / 17 of 20, partition 28 of 30 / 19 of 20 | `make mutants` |
| partition cells at synthesis | at most 72,000 (1.5 x 48,000) | 93,841 | partition synthesis, run partition 8 |
| top cells at synthesis | at most 42,000 (1.5 x 28,000) | 47,620 | top synthesis, run top 6 |
| partition setup WNS after placement, SS | not negative | 0.0 ps | run partition 8 |
| partition setup WNS after the clock tree, SS | not negative | -137.1 ps (TNS -1.6 ns), after repair and a wide legalization | run partition 9 |
| partition hold WNS after the clock tree, FF | not negative | -98.8 ps after 15,612 hold buffers | run partition 9 |
| partition global route | no overflow | overflow after the first pass (390,457 in the report of iteration 5); stopped | run partition 9 |
| partition global route of the placed database, density 0.58 | no overflow | total overflow 5,521 after 5 extra iterations, 1,878 after 15, 3,087 after 20; stopped | run partition 10 |
| partition global route of the placed database, density 0.48 | no overflow | total overflow 12,943 after 5 extra iterations; stopped | run partition 11 |
| partition setup WNS after the clock tree at density 0.58, SS | not negative | +1.2 ps after repair | run partition 10 |
| top setup WNS after placement, SS | not negative | -804.7 ps (die crossings without a register) | run top 6 |
| top setup and hold WNS after the clock tree, no repair | not negative | -1,517.6 ps and -595.0 ps, insertion about 2 ns | run top 6 |
| top global route | no overflow | stopped with GRT-0228 | run top 6 |
| partition utilization after placement | 54% | 54.5% | run partition 8, `make check-partition` |
| partition outline | near 1:1.4 | 268.70 x 192.24 um (1.40) | `make check-partition` |
| top channels between partitions | at most 12 um | 11.95 um | `make check-top` |
| SLVT share | at most 25% of cells | partition 10.7%, top 17.0%, placed | runs partition 8 and top 6 |
| M6 reserve in the partition | a third of the tracks | 34.0% of the core height in 35 bands | `make check-partition` |
| scan | every flop but the reset synchronizers | 20,369 partition flops in 16 chains; top 17,432 flops in 17 chains | scan stitch log, runs partition 8 and top 6 |
| L2 protocol and pipeline models | no error | no error | `make model` |
| sign-off (`signoff run`) | SIGNOFF PASS at both levels | not run; `--early` passes at the partition | `make early-partition` |

## Open items

Each of these stands in `signoff/pending` with its figure, or is not run yet.

- **Cell counts.** Both levels are over the sign-off size limit: the partition at 93,841 cells
  (20,369 flops) against 72,000, the top at 47,620 against 42,000. The plan's queue, tile table,
  buffers and reorder-buffer side bits alone need these flops, and every ASAP7 flop comes with an
  output inverter. Meeting the limit needs a reviewed change of the plan (for example a shallower
  queue or reorder buffer), not a synthesis setting.
- **Partition clock tree and hold.** The queue entries' gate enables no longer fail setup, and
  setup after repair ends at -12.5 ps. Hold fails at 9,605 endpoints before repair, led by flops
  of the lookup stage whose launch and capture sit on different gated branches, and repair needs
  15,612 buffers, which the legalizer places only with a reach of 49 um (runs/partition_route.rst).
  Padding the early gated branches to the ungated flops' mean, tried on the built tree, made hold
  worse and is not in the flow.
- **Partition routing.** Global routing of partition 9 overflowed in the first pass, under the
  pin edge where the placer had packed the cells at a density of 0.62 and left the corners beside
  the tile banks empty. At 0.58 (partition 10) the placed database, routed globally without its
  tree, fell from 5,521 of total overflow after five extra iterations to 1,878 after fifteen and
  rose to 3,087 after twenty, at the compare SRAM's pin edge and between the tile banks, so it
  still does not route. At 0.48 (partition 11) the cells fill the corners but crowd the 18 um
  column that the two pairs of tile banks share for their pins, and the overflow after five extra
  iterations was 12,943. The next steps are a wider or turned tile-bank pin column and more room
  at the compare SRAM's pin edge, and fewer hold buffers.
- **Top timing and routing.** Two die crossings have no register: the L2 fill data from the
  south band to the mask cache (-805 ps at placement) and `flush_req` to partition 3 (-788 ps).
  Each needs a pipeline stage in the RTL. The top's tree from the new trunk reaches its flops at
  about 2 ns, and global routing stopped with GRT-0228 (runs/top_route.rst).
- **Mutants and the manual.** The `buffer_merge` run catches the partition's write-buffer merge
  survivor with one cycle of margin (17 cycles against the limit of 18), and it counts on a
  refused op in the lookup stage keeping drains off its bank pair, which the manual's section
  Issue and replay does not state. The mutant check has not been run again with this run.
- **APB budget in shift (tool).** In shift the sign-off command requires half of the 10 ns
  period as the outside delay of every port and does not take the APB's 4 ns budget, which the
  constraints keep in both modes because a register read is combinational from `apb_paddr` to
  `apb_prdata`. The `sdc` items `input_delay/shift` and `output_delay/shift` stand in
  `signoff/pending` with a `tool:` reason, and `make flat-timing` times the APB ports in shift
  against 4 ns instead. They were not tried again in a whole run, since none was made.
- **Top IR drop.** The top's `power.sources` now stand in `signoff/atu_top.power.toml`, written
  by `scripts/bump_sources.tcl` from the top's grid for a 100 um bump array per rail with 16 um
  pads. The chip's bump pitch is not given by the requirements, so this pitch is the project's
  assumption. No drop has been computed with it yet.
- **Not yet run.** Detailed routing, GDS, the routed partition views, the whole `signoff run` in
  every mode and corner, flat timing across the hierarchy, the layout metric scripts on routed
  databases, the scan shift simulation on final netlists and static IR drop. The project scripts
  for these exist (`make layout-partition`, `make clock-report-partition`, `make flat-timing`,
  `make scan-shift-partition`, `make xcheck` and their self-tests) and were tested on placed
  databases and small routed test designs only; `make xcheck` passes on the RTL.

## Building

The machine needs the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, OpenROAD, Verilator and the `signoff` command, which is the project's sign-off
tool. `make model` also needs Debian's `rumur` package.

| command | what it does |
|---|---|
| `make grade` | copies the kit's Liberty under `build/grade` and writes the grade's derates for each corner |
| `make bench` | runs the twelve testbench runs on the RTL through `signoff` |
| `make mutants` | bench, coverage and mutants at both levels |
| `make place-partition`, `make place-top` | synthesis, floorplan and placement of each level |
| `make cts-partition`, `make route-partition`, `make final-partition`, `make views-partition` | clock tree, routing, GDS and the partition's hand-off views (and the same `-top` targets) |
| `make check-partition`, `make check-top` | holds the placed design to the floorplan and scan targets |
| `make early-partition`, `make early-top` | `signoff run --early` on the placed partition and the synthesized top |
| `make signoff` | both levels to GDS, `signoff run` on each and the project's own checks beside it (not yet run) |
| `make layout-partition`, `make clock-report-partition`, `make flat-timing`, `make scan-shift-partition`, `make xcheck` | the project's own checks: M6 tracks, clock layers and SLVT share, clock skew and insertion, flat timing across the hierarchy, a shift through every chain, a four-state simulation; each has a `-selftest` target that must fail on damaged input |
| `make power-sources-top` | writes `signoff/atu_top.power.toml`, the top's IR feed points at the bump pitch, from its grid |
| `make model` | the Murphi models of the L2 protocol and the partition pipeline |
| `make ci` | the continuous-integration sequence, run by `.ci/run` |

The test command is `make ci`. In a clean clone of commit 475211a, with an empty `HOME`, it
passed in 53 minutes on 15 cores that other runs shared for its first half, most of it the
partition's synthesis and timing-driven placement and the mutants. The commits after it change
only documents and run records. `signoff/pending` lists
every check that is known to fail, with its figure and cause.

## Documents

- `doc/specification.rst`: the reference manual (formats, organisation, floorplan, clocking,
  budgets).
- `doc/interface.rst`: ports, registers and ordering rules, enough to verify from.
- `doc/design_review.rst`: the review findings with their fixes and covering runs.
- `doc/models.rst`: the protocol and pipeline models.
- `runs/README.rst`: the table of flow runs and their records.
