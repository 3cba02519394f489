# Nufenen-PCG

Nufenen-PCG is the procedural connectivity generator of a neuromorphic chip, in IHP SG13G2 at 133 MHz. Spikes from the chip router select a population, the population selects projection descriptors, and four identical lanes regenerate the synapses of each descriptor with a counter-based add-rotate-xor generator and a geometric skip walk, and add their weights into 4,096 current accumulators held in SRAM. The neuron cores drain the accumulators between timesteps. The block is a top level `nufenen_pcg` with three table macros and a hardened lane `pcg_lane` (four bank macros) placed four times.

![Placed top level](runs/pictures/nufenen_pcg_place.png)

The design is **not signed off**. It has been taken through placement at both levels. Clock trees, routing, GDS and a full `signoff` run are the next work.

## Targets

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, placed, slow corner, 5% OCV, 225 ps | worst slack no worse than -0.38 ns at placement (trial); 0 at sign-off | lane -0.22 ns (TNS -6.9 ns), top +0.46 ns | L5, T1 | 9c6505c, 65124ac |
| Hold | met at the fast corner | not judged before the clock tree (lane -0.15 ns, top -0.72 ns with ideal clocks) | L5, T1 | 9c6505c, 65124ac |
| Sustained rate | 3,800 synapses per 1,000 cycles | 3,976 | bench `workload` | 9c6505c |
| Spike accepted to first accumulator write | 24 cycles | 22 | bench `latency` | 9c6505c |
| Lane starting utilization | 47% | 47.8% | L5 | 9c6505c |
| Plain channels between lanes | 60 um at most | 40.32 um | T1 | 65124ac |
| Clock insertion delay | 5.1 ns at most | not measured, no clock tree yet | | |
| Static IR drop | 2.5% per rail (1.5% lane, 1.0% top) | lane 0.57% VDD, 0.53% VSS, an estimate with default activity from the flow's own analysis, not sign-off | L5 | 9c6505c |
| Rule check (three manufacturability rules) | zero violations | not run, nothing is routed | | |
| Cells | estimates 16,000 a lane, 14,000 top | lane 16,612, top 2,638 (without buffers and ties, Q = 6) | S2 | 65124ac |

The cell counts come from `build/LEVEL/1_synth_stat.txt`. The queue depth Q = 6 was set from the first synthesis, as the depth within 4 to 16 nearest 16,000 lane cells (Q = 5 gives 15,295, Q = 8 gives 18,361). The top holds only the tables' logic, the register port, the fetch and the self-test controller, so it comes out far below its estimate. Nothing was added to reach it.

## Layout

| Level | Outline | Macros |
|---|---|---|
| `nufenen_pcg` | 3179.52 x 1990.26 um (1.6:1), keep-out 529.92 um square at the north-east corner | 1 x RM_IHPSG13_1P_256x32, 2 x RM_IHPSG13_1P_256x64, 4 x `pcg_lane` |
| `pcg_lane` | 743.04 x 1379.70 um | 4 x RM_IHPSG13_2P_256x32 in back-to-back pairs |

The derivations are in `doc/plan.rst`, the ports and registers in `doc/interface.rst`, and the design review in `doc/design_review.rst`. Runs and their records are in `runs/`.

## Building and testing

Tools the project needs: `signoff` (the installed sign-off command, which judges every check), Yosys with its built-in `read_slang`, OpenROAD, Verilator, KLayout's Python module for the pictures, and rumur for the model checks. The IHP SG13G2 kit is read from `$PDK_ROOT`.

The test command is `make ci`. It runs `signoff run --only lock,design,bench,mutants` at both levels, the flow of `pcg_lane` through placement, `signoff run --early` on the placed lane and on the synthesized top, and `scripts/check_placed.tcl`, which holds the placed lane to the floorplan, scan and constraint targets.

| Command | What it builds |
|---|---|
| `make synth` | synthesized netlists of both levels |
| `make lane`, `make top` | both levels through placement, with a database after each stage |
| `make pictures` | placed layout pictures |
| `make model` | the model checks of the accumulator ordering (rumur), outside CI |
| `make ci` | the CI checks above |

`build/` may be a link to a cache folder. Each stage keeps a stamp of the hashes of its sources and is redone only when their content changes, so a fresh checkout over a kept build folder redoes nothing that is unchanged.

## Open items

- The lane's global route overflows (9,722 edges, run R1 in `runs/lane_route.rst`): the banks block Metal1 to Metal4 and the 37.4 um column east of them carries 195 vertical nets on 136 tracks. The lane floorplan must change (a wider column, or fewer nets between the two interface strips) before routing, GDS and sign-off can go on.
- The clock tree stage (`flow/cts.tcl`) gives 1.75 to 2.01 ns of insertion at the lane's flops and -0.37 ns setup, +0.03 ns hold after repair (run C1). It is not yet in the Makefile, and neither is `flow/route.tcl`, whose antenna and detailed-route half has never run.
- Routing, antenna repair, fill, GDS and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) are not built, and `make signoff` does not exist yet.
- No full `signoff` run has been made at either level, so `signoff/pending` is not written yet. Besides the CI checks, only `crossings` has been run (top, on the placed database: 9 of 9 items pass).
- The rule check on routed databases (`scripts/check_rules.py`) cannot run until the lane routes, so it counts as failing. The scan shift simulation is not written as a project script yet.
- Mutant survivors that no port test can see on a good memory (self-test compare paths in a lane, a bank read enable that only adds unused reads, a saturation compare bit that cannot change its result, a free-slot search bit that the credits make unreachable) are left as survivors. A failing memory needs a planted fault case, which is not written.
- The lane RTL was changed after the placed runs L5 and T1. The placed figures above are from the RTL before that change, and the new RTL has passed the bench and mutants but has not been placed in a recorded run.
- The lane's starting utilization (47.8%) follows from an outline derived from an earlier netlist. The outline is fixed at RTL freeze.
