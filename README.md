# Nufenen-PCG

Nufenen-PCG is the procedural connectivity generator of a neuromorphic chip, in IHP SG13G2 at 133 MHz. Spikes from the chip router select a population, the population selects projection descriptors, and four identical lanes regenerate the synapses of each descriptor with a counter-based add-rotate-xor generator and a geometric skip walk, and add their weights into 4,096 current accumulators held in SRAM. The neuron cores drain the accumulators between timesteps. The block is a top level `nufenen_pcg` with three table macros and a hardened lane `pcg_lane` (four bank macros) placed four times.

![Routed top level, run T10: Metal2 blue, Metal3 green, Metal4 red, Metal5 purple, TopMetal1 straps yellow; the lanes are their abstracts](runs/pictures/nufenen_pcg_route.png)

The design is **not signed off**. The lane passes every sign-off check (run F6, SIGNOFF PASS). The top, rebuilt against the lane's corrected timing views (run T10), meets setup and hold at sign-off in every mode, and misses two checks: port skew of 0.688 ns against 0.5 ns at the drain's read data registers (clocks), and one clock buffer with a fanout of 32 against 8 at the root of their tree (electrical). Timing across the hierarchy misses by 0.009 ns of setup and 0.024 ns of hold, and the rule check finds clock trunk stretches below Metal4 at both levels. The misses, with their causes, stand in `signoff/pending`. The RTL is frozen (see below).

## Targets

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup and hold, lane, sign-off, every mode | met, slow and fast corners, 5% OCV | setup +0.090 ns, hold +0.053 ns | F6 | 8785bfc |
| Setup and hold, top, sign-off, every mode | met, slow and fast corners, 5% OCV | setup +0.052 ns, hold +0.036 ns | T10 | 8785bfc |
| Setup and hold across the hierarchy (project script) | met | setup -0.009 ns (1 endpoint), hold -0.024 ns (4 endpoints, fast corner) | T10, F6 | 8785bfc |
| Sustained rate | 3,800 synapses per 1,000 cycles | 3,967 | bench `workload` | 8785bfc |
| Spike accepted to first accumulator write | 24 cycles | 22 | bench `latency` | 8785bfc |
| Lane starting utilization | 47% | 47.2% | F4 | 154a8ad |
| Plain channels between lanes | 60 um at most | 59.52 um | T10 | 8785bfc |
| Clock insertion delay from the block pin | 5.1 ns at most | 0.82 to 3.75 ns over 10,912 register clock pins, lanes included (slow corner) | T10, F6 | 8785bfc |
| Static IR drop | 2.5% per rail (1.5% lane, 1.0% top) | lane 0.159%, top 0.467% | F6, T10 | 8785bfc |
| Rule check (three manufacturability rules) | zero violations | lane 704 clock trunk stretches and 2 padding faults, top 286 clock trunk stretches; no reserved-track wire | F6, T10 | 8785bfc |
| Cells | estimates 16,000 a lane, 14,000 top, 78,000 in all | lane 18,777, top 2,652 (without buffers and ties, Q = 6); 77,760 over both levels, the four lanes counted | S3, T10 | 8785bfc |

The cell counts come from `build/LEVEL/1_synth_stat.txt`. The queue depth Q = 6 was set from the first synthesis, as the depth within 4 to 16 nearest 16,000 lane cells (Q = 5 gave 15,295, Q = 8 gave 18,361). The lane has grown since, by shorter timing paths and by one accumulate datapath per pair of banks, and Q was left at 6. The top holds only the tables' logic, the register port, the fetch and the self-test controller, so it comes out far below its estimate. Nothing was added to reach either count.

## Layout

| Level | Outline | Macros |
|---|---|---|
| `nufenen_pcg` | 3,350.40 x 2,094.00 um (1.6:1, 7,015,738 um2), keep-out 558.40 um square at the north-east corner | 1 x RM_IHPSG13_1P_256x32, 2 x RM_IHPSG13_1P_256x64, 4 x `pcg_lane` |
| `pcg_lane` | 769.92 x 1,417.50 um (1,091,362 um2) | 4 x RM_IHPSG13_2P_256x32, upright in two columns, each pair facing itself across one logic region |

The derivations are in the implementation plan, the ports and registers in the interface document, and the faults found in the plan in the design review, all under `doc/`. Runs and their records are under `runs/`, with the pictures in `runs/pictures/`.

## RTL freeze

The RTL is frozen, with the outlines above: lane 769.92 x 1,417.50 um, which gives the 47% starting utilization (47.2% measured), and a die of 3,350.40 x 2,094.00 um, 7,015,738 um2. Later changes are physical, in the floorplan, the flow and the ECO stage. Three RTL changes followed the freeze, each for a report: the self-test's write flag got its reset (the four-state check found the memories' BIST_WEN and BIST_REN unknown after reset), and the self-test's table compare and the lanes' ready flags each got one register on the way to the south and east edges (setup missed by 0.63 and 0.73 ns at the route stage of runs T8 and T9).

## Building and testing

Tools the project needs: `signoff` (the installed sign-off command, which judges every check), Yosys with its built-in `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog 13, KLayout's Python module for the pictures and the GDS, and rumur for the model checks. The IHP SG13G2 kit is read from `$PDK_ROOT`.

The test command is `make ci`. It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the flow of `pcg_lane` through placement, `signoff run --early` on the placed lane and on the synthesized top, and `scripts/check_placed.tcl`, which holds the placed lane to the floorplan, scan and constraint targets.

| Command | What it builds |
|---|---|
| `make synth` | synthesized netlists of both levels |
| `make lane`, `make top` | both levels through placement, with a database after each stage |
| `make build/LEVEL/6_cts.odb` and so on | clock tree, the top's south strip clock branches (`6_retime.odb`), global route, detailed route, the ECO stage on the extracted parasitics (`8_eco.odb`) and the final database of a level |
| `make gds` | GDS of both levels |
| `make handoff` | GDS, netlists, LEF, Liberty for each corner, parasitics and the constraints of each mode for both levels, in `build/handoff/` |
| `make signoff` | every level to GDS and its hand-off views, `signoff run` at both levels, then `make checks` (outside CI) |
| `make checks` | four-state reset simulation, scan shift through every chain, the rule check on each routed database, timing across the hierarchy and the clock insertion delay |
| `make pictures` | placed and routed layout pictures |
| `make model` | the model checks of the accumulator ordering (rumur), outside CI |
| `make ci` | the CI checks above |

The top reads the lane through its abstract and timing views, written from the routed lane, one corner a session. `make top LANE_VIEW_STAGE=6_cts` places the top against the lane's clock-tree database instead.

`build/` may be a link to a cache folder. Each stage keeps a stamp of the hashes of its sources and is redone only when their content changes, so a fresh checkout over a kept build folder redoes nothing that is unchanged.

## Open items

Every sign-off miss stands in `signoff/pending` with its figure and cause, and the project's own checks that miss stand there under keys without a colon.

- Port skew at the top (T10): the drain's 128 read data registers are clocked 0.69 ns before the mean of the port registers (limit 0.5 ns). The tree builder made their gated tree an H-tree of depth 2 over the 1.1 mm south strip, whose root drives its 32 leaf buffers directly (fanout 32 against 8, the electrical miss). The top's registers now come later than in T7, to meet the lane's corrected views, and the retime stage moves only late branches. The fix is a tree of proper depth for that gate and a delay on its branch.
- Timing across the hierarchy (T10 with F6): setup -0.009 ns at the new sample of the lanes' ready flags, and hold -0.024 ns at lane 0's drain address registers and two spike-port registers at the fast corner.
- The rule check finds clock trunk stretches of more than 1 um on Metal2 and Metal3 at the tree buffers' pins, 704 in the lane and 286 at the top, and two padding faults in the lane left by its ECO stage (the stage applies the padding since). The record "Rule check: clock trunks and the reserved tracks" gives the cause (the detailed router prices the pin's gcell's lower layers as the clock layers) and a route that gave 0 on a copy of the lane's route: the trunk nets routed first and alone on Metal4 and Metal5, then held while the rest route. It is not yet in the flow, and at the top the core clock pin must first move off the tables. The reserved-track wire of T7 is gone.
- The top's DRC leaves out the kit's extra rules (`decks.extra_rules = false` in `signoff/nufenen_pcg.toml`), as a release of over 10,000 cells does. Over the top's flat layout two of their decks ran for more than 1 h 45 min without ending. The lane's own sign-off runs them in full on the GDS that the top places four times.
- Mutant survivors that no port test can see are listed with their reasons in the record "Scan shift and four-state checks". The self-test with a failing memory now runs in a planted-fault bench of its own, whose probes reach inside the design, so it counts for mutants but not at a release.
- The hand-off views are written by `make handoff` and were not built on the final databases in this state. The closing run (`make signoff` from an empty build folder) has not been run.
- The hand-off parasitics are the kit's nominal extraction. Sign-off's slow and fast corners scale its capacitances by 1.12 and 0.88.
