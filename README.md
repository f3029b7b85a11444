# MAYFLY-SJU

MAYFLY-SJU is the sparse stream join unit of a sparse tensor accelerator. It takes operand A and B fibers on two 512-bit AXI4-Stream ports, eight elements a beat, and returns the intersection or the union of their coordinates with both values on one 512-bit AXI4-Stream port, four results a beat. Four hardened join lanes (`mayfly_lane`) sit around a top level (`mayfly_sju`) that holds the AHB-Lite register file, the dispatcher, the output merge with its staging memories, and the port strips. The target is ASAP7 at 1.125 GHz (888.9 ps) with 42 SRAM macros.

![routed lane](doc/images/mayfly_lane_routed.png)

The routed lane (run 07): the mask memory on the outer edge, the join beside it, the eight value banks facing each other across the gather crossbar, and the converter, packer and all signal pins on the spine-facing edge. The top's first, dirty route (run 09) is in `doc/images/mayfly_sju_routed.png`: four lanes in two columns with the east column mirrored, routing corridors beside them, 12 um margins and an 11.87 um channel, and the spine with its memories at the bottom.

**Status: not signed off.** The lane is routed, streamed to GDS and has had a full sign-off run, which fails on hold, clock slew and port skew, and IR drop (run 07). The top cannot route clean on its floorplan (run 09): a first, dirty route (83,692 router violations) is streamed to GDS and its full sign-off run reports the misses listed in `signoff/pending`. RTL freeze is not declared. Figures below come from the commit that holds this file and name their run.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock | 888.9 ps | lane setup met at sign-off (+32.9 ps at SS); top -406.8 ps at SS in its first, dirty route (-124.3 ps after its clock tree) | 07, 08, 09 |
| hold at SS and FF, every mode | no violation | lane -8.6 ps at FF on 43 memory write-data pins (estimate, typical-only memory views); top -223.4 ps at SS on the operand ports in its first route | 07, 09 |
| clock slew at TT | at most 60 ps | lane 157.7 ps on 5 pins of one leaf | 07 |
| port-register skew | at most 44.4 ps (lane) | lane 54.0 ps at one register | 07 |
| lane cells | about 24,000 | 28,291 after synthesis | 07 |
| top cells | about 15,000 | 27,239 after synthesis, listed as a miss | 05 |
| lane utilization | 47% at the start | 47.7% | 04 |
| top utilization (spine and port strips) | 52% at the start | 49.2% at the floorplan, since the spine keeps the 35.10 um that its memories need and the taller die enlarges the strips | 06d |
| SLVT share | at most 28% | lane 7.9%, top 24.6% at placement | 04, 05b |
| channel between lanes | at most 12 um | 11.87 um | 06d |
| static IR drop, sign-off at the workload's power | lane 0.4%, top 2.0% | lane VDD 0.573%, VSS 0.451% (estimate, memory power from the specification's figures); top not measured: the command stops on the locked memory power entries (listed as `tool:`) | 07, 09 |
| DRC, LVS, routing, antennas | no error | lane passes; top 83,692 router violations after its first pass | 07, 09 |
| results a cycle, dense unions of 1, 2, 8, 512 windows | at least 3.98 | 3.9805 | bench `test=workload` |
| results a cycle, intersection at the full feed | four a cycle | 2.0074 (open, see below) | bench `test=intersect_rate` |
| mask read to first result | at most 13 cycles | 12 | `tests/latency_tb.sv` |
| coverage, lines and branches | 90% | lane 100% and 100%, top 100% and 100% | `signoff --only coverage` |
| mutants caught, all / control | 85% / 70% | lane 26 of 30 and 20 of 20, top 29 of 30 and 19 of 20 | `signoff --only mutants` |
| memory BIST on all 42 macros | passes | passes on RTL, on the lane's final netlist in sign-off's gate-level bench, and on the placed netlists of both levels with `make bist-gates` | bench `test=bist`, 07 |
| scan chains | at most 1,000 flops, one domain each | lane 8 chains of 609 to 616 flops; top 40 chains on the placed netlists | `make scan-shift` |
| no control output unknown after reset | none | none (four-state Icarus, unit and lane) | `make four-state` |

## Open items

- An intersection that keeps both operand ports full gives about two results a cycle, because one lane takes a stream at a time at four elements a cycle. It is listed in `signoff/pending`.
- Transitions from short to long segments cost the output the difference of their intake times; the workload measures 3.9805, just above its goal.
- The lane's cell count is 18% over the estimate at `WINDOW` 64, and the top's is 82% over. The top's size is listed in `signoff/pending`.
- Lane (run 07): three B banks' clock pins share one leaf up to 56.9 um away, which breaks the clock slew limit and port skew. The memories' write-data pins miss hold by up to 8.6 ps at FF. The lane's M5 straps are too sparse for the 0.4% IR share. Each fix needs a pass from the clock tree.
- Top (runs 08 and 09): the port strips' registers sit at the end of long clock feeds, so the rest of the tree is held back behind them, and the result-ready input misses its 65% budget by 124 ps after the tree. After the tree the global route keeps an overflow of about 36,000, mostly vertical on M3 and M5 and in the spine's south half beside the staging memories, so the top does not route clean on this floorplan. It is taken through a first, dirty route (three global-route iterations, no repair, two detailed passes) only to reach a streamed database for a full sign-off run.
- The result sidebands `m_r_tlast`, `m_r_tkeep` and `m_r_tuser` are unknown after reset while `m_r_tvalid` is low, which AXI4-Stream allows; the four-state check judges them only with valid.
- Mutant survivors: at the top a value-bank enable stuck at 1 (no output can see extra reads) and a BIST engine running each step as one operation (needs a faulty memory model), and four in the lane on another draw's margin.
- RTL freeze is not declared: the top does not route clean, and its gate-level runs stop on the lane packer's credit assertion, which fires from the all-ones start before reset has acted.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `mayfly_pkg` holds the parameters |
| `sim/` | simulation models of the four SRAM macros |
| `model/` | reference model of the join, used by the bench |
| `tb/` | self-checking top-level bench (eleven runs) |
| `tests/` | the mask-read-to-result latency test |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | Tcl flow: a small library and one script per stage and level |
| `scripts/` | CI, the project's own checks, the layout picture |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface reference, design review |
| `runs/` | table and records of the deciding runs |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. Only SIGNOFF PASS counts as signed off.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the function checks of both levels (`signoff run ... --only lock,design,bench,coverage,mutants`), the lane flow through global placement with its floorplan, scan and SLVT checks, the top's synthesis, `signoff run --early` on both levels, the latency test and the four-state check, and ends with a count of passed and failed steps.

`make signoff` builds both levels from a clean checkout to GDS, runs `signoff run --record` on the lane and then the top, and runs the project's own checks on the results. It takes hours and runs outside CI.

| target | result |
|---|---|
| `make lane-final lane-abstract` | routed lane, GDS in `build/mayfly_lane/final/`, LEF and timing views for SS, TT and FF |
| `make sju-final` | routed top and its GDS in `build/mayfly_sju/final/`, on the lane's views |
| `make scan-shift` | chain trace and shift simulation through every chain of both final netlists |
| `make bist-gates` | memory BIST of all 42 macros on the final netlists of the top and its lanes |
| `make flat-timing` | flat timing of the top with its four lanes, `func` and `shift` at SS and FF, from sign-off's netlists and parasitics |
| `make ir-scaled` | static IR of VDD and VSS at 1.25 times the workload's power, both levels |
| `make four-state` | four-state Icarus run of the unit and a lane after reset |
| `make lane-check`, `make sju-check` | floorplan, scan, utilization, channel and SLVT checks |
| `make own-checks-selftest`, `make netlist-sim-selftest`, `make four-state-selftest` | each own check run on its bad inputs in `tests/cases/`, passing only when the check fails |
| `scripts/run_bench.sh` | bench runs outside sign-off; `--latency` for the latency test |

`THREADS` sets the thread count of every OpenROAD run (default 4; the results in `runs/` use 8). Each stage saves a database and reruns only when the content of its inputs, thread count included, changes. The `signoff` command is not wrapped or copied; where it cannot serve, a `tool:` row in `signoff/pending` says so.
