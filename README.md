# Nufenen-PCG

Nufenen-PCG is the procedural connectivity generator of a neuromorphic chip, in IHP SG13G2 at 133 MHz. Spikes from the chip router select a population, the population selects projection descriptors, and four identical lanes regenerate the synapses of each descriptor with a counter-based add-rotate-xor generator and a geometric skip walk, and add their weights into 4,096 current accumulators held in SRAM. The neuron cores drain the accumulators between timesteps. The block is a top level `nufenen_pcg` with three table macros and a hardened lane `pcg_lane` (four bank macros) placed four times.

![Routed top level, run R18: Metal2 blue, Metal3 green, Metal4 red, Metal5 purple, TopMetal1 straps yellow; the lanes are their abstracts](runs/pictures/nufenen_pcg_route.png)

R18 is the run of record. It built both levels from an empty build folder at commit 24ad59e with one `make -j 2 signoff SIGNOFF_ARGS=--record` at the default 4 threads, in 1 h 42 min. Both levels give SIGNOFF PASS: the lane with setup +0.243 ns and hold +0.057 ns, the top with setup +0.570 ns, hold +0.063 ns and port skew of `core_clk` 0.478 ns at the slow corner. Every project check passes on R18's build: timing across the hierarchy (setup +0.114 ns at the slow corner in func and bist, hold +0.024 ns at the fast corner, shift mode met), read on the kit's cell Liberty; the four-state check; scan shift through all 4 and 20 chains; the rule check (0 at both levels); the clock insertion delay (0.820 to 3.754 ns); and `make antenna-gds`, which flags no gate at either level.

R19 built the same commit again from an empty build folder the same way, in 1 h 43 min. Both levels give SIGNOFF PASS again (lane +0.232/+0.054 ns, top +0.344/+0.096 ns, port skew 0.482 ns), but **timing across the hierarchy misses setup at the slow corner by 0.123 ns on 8 endpoints** in func and bist: recovery checks of the lane reset from the top's `u_reset.g_lane_reset[3].released` into lane 3's `u_accumulate.clear_row` registers. The lane's timing view gives `core_rst_n` a setup constraint of 2.138 ns where the flat path needs about 2.58 ns, 0.43 to 0.47 ns more in R15, R18 and R19 alike, so the top's own timing passes the path (+0.344 ns); R19's top clocks that register 0.615 ns later than R18's. The view's reset arc is not mended. The miss stands in `signoff/pending`. The lanes' own paths pass flat timing in both builds (+0.114 and +0.115 ns).

The lane's gates are mapped by ABC's delay mapper on structural choices, which keeps the carry trees of its add-rotate-xor generator, and its ECO stage repairs setup to 0.15 ns on the kit's library, which flat timing reads too (record "Lane gate mapping and the ECO stage's setup margin"). A diode stands beside every macro input, and the ECO stage sizes the driver of every pin within a tenth of its slew limit (record "Diodes at macro pins and the ECO stage's slew margin"). The lane abstract that the top is built against blocks every layer to the outline's edge, the route and ECO stages stop on an antenna violation, hold repair puts a delay cell beside each pin that misses, the retime stage keeps every sink above the south strip at its arrival when it moves a branch, the lane's timing views limit every input to 0.30 ns, and the hand-off views are timed with the constraints' derates and read back by `make handoff-check`. The runs that led to each of these are in `runs/runs.rst` and the records it lists.

Release 1.0 is the commit tagged `v1.0`, built by the release run R1 at the flow of commit 340f3f6 (record "Release 1.0"). **No later release is made**: a release needs two clean builds of one commit that both pass, and of R18 and R19, both of commit 24ad59e, R19 misses flat timing. Commits after 24ad59e change only records and documents.

## Targets

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup and hold, lane, sign-off, every mode | met, slow and fast corners, 5% OCV | setup +0.243 ns, hold +0.057 ns | R18 | 24ad59e |
| Setup and hold, top, sign-off, every mode | met, slow and fast corners, 5% OCV | setup +0.570 ns, hold +0.063 ns | R18 | 24ad59e |
| Setup and hold across the hierarchy (project script) | met | R18: setup +0.114 ns (slow corner, func and bist), hold +0.024 ns (fast corner), on the kit's cell Liberty; shift met. R19: **setup -0.123 ns at the slow corner in func and bist, 8 endpoints, missed** (lane reset recovery; see `signoff/pending`); hold +0.024 ns | R18, R19 | 24ad59e |
| Sustained rate | 3,800 synapses per 1,000 cycles | 3,967 | bench `workload`, R18 | 24ad59e |
| Spike accepted to first accumulator write | 24 cycles | 22 | bench `latency`, R18 | 24ad59e |
| Lane starting utilization | 47% | 46.9% | R18 | 24ad59e |
| Plain channels between lanes | 60 um at most | 59.52 um, no cell in them | R18 | 24ad59e |
| Clock insertion delay from the block pin | 5.1 ns at most | 0.820 to 3.754 ns over 10,914 register clock pins, lanes included (slow corner) | R18 | 24ad59e |
| Port skew, `core_clk` | 0.5 ns at most | lane 0.171 ns, top 0.478 ns (slow corner) | R18 | 24ad59e |
| Register clock slew | 150 ps at most | lane 56.4 ps, top 74.3 ps (typical corner) | R18 | 24ad59e |
| Static IR drop | 2.5% per rail (1.5% lane, 1.0% top) | lane 0.148%, top 0.455% | R18 | 24ad59e |
| Rule check (three manufacturability rules) | zero violations | 0 at both levels (374 and 213 clock trunk nets) | R18 | 24ad59e |
| Antenna ratio on the GDS with the memories' own metal (project script) | 200, a ratio up to 220 stands | no gate over 200 at either level | R18 | 24ad59e |
| Cells | estimates 16,000 a lane, 14,000 top, 78,000 in all | lane 15,900, top 2,660 (without buffers and ties, Q = 6); 66,260 over both levels, the four lanes counted | R18 | 24ad59e |
The cell counts come from `build/LEVEL/1_synth_stat.txt`. The queue depth Q = 6 was set from the first synthesis, as the depth within 4 to 16 nearest 16,000 lane cells (Q = 5 gave 15,295, Q = 8 gave 18,361). The lane grew by shorter timing paths and by one accumulate datapath per pair of banks, to 18,777 cells, and Q was left at 6; its gate mapping by ABC's delay mapper gives 15,900 (record "Lane gate mapping and the ECO stage's setup margin"). The top holds only the tables' logic, the register port, the fetch and the self-test controller, so it comes out far below its estimate. Nothing was added to reach either count.

## Layout

| Level | Outline | Macros |
|---|---|---|
| `nufenen_pcg` | 3,350.40 x 2,094.00 um (1.6:1, 7,015,738 um2), keep-out 558.40 um square at the north-east corner | 1 x RM_IHPSG13_1P_256x32, 2 x RM_IHPSG13_1P_256x64, 4 x `pcg_lane` |
| `pcg_lane` | 769.92 x 1,417.50 um (1,091,362 um2) | 4 x RM_IHPSG13_2P_256x32, upright in two columns, each pair facing itself across one logic region |

The derivations are in the implementation plan, the ports and registers in the interface document, and the faults found in the plan in the design review, all under `doc/`. Runs and their records are under `runs/`, with the pictures in `runs/pictures/`.

## RTL freeze

The RTL is frozen, with the outlines above: lane 769.92 x 1,417.50 um, which gives the 47% starting utilization (47.2% measured), and a die of 3,350.40 x 2,094.00 um, 7,015,738 um2. Later changes are physical, in the floorplan, the flow and the ECO stage. Four RTL changes followed the freeze, each for a report: the self-test's write flag got its reset (the four-state check found the memories' BIST_WEN and BIST_REN unknown after reset), the self-test's table compare and the lanes' ready flags each got one register on the way to the south and east edges (setup missed by 0.63 and 0.73 ns at the route stage of runs T8 and T9), and the register port's core side waits three edges more after a core reset before its first decision, since a request raised just before the reset pin could be executed (record "Register requests at the core release"). The last change went through a new run of both levels, R9, not an ECO.

## Building and testing

Tools the project needs: `signoff` (the installed sign-off command, which judges every check), Yosys with its built-in `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog 13, KLayout's Python module for the pictures and the GDS, the `klayout` command for the antenna check on the GDS, and rumur for the model checks. The IHP SG13G2 kit is read from `$PDK_ROOT`.

The test command is `make ci`. It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the flow of `pcg_lane` through placement, `signoff run --early` on the placed lane and on the synthesized top, and `scripts/check_placed.tcl`, which holds the placed lane to the floorplan, scan and constraint targets.

| Command | What it builds |
|---|---|
| `make synth` | synthesized netlists of both levels |
| `make lane`, `make top` | both levels through placement, with a database after each stage |
| `make build/LEVEL/6_cts.odb` and so on | clock tree, the top's south strip clock branches (`6_retime.odb`), global route, detailed route, the ECO stage on the extracted parasitics (`8_eco.odb`) and the final database of a level |
| `make gds` | GDS of both levels |
| `make handoff` | GDS, netlists, LEF, Liberty for each corner, parasitics and the constraints of each mode for both levels, in `build/handoff/` |
| `make signoff` | every level to GDS and its hand-off views, `signoff run` at both levels, then `make checks` (outside CI). With `-j 2` the lane's sign-off runs beside the top's build, and `SIGNOFF_ARGS=--record` enters the figures in `runs/signoff.csv`. The release run R1, the closing runs R2 and R4 and the builds R5 to R9 used `make -j 2 signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record`; R4 took 1 h 08 min from an empty build folder. R18 used `make -j 2 signoff SIGNOFF_ARGS=--record` at the default 4 threads and took 1 h 42 min. The top's sign-off waits for the lane's, whose verdict its LVS and levels checks read. |
| `make handoff-check` | the hand-off views read back in fresh sessions against the levels they were written from: every timing view arc against the timer, each abstract against its final database, each mode's constraints against sign-off's worst slacks (outside CI, rebuilds nothing; record "Hand-off views read back") |
| `make checks` | four-state reset simulation, scan shift through every chain, the rule check on each routed database, timing across the hierarchy, the clock insertion delay and the antenna check on each level's GDS with the memories' own metal (`make antenna-gds`) |
| `make pictures` | placed and routed layout pictures |
| `make model` | the model checks of the accumulator ordering (rumur), outside CI |
| `make ci` | the CI checks above |

The top reads the lane through its abstract and timing views, written from the routed lane, one corner a session. `make top LANE_VIEW_STAGE=6_cts` places the top against the lane's clock-tree database instead.

`build/` may be a link to a cache folder. Each stage keeps a stamp of the hashes of its sources and is redone only when their content changes, so a fresh checkout over a kept build folder redoes nothing that is unchanged.

## Hand-off views

`make handoff` writes, for `pcg_lane` and for `nufenen_pcg`, into `build/handoff/LEVEL/`: the GDS (`LEVEL.gds`), the Verilog netlist without and with supply pins (`LEVEL.v`, `LEVEL_power.v`), the LEF abstract (`LEVEL.lef`: pins on their edges and layers, the reserved Metal4 tracks left open where the block leaves them free, TopMetal2 free, the supply straps as TopMetal1 pins, and the top's keep-out free), Liberty views at the slow, typical and fast corners (`LEVEL_slow.lib` and so on, each written in a session of one corner with the extracted parasitics read and every arc timed with the constraints' derates), the nominal extraction (`LEVEL.spef`) and the constraints of each mode with every port budget resolved to a number (`LEVEL_func.sdc`, `LEVEL_bist.sdc`, `LEVEL_shift.sdc`). The files of the release run are listed with their sizes in its record. They are built, never committed. The integration notes are in `doc/integration.rst`.

## Open items

Every sign-off miss stands in `signoff/pending` with its figure and cause, and the project's own checks that miss stand there under keys without a colon. It holds one row, R19's flat timing miss. The points below are weaknesses and limits of what was checked.

- The top's ECO stage repairs the input paths' hold against an outside 0.12 ns before the top's mean register, and the reset pins' hold at their synchronizers, through a variable that only that stage sets in the constraints (`input_hold_lead`). Its setup repair sizes cells only: buffering stops on a routed database (RSZ-0074), and pin swaps did not survive the patch's route (T20).
- The self-test flags' paths are now set by the floorplan and the place stage (record "Self-test flags: paths set by the floorplan"), +0.754 to +1.037 ns at the route stage over three perturbed trials. The ECO stage's padding failure of R3 (DPL-0033) came back in R13 and R14, on a diode that the route stage's antenna repair had set against a flop; the route and ECO stages now legalize those diodes with the padding (record "Diodes at macro pins and the ECO stage's slew margin"), and so does the route stage's antenna repair on the global routes, which stopped trial T28 the same way (record "Lane gate mapping and the ECO stage's setup margin").
- The detailed router does not repeat exactly at a fixed thread count here: the lane's route of the first closing attempt diverged from F8's at the same placement, and left -0.067 ns against +0.017 ns, which the ECO stage then repaired (record "Closing run R2"). R2 and R4 then gave the same lane, figure for figure. At 4 and 5 threads the router gives different lanes (R13 and R14: -0.034 and -0.122 ns on the ECO stage's extracted routes), and T25 and R18, one placement at 4 threads, read -0.018 and +0.019 ns after detailed route.
- The top's DRC leaves out the kit's extra rules (`decks.extra_rules = false` in `signoff/nufenen_pcg.toml`), as a release of over 10,000 cells does. Over the top's flat layout two of their decks ran for more than 1 h 45 min without ending. The lane's own sign-off runs them in full on the GDS that the top places four times.
- Hold is repaired with one delay cell beside each pin that misses (record "Hold repair at the pin"), so no hold cell slows a shared net, at the cost of more cells: 959 at the top in R6, 1,135 in R7. The top's route stage keeps little setup margin on its global routes (+0.006 ns in R5, +0.082 ns in R6, +0.005 ns in R7, -0.051 ns in R8, +0.194 ns in R9 and +0.125 ns in R18, against the 0.2 ns it aims for). The extracted routes after the ECO stage gave +0.170, +0.199 and +0.204 ns in R5 to R7, -0.029 ns in R8 on `u_drain.lanes_open` to `drain_ready`, where R8 missed flat timing, +0.293 ns in R9 and +0.377 ns in R18.
- Mutant survivors that no port test can see are listed with their reasons in the record "Scan shift and four-state checks". The self-test with a failing memory runs in a planted-fault bench of its own, whose probes reach inside the design, so it counts for mutants but not at a release.
- The hand-off parasitics are the kit's nominal extraction. Sign-off's slow and fast corners scale its capacitances by 1.12 and 0.88.
- `make handoff-check` passes on R6's, R7's, R9's and R18's views. Sign-off reads the flow platform's copy of the cell Liberty (revision 0.1.3) while the flow, flat timing and the views use the kit's (0.1.4), which is 4 to 8 ps slower a gate, so sign-off's setup figures are the more optimistic ones (record "The lane's margin in flat timing"). Flat timing, on the kit's library, gives the lanes' own paths +0.114 ns of setup at the slow corner in R18 and +0.115 ns in R19, the figures of the lane's own ECO stage, where sign-off gives the lane +0.243 and +0.232 ns.
- The top's port skew and register clock slew move from build to build: port skew 0.184 ns in R4, 0.354 in R6, 0.366 in R7, 0.824 in R8, 0.534 in R9, 0.662 in R10, 0.222 in R15 and 0.478 in R18 (limit 0.5 ns); clock slew 64.5, 117.1, 143.1, 67.6, 116.0, 105.9 in R15 and 74.3 ps in R18 (limit 150 ps). R18's port skew is 0.022 ns inside its limit. Each clean build meets a different clock tree at the top, since the detailed router does not repeat at the lane and the top is built against the lane's views. R8's and R9's skew misses are traced to the retime stage's branch moves, which it judges by the arrival at the new driver alone and not by the change in the head's input wire; R7's slew, 7 ps inside its limit, is not traced.
- Sign-off's antenna check reads the memories and the lanes through their LEF and abstracts, so it does not see a memory's own metal and gates, nor a driver that joins its net only through a higher metal. `make antenna-gds` stands in for that part: it runs a copy of the kit's antenna deck, made at run time, on each level's GDS, in which a diffusion protects a gate only from the layer whose metal joins it. It passes a gate whose ratio is above the limit of 200 but within 220 and lists it. It is not part of CI, since the top's run takes about 13 minutes.
- The route stage's global routing of the lane is made twice: its chained rebuffers are removed between two incremental sessions, one a call, because 80 of them removed in one call inside a session ran the stage out of memory (R11, R12). Why the setup repair strings 53 rebuffers in one chain was not traced.
- The lane keeps +0.114 ns of setup on the kit's library after its ECO stage in R18, short of the 0.15 ns that the stage repairs to: its setup repair sizes cells only and ends with RSZ-0062. The worst paths are the add-rotate-xor generator's rounds (+0.114 ns), the accumulate datapath (+0.168 ns), the skip walk's log (+0.185 ns) and the first key injection (+0.198 ns); they run through the kit's complex gates that come in one drive strength only (`a221oi_1`, `nand3_1`, `nand4_1`), which no repair can size. The mapping was chosen from five trials at one placement flow each (T25 to T29), not over several clean builds.
- The ECO stage's slew margin of a tenth covers the routes of its own patch, which it does not extract again. The margin was set from R10's figures (0.2999 to 0.3122 ns on one pin) and has no wider basis.
- The clean rebuild's antenna fault came from the lane abstract's open edge, now closed. Why three rounds of diodes left its ratio unchanged was not found; the route and ECO stages now stop on such a net instead of going on.
