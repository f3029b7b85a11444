# MAYFLY-SJU

MAYFLY-SJU is the sparse stream join unit of a sparse tensor accelerator. It takes operand A and B fibers on two 512-bit AXI4-Stream ports, eight elements a beat, and returns the intersection or the union of their coordinates with both values on one 512-bit AXI4-Stream port, four results a beat. Four hardened join lanes (`mayfly_lane`) sit around a top level (`mayfly_sju`) that holds the AHB-Lite register file, the dispatcher with its transfer queues, the output merge with its staging memories, and the port strips. The target is ASAP7 at 1.125 GHz (888.9 ps) with 42 SRAM macros.

![top of run 16 after its clock tree](doc/images/mayfly_sju_tree.png)

The top of run 16 after its clock tree, which run 17 repeats cell for cell on this commit's flow: the four lanes in two columns (east column mirrored), the operand ingress in the west strip with A in its north half and B in its south half, the egress in the east strip, the spine with the dispatcher's transfer queues, the merge and the six memories (the descriptor table and one staging memory at the south edge, a staging pair below the channel's band and one at the north edge), and the crossing buffers in their repeater stations in the bands and corridors; the clock buffers spread over the spine include the 544 clock gates into which the tree stage splits the feeds' and queues' 42. The routed lane (run 10) is in `doc/images/mayfly_lane_routed.png`, and the last routed top, run 12 on the RTL before the intake change, in `doc/images/mayfly_sju_routed.png`.

**Status.** The lane is signed off; the top is not.

- **Lane.** `signoff run signoff/mayfly_lane.toml --record` gives SIGNOFF PASS with 28 checks at commit `69b2538`, whose lane inputs this commit leaves unchanged, on run 10's layout, which the intake change leaves unchanged (the lane's netlist has the same md5), with the new bench and its mutants (`runs/signoff.csv`). `--release` gives SIGNOFF PASS with 29 checks, the record check included.
- **Top.** Runs 14 to 17 follow run 13 on the same RTL (`runs/14_top_hold_and_gates.rst`, `runs/15_top_detail_route.rst`, `runs/17_top_grid_stacks.rst`). Runs 15 and 16 did not finish detailed routing: run 15 was stopped at 2,000 violations after fourteen iterations, and run 16 was cut off in its second iteration by a shutdown of the build machine. Their violations stood on M6 over the spine, where the grid's M5-to-M8 via stacks, 25 cuts tall under each 2 um M8 strap, closed every M6 track under the strap at each M5 strap. This commit's grid keeps eight cuts a stack (run 17): global route ends with zero overflow (run 16: 50) and -194.3 ps (run 16: -472.6 ps), and detailed routing reaches zero violations in 31 iterations (2 h 4 min on eight threads). The early VSS drop rises from 2.25% to 2.51% (an estimate). Its ECO stage repairs the routed top on its extracted wires (setup -231.3 to -56.1 ps, 179 slew and load buffers, hold left at -24.2 ps) and routes the changed nets again; with the nets of the changed cells' neighbours, 31,478 nets, that reroute began at 59,754 violations, fell to 8,004 in its second iteration and had not finished at this commit, so the top has no final database, GDS or sign-off run. The listed misses are in `signoff/pending`.
- **Function.** Every bench run passes, including the intake's; the intersection at the full feed gives 3.9844 results a cycle against 3.98 and the workload 3.9914.

RTL freeze was declared at `aed0971`; the changes after it, each with its reason, are listed under Freeze below. Figures name their runs; figures that rest on the typical-only SRAM views or on the SRAM power estimates are estimates.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock | 888.9 ps | lane met at sign-off (+2.3 ps at SS); top -142.1 ps at SS after the tree on the clock gates' enables (the RTL decides them in the cycle that consumes a beat), and -527.9 ps at the end of the global-route stage on the route's detours to the egress slices and the east lanes' operand inputs; this commit's flow -70.7 ps after the tree, -194.3 ps at the end of the global-route stage, and on the routed top's extracted wires -231.3 ps before the ECO stage's repair and -56.1 ps after it, with 359 endpoints left, the worst on the feeds' clock-gate enables (run 17); not signed off | lane 10, top 15, 17 |
| hold at SS and FF, every mode | no violation | lane met (+3.7 ps at FF, an estimate on the typical-only memory views); top -3.8 ps in `func` after the tree's repair (5,697 hold buffers, placement parasitics), and -2.5 ps with 3 hold buffers on this commit's flow after the tree; -24.2 ps after the ECO stage on the routed top's extracted wires, on the egress's registers behind `m_r_tready`, whose setup also misses (run 17); not signed off | 10, 15, 17 |
| clock slew at TT, port-register skew | 60 ps, 44.4 ps | lane 56.3 ps and 29.6 ps; top not measured on a routed run (the strips 646.3 and 651.7 ps at SS at the tree of run 16, an estimate) | 10, 16 |
| lane cells | locked plan 28,500 (estimate 24,000) | 28,433 after synthesis | 10 |
| top cells | locked plan 34,000 (estimate 15,000) | 50,568 after synthesis, 45,678 without buffers and ties (the size check's count), under the ceiling of 51,000 | 13 |
| lane utilization | 47% at the start, within 1.5 points | 47.43% at the floorplan | 04 |
| top utilization (spine and port strips) | 52% at the start, within 1.5 points | 51.9% by the floorplan's count, 53.2% by the project's check with taps and scan flops | 13 |
| die outline | lane at most 18,340 um2, top at most 112,800 um2, about 1.7 to 1 | lane 177.77 x 103.14 um (18,335 um2); top 450.47 x 250.29 um (112,748 um2), 1.80 to 1 | 10, 13 |
| channel between lanes | at most 12 um | 11.87 um | 13 |
| SLVT share | at most 28% | lane 7.2% (final), top 22.5% after the tree (run 13's netlist, G3), whole unit 12.1% | 10, 13 |
| static IR drop at the workload's power | lane 0.4%, top 2.0% | lane VDD 0.284%, VSS 0.338%; top VDD 2.10%, VSS 3.02% on run 12 (estimates on the SRAM power figures); early on run 17's placement VDD 2.10%, VSS 2.51% (vectorless, each lane one current source at its centre, an estimate; run 16 with 25-cut stacks 2.10% and 2.25%) | 10, 12, 17 |
| static IR drop at 1.25 times | 0.5% lane, 2.5% top, 3% summed | lane VDD 0.36%, VSS 0.42% (estimate); top not measured on a routed run | 10 |
| DRC, LVS, routing, antennas | no error | lane passes; top: run 17's detailed route ends with zero router violations (run 15 was stopped at 2,000); sign-off DRC, LVS and antennas not run on it | 10, 17 |
| results a cycle, dense unions of 1, 2, 8, 512 windows | at least 3.98 | 3.9914 | bench `test=workload` |
| results a cycle, intersection at the full feed | at least 3.98 | 3.9844 | bench `test=intersect_rate` |
| mask read to first result | at most 13 cycles | 12 | `tests/latency_tb.sv` |
| coverage, lines and branches | 90% | top 99.06% and 98.54% | `signoff --only coverage` |
| mutants caught, all / control | 85% / 70% | lane 26 of 30 and 18 of 20; top 30 of 30 and 18 of 20 | `signoff --only mutants` |
| memory BIST on all 42 macros | passes, and fails on an injected fault | passes on RTL (`test=bist`), and `test=bist_stuck` flags exactly the six faulted macros; on final netlists only for run 12 | bench, 12 |
| scan chains | at most 1,000 flops, one domain each | lane 8 chains of 609 to 616 flops; the top has 16 chains for its 12,498 flops (about 830 a chain); `make scan-shift` passed on run 12's netlists, not run since | 12 |
| no control output unknown after reset | none | none (four-state Icarus, unit and lane; the dispatcher in Yosys's elaborated form) | `make four-state` |

## Open items

- The top of this commit is not signed off. Run 17 routes it to zero router violations; its ECO stage's reroute of the 31,478 nets around its repairs began at 59,754 violations, fell to 8,004 in its second iteration and had not finished at this commit, so there is no final database, GDS or sign-off run of it. The ECO stage's 1 um neighbour margin, added after its first route stopped on DRT-1231 at an untouched neighbour's pin, rips up a third of the top; it is to be narrowed to the changed nets and, on DRT-1231, the named cell's neighbours. Its sign-off, flat timing, scaled IR, scan shift and gate-level BIST are not run, and their last results are run 12's on the old RTL.
- Setup misses at SS on the enables of the feeds' and transfer queues' clock gates: -142.1 ps after the tree with the gates split by place, from -194.4 ps unsplit. The enable cone (the job queue's pointer or `segment_open`, the job start, the segment open, the transfer write and the beat pop, 690 ps at SS) is decided in the cycle that consumes the beat, and the gates' clock pins stand 100 to 200 ps ahead of the registers that launch it. Closing it needs a registered enable, an RTL change after freeze.
- The grid's M5-to-M8 stacks keep eight cuts, not 25, so that M6 keeps most of its tracks under the M8 straps (run 17: zero overflow, against 50 on run 16). The fewer cuts raise the early VSS drop from 2.25% to 2.51% (an estimate), at the edge memories; more cuts there is the next grid change.
- Timing repair on the global route's parasitics stalled on a congested route (runs 13, 14 and E3b), so the global-route stage repairs slew on placement estimates only and leaves timing to the ECO stage, which repairs slew, load, setup and hold on the routed top's extracted wires (run 17: setup -231.3 to -56.1 ps, 359 endpoints left). Its buffering fails on the nets that it has changed, which have no parasitics until they are routed again (EST-0027).
- The aspect stays at 1.80: at the frozen area and 52% utilization the spine takes the width that the corridors gave up.
- One-window segments leave the lane's mask-ring memory without functional traffic, and they slow sparse intersections with one common element a window from about 1.0 to 0.62 results a cycle (design review I4). Four lane mutants are equivalent at the top for that reason.

## Freeze

RTL freeze was declared at commit `aed0971`. Changes after it, each with its reason:

| change | reason | test |
|---|---|---|
| full-rate intake: one-window segments through two transfer queues per operand, a four-beat feed | design review S1 (intersection at 2.0 results a cycle against 4), reviewed before its RTL (design review, intake section) | bench `test=intersect_rate` (3.9844) and nine intake runs |
| descriptor valid bits in core-domain flops | design review S6 (an unwritten descriptor could read valid after power-up or BIST) | bench `test=descriptor_valid`, `test=bist_stuck` |
| sixteen top scan chains | the intake's 6,152 flops, at most 1,000 flops a chain | `make scan-shift` (on the next routed top) |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `mayfly_pkg` holds the parameters |
| `sim/` | simulation models of the four SRAM macros |
| `model/` | reference model of the join, used by the bench |
| `tb/` | self-checking top-level bench (21 runs, twelve of them in sign-off) |
| `tests/` | the latency test, the own checks' benches, and their bad inputs in `tests/cases/` |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | Tcl flow: a small library and one script per stage and level |
| `scripts/` | CI, the project's own checks, the layout pictures, the hand-off views |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface reference, design review, integration notes, power grid, hand-off list, margins, release note |
| `runs/` | table and records of the deciding runs |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. Only SIGNOFF PASS counts as signed off.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the function checks of both levels (`signoff run ... --only lock,design,bench,coverage,mutants`), the lane flow through global placement with its floorplan, scan and SLVT checks, the top's synthesis, `signoff run --early` on both levels, the latency test, all 21 bench runs and the four-state check, and ends with a count of passed and failed steps.

`make signoff` builds both levels from a clean checkout to GDS, runs `signoff run --record` on the lane and then the top, and runs the project's own checks on the results. It takes hours and runs outside CI.

| target | result |
|---|---|
| `make lane-final lane-abstract` | routed lane, GDS in `build/mayfly_lane/final/`, LEF and timing views for SS, TT and FF |
| `make sju-final` | routed top after its ECO stage, and its GDS with the lanes merged, in `build/mayfly_sju/final/` |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, listed in `doc/handoff.rst` |
| `make lane-image`, `make sju-image-units` | the layout pictures in `doc/images/`, cells coloured by unit |
| `make scan-shift` | chain trace and shift simulation through every chain of both final netlists |
| `make bist-gates` | memory BIST of all 42 macros on the final netlists of the top and its lanes |
| `make flat-timing` | flat timing of the top with its four lanes, `func` and `shift` at SS and FF, from sign-off's netlists and parasitics |
| `make ir-scaled` | static IR of VDD and VSS at 1.25 times the workload's power, both levels |
| `make four-state` | four-state Icarus run of the unit and a lane after reset |
| `make lane-check`, `make sju-check` | floorplan, scan, utilization, channel and SLVT checks |
| `make own-checks-selftest`, `make netlist-sim-selftest`, `make four-state-selftest` | each own check run on its bad inputs in `tests/cases/`, passing only when the check fails |
| `scripts/run_bench.sh` | bench runs outside sign-off; `--latency` for the latency test |

`THREADS` sets the thread count of every OpenROAD run (default 4; the results in `runs/` use 8). Each stage saves a database and reruns only when the content of its inputs, thread count included, changes. The `signoff` command is not wrapped or copied; where it cannot serve, a `tool:` row in `signoff/pending` says so.
