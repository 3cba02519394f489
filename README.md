# Nufenen-PCG

Nufenen-PCG is the procedural connectivity generator of a neuromorphic chip, in IHP SG13G2 at 133 MHz. Spikes from the chip router select a population, the population selects projection descriptors, and four identical lanes regenerate the synapses of each descriptor with a counter-based add-rotate-xor generator and a geometric skip walk, and add their weights into 4,096 current accumulators held in SRAM. The neuron cores drain the accumulators between timesteps. The block is a top level `nufenen_pcg` with three table macros and a hardened lane `pcg_lane` (four bank macros) placed four times.

![Placed top level](runs/pictures/nufenen_pcg_place.png)

The design is **not signed off**. Both levels are placed. The lane's global route overflows between its bank strips (run L12), and a first pass that routed over the congestion reached GDS and a full `signoff` run with the faults listed in `signoff/pending` (runs F1 and F2). The top has no clock tree or route yet, and the RTL is not frozen.

## Targets

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, placed, slow corner, 5% OCV, 225 ps | worst slack no worse than -0.38 ns at placement (trial); 0 at sign-off | lane +0.03 ns, top -0.10 ns | L12, T2 | 4083d46, 817f16c |
| Setup after the lane's clock tree | met at sign-off | lane -0.09 ns (TNS -0.09 ns) | L12 | 4083d46 |
| Setup and hold, routed lane, sign-off | met in every mode | setup -1.95 ns, hold -0.06 ns, on a route over 2,654 edges of overflow | F2 | 4a095a7 |
| Hold | met at the fast corner | lane +0.04 ns after its clock tree; top not judged before its tree (-0.72 ns with ideal clocks) | L12, T2 | 4083d46, 817f16c |
| Sustained rate | 3,800 synapses per 1,000 cycles | 3,976 | bench `workload` | 523c82d |
| Spike accepted to first accumulator write | 24 cycles | 22 | bench `latency` | 523c82d |
| Lane starting utilization | 47% | 46.9% | L12 | 4083d46 |
| Plain channels between lanes | 60 um at most | 40.32 um | T2 | 817f16c |
| Clock insertion delay | 5.1 ns at most | lane 1.62 to 1.96 ns at its flops (slow corner); the top's tree is not built | L12 | 4083d46 |
| Static IR drop | 2.5% per rail (1.5% lane, 1.0% top) | lane 0.23% with ideal supplies at its TopMetal1 pins; top not routed | F1, F2 | 2532f41, 4a095a7 |
| Rule check (three manufacturability rules) | zero violations | lane 677 (631 clock-trunk stubs below Metal4, 46 wires on reserved tracks); top not routed | F2 | 4a095a7 |
| Cells | estimates 16,000 a lane, 14,000 top | lane 18,777, top 2,638 (without buffers and ties, Q = 6) | S3 | 4083d46 |

The cell counts come from `build/LEVEL/1_synth_stat.txt`. The queue depth Q = 6 was set from the first synthesis, as the depth within 4 to 16 nearest 16,000 lane cells (Q = 5 gave 15,295, Q = 8 gave 18,361). The lane has grown since, by shorter timing paths and by one accumulate datapath per pair of banks, and Q was left at 6. The top holds only the tables' logic, the register port, the fetch and the self-test controller, so it comes out far below its estimate. Nothing was added to reach either count.

## Layout

| Level | Outline | Macros |
|---|---|---|
| `nufenen_pcg` | 3,369.60 x 2,106.00 um (1.6:1, 7.096 mm2), keep-out 561.60 um square at the north-east corner | 1 x RM_IHPSG13_1P_256x32, 2 x RM_IHPSG13_1P_256x64, 4 x `pcg_lane` |
| `pcg_lane` | 789.12 x 1,387.26 um | 4 x RM_IHPSG13_2P_256x32 in back-to-back pairs, each pair facing a strip with its own accumulate datapath |

The derivations are in `doc/plan.rst`, the ports and registers in `doc/interface.rst`, and the design review in `doc/design_review.rst`. Runs and their records are in `runs/`, with the placed pictures in `runs/pictures/`.

## Building and testing

Tools the project needs: `signoff` (the installed sign-off command, which judges every check), Yosys with its built-in `read_slang`, OpenROAD, Verilator, Icarus Verilog 13, KLayout's Python module for the pictures and the GDS, and rumur for the model checks. The IHP SG13G2 kit is read from `$PDK_ROOT`.

The test command is `make ci`. It runs `signoff run --only lock,design,bench,mutants` at both levels, the flow of `pcg_lane` through placement, `signoff run --early` on the placed lane and on the synthesized top, and `scripts/check_placed.tcl`, which holds the placed lane to the floorplan, scan and constraint targets.

| Command | What it builds |
|---|---|
| `make synth` | synthesized netlists of both levels |
| `make lane`, `make top` | both levels through placement, with a database after each stage |
| `make build/LEVEL/6_cts.odb` and so on | clock tree, global route, detailed route and the final database of a level |
| `make gds` | GDS of both levels |
| `make signoff` | every level to GDS, `signoff run` at both levels, then `make checks` (outside CI) |
| `make checks` | four-state reset simulation, scan shift through every chain, and the rule check on each routed database |
| `make pictures` | placed layout pictures |
| `make model` | the model checks of the accumulator ordering (rumur), outside CI |
| `make ci` | the CI checks above |

The top reads the lane through its abstract and timing views, which are written from the routed lane. Until the lane routes, `make top LANE_VIEW_STAGE=6_cts` places the top against the lane's clock-tree database, as run T2 did.

`build/` may be a link to a cache folder. Each stage keeps a stamp of the hashes of its sources and is redone only when their content changes, so a fresh checkout over a kept build folder redoes nothing that is unchanged.

## Open items

Every sign-off miss stands in `signoff/pending` with its figure and cause, and the project's own checks that miss or do not exist stand there under keys without a colon.

- The lane does not route cleanly. Its best global route (L12 in `runs/lane_floorplan.rst`) overflows on 2,654 edges, on about 200 nets that join the two bank strips to each other and to the logic. The banks block Metal1 to Metal4 and Metal5 runs across them, so those nets must pass the column east of the banks, and global routing does not take that detour. Upright banks, column feedthrough buffers and registers anchored in the column were tried and did not route better.
- F1 and F2 (`runs/lane_first_pass.rst`) routed over the congestion. F2 leaves routing, DRC, LVS, antenna, slack, clocks and electrical open, all traced to the congestion or to the `scan_en` fault below. F1's structure, equivalence, RTL and gate-level self-test misses came from a clock tree fault that F2 no longer has.
- `scan_en` is under case analysis in the flow's SDC, so repair never buffers its tree.
- The top has no clock tree, route or GDS, so no top sign-off run exists and the insertion delay from `core_clk` to the lanes' registers is not measured. The project scripts for flat timing across the hierarchy and for insertion delay are not written.
- The top is placed against clock-tree views of the lane (L9), not routed ones, and its placement predates the last lane change (L12). Review finding D1 (drain path across the die in one cycle) is open until the top is routed.
- The pipeline model check still has one pipeline, not one for each pair of banks (review finding D2).
- Mutant survivors that no port test can see on a good memory (self-test compare bits in a lane, a self-test address bit that only permutes the March order, a bank read enable that only adds unused reads, a saturation compare bit that cannot change its result, a free-slot search bit that the credits make unreachable) are left as survivors. A failing memory needs a planted fault case, which is not written.
- The memories' `BIST_WEN` and `BIST_REN` pins are unknown after reset, because the self-test controller's write flag has no reset. The enables stay low, so no access follows, but the pins are not driven to a known value.
- The lane's outline (789.12 x 1,387.26 um) follows from the current netlist and is fixed at RTL freeze.
