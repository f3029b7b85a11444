# MAYFLY-SJU

MAYFLY-SJU is the sparse stream join unit of a sparse tensor accelerator. It takes operand A and B fibers on two 512-bit AXI4-Stream ports, eight elements a beat, and returns the intersection or the union of their coordinates with both values on one 512-bit AXI4-Stream port, four results a beat. Four hardened join lanes (`mayfly_lane`) sit around a top level (`mayfly_sju`) that holds the AHB-Lite register file, the dispatcher with its transfer queues, the output merge with its staging memories, and the port strips. The target is ASAP7 at 1.125 GHz (888.9 ps) with 42 SRAM macros.

![routed top of run 30](doc/images/mayfly_sju_routed.png)

The routed top of run 30, its detailed route without the ECO round: the four lanes in two columns (east column mirrored), the operand ingress in the west strip with A in its north half and B in its south half, the egress in the east strip, and the spine with the dispatcher's transfer queues, the merge along its east side, the six memories and the clock buffers. The routed lane (run 26) is in `doc/images/mayfly_lane_routed.png`, run 27's top after its clock tree in `doc/images/mayfly_sju_tree.png`, and run 28's detailed route in `doc/images/mayfly_sju_run28_detail_route.png` (`scripts/layout_picture.py`).

**Status.** The lane is signed off; the top is not.

- **Lane.** Run 26 (`runs/26_lane_hold_margin.rst`) is the lane rebuilt from synthesis with its ECO's hold repair at the lane's 8 ps margin. `signoff run signoff/mayfly_lane.toml --record` gives SIGNOFF PASS with 28 checks, first at commit `8def9f4` and again on the current RTL (commit `ef0bd38`), whose register file moves the unit bench's figures that the lane's record also holds (peak start 255.3 ns against 226.0 ns; `runs/signoff.csv`): setup +3.6 ps at SS and hold +7.5 ps at FF, so the 8 ps that the repair aimed for is missed by 0.5 ps at sign-off while hold is met. `--release` on the current RTL (commit `7c0cf30`) gives SIGNOFF PASS with 29 checks, the record check included.
- **Top.** Run 30 (`runs/30_top_hresetn_wait_count.rst`) lays out the current RTL (commit `7c0cf30`, after the operand feed's index, the synchronized `hresetn` assertion, the write that waits for it and its wait counted by a flop that no bus input loads, under Freeze below) from synthesis with this commit's flow on run 26's lanes, on the floorplan held to the specification's area (450.63 x 250.29 um, 112,788 um2). Its detailed route reached zero violations in 5,488 s. Its ECO round (about three and a half hours on run 28) did not run: the final database is the detailed route as it stands (`make sju-final SJU_ECO=none`). `signoff run signoff/mayfly_sju.toml --record` on it gives SIGNOFF OPEN with 26 checks passed; `--release` has not run, since the open items bar it. Open on their pending rows: setup -150.6 ps at SS (817 endpoints, through the dispatcher's `job_active`), met at TT and FF; output setup -29.6 ps at SS; hold -5.7 ps at SS, -18.7 ps at TT and -24.2 ps at FF (198 endpoints, the operand feeds' scan inputs) in both modes; 364 slew pins at SS and 2 load pins; IR VDD 2.26% and VSS 2.44% (estimates). Clocks (slew 39.8 ps at TT, port skew 28.1 ps at SS), levels, routing, drc, lvs, equivalence, crossings, the benches, the 24 gate-level runs and mutants pass. `make scan-shift` and `make bist-gates` pass on its netlists, `make flat-timing` fails all four runs (hold ending in a lane is met, +8.0 ps at FF) and `make ir-scaled` fails at the top (2.83% and 3.03% against 2.5%, estimates). The hand-off package (`make handoff`, 20 files) is built from run 30. Runs 18 and 22b were built on earlier RTL by the flow of commit `c6c70e5` (three ECO rounds): run 22b's `--record` gave SIGNOFF OPEN with 26 checks passed (setup -134.3 ps at SS).
- **Function.** Every bench run passes, including the intake's; the intersection at the full feed gives 3.9844 results a cycle against 3.98 and the workload 3.9914.

RTL freeze was declared at `aed0971`; the changes after it, each with its reason, are listed under Freeze below. Figures name their runs; figures that rest on the typical-only SRAM views or on the SRAM power estimates are estimates.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock | 888.9 ps | lane met at sign-off (+3.6 ps at SS); top at sign-off on run 30's detailed route, without its ECO round, -150.6 ps at SS (817 of 27,502 endpoints), met at TT and FF, through the dispatcher's `job_active` and the transfer queues' read path (run 22b on older RTL: -134.3 ps); output setup -29.6 ps at SS; not signed off | lane 26, top 30 |
| hold at SS and FF, every mode | no violation | lane met (+7.5 ps at FF against the repair's 8 ps margin, an estimate on the typical-only memory views); top at sign-off on run 30's detailed route, without its ECO round's hold repair: -5.7 ps at SS, -18.7 ps at TT and -24.2 ps at FF (198 endpoints, the operand feeds' scan inputs from the BIST controller) in both modes; not signed off | 26, 30 |
| clock slew at TT, port-register skew | 60 ps, 44.4 ps | lane 56.2 ps and 29.7 ps; top at sign-off on run 30's detailed route: slew 39.8 ps, met; port skew 28.1 ps at SS, 21.1 ps at TT, 24.5 ps at FF, met | 26, 30 |
| lane cells | locked plan 28,500 (estimate 24,000) | 28,433 after synthesis | 10 |
| top cells | locked plan 34,000 (estimate 15,000) | 51,140 after synthesis of the current RTL (51,130 by sign-off's count); the size check passes on run 30 | 30 |
| lane utilization | 47% at the start, within 1.5 points | 47.43% at the floorplan | 04 |
| top utilization (spine and port strips) | 52% at the start, within 1.5 points | 51.9% by the floorplan's count, 53.2% by the project's check with taps and scan flops | 13 |
| die outline | lane at most 18,340 um2, top at most 112,800 um2, about 1.7 to 1 | lane 177.77 x 103.14 um (18,335 um2); top 450.63 x 250.29 um (112,788 um2), 1.80 to 1 | 26, 30 |
| channel between lanes | at most 12 um | 11.87 um | 13 |
| SLVT share | at most 28% | lane 7.17% (final), top 25.96% (run 30 final, 17,547 of 67,588 cells) (`scripts/slvt_share.tcl`) | 10, 30 |
| static IR drop at the workload's power | lane 0.4%, top 2.0% | lane VDD 0.281%, VSS 0.318%; top at sign-off on run 30's final database VDD 2.26% (at `u_lane2`) and VSS 2.44% (at `u_staging_ram3`), estimates on the SRAM power figures, on run 17's grid; not met | 26, 30 |
| static IR drop at 1.25 times | 0.5% lane, 2.5% top, 3% summed | lane VDD 0.35%, VSS 0.39%; top VDD 2.83%, VSS 3.03%; summed 3.18% and 3.42% (`make ir-scaled` on run 30's final database and lane run 26, estimates, on run 17's grid); not met | 26, 30 |
| DRC, LVS, routing, antennas | no error | lane passes; top at sign-off on run 30's final database: routing, LVS and DRC pass (no judged marker from the deck's rules); antennas not applicable (the kit has no antenna rules) | 10, 30 |
| results a cycle, dense unions of 1, 2, 8, 512 windows | at least 3.98 | 3.9914 | bench `test=workload` |
| results a cycle, intersection at the full feed | at least 3.98 | 3.9844 | bench `test=intersect_rate` |
| mask read to first result | at most 13 cycles | 12 | `tests/latency_tb.sv` |
| coverage, lines and branches | 90% | top 99.06% and 98.54% | `signoff --only coverage` |
| mutants caught, all / control | 85% / 70% | lane 26 of 30 and 18 of 20 (run 26); top 30 of 30 and 18 of 20 | `signoff --only mutants` |
| memory BIST on all 42 macros | passes, and fails on an injected fault | passes on RTL (`test=bist`), and `test=bist_stuck` flags exactly the six faulted macros; `make bist-gates` passes all 42 on run 30's final netlists | bench, 30 |
| scan chains | at most 1,000 flops, one domain each | lane 8 chains of 609 to 616 flops; the top has 16 chains of its own (at most 827 flops); `make scan-shift` passes all 48 chains of run 30's final netlists | 30 |
| no control output unknown after reset | none | none, with one job through both operand ports and the result port (four-state Icarus, unit and lane; the dispatcher in Yosys's elaborated form) | `make four-state` |

## Open items

- The top is not signed off. Run 30 needs its ECO round (extraction, repair, and every signal net routed again from a fresh global route with the clock nets' wires kept, about three and a half hours on run 28), then the final stage, `signoff run --record` and `--release`, and the own checks on that database. The misses of the last sign-off of each kind stand in `signoff/pending`.
- Setup: run 30's detailed route reads -150.6 ps at SS at sign-off, through the dispatcher's `job_active` (from the operand feed's occupancy, ending in a NOR2x1 that drives 10.7 fF at 151 ps of slew, and into the operand feeds' split clock-gate enables); flat timing's worst path runs from a transfer queue's read turn into a lane's input clock-gate enable. Runs 28 and 29, on one floorplan, read -225.6 and -122.4 ps at global route, and run 30 -121.6 ps, so the read path, not the placement, decides setup. Fewer levels on the queues' read path and a registered clock-gate enable are RTL changes after freeze that the top still needs.
- Hold: run 30's tree meets hold; its detailed route reads -5.7 ps at SS, -18.7 ps at TT and -24.2 ps at FF in both modes, on the operand feeds' scan inputs, before the ECO round's hold repair. Flat timing reads -19.4 ps at FF from lane 3's result outputs into the merge.
- Slew and load: run 30's detailed route reads 364 slew pins at SS (49 at TT, 33 at FF), up to 604 ps at `u_merge/_6124_/A`, and two load pins at up to 28.8 fF against 23.04 fF, before the ECO round. Crossing spans that stay as placed need a larger repeater or a closer station.
- IR: VDD 2.26% and VSS 2.44% against 2.0% on run 30 (estimates on the SRAM power figures), on the grid that runs 17 to 30 keep. A denser M5 (`runs/20_grid_variants.rst`) brings the spine under the share but does not route as it stands, and the lanes then set both rails at about 2.3%, so their feed needs a further step.
- The ECO stage's rounds 1 and 2 and round 2's cut of the port pins stay in `flow/mayfly_sju/eco.tcl` for the routed tops of runs 17 to 22b, which the flow of commit `c6c70e5` builds; this commit's flow runs round 3 alone. The patches of runs 21 to 25 stay in `runs/`; runs 21b, 23 and 25's changes are in the flow.
- The aspect stays at 1.80: at the frozen area and 52% utilization the spine takes the width that the corridors gave up.
- One-window segments leave the lane's mask-ring memory without functional traffic, and they slow sparse intersections with one common element a window from about 1.0 to 0.62 results a cycle (design review I4). Four lane mutants are equivalent at the top for that reason.

## Freeze

RTL freeze was declared at commit `aed0971`. Changes after it, each with its reason:

| change | reason | test |
|---|---|---|
| full-rate intake: one-window segments through two transfer queues per operand, a four-beat feed | design review S1 (intersection at 2.0 results a cycle against 4), reviewed before its RTL (design review, intake section) | bench `test=intersect_rate` (3.9844) and nine intake runs |
| descriptor valid bits in core-domain flops | design review S6 (an unwritten descriptor could read valid after power-up or BIST) | bench `test=descriptor_valid`, `test=bist_stuck` |
| sixteen top scan chains | the intake's 6,152 flops, at most 1,000 flops a chain | `make scan-shift` (passes on run 30's final netlists) |
| the operand feed reads a beat's end at an unsigned index (`limit[half ? BEAT_ELEMENTS : HALF_BEAT_ELEMENTS]`) | a signed index read `limit[-8]`, outside the vector, for a cursor in the upper half of a beat, which reads unknown in a four-state simulation (IEEE 1800-2017, 11.5.1); in the check's elaborated dispatcher the job's full beat stalled and gave no result | `make four-state` carries one job through both operand ports and the result port, and fails on the old feed (`make four-state-selftest`) |
| `hresetn`'s assertion passes a two-stage synchronizer, its release reaches the `hclk` flops directly, and a request launches from flops only, on the synchronized reset; the minimum low time is 10 `hclk` cycles | an asynchronous assertion at the launch edge could start a request whose address and data came from two accesses | `make hresetn-assert`, which fails on the register file that takes `hresetn` straight into its launch (`make hresetn-assert-selftest`) |
| a write holds its data from the first edge of its data phase and launches only when the synchronized `hresetn` shows the port high at the edge after that one (eight wait states for a single write, five for a read, as before) | a write abandoned by `hresetn` could take effect with the data or address that a manager in reset drives, since the launch at the edge after the fall still loaded `hwdata` | `make hresetn-assert`, whose manager now enters reset at the fall; it fails on the register file that launched at the edge after the address phase and on one that launches a write one edge early (`make hresetn-assert-selftest`) |
| a write's wait is counted from `launch_pending` by a counter that no bus input loads, and its data is sampled when that counter reads 0 (eight wait states for a single write, as before) | the wait rested on a count loaded from the bus decode at the address-phase edge: a fall inside that edge's window could leave the count at 0 while `launch_pending` and the address-phase flops took the write, which then launched at the next edge with the previous write's data | `make hresetn-assert`, with a window at the address-phase edge in which `launch_pending` and the address-phase flops take the write and the other flops do not; it fails on the previous register file (`make hresetn-assert-selftest`) |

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

The test command is `make ci`, which `.ci/run` calls. It runs the function checks of both levels (`signoff run ... --only lock,design,bench,coverage,mutants`), the lane flow through global placement with its floorplan, scan and SLVT checks, the top's synthesis, `signoff run --early` on both levels, the latency test, all 21 bench runs, the four-state check and the `hresetn` assertion check, and ends with a count of passed and failed steps. The lane flow, the top's synthesis and the bench runs go as three chains beside the function checks; from a clean clone of commit `adf1322` it passed all ten steps in 14 min 16 s, beside a detailed route of the top on eight threads.

`make signoff` builds both levels from a clean checkout to GDS, runs `signoff run --record` on the lane and then the top, and runs the project's own checks on the results. It takes hours and runs outside CI.

| target | result |
|---|---|
| `make lane-final lane-abstract` | routed lane, GDS in `build/mayfly_lane/final/`, LEF and timing views for SS, TT and FF |
| `make sju-final` | routed top after its ECO stage (repair on extracted wires, then every signal net routed again), and its GDS with the lanes merged, in `build/mayfly_sju/final/` |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, listed in `doc/handoff.rst` |
| `make lane-image`, `make sju-image-units` | the layout pictures in `doc/images/`, cells coloured by unit |
| `make scan-shift` | chain trace and shift simulation through every chain of both final netlists |
| `make bist-gates` | memory BIST of all 42 macros on the final netlists of the top and its lanes |
| `make flat-timing` | flat timing of the top with its four lanes, `func` and `shift` at SS and FF, from sign-off's netlists and parasitics |
| `make ir-scaled` | static IR of VDD and VSS at 1.25 times the workload's power, both levels |
| `make four-state` | four-state Icarus run of the unit and a lane after reset, with one job through both operand ports and the result port |
| `make hresetn-assert` | the register file with an asynchronous `hresetn` assertion swept over an abandoned write to a descriptor and to `IRQ_ENABLE`, with the manager entering reset at the fall; each edge's capture window is modelled as unknown, and as read high by the synchronizer and low by the bus flops; at the address-phase edge also as taken by `launch_pending`, `hreadyout` and the address-phase flops and by no other flop (other splits among the flops, at that edge or later ones, are not modelled) |
| `make lane-check`, `make sju-check` | floorplan, scan, utilization, channel and SLVT checks |
| `make own-checks-selftest`, `make netlist-sim-selftest`, `make four-state-selftest`, `make hresetn-assert-selftest` | each own check run on its bad inputs in `tests/cases/`, passing only when the check fails |
| `scripts/run_bench.sh` | bench runs outside sign-off; `--latency` for the latency test |

`THREADS` sets the thread count of every OpenROAD run (default 4; the results in `runs/` use 8). Each stage saves a database and reruns only when the content of its inputs, thread count included, changes. The `signoff` command is not wrapped or copied; where it cannot serve, a `tool:` row in `signoff/pending` says so.
