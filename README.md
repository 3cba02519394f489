# Nufenen-PCG

Nufenen-PCG is the procedural connectivity generator of a neuromorphic chip, in IHP SG13G2 at 133 MHz. Spikes from the chip router select a population, the population selects projection descriptors, and four identical lanes regenerate the synapses of each descriptor with a counter-based add-rotate-xor generator and a geometric skip walk, and add their weights into 4,096 current accumulators held in SRAM. The neuron cores drain the accumulators between timesteps. The block is a top level `nufenen_pcg` with three table macros and a hardened lane `pcg_lane` (four bank macros) placed four times.

![Routed top level, run T7: Metal2 blue, Metal3 green, Metal4 red, Metal5 purple, TopMetal1 straps yellow; the lanes are their abstracts](runs/pictures/nufenen_pcg_route.png)

The design is **not signed off**. The lane routes clean and passes every sign-off check (run F5). The top routes clean to GDS, and its full sign-off run (T7) passes every check but two: hold misses by 0.036 ns on five scan hops at the fast corner (slack), and one register clock pin has a slew of 171.5 ps at the typical corner against 150 ps (clocks). Its DRC is clean without the kit's extra rules, which the top's configuration leaves out as a release does (see Open items). The misses are listed in `signoff/pending`. The RTL is frozen (see below).

## Targets

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup and hold, lane, sign-off, every mode | met, slow and fast corners, 5% OCV | setup +0.090 ns, hold +0.033 ns | F4, F5 | 154a8ad |
| Setup and hold, top, sign-off, every mode | met, slow and fast corners, 5% OCV | setup met, hold -0.036 ns on 5 scan hops (fast corner) | T7 | 3a20888 |
| Setup and hold across the hierarchy (project script) | met | setup -0.787 ns (6 endpoints), hold -0.066 ns (15 endpoints, fast corner) | T7, F5 | 3a20888 |
| Sustained rate | 3,800 synapses per 1,000 cycles | 3,976 | bench `workload` | 523c82d |
| Spike accepted to first accumulator write | 24 cycles | 22 | bench `latency` | 523c82d |
| Lane starting utilization | 47% | 47.2% | F4 | 154a8ad |
| Plain channels between lanes | 60 um at most | 59.52 um | T7 | 3a20888 |
| Clock insertion delay from the block pin | 5.1 ns at most | 0.85 to 3.27 ns over 10,910 register clock pins, lanes included (slow corner) | T7, F5 | 3a20888 |
| Static IR drop | 2.5% per rail (1.5% lane, 1.0% top) | lane 0.159% (VDD); top passes its 1.0% | F5, T7 | 3a20888 |
| Rule check (three manufacturability rules) | zero violations | lane 704, top 262 (clock trunk stretches below Metal4 at buffer pins; 1 top wire on a reserved track); no padding fault | F4, T7 | 3a20888 |
| Cells | estimates 16,000 a lane, 14,000 top | lane 18,777, top 2,638 (without buffers and ties, Q = 6) | S3 | 4083d46 |

The cell counts come from `build/LEVEL/1_synth_stat.txt`. The queue depth Q = 6 was set from the first synthesis, as the depth within 4 to 16 nearest 16,000 lane cells (Q = 5 gave 15,295, Q = 8 gave 18,361). The lane has grown since, by shorter timing paths and by one accumulate datapath per pair of banks, and Q was left at 6. The top holds only the tables' logic, the register port, the fetch and the self-test controller, so it comes out far below its estimate. Nothing was added to reach either count.

## Layout

| Level | Outline | Macros |
|---|---|---|
| `nufenen_pcg` | 3,350.40 x 2,094.00 um (1.6:1, 7,015,738 um2), keep-out 558.40 um square at the north-east corner | 1 x RM_IHPSG13_1P_256x32, 2 x RM_IHPSG13_1P_256x64, 4 x `pcg_lane` |
| `pcg_lane` | 769.92 x 1,417.50 um (1,091,362 um2) | 4 x RM_IHPSG13_2P_256x32, upright in two columns, each pair facing itself across one logic region |

The derivations are in the implementation plan, the ports and registers in the interface document, and the faults found in the plan in the design review, all under `doc/`. Runs and their records are under `runs/`, with the pictures in `runs/pictures/`.

## RTL freeze

The RTL is frozen, with the outlines above: lane 769.92 x 1,417.50 um, which gives the 47% starting utilization (47.2% measured), and a die of 3,350.40 x 2,094.00 um, 7,015,738 um2. Later changes are physical, in the floorplan, the flow and ECOs on the routed databases; the RTL stays as it is.

## Building and testing

Tools the project needs: `signoff` (the installed sign-off command, which judges every check), Yosys with its built-in `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog 13, KLayout's Python module for the pictures and the GDS, and rumur for the model checks. The IHP SG13G2 kit is read from `$PDK_ROOT`.

The test command is `make ci`. It runs `signoff run --only lock,design,bench,mutants` at both levels, the flow of `pcg_lane` through placement, `signoff run --early` on the placed lane and on the synthesized top, and `scripts/check_placed.tcl`, which holds the placed lane to the floorplan, scan and constraint targets.

| Command | What it builds |
|---|---|
| `make synth` | synthesized netlists of both levels |
| `make lane`, `make top` | both levels through placement, with a database after each stage |
| `make build/LEVEL/6_cts.odb` and so on | clock tree, the top's south strip clock branches (`6_retime.odb`), global route, detailed route and the final database of a level |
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

- The top's DRC leaves out the kit's extra rules (`decks.extra_rules = false` in `signoff/nufenen_pcg.toml`), as a release of over 10,000 cells does. Over the top's flat layout two of their decks (front-end extras and latch-up) ran for more than 1 h 45 min without ending, longer than a sign-off run can take here. The lane's own sign-off runs them in full on the GDS that the top places four times. A DRC run with the extra rules on T5's GDS is recorded in the run record "Top to GDS and sign-off": one Metal3 area marker on a lane pin's own wire, which the top's check sees without the lane's vias, and two decks that had not ended after 2 h 10 min.
- Hold at the top misses by 0.036 ns at the fast corner on five scan hops between registers of the band (T7); the route stage's hold margin of 0.04 ns left too little once extracted. One register clock pin (`u_reset.g_lane_reset[3].released`) has a slew of 171.5 ps at the typical corner.
- Timing across the hierarchy misses by 0.787 ns of setup on the drain's idle flag, whose inputs come from the lanes' `drain_ready` outputs, and by 0.186 ns on `bist_start`; and by 0.066 ns of hold on 15 scan hops of the top (T7 with F5). The cause of the setup misses is in the lane's timing views: `flow/timing_model.tcl` wrote them after extracting the lane but without the timer reading the extracted parasitics, so they time the lane's wires as if they had none (the lane's clock reaches its `drain_ready` register 1.41 ns after its pin so, 1.89 ns with the parasitics read; its `drain_ready` output leaves 2.23 ns after the lane's clock pin by the view, 2.99 ns flat). The top's tree was balanced and its sign-off timed against those views, so the top's own sign-off does not see these misses. The script now reads back what it extracts. Written so, the lane's slow view gives `drain_ready` 2.43 ns after the clock pin at the lightest load (1.88 ns before) and a clock tree path of 1.68 ns (1.43 ns). The top has not yet been placed and routed again against these views, and T7's figures stand on the old ones. The hand-off views in `build/handoff/` are written by the corrected script.
- The rule check finds clock trunk stretches of more than 1 um on Metal2 and Metal3 where the router reaches the pins of the clock buffers, at both levels.
- The pipeline model check still has one pipeline, not one for each pair of banks (review finding D2).
- Mutant survivors that no port test can see on a good memory (self-test compare bits in a lane, a self-test address bit that only permutes the March order, a bank read enable that only adds unused reads, a saturation compare bit that cannot change its result, a free-slot search bit that the credits make unreachable) are left as survivors. A failing memory needs a planted fault case, which is not written.
- The memories' `BIST_WEN` and `BIST_REN` pins are unknown after reset, because the self-test controller's write flag has no reset. The enables stay low, so no access follows, but the pins are not driven to a known value.
- The hand-off parasitics are the kit's nominal extraction. Sign-off's slow and fast corners scale its capacitances by 1.12 and 0.88.
