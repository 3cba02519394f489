# Nufenen-PCG

Nufenen-PCG is the procedural connectivity generator of a neuromorphic chip, in IHP SG13G2 at 133 MHz. Spikes from the chip router select a population, the population selects projection descriptors, and four identical lanes regenerate the synapses of each descriptor with a counter-based add-rotate-xor generator and a geometric skip walk, and add their weights into 4,096 current accumulators held in SRAM. The neuron cores drain the accumulators between timesteps. The block is a top level `nufenen_pcg` with three table macros and a hardened lane `pcg_lane` (four bank macros) placed four times.

![Routed top level, closing run R4: Metal2 blue, Metal3 green, Metal4 red, Metal5 purple, TopMetal1 straps yellow; the lanes are their abstracts](runs/pictures/nufenen_pcg_route.png)

The closing run R4 built both levels from an empty build folder at commit dca2ca3 with one `make -j 2 signoff` (record "Closing run R4: scan output gates" in `runs/`). Both levels give SIGNOFF PASS in it: the lane with setup +0.112 ns and hold +0.052 ns, the top with setup +0.052 ns and hold +0.087 ns, DRC and LVS clean at both levels (the top's DRC without the kit's extra rules). Every project check passes in the same run: timing across the hierarchy in all six mode and corner runs (setup +0.057 ns, hold +0.018 ns), the rule check with 0 violations on both routed databases, the scan shift through all 24 chains, the four-state reset check and the clock insertion delay. `signoff/pending` is empty. The design is signed off at R4.

The one miss of the previous closing run R2, flat setup -0.062 ns at `scan_out[0]` in the functional modes, came from the scan chain driving its output from a functional flop 2.8 mm away in every mode. Each of the top's scan outputs now passes an AND gate with `scan_mode` beside its pin, so the outputs stay low outside shift, as the RTL ties them. The RTL is frozen (see below).

Release 1.0 is the commit tagged `v1.0`, built by the release run R1 at the flow of commit 340f3f6 (record "Release 1.0"); `signoff run --release` gave SIGNOFF PASS at both levels on it. R4 is not a release run: it has not been run with `signoff run --release`.

## Targets

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup and hold, lane, sign-off, every mode | met, slow and fast corners, 5% OCV | setup +0.112 ns, hold +0.052 ns | R4 | dca2ca3 |
| Setup and hold, top, sign-off, every mode | met, slow and fast corners, 5% OCV | setup +0.052 ns, hold +0.087 ns | R4 | dca2ca3 |
| Setup and hold across the hierarchy (project script) | met | setup +0.057 ns (slow corner), hold +0.018 ns (fast corner), all six mode and corner runs | R4 | dca2ca3 |
| Sustained rate | 3,800 synapses per 1,000 cycles | 3,967 | bench `workload`, R4 | dca2ca3 |
| Spike accepted to first accumulator write | 24 cycles | 22 | bench `latency`, R4 | dca2ca3 |
| Lane starting utilization | 47% | 47.2% | F4 | 154a8ad |
| Plain channels between lanes | 60 um at most | 59.52 um | R4 | dca2ca3 |
| Clock insertion delay from the block pin | 5.1 ns at most | 0.82 to 3.58 ns over 10,912 register clock pins, lanes included (slow corner) | R4 | dca2ca3 |
| Port skew, `core_clk` | 0.5 ns at most | lane 0.157 ns, top 0.184 ns (slow corner, shift; func 0.159 ns) | R4 | dca2ca3 |
| Register clock slew | 150 ps at most | lane 98.6 ps, top 64.5 ps (typical corner) | R4 | dca2ca3 |
| Static IR drop | 2.5% per rail (1.5% lane, 1.0% top) | lane 0.160%, top 0.467% | R4 | dca2ca3 |
| Rule check (three manufacturability rules) | zero violations | 0 at both levels (417 and 206 clock trunk nets) | R4 | dca2ca3 |
| Cells | estimates 16,000 a lane, 14,000 top, 78,000 in all | lane 18,777, top 2,652 (without buffers and ties, Q = 6); 77,760 over both levels, the four lanes counted | R4 | dca2ca3 |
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
| `make signoff` | every level to GDS and its hand-off views, `signoff run` at both levels, then `make checks` (outside CI). With `-j 2` the lane's sign-off runs beside the top's build, and `SIGNOFF_ARGS=--record` enters the figures in `runs/signoff.csv`. The release run R1 and the closing runs R2 and R4 used `make -j 2 signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record`; R4 took 1 h 08 min from an empty build folder. |
| `make handoff-check` | the hand-off views read back in fresh sessions against the levels they were written from: every timing view arc against the timer, each abstract against its final database, each mode's constraints against sign-off's worst slacks (outside CI, rebuilds nothing; record "Hand-off views read back") |
| `make checks` | four-state reset simulation, scan shift through every chain, the rule check on each routed database, timing across the hierarchy and the clock insertion delay |
| `make pictures` | placed and routed layout pictures |
| `make model` | the model checks of the accumulator ordering (rumur), outside CI |
| `make ci` | the CI checks above |

The top reads the lane through its abstract and timing views, written from the routed lane, one corner a session. `make top LANE_VIEW_STAGE=6_cts` places the top against the lane's clock-tree database instead.

`build/` may be a link to a cache folder. Each stage keeps a stamp of the hashes of its sources and is redone only when their content changes, so a fresh checkout over a kept build folder redoes nothing that is unchanged.

## Hand-off views

`make handoff` writes, for `pcg_lane` and for `nufenen_pcg`, into `build/handoff/LEVEL/`: the GDS (`LEVEL.gds`), the Verilog netlist without and with supply pins (`LEVEL.v`, `LEVEL_power.v`), the LEF abstract (`LEVEL.lef`: pins on their edges and layers, the reserved Metal4 tracks left open where the block leaves them free, TopMetal2 free, the supply straps as TopMetal1 pins, and the top's keep-out free), Liberty views at the slow, typical and fast corners (`LEVEL_slow.lib` and so on, each written in a session of one corner with the extracted parasitics read and every arc timed with the constraints' derates), the nominal extraction (`LEVEL.spef`) and the constraints of each mode with every port budget resolved to a number (`LEVEL_func.sdc`, `LEVEL_bist.sdc`, `LEVEL_shift.sdc`). The files of the release run are listed with their sizes in its record. They are built, never committed. The integration notes are in `doc/integration.rst`.

## Open items

Every sign-off miss stands in `signoff/pending` with its figure and cause, and the project's own checks that miss stand there under keys without a colon. After R4 the list is empty. The points below are weaknesses and limits of what was checked.

- The top's ECO stage repairs the input paths' hold against an outside 0.12 ns before the top's mean register, and the reset pins' hold at their synchronizers, through a variable that only that stage sets in the constraints (`input_hold_lead`). Its setup repair sizes cells and swaps pins but does not buffer, since buffering stops on a routed database (RSZ-0074).
- The self-test flags' paths from the band to their registers beside the south-edge pins (2.8 mm) depend on the placement repair and varied by more than 0.7 ns between runs (R3: -0.774 ns at `bist_fail` after detailed route), and the ECO stage's legalization can stop on the padding rule (DPL-0033 in R3). With the scan output pins left where the pin placer puts them, R4 did not meet either.
- The detailed router does not repeat exactly at a fixed thread count here: the lane's route of the first closing attempt diverged from F8's at the same placement, and left -0.067 ns against +0.017 ns, which the ECO stage then repaired (record "Closing run R2"). R2 and R4 then gave the same lane, figure for figure.
- The top's DRC leaves out the kit's extra rules (`decks.extra_rules = false` in `signoff/nufenen_pcg.toml`), as a release of over 10,000 cells does. Over the top's flat layout two of their decks ran for more than 1 h 45 min without ending. The lane's own sign-off runs them in full on the GDS that the top places four times.
- The top's ECO stage can put an input's hold buffer at its pin, where it also delays the input's long paths: in R4 a 0.66 ns delay cell on `spike_valid` took the path to `drain_idle` from +0.230 to +0.017 ns (extracted), and the top's sign-off setup of +0.052 ns is that path.
- Mutant survivors that no port test can see are listed with their reasons in the record "Scan shift and four-state checks". The self-test with a failing memory runs in a planted-fault bench of its own, whose probes reach inside the design, so it counts for mutants but not at a release.
- The hand-off parasitics are the kit's nominal extraction. Sign-off's slow and fast corners scale its capacitances by 1.12 and 0.88.
- `make handoff-check` passes on the views written again from R4's databases (with R4's lane constraints): every timing view arc agrees with the timer to 0.0 ps and every worst slack with sign-off's within 3.5 ps. Sign-off reads the flow platform's older cell Liberty, and with the kit's the top's setup at the slow corner is -0.050 ns. The record "Hand-off views read back" has the figures.
