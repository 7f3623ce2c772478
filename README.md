# Dowitcher-ATU

Dowitcher-ATU is the per-sample atomic unit of an automotive GPU. It applies 32-bit integer
atomics (add, min, max, and, or, xor, exchange, compare-exchange) to the samples of
fragment-compressed MSAA surfaces with up to 8 samples and 8 fragments a pixel, takes requests
from two shader ports, and keeps the tiles it works on in SRAM backed by the GPU's L2. It is built
on ASAP7 for 900 MHz at SS, 0.63 V, 100 C with a 15-year aging grade, as a top level (`atu_top`)
and four copies of one hardened partition (`atu_partition`), with 42 SRAM macros.

![atu_partition routed, partition 25: cell density in grey, payload SRAMs green, mask stores orange, tile banks blue](runs/atu_partition_route_p25.png)

This design is **not signed off**. The RTL, testbench, models, constraints and the flow exist at
full size for both levels, with the scan chains stitched. The partition reaches GDS on the RTL of
commit 97b2ad8 with the flow of commit 6a13595 (partition 25). Two of every three rows in front of
both payload SRAMs' pin edges are blocked to placement for 14 um until the fill step, and the
detailed router runs the platform's full schedule: it left no violation after 28 iterations. On
that GDS, `make metal-gaps-partition` finds no marker on M1 to M6, V2 to V5, V1's edge rule or the
bend rule over the whole die, but 5 corner-to-corner gaps of 18 nm between V1 cuts
(V1.S.2, 23 nm), each where the router dropped a via onto a clock gate's pin beside the cell's
own V1. Its whole sign-off run with `--record` ends SIGNOFF OPEN: 22 groups pass, routing, drc
and lvs among them, and drc passes in two more draws whose windows cover every place of the
clean-build report of commit 0eb935d and partition 24's M6 corner. Size, slack (setup -231.4 ps
at SS, hold -69.8 ps at FF), clocks (port-register skew and clock slew), electrical and IR drop
(VSS 1.72%) stay open, each on its pending row with its figure, and the V1 gaps stand as a miss
of the layout. The hand-off views (LEF with every track of the reserved M6 bands open to the
top, Liberty at SS, TT and FF, each written in a session of its own, netlist and SPEF) are
written from partition 25's database. The top (top 31, commit d91127e, a 137 um spine) places
legally and has a clock tree against partition 22's views; its global route against the abstract
with every band track open (top 34) still overflows (586,180), over partitions 1 and 2 and in the
spine above them. The top has no detailed route, GDS or sign-off run. RTL freeze has not been
declared.

## Targets and results

Bench, coverage and mutant figures of earlier RTL came from `make ci` in a clean clone of commit 1a9f58f (68
minutes, with an empty `HOME`, beside other runs), whose top RTL is that of commit 7fbbf7f, whose
partition RTL is that of commit 9b6c5e2 and whose bench is that of commit a2a3d57; the bench
figures are the same as in the earlier clean clones of commits 366f5e6, 685ce99 and 832515d. Layout figures
come from the flow of commit 9b6c5e2 (partition 8, with an earlier form of the SRAM clock
script, and top 6's placement), 2f14f94 (partition 9) and 32d6748 (top 6's tree and route,
partition 10, and partition 11 with the placement density set to 0.48 on the command line), all
on that RTL. Partitions 12 and 13 ran the intermediate floorplans that runs/partition_route.rst
describes, which were not committed on their own, with the placement flow of commit 15ac426
(unchanged in 7b9e59c). Partition 14 is the placement that `make ci` made in a clean clone of
commit 685ce99; its tree and repair ran the flow of commit 59a255a, its global route without the tree and its
first with the tree the flow of commit 1224372, and its global routes with the clock layers set
on the command line the flow of commit 9e7b6e0.
Partition 15 is partition 14's placement taken through the tree and its repair with the flow of
commit 0e144d0, and its global routes with that commit too; partition 16 is the same placement
through the tree alone with the flow of commit 6689e04, then through the tree and its repair
with the flow of commit 2f6bee7. Its later global routes (runs A to J in runs/partition_route.rst)
ran the flow of commit 2f6bee7 with the layer settings on the command line (A, C, D), a
spreading script that was not kept (E), intermediate forms of the per-layer setting and the
congestion switch of commit 82d66f4 (F to I), and commit 82d66f4 itself (J, and K with the
clock layers on the command line). Runs L, M and N ran commit 326c4e5 with the settings of
commit a9508e1 on the command line (and the clock and signal layers for L and M); L2 and N2 ran
the repair script of commit a9508e1 on their databases in a session of their own, and run P is
detailed routing of run N's database with the flow of commit a9508e1. Partition 17 ran the
flow of commit 0724aa4 from synthesis on the partition RTL of commit 9b6c5e2. Partition 18 ran it again
from synthesis on a new machine, to the tree; its global and detailed routes ran the flow of commit
34d0646 (10 threads). Partition 18b is its global route routed in detail again with
the flow of commit 34d0646, the iterations capped at six and the route ECO off on the command
line (14 threads), then finished to GDS; its checks ran the scripts of the commit that records
it.
Top 7 ran the RTL of commit 148db74 with the flow of commit 3cc9912, tops 10 to 13 variants of
the fences that runs/top_pipeline.rst describes, and top 14 the flow of commit 6c7bd88. Tops 15
to 20 are tree builds on top 14's placement with intermediate forms of the tree scripts that
commit 0e144d0 holds; tops 21 and 22 ran commit 0e144d0 (top 21 on top 14's placement and RTL,
top 22 from synthesis on the RTL with one port gate synchronizer per output). Top 23 ran
commit 366f5e6 from synthesis against views written from partition 16's repaired tree, and tops
24a and 24b are tree builds on top 23's placement with gate placement scripts that were not
committed (runs/top_clock_tree.rst). Top 25 ran the RTL of commit 7fbbf7f with the flow of commit
326c4e5, once as committed and once with the placer's step coefficient on the command line. Top 26 ran the same RTL with
the flow of commit 0724aa4 (the top's part unchanged since 326c4e5), as committed and with the
placer settings on the command line that runs/top_clock_tree.rst gives. Partitions 20 and 21 ran from synthesis on a new machine with the partition RTL of commit 9b6c5e2 (unchanged since): partition 20 with the flow of commit 00ab223 without the input stage's part of `flow/clock_gate_advance.tcl`, partition 21's tree, routes, GDS, views and checks with commit 00ab223 itself (the detailed route capped at nine iterations and the route ECO off on the command line, 10 threads), and its whole sign-off run with the configuration of that commit; structure, equiv and rtl were run again with that of commit 12be43d. Top 27 ran the RTL of commit 7a63c96 with the flow of commit 00ab223 against views from partition 20's placement, and top 28 ran top 27's synthesis with fence scripts that were not committed. Partition 21's recorded sign-off run used the configuration of commit 12be43d and the pending rows of commit eb45e96. Top 29 ran top 27's synthesis against partition 21's views: its placement with the flow of commit 2d9e449, its tree with that of commit 6e76cb3 (the repairs after the tree run in a session of their own from the saved tree, as that commit's settings give them), its first global route with that of commit 6e76cb3, its second with that of commit e1a2818 but the platform's 25% of each layer held back, and its third with commit e1a2818 as it stands, each on 12 threads. Partition 21's views were written again with the view script of commit 102e93d, after top 29's runs. Partition 22 ran the partition RTL of commit 97b2ad8 from synthesis on a new machine: synthesis to placement with the flow of commit 97b2ad8, the tree, routes and GDS with that of commit ea5c3bc (the detailed route capped at two iterations on 12 threads and the route ECO off on the command line, the stages before it on 8 threads), its views with the view script of commit 6f8e4aa, and its sign-off groups (`--only` size, and slack with electrical, each with its own `--out`) with the configuration of commit ea5c3bc. Top 31 ran commit d91127e from synthesis against partition 22's views (the abstract written from its floorplan, byte-identical to those written from its built tree and its routed database, timing models from its floorplan for placement and from its built tree for the tree), and its tree and global routes with the flow of commit ea5c3bc (the top's part unchanged since d91127e), 6 threads; its global route of the tree database had five extra iterations set on the command line. Flat timing in shift at FF ran the script of commit ac1ab26 on netlists written from partition 22's and top 31's tree databases, with no wire parasitics. Partition 22b is partition 22's global route routed in detail again with the flow of commit ea5c3bc (the route unchanged since), 15 iterations (0 to 14) on 11 threads with the route ECO off on the command line, then finished to GDS; its views were written with the view script of commit 6f8e4aa, one corner a session, and its first whole sign-off run with `--record` used the configuration of commit 209782b and the pending rows of the commit that records it; its second used the configuration and pending rows of commit 150ec2d. A route ECO round (`flow/route_eco_run.tcl` of commit ea5c3bc, 4 threads) ran on a copy of its detailed route and was stopped while routing its changed nets again; a second round (8 threads) was stopped in its detailed route's first iteration. The four groups of partition 22b's constraint audit were run again with the configuration of commit 209782b, and its views written again with the view script of commit 687e5e5, one corner a session. Top 34 ran top 31's synthesis with the flow of commit 687e5e5 (the top's part unchanged since 209782b), to a global route of its placed database (4 threads), against those views. Top 32 ran commit b2236e8 on top 31's synthesis and top 33 top 31's flow with a taller die set in the configuration (commit 209782b), each to a global route of its placed database (4 threads), against partition 22's views. Partition 24 ran the partition RTL of commit 97b2ad8 from synthesis with the flow of commit 5205add (7 threads to the tree, 14 for the routes and the finish, a twin with `PIN_EDGE_SCREEN_PERIOD=2` on the command line to the tree), and its sign-off groups drc (twice, the second with `--seed 1`), routing and lvs with the configuration of the commit that records it, each with its own `--out`. Partition 25 ran the partition RTL of commit 97b2ad8 from synthesis on a new machine with the flow of commit 6a13595 (7 threads to the tree, 14 for the routes and the finish), twice with the same figures; on the second build its views were written with the view script of that commit, one corner a session, its whole-die gap check ran the script of commit eb62ac0, and its whole sign-off run with `--record` and two drc draws (`--seed 7` and `--seed 9`, each with its own `--out`) used the configuration of commit 6a13595 and the pending rows of commit 7067378. The bench figures come from `signoff run --only lock,design,bench` on commit f2cb3de's tree. The runs
are those that the last column names (runs/README.rst). Figures rest on the typical-only SRAM
views and on placement or global-route parasitics, so they are estimates.

| target | limit | measured | run |
|---|---|---|---|
| sustained rate, spread addresses | 2.0 pixel atomics a cycle | 2.000 | bench `+test=workload` on the RTL |
| request-to-response latency, hit | at most 18 cycles | 16 | bench `+test=latency` on the RTL |
| random addresses (reported only) | none | 1.743 a cycle | bench `+test=random` on the RTL |
| partition rate, one request a cycle into one partition | one pixel a cycle at 8 lanes (0.95 in the bench) | 1.000 requests and 1.000 responses a cycle (0.602 on the 8-entry write buffer of commit 4083cfd) | bench `+test=partition_rate` on the RTL |
| bench runs | all pass | 12 of 12 (19 tests, some in one simulation), 16 of 16 items | `make bench` |
| coverage of the RTL | 90% of lines and branches | top 99.9% / 99.3%, partition 100% / 100% (commit f2cb3de) | `make mutants` (coverage check) |
| mutants, all draw / control draw | 85% / 70% | top 29 of 30 / 17 of 20, partition 30 of 30 / 19 of 20 (`signoff run --only lock,design,bench,coverage,mutants` on commit f2cb3de; the top's control survivor is caught by `line_race`, added after, and the draw was not run again) | `make mutants` |
| partition cells at synthesis | at most 72,000 (1.5 x 48,000) | 89,351, buffers and ties aside (96,666 in all; the flow's own count 96,674, 20,977 flops) | partition synthesis, run partition 22 |
| top cells at synthesis | at most 42,000 (1.5 x 28,000) | 77,994 (27,946 flops) | top synthesis, run top 7 |
| partition setup WNS after placement, SS | not negative | 0.0 ps (partition 8), -29.1 ps on 43 endpoints with the inner banks on a corridor, 0.0 ps with a 16 um port band (partition 17; ideal-clock hold -16.9 ps on 188 input-stage endpoints) | runs partition 8, 14 and 17 |
| partition setup WNS after the clock tree, SS | not negative | -137.1 ps (TNS -1.6 ns) on partition 9; -34.1 ps (TNS -1.4 ns) after repair and legalization on partition 14; -50.1 ps (TNS -0.72 ns) on partition 15; -27.1 ps (TNS -2.31 ns) on partition 16; -32.1 ps (TNS -2.23 ns) on partition 18 | runs partition 9, 14, 15, 16 and 18 |
| partition hold WNS after the clock tree, FF | not negative | -98.8 ps after 15,612 hold buffers (partition 9); -81.9 ps after repair with the kit's hold buffers, TNS -6.0 ns against the repair's 10 ps margin, on partition 14; -42.5 ps, TNS -0.94 ns, on partition 15; -73.0 ps, TNS -5.96 ns, on partition 16; -58.1 ps, TNS -2.39 ns, on partition 18 (worst at a scan chain's entry from its port) | runs partition 9, 14, 15, 16 and 18 |
| partition global route | no overflow | overflow after the first pass (390,457 in the report of iteration 5); stopped | run partition 9 |
| partition global route of the placed database, density 0.58 | no overflow | total overflow 5,521 after 5 extra iterations, 1,878 after 15, 3,087 after 20; stopped | run partition 10 |
| partition global route of the placed database, density 0.48 | no overflow | total overflow 12,943 after 5 extra iterations; stopped | run partition 11 |
| partition global route of the placed database, 36 um bank columns | no overflow | total overflow 9,315 after 5 extra iterations, over the banks; stopped | run partition 12 |
| partition global route of the placed database, outer banks at the edges | no overflow | total overflow 9,298 after 5 extra iterations, all over the two inner banks; stopped | run partition 13 |
| partition global route of the placed database, inner banks on a corridor | no overflow | with 25% of each layer held back: total overflow 601 after 5 extra iterations, 3 after 30, then GRT-0116 (finished with congestion); with 20%: no overflow after 19 | run partition 14 |
| partition global route after the tree, 8% held back on M2 to M4, 5% on M5, none on M6 | no overflow | none after 14 extra iterations, also after layer assignment, with the clock above the leaves on M5 and M6 (run N; 13 with the clock on M4 to M6, run L) | runs partition 16 L and N |
| partition global route after the tree, 16 um port band, same settings | no overflow | none after 5 extra iterations (110 s); 1.61 m of wire | run partition 18 |
| partition timing at global route, run N's route | setup and hold not negative | setup -164.1 ps (TNS -40.9 ns, 1,126 endpoints), hold -91.3 ps (TNS -13.3 ns); after repair at global route setup -112.0 ps (TNS -26.1 ns), hold repair stalled at -64.9 ps on bank 3's write data and stopped | runs partition 16 N and N2 |
| partition timing at global route, 16 um port band | setup and hold not negative | setup -111.0 ps (TNS -43.7 ns, 1,278 endpoints, the tile store's pair registers and the write data), hold -54.6 ps (TNS -5.1 ns, 403 endpoints, bank 3's SRAM write data and scan inputs); no repair at global route | run partition 18 |
| partition detailed routing | no violations | 79,981 violations after the first iteration, 2,430 after the eleventh (after the sixth, 2,849 of 3,451 at the north pin edge); the run was lost with its machine before it ended | run partition 16 P |
| partition detailed routing, 16 um port band | no violations | 82,498 after the first iteration, 2,755 after the eleventh, 1,215 after the seventeenth, 6,968 and 2,846 after the next two, then stopped; after the sixth, 3,416 of 4,228 in one 20 x 14 um window of the port band crowded by hold cells | run partition 18 |
| partition global route after the tree | no overflow | partition 16 (no double-spacing rule), clock above the leaves on M5 and M6: with 20% of each layer held back 1,024 overflowed edges after 5 extra iterations, 562 after 20 (stopped); with 15% 42 after 15, then 68 to 95 to the 45th (stopped); with 15%, M5 10% and M6 0% 4 edges after 30, and 3,460 units of overflow after layer assignment (M6 3,333, M5 127); that route kept gives setup -324.6 ps and hold -192.5 ps (run J). With the upper clock nets on M4 to M6, 8 edges and 61 units after layer assignment, none on M6, but setup -300.1 ps and hold -272.8 ps (run K). Partition 14, clock above the leaves on M5 and M6: 10,740 overflowed edges after 5 extra iterations (stopped); on M4 to M6: 3,339 after 5, 1,953 after 15, 1,969 after 25 (stalled, stopped). Partition 15 (flattened gates): on M5 and M6 10,983 after 5, 10,896 after 10 (growing, stopped); on M4 to M6 9,612 after 5, 650 after 15, 2,095 after 25, then a second round (stopped) | runs partition 14, 15 and 16 (A, C, F, J, K) |
| partition setup WNS after the clock tree at density 0.58, SS | not negative | +1.2 ps after repair | run partition 10 |
| top setup WNS after placement, SS | not negative | -804.7 ps on top 6's RTL (die crossings without a register); on commit 148db74: -2,978.0 ps with the timing-driven placement passes off (the grant loop spread over the spine), -438.5 ps (TNS -151.9 ns, 1,636 endpoints) with them on and the spine's middle fenced; -437.7 ps (TNS -257.6 ns, 1,498 endpoints) on top 22; -487.6 ps (TNS -232.4 ns, 807 endpoints) on top 23; on commit 7fbbf7f global placement diverges (top 25, top 26a), stops at 24.5% overflow with the resizer's changes not kept (-956.8 ps, top 26b) and converges with the timing-driven passes off (-4,406.6 ps, top 26d) | runs top 6, top 7, top 14, top 22, top 23 and top 26 |
| top setup and hold WNS after the clock tree, no repair | not negative | -1,517.6 ps and -595.0 ps, insertion about 2 ns (top 6); setup -674.6 ps (top 21), -1,631.0 ps (top 22, on split gates' enables), -1,251.3 ps (top 23, gates not split) and -1,078.2 ps with hold -488.3 ps (top 24a, gates moved to their flops) | runs top 6, 21, 22, 23 and 24a |
| top flops' mean clock arrival at SS | none set | 3,990 ps (top 14), 1,437 ps on the same placement with the trunk repaired and partitions on their own chains (top 18), 1,942 ps (top 22), 2,763 ps (top 23, gates not split), 2,008 ps (top 24a, gates moved to their flops) | runs top 14, 18, 22, 23 and 24a |
| top global route | no overflow | stopped with GRT-0228 | run top 6 |
| top placement, writeback relay RTL | legal; setup not negative | legal (no legalizer failure) with 165,081 cells, 29,324 um2 of cells; setup -719.5 ps at SS (TNS -58.2 ns, 944 endpoints), hold -18.8 ps at FF with ideal clocks; SLVT 9.3% | run top 29 |
| top clock tree, writeback relay RTL | setup and hold not negative | top flops' mean arrival 1,771 ps at SS, partitions padded to within 20 ps of it; after the tree, without setup or hold repair: setup -1,060.8 ps, hold -414.5 ps (TNS -1,405 ns) | run top 29 |
| top global route, writeback relay RTL | no overflow | first route GRT-0228 (the tree's non-default rules); second, after 5 extra iterations: overflow on 2.4% of the spine's tiles and 1.7% of those over the partitions, all between x 280 and 850 um; stopped; third, 10% of each layer held back: the listed overflow fell from 95,456 to 87,590 between the 5th and 10th extra iterations (reports cut off at 20,000 edges), stopped | run top 29 |
| top placement, 137 um spine (top 31) | legal; setup not negative | legal with 166,091 cells, 29,581 um2 of cells, utilization 60.9%; setup -619.6 ps at SS (TNS -23.2 ns, 455 endpoints), hold -16.2 ps at FF with ideal clocks; SLVT 9.4% | run top 31 |
| top clock tree (top 31) | setup and hold not negative | top flops' mean arrival 1,894 ps at SS, partitions padded to within 17 ps of it; without repair: setup -791.4 ps, hold -351.8 ps | run top 31 |
| top global route against the abstract with open M6 bands (top 31) | no overflow | placed database, five extra iterations: total 598,962 against 698,238 with M6 closed (top 30), now mostly M6 and M7 over partitions 1 and 2; tree database: 1,092,373, setup -1,079.6 ps, hold -412.1 ps; not taken further | run top 31 |
| flat timing in shift at FF, tree databases, no wire parasitics (estimate) | not negative | hold -190.9 ps on 18,612 endpoints; chain boundaries between partitions -16.1 ps (`u_partition2/scan_in[1]`); the top's hold unrepaired | run top 31, `scripts/flat_timing.tcl` |
| partition utilization after placement | 54% | 54.5% (partition 8), 55.4% (partition 14), 55.1% (partition 17) | runs partition 8, 14 and 17, `make check-partition` |
| partition outline | near 1:1.4 | 268.70 x 192.24 um (1.40) | `make check-partition` |
| top channels between partitions | at most 12 um | 11.95 um | `make check-top` |
| SLVT share | at most 25% of cells | partition 11.3% (partition 14), top 17.0% (top 6), 45.2% (top 7), 6.2% (top 14), 5.9% (top 22) and 5.9% (top 23), placed | runs partition 14, top 6, top 7, top 14, top 22 and top 23 |
| M6 reserve in the partition | a third of the tracks | 34.0% of the core height in 35 bands (1,015 of 2,987 tracks); in the abstract that the top reads, a minimum-width wire keeps its spacing on all 1,015 band tracks (34.0%; 945, 31.6%, with the strips that ended at the band edges) | `make check-partition`, `scripts/check_layout.tcl` (`m6_abstract`) on partition 22b's database with the abstract of `flow/abstract_m6.tcl` (commit 687e5e5) |
| scan | every flop but the reset synchronizers | 20,369 partition flops in 16 chains; top 27,938 flops in 17 chains | scan stitch log, runs partition 14 and top 7 |
| L2 protocol and pipeline models | no error | no error | `make model` |
| partition routed (first GDS) | no violations; sign-off's groups pass | 4,228 router violations; `signoff run --only` layout groups: routing fails (4 of 32 items), placement, grid and macros pass; timing groups: setup -156.3 ps at SS (1,961 endpoints), hold -75.8 ps at SS on a chain entry and -49.4 ps at FF, 12,874 pins over the 60 ps slew limit; corners and parasitics pass | run partition 18b |
| partition routed (partition 21) | no violations; sign-off's groups pass | 3,109 router violations after nine iterations (2,425 at the west payload SRAM's pin edge); whole run: setup -228.6 ps at SS (1,786 endpoints), output setup -10.8 ps, hold -82.1 ps at SS and -45.4 ps at TT on a chain entry, -60.4 ps at FF on bank 3's write data (193 endpoints); 4,849 pins over the 60 ps slew at SS, 140 clock buffers over fanout 20; clock slew 391 ps at TT (limit 45 ps, 1,273 clock pins) and port-register skew 83.9 ps at SS (limit 55.6 ps); LVS 223 shorts; DRC 7 rules over (M4 to M6 and V4, V5 spacing, 118 markers in the windows run); IR drop VSS 1.88% (limit 1%), VDD passes; bench, coverage, mutants, gatesim (24 of 24), crossings, grid, power, macros, placement, corners, parasitics, sdc, constrained and exceptions pass; routing fails on the router's violations (28 of 32 rules), and record fails because the run was made without `--record`; the verdict is SIGNOFF FAIL | run partition 21 |
| partition after routing (partition 21): SLVT, M6 use, clock layers, utilization | 25%, two-thirds, 90%, 54% +- 3 | SLVT 11.8%, M6 11.9% with the reserved bands empty, clock wire above the leaves on M5 and M6 73.3% of 20,480 um (miss), utilization 60.3% (miss) | run partition 21, `scripts/check_layout.tcl` and `scripts/check_floorplan.tcl` |
| partition clock arrival after routing (partition 22b) | none set | SS: flops 306.0 to 550.3 ps after the port (mean 445.7, skew 244.3 ps); FF: 181.9 to 366.7 ps (mean 268.5, skew 184.8 ps); SRAM clock pins 361.8 to 530.3 ps at SS | run partition 22b, `scripts/clock_report.tcl` |
| partition clock arrival after routing (partition 21) | none set | SS: flops 324.2 to 526.2 ps after the port (mean 415.9, skew 202.0 ps); FF: 195.4 to 353.9 ps (mean 250.2, skew 158.5 ps) | run partition 21, `scripts/clock_report.tcl` |
| scan shift on partition 21's final netlist | no broken or inverted bit | SCAN PASS, 16 chains, longest 1,274 flops, 2,550 shift cycles | run partition 21, `scripts/scan_shift.sh` |
| partition after routing: SLVT, M6 use, clock layers, utilization | 25%, two-thirds, 90%, 54% +- 3 | SLVT 10.7%, M6 12.4% with the reserved bands empty, clock wire above the leaves on M5 and M6 74.8% (miss), utilization 58.3% (miss) | run partition 18b, `scripts/check_layout.tcl` and `scripts/check_floorplan.tcl` |
| partition clock arrival after routing | none set | SS: flops 325.9 to 518.7 ps after the port (skew 192.8 ps); FF: 197.2 to 333.4 ps (skew 136.1 ps) | run partition 18b, `scripts/clock_report.tcl` |
| scan shift on the final netlist | no broken or inverted bit | partition: SCAN PASS, 16 chains, longest 1,274 flops; top not run | run partition 18b, `scripts/scan_shift.sh` |
| partition 22, 10-entry write buffer, scan_in without hold credit | placement, tree and routes; sign-off's groups pass | placed: setup -1.4 ps, hold -10.7 ps (ideal), 130,565 cells, utilization 55.8%; after the tree: setup -109.2 ps, hold +4.3 ps (3,214 hold buffers); global route: no overflow, setup -198.0 ps, hold -52.7 ps; shift on the global route, one corner loaded: chain entries +89.4 ps at SS, +35.9 ps at FF; detailed route two iterations, 26,086 violations; sign-off `--only`: setup -256.0 ps at SS (1,403 endpoints), output setup -22.5 ps, hold -27.3 / -35.5 / -53.6 ps at SS / TT / FF (113 endpoints), 4,646 pins over the slew limit at SS, 127 clock buffers over fanout 20, size 89,351 cells; SLVT 11.5%, M6 10.8% with the bands empty, clock wire above the leaves 69.0% on M5 and M6 (miss) | run partition 22, `scripts/check_layout.tcl` |
| partition 22b: 15-iteration detailed route of partition 22 | no violations; sign-off passes | router violations 87,639, 26,086, 24,268, 5,359, 2,969 after iterations 0 to 4, 229 after the fifteenth (2 h 31 min, 11 threads), 217 of them at x 85 to 98 um, y 145 to 160 um; whole run: setup -252.1 ps at SS (1,387 endpoints, TNS -119.4 ns), output setup -17.6 ps, hold -31.4 / -38.9 / -56.7 ps at SS / TT / FF (8 / 27 / 171 endpoints), 4,802 pins over the slew limit at SS (worst 451 ps on `scan_out[13]`), 127 clock buffers over fanout 20, LVS 23 shorts, DRC 10 markers in 3 rules, IR drop VSS 1.19% (8.34 mV), routing 36 shorts; SLVT 11.5%, M6 11.3% with the bands empty, clock wire above the leaves 68.7% on M5 and M6 (miss), utilization 61.4% (miss), scan shift SCAN PASS (16 chains, longest 1,312 flops); route ECO on the extracted database, before its reroute: setup -104.5 ps, hold +10.0 ps with 744 hold buffers; its detailed route reported 2,895,700 violations 16 minutes into the first iteration and was stopped (no routed result); constraint audit run again: sdc, exceptions and constrained pass, clocks open (port-register skew 128.7 ps at SS, clock slew 416 ps at TT) | run partition 22b, `scripts/check_layout.tcl`, `scripts/check_floorplan.tcl`, `scripts/scan_shift.sh` |
| partition 24: two of every three rows blocked for 14 um in front of the payload SRAMs' pin edges | no violations; sign-off's groups pass | placed: setup -10.9 ps, hold -8.2 ps (ideal), 131,192 cells, utilization 55.9%, floorplan check 31 of 31; after the tree: setup -152.4 ps, hold +5.7 ps (4,701 hold buffers); global route: no overflow, setup -190.2 ps, hold -63.3 ps; detailed route 81,978 violations after the first iteration, 632 after the sixth, 31 after the fourteenth, 1 after the twentieth (M6 spacing at the west payload SRAM's north-west corner; 1 h 54 min, 14 threads); `make metal-gaps-partition` on its GDS: 0 gaps under 18 nm on M1 to M3; sign-off lvs: 7 of 7 items pass (0 shorts, 0 opens); sign-off routing: the one M6 violation; sign-off drc: M6.S.1 (2 markers at that corner) in the default draw, 3 of 3 items pass with `--seed 1` | run partition 24 |
| partition 25: partition 24's flow, the router's full schedule | no violations; sign-off's groups pass | placement, tree and global route as partition 24's; detailed route 0 violations after the 28th iteration (1 after the 19th to the 26th, at the west payload SRAM's north-west corner; 1 h 5 min on 14 threads with nothing else running); `make metal-gaps-partition` on its GDS: no marker on M1 to M6, V2 to V5 or the M4 to M6 bend rule, 5 V1 gaps of 18 nm corner to corner at clock-gate pins (miss; the flow's deck does not mark them); whole sign-off run with `--record`: setup -231.4 ps at SS (1,606 endpoints, TNS -128.1 ns), output setup -38.4 ps, hold -64.7 / -58.2 / -69.8 ps at SS / TT / FF (98 / 44 / 145 endpoints), 4,411 pins over the slew limit at SS (worst 429 ps on operand-queue flop clock pins), 115 clock buffers over fanout 20, port-register skew 100.4 ps at SS, clock slew 410 ps at TT, IR drop VSS 1.72% (12.1 mV); routing, lvs and drc pass, drc also with `--seed 7` and `--seed 9` | run partition 25 |
| top global route, L2 wires through all three channels (top 32) and a 149.7 um spine (top 33) | no overflow | placed databases, five extra iterations: 645,933 (top 32) and 590,646 (top 33), against top 31's 598,962; setup after placement -968.6 and -833.8 ps | runs top 32 and 33 |
| sign-off (`signoff run`) | SIGNOFF PASS at both levels | partition 25, whole run with `--record` (configuration of commit 6a13595, pending rows of commit 7067378, 4,425 s): SIGNOFF OPEN, 22 groups pass (routing, drc and lvs among them), and size, ir, slack, clocks and electrical are open on their pending rows; partition 22b, second whole run with `--record` (configuration and pending rows of commit 150ec2d, 6,890 s): SIGNOFF OPEN, 19 groups pass (the first run's 16, and sdc, exceptions and constrained), and size, routing, IR, DRC, LVS, slack, clocks and electrical are open on their pending rows; first whole run with `--record` SIGNOFF FAIL, 16 groups pass (bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, grid, power, macros, placement, corners, parasitics, design, lock); size, routing, IR, DRC, LVS, slack and electrical open on their pending rows; sdc, exceptions, clocks and constrained failed when the constraint audit did not end within 60 minutes, and a rerun of those four groups (`patience = 2`) passed sdc, exceptions and constrained and left clocks open on its rows; partition 21: whole run with `--record` SIGNOFF FAIL, 19 groups pass (structure, equiv and rtl among them), seven open on their pending rows, and routing and record failed on one item each that no row named (834 routing shorts, a stale record row), which now have their rows; top: not run; `--early` passes at the partition | run partition 25 (recorded run) |

## Open items

Each of these stands in `signoff/pending` with its figure, or is not run yet.

- **Cell counts.** Both levels are over the sign-off size limit: the partition at 89,351 cells
  (20,977 flops, with the 10-entry write buffer) against 72,000, the top at 77,994 (27,946 flops) against 42,000. The plan's
  queue, tile table, buffers and reorder-buffer side bits need most of these flops, the top's
  pipeline stages across the die another 10,500, most of them writeback lines held in the
  partition slices, the spine's landing registers and the south band, and every ASAP7 flop
  comes with an output inverter. Meeting the limit needs a reviewed change of the plan (for
  example a shallower queue or reorder buffer, or one writeback line for all four partitions),
  not a synthesis setting.
- **Partition clock tree and hold.** Gated branches are balanced coarsely: after routing the
  flops of partition 21 were clocked over 202 ps at SS and 158 ps at FF. Partition inputs have a
  22 ps minimum external delay (the spine register's least clock to output at FF), except
  `scan_in`, which now has 0 in both modes. The input stage's gate moves up its branch by its
  flops' hold miss at FF, and the miss moves to the paths from the input registers to the lookup
  stage's registers, which are still clocked late; partition 22's tree needed 3,214 hold buffers
  over 7,850 iterations of repair. Hold mend now runs after the tree's hold repair at every
  corner. On partition 22's global route, with the sign-off constraints and one corner loaded,
  the chain entries from `scan_in` have +89.4 ps of hold at SS and +35.9 ps at FF in shift,
  against partition 21's -82.1 ps at SS on `scan_in[15]` with the old 22 ps credit, while func
  misses hold by 16.1 ps at SS and 45.0 ps at FF. On partition 25's routed database sign-off's
  hold misses by 64.7 ps at SS (98 endpoints), from the lookup stage's tile register to a queue
  entry's, and by 69.8 ps at FF (145 endpoints), along a queue key's scan chain; nothing repairs
  hold after the global route. Clock
  wire above the leaves lay 68.7% on M5 and M6 on partition 22b (the target is 90%); the layout
  check has not run on partition 25.
- **Partition routing and electrical.** In front of each payload SRAM's pin edge the compare
  SRAM's read-data buffers and the tree's buffers used to pack the first 4 um of cells, and the
  detailed router left its violations there. Two of every three rows in that strip are now blocked
  to placement for 14 um beyond the halo until the fill step
  (`flow/atu_partition/pin_edge_screen.tcl`, lifted by `pin_edge_screen_lift.tcl`), and the router
  runs all 64 iterations of its schedule, stopping when none is left. Partition 25's global route
  has no overflow (setup -190.2 ps, hold -63.3 ps with its parasitics) and its detailed route
  ended without a violation after the 28th iteration (1 h 5 min on 14 threads). On its GDS the
  project's whole-die check (`make metal-gaps-partition`) finds no marker on M1 to M6, V2 to V5 or
  the M4 to M6 bend rule, but 5 gaps of 18 nm corner to corner between V1 cuts, each where the
  router's via onto a clock gate's pin (`ICGx4`, `ICGx1`) sits beside the cell's own V1 on the
  next M2 track; the kit's corner rules for V1 ask 23 to 30 nm. The flow's deck does not mark them
  (run by hand on a 4 um clip around each), so sign-off's drc group cannot see them, and they
  stand as a miss of the layout. `flow/atu_partition/v1_corner_eco.tcl` grows those cells' V1 cuts
  into obstructions and routes the five clock nets again on the routed database. On a copy of
  partition 25's detailed route its router stopped twice with DRT-1231 on untouched pins, whose
  nets it then routed again too, and its third route left 25 violations around those nets, so it
  is not in the flow (runs/partition_route.rst, partition 25's sign-off). Partition 25's whole
  sign-off run passes routing, drc and lvs, and drc passes in two more draws (`--seed 7` and
  `--seed 9`) whose windows, read from the clips each draw wrote, cover every place of the
  clean-build report of commit 0eb935d and partition 24's M6 corner. Sign-off reads setup at
  -231.4 ps at SS (1,606 endpoints), output setup at -38.4 ps on 20 `rsp_old` outputs, and 4,411
  pins over the 60 ps slew limit at SS, the worst on operand-queue flop clock pins (429 ps); 115
  clock buffers drive 21 to 27 sinks against the fanout limit of 20. Static IR drop on VSS is
  1.72% against 1%. The platform has no antenna diode, so antenna repair is skipped. The route ECO
  (`flow/route_eco.tcl`, `ROUTE_ECO = 0`) stays out of the flow: on partition 22b its repair
  reached -104.5 ps of setup and +10.0 ps of hold, but its detailed route of the 7,461 changed
  nets did not converge.
- **Partition constraint audit.** In partition 25's whole run (`patience = 2`) the audit passes
  sdc, exceptions and constrained; clocks misses port-register skew (100.4 ps at SS against 55.6
  ps) and clock slew at TT (410 ps against 45 ps), on its pending rows.
- **Top clock tree and routing.** The top places legally (top 31 as top 29): every register
  stage has a fence where the plan puts it, the mask cache's SRAMs stand above the slice band,
  and a `BUFx12f` at the start of each long wire keeps placement's repair down. The die is now
  349.38 um high, for a 137 um spine. Setup after placement is -619.6 ps, on control wires across
  the die through top-level gates that no fence holds (`rsp1_valid`, `req1_ready`, the APB error
  register). The tree balances every gated branch to the slowest, so the top's flops are clocked
  1.89 ns after the pin at SS; after the tree setup is -791.4 ps and hold -351.8 ps, and neither
  repair made headway on top 29, so both are off for the top. With the reserved M6 bands open in
  the partition's abstract, a global route of the placed top overflows 14% less than top 30's
  (598,962 against 698,238 after five extra iterations), but the overflow has moved onto M6 and
  M7 over partitions 1 and 2 and the middle channel, where the L2 port pairs cross from the south
  band to the spine. The global route of the tree ends at 1,092,373 after five extra iterations, with setup at -1,079.6 ps and hold at -412.1 ps. Spreading the L2 wires over all three
  channels, with their repeaters placed there (top 32), took the vertical streaks away but
  raised the total to 645,933, and a 149.7 um spine (top 33) lowered it by 1.4% only; both put the
  overflow in the spine over partitions 1 and 2 and along their north edge, where the slices'
  traffic meets the mask cache's SRAMs on the spine's centre cut (runs/top_clock_tree.rst). With
  every track of the reserved bands open in the abstract (top 34), the placed route overflows
  586,180, in the same places. On top 34's placed database 3,961 spine nets and 1,609 nets that
  reach below the spine cross the core's centre line (`scripts/cut_count.tcl`: 1,374 from the L2
  interface, 1,165 from the router and 1,092 from the spine's response slices), against the
  plan's estimate of about 3,000 for that cut. The top has no detailed route, GDS or sign-off run.
  Detailed routing was not started, because the route overflows and timing is most of a
  nanosecond off.
- **Shift hold at the top and the chain boundaries.** Flat timing in shift had left every gated
  register unclocked, because the constraints hold the clock gates' test enable at 1, through
  which OpenSTA passes no clock edge; it now holds the gates' test enables at 0 in shift and
  times the 48 chain boundaries between partitions as an item of its own. On netlists written
  from partition 22's and top 31's tree databases, without wire parasitics and without the top's
  hold repair (an estimate), shift at FF misses hold by 190.9 ps on 18,612 endpoints and the
  chain boundaries by 16.1 ps (`u_partition2/scan_in[1]`). The top's hold repair, or a lockup
  latch at each partition's `scan_out`, is still to come.
- **Partition views.** The views are written from an empty SDC, so that `scan_in` keeps its setup
  arc for the top. The abstract's M6 strips end at the partition's own M6 shapes, so every track
  of the 35 reserved bands is open to the top; `make layout-partition` misses (`m6_abstract`) when
  fewer than a third of the M6 tracks are.
- **Rate after a queued op.** The specification's section Pipeline gives a partition's rate while
  an op waits in the pending-op queue; no bench run measures it.
- **Mutants and the manual.** The `buffer_merge` run catches the partition's write-buffer merge
  survivor with one cycle of margin (17 cycles against the limit of 18), and it counts on a
  refused op in the lookup stage keeping drains off its bank pair, which the manual's section
  Issue and replay does not state. A round of `victim_race` now races a hit against its slot's
  reallocation and catches the partition's `realloc` survivor, and `core_reset` checks every
  gated output just after `rst_n` falls. On the RTL with the 10-entry write buffer (commit
  f2cb3de) the mutants stand at 29 of 30 and 17 of 20 at the top and 30 of 30 and 19 of 20 in the
  partition; `line_race` now catches the top's control survivor of that draw (the lookup's line
  check) on a copy of the RTL, and the draw was not run again. The survivors are listed in the
  specification's Verification section.
- **APB budget in shift.** The specification's locked limit for shift asks half of the 10 ns
  period as the outside delay of every port, which contradicts its own 4 ns APB budget. The
  constraints keep 4 ns in both modes, because a register read is combinational from `apb_paddr`
  to `apb_prdata`. The `sdc` items `input_delay/shift` and `output_delay/shift` stand in
  `signoff/pending`, and `make flat-timing` times the APB ports in shift against 4 ns instead.
  The top's early run with signoff 1.6d judges them as before.
- **Top IR drop.** The top's `power.sources` now stand in `signoff/atu_top.power.toml`, written
  by `scripts/bump_sources.tcl` from the top's grid for a 100 um bump array per rail with 16 um
  pads. The chip's bump pitch is not given by the requirements, so this pitch is the project's
  assumption. No drop has been computed with it yet.
- **Not yet run.** The route ECO to its end, the mend of the V1 corner gaps on partition 25, the
  top's detailed route and GDS, the top's whole `signoff run`, flat timing on routed databases,
  and the layout scripts and scan shift on partition 25 and on the top. The project's scripts for
  these exist (`make flat-timing`, `make layout-partition`, `make scan-shift-partition` and their
  self-tests).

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
| `make metal-gaps-partition` | gaps under each layer's least spacing on M1 to M6 and V1 to V5, and bends on M4 to M6, over the whole partition GDS at any edge length, which the sign-off's deck leaves out; `make metal-gaps-selftest` must fail on one fault of each rule |
| `make model` | the Murphi models of the L2 protocol and the partition pipeline |
| `make ci` | the continuous-integration sequence, run by `.ci/run` |

The test command is `make ci`. In a clean clone of commit 1a9f58f, with an empty `HOME`, it
passed in 68 minutes on 15 cores that the partition's detailed routing shared throughout, most of
it the partition's synthesis and timing-driven placement and the mutants (top 29 of 30, partition
30 of 30). `make ci` on a clean checkout of commit c00c21d passed as well (4,475 s). `make ci` has not
been run here in a clean clone since the write-buffer change of commit 97b2ad8 and the bench
runs added after it; its function part (`signoff run --only lock,design,bench,coverage,mutants`
at both levels) passed on commit f2cb3de.
`signoff/pending` lists
every check that is known to fail, with its figure and cause.

## Documents

- `doc/specification.rst`: the reference manual (formats, organisation, floorplan, clocking,
  budgets).
- `doc/interface.rst`: ports, registers and ordering rules, enough to verify from.
- `doc/design_review.rst`: the review findings with their fixes and covering runs.
- `doc/models.rst`: the protocol and pipeline models.
- `runs/README.rst`: the table of flow runs and their records.
