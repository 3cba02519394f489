Runs
====

One row per run that decided something. Slack is at the slow corner for setup and the fast corner for hold, with 5% OCV and the specification's uncertainty, from the flow's own reports (estimated parasitics at placement). Area is the standard-cell area after placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - Change
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - L1
     - ``pcg_lane``
     - placement
     - first flow, Q = 8, generic ABC pass and area-recovering timed script
     - -1.66
     - -44.6
     - -0.18
     - not routed
     - not routed
     - 315,172
   * - L2
     - ``pcg_lane``
     - placement
     - Q = 6, timed script without ``dc2`` and ``dch``
     - -1.08
     - -52.3
     - -0.10
     - not routed
     - not routed
     - not recorded
   * - L3
     - ``pcg_lane``
     - placement
     - Q = 6, generic pass without ABC (``synth -noabc``)
     - -0.96
     - -19.2
     - -0.16
     - not routed
     - not routed
     - 316,607
   * - L4
     - ``pcg_lane``
     - placement
     - as L3 with the timed script of L2
     - -0.92
     - -19.9
     - -0.18
     - not routed
     - not routed
     - 360,973
   * - L5
     - ``pcg_lane``
     - placement
     - L3 with timing repair at placement and chained rebuffers removed
     - -0.22
     - -6.9
     - -0.15
     - not routed
     - not routed
     - 317,232
   * - T1
     - ``nufenen_pcg``
     - placement
     - first top, lanes as abstracts of L3, timing repair at placement
     - +0.46
     - 0.0
     - -0.72
     - not routed
     - not routed
     - 96,893
   * - C1
     - ``pcg_lane``
     - clock tree
     - tree on L5, bank clocks 0.5 ns early, setup and hold repair
     - -0.37
     - -11.9
     - +0.03
     - not routed
     - not routed
     - not recorded
   * - R1
     - ``pcg_lane``
     - global route
     - first route of C1
     - not meaningful
     - not meaningful
     - not meaningful
     - 9,722 edges
     - not reached
     - not recorded
   * - L6
     - ``pcg_lane``
     - placement
     - one datapath per bank pair, lane 789.12 x 1,338.12 um
     - -0.92
     - -5.9
     - -0.15
     - not routed
     - not routed
     - not recorded
   * - L7
     - ``pcg_lane``
     - global route
     - lane 1,387.26 um tall, wires buffered by length; tree -0.09 / +0.02
     - -0.05
     - not recorded
     - +0.02 after the tree
     - 6,294 edges (R2)
     - not reached
     - not recorded
   * - L8
     - ``pcg_lane``
     - global placement
     - pair cells fenced into their strips
     - stopped (GPL-0305)
     - 
     - 
     - not routed
     - not routed
     - 
   * - L9
     - ``pcg_lane``
     - global route
     - strips of 16 rows, pair registers anchored; tree -0.35 / +0.02
     - +0.03
     - 0.0
     - +0.02 after the tree
     - 3,211 edges (R3)
     - not reached
     - 339,342
   * - L10
     - ``pcg_lane``
     - global route
     - banks upright, strips open to the north; tree -0.62
     - -0.21
     - -0.74
     - +0.04 after the tree
     - 38,039 edges (R4)
     - not reached
     - 349,063
   * - L11
     - ``pcg_lane``
     - global route
     - as L10 with the bank-pin ties anchored; tree -0.91
     - -0.28
     - -1.44
     - +0.04 after the tree
     - 15,432 edges (R5)
     - not reached
     - 347,574
   * - L12
     - ``pcg_lane``
     - global route
     - L9 with the op registers left out of the anchors; tree -0.09 / +0.04
     - +0.03
     - 0.0
     - +0.04 after the tree
     - 2,654 edges (R6)
     - not reached
     - 339,169
   * - L13
     - ``pcg_lane``
     - global route
     - L12 with column feedthrough buffers; tree -1.28
     - -1.64
     - -4.26
     - +0.04 after the tree
     - 45,739 edges (R7)
     - not reached
     - 343,785
   * - L14
     - ``pcg_lane``
     - global route
     - L11 with the op registers left out of the anchors; tree -1.82
     - -0.38
     - -1.41
     - +0.04 after the tree
     - 19,142 edges (R8)
     - not reached
     - 351,043
   * - L15
     - ``pcg_lane``
     - global route
     - L12 with interface and shared registers anchored in the column; tree -0.29 / +0.03
     - -0.10
     - -0.27
     - +0.03 after the tree
     - 2,562 edges (R9)
     - not reached
     - not recorded
   * - F1
     - ``pcg_lane``
     - GDS and sign-off
     - L12 routed over its congestion, three detailed-route rounds, no antenna repair
     - -2.00 (routed)
     - -127.1
     - -0.08
     - 2,654 edges
     - 1,526 router markers; DRC 255
     - 379,380
   * - F2
     - ``pcg_lane``
     - GDS and sign-off
     - F1 with the bank self-test clocks kept driven in the clock tree stage
     - -1.95 (routed)
     - -115.8
     - -0.06
     - 2,654 edges
     - 1,596 router markers
     - not recorded
   * - L16
     - ``pcg_lane``
     - global route
     - banks and strips stacked at the west, logic east and above (1,342.08 x 816.48 um); tree -0.34 / +0.04
     - +0.00
     - 0.00
     - +0.04 after the tree
     - 4,208 edges
     - not reached
     - 346,001
   * - L17
     - ``pcg_lane``
     - global route
     - banks upright in two columns (769.92 x 1,417.50 um), each pair in one column; tree -0.27 / +0.04
     - -0.16
     - -0.23
     - +0.04 after the tree
     - 4,757 edges
     - not reached
     - 360,588
   * - L18
     - ``pcg_lane``
     - global route
     - L17 with each pair facing itself across the logic; tree -0.36 / +0.03
     - not recorded
     - not recorded
     - +0.03 after the tree
     - 3,904 edges
     - not reached
     - 362,074
   * - L19
     - ``pcg_lane``
     - global route
     - L18 with each bank tie cell set beside its pin; tree -0.36 / +0.04
     - -0.21
     - -0.57
     - +0.04 after the tree
     - 654 edges
     - not reached
     - 359,473
   * - L20
     - ``pcg_lane``
     - global route
     - L19 at placement density 0.6, Metal2 derated 0.5, port buffers; repair on the global routes
     - +0.03
     - 0.00
     - +0.04 after the tree
     - 0
     - not reached
     - 361,813
   * - L21
     - ``pcg_lane``
     - GDS and sign-off (F3)
     - L20 with write-port clocks at the flops' mean and chained rebuffers removed after the route-stage repair
     - -0.04 (sign-off)
     - -0.07
     - met
     - 0
     - 0 router markers; DRC 480
     - 412,790
   * - F4
     - ``pcg_lane``
     - GDS and sign-off
     - L21 with the fixes of F3 (commit 154a8ad)
     - +0.090 (sign-off)
     - 0.00
     - +0.033
     - 0
     - 0 router markers; DRC 0
     - 409,586
   * - F5
     - ``pcg_lane``
     - sign-off
     - F4's database, pending rows removed, figures recorded: SIGNOFF PASS
     - +0.090 (sign-off)
     - 0.00
     - +0.033
     - 0
     - 0 router markers; DRC 0
     - 409,586
   * - T2
     - ``nufenen_pcg``
     - placement
     - die from the lanes (3,369.60 x 2,106.00 um), lanes as clock-tree views of L9
     - -0.10
     - -0.10
     - -0.72
     - not routed
     - not routed
     - 134,039
   * - T3
     - ``nufenen_pcg``
     - GDS and sign-off (stopped in DRC)
     - upright lanes (commit 154a8ad), top placement density 0.3
     - -0.25 (sign-off)
     - -0.25
     - -0.32 at the slow corner
     - 0
     - 0 router markers; DRC not ended
     - not recorded
   * - T4
     - ``nufenen_pcg``
     - GDS and sign-off (DRC not ended)
     - T3 with the descriptor gate's buffers kept (commit cb00202)
     - -0.216 (sign-off)
     - -0.22
     - met
     - 0
     - 0 router markers; DRC not ended
     - not recorded
   * - T5
     - ``nufenen_pcg``
     - GDS and full sign-off
     - T4 with lane straps past the lane edges, rows cut below the tables, slew margin and 0.2 ns setup margin at the top, south strip clock branches moved, idle-flag pin beside the band
     - -0.227 (sign-off)
     - -0.77
     - -0.025 (sign-off)
     - 0
     - 0 router markers; sign-off 1 NW.b1
     - 173,765 (sign-off)
   * - T7
     - ``nufenen_pcg``
     - GDS and full sign-off
     - T5 with the tree stage's hold buffers taken out and put in again at the route stage, buffers on far register clock pins, rows cut 3 um past the east table (commit 3a20888, 8 threads)
     - met (sign-off)
     - 0
     - -0.036 (sign-off)
     - 0
     - 0 router markers; sign-off DRC clean (extra rules left out)
     - 171,778 (sign-off)
   * - F6
     - ``pcg_lane``
     - ECO stage and full sign-off
     - F5's route with the ECO stage on its extracted parasitics: 4 hold buffers, 2 cells resized (commit 8785bfc)
     - +0.090 (sign-off)
     - 0
     - +0.053 (sign-off)
     - 0
     - 0 router markers; sign-off DRC clean with the extra rules
     - 409,662 (sign-off)
   * - T8
     - ``nufenen_pcg``
     - global route (stopped in detailed route)
     - corrected lane views, ECO stage, hold margin 0.08 ns, clock pins buffered by load
     - -0.322 (route stage)
     - -0.46
     - +0.04
     - 0
     - not routed
     - not recorded
   * - T8b
     - ``nufenen_pcg``
     - global route (stopped in detailed route)
     - T8 with the self-test's done, fail and start registers beside their south pins
     - -0.630 (route stage)
     - -0.63
     - +0.03
     - 0
     - not routed
     - not recorded
   * - T9
     - ``nufenen_pcg``
     - global route (stopped in detailed route)
     - T8b with the table compare registered (RTL)
     - -0.729 (route stage)
     - -0.73
     - -0.003
     - 0
     - not routed
     - not recorded
   * - T10
     - ``nufenen_pcg``
     - GDS, ECO stage and full sign-off
     - T9 with the lanes' ready flags sampled (RTL), lane F6 (commit 8785bfc)
     - +0.052 (sign-off)
     - 0
     - +0.036 (sign-off)
     - 0
     - 0 router markers; sign-off DRC clean (extra rules left out)
     - 174,570 (sign-off)
   * - F7
     - ``pcg_lane``
     - GDS and ECO stage
     - trunk nets routed first and alone on Metal4 and Metal5, tree cells off single reserved tracks (commit b589015)
     - +0.020 (extracted)
     - 0
     - +0.021 (extracted)
     - 0
     - 0 router markers; rule check 0
     - not recorded
   * - T11
     - ``nufenen_pcg``
     - GDS, ECO stage, sign-off of slack, clocks, electrical, routing and antenna
     - wide clock nets split, the read data gate delayed, core clock pin between the descriptor halves, trunk-first route, lane F6
     - +0.025 (sign-off)
     - 0
     - +0.068 (sign-off)
     - 0
     - 0 router markers; rule check 0
     - not recorded
   * - R1
     - ``pcg_lane``
     - release run: GDS, ECO stage, full sign-off with ``--record``
     - flow of commit 340f3f6 (lane ECO stage of 71e8ee5), 8 threads
     - +0.103 (sign-off)
     - 0
     - +0.052 (sign-off)
     - 0
     - 0 router markers; sign-off DRC clean; rule check 0
     - 409,675 (sign-off)
   * - R1
     - ``nufenen_pcg``
     - release run: GDS, ECO stage, full sign-off with ``--record``
     - flow of commit 340f3f6 on the lane of R1, 8 threads
     - +0.069 (sign-off)
     - 0
     - +0.028 (sign-off)
     - 0
     - 0 router markers; sign-off DRC clean (extra rules left out); rule check 0
     - 178,775 (sign-off)
   * - F8
     - ``pcg_lane``
     - final database and views, from an empty build folder on a new machine
     - flow of 2904908 (the lane's flow of R1), 8 threads
     - +0.046 (extracted)
     - 0
     - +0.020 (extracted)
     - 0
     - 0 router markers
     - not recorded
   * - T13
     - ``nufenen_pcg``
     - detailed route; ECO stage stopped (ODB-0359)
     - the flags' and4 beside the ready sample, lane F8
     - -0.060 (extracted, after detailed route)
     - -0.060
     - not reached
     - 0
     - 0 router markers
     - not recorded
   * - T14
     - ``nufenen_pcg``
     - final database, flat timing on the flow's extraction
     - also the run flag's nor2b beside the drain_ready register, ECO lock after the repairs, input hold lead 0.12 ns
     - +0.086 (extracted); flat +0.046
     - 0
     - +0.071 (extracted); flat shift -0.025
     - 0
     - 0 router markers
     - not recorded
   * - T15
     - ``nufenen_pcg``
     - ECO stage again from T14's detailed route, final database, flat timing on the flow's extraction
     - the reset pins' hold at the synchronizers in the ECO stage
     - +0.086 (extracted); flat +0.046
     - 0
     - +0.071 (extracted); flat +0.017
     - 0
     - 0 router markers
     - not recorded
   * - R2
     - ``pcg_lane``
     - closing run: GDS, ECO stage, full sign-off with ``--record``
     - flow of commit 7a31587 from an empty build folder, 8 threads
     - +0.112 (sign-off)
     - 0
     - +0.052 (sign-off)
     - 0
     - 0 router markers; sign-off DRC clean; rule check 0
     - 409,682 (sign-off)
   * - R2
     - ``nufenen_pcg``
     - closing run: GDS, ECO stage, full sign-off with ``--record``, checks
     - flow of commit 7a31587 on the lane of R2, 8 threads
     - +0.175 (sign-off); flat -0.062
     - 0
     - +0.016 (sign-off); flat +0.018
     - 0
     - 0 router markers; sign-off DRC clean (extra rules left out); rule check 0
     - 178,519 (sign-off)
   * - R3
     - ``nufenen_pcg``
     - closing attempt: detailed route; ECO stage stopped (DPL-0033)
     - R2's flow with ``scan_out[0]`` fixed at the west end of the south edge, 8 threads; not kept
     - -0.774 (extracted, after detailed route)
     - -0.848
     - -0.165 (extracted, fast, after detailed route)
     - 0
     - not reached
     - not recorded
   * - T16
     - ``nufenen_pcg``
     - trial: placement to final database, full sign-off, flat timing
     - the top's scan outputs gated by ``scan_mode`` (commit b10e1f1), against R2's lane; first version joined 16 gate inputs to their ports in the written netlist (sign-off structure FAIL), renamed in dca2ca3
     - +0.017 (extracted); flat +0.057
     - 0
     - +0.072 (extracted); flat +0.018
     - 0
     - 0 router markers
     - not recorded
   * - R4
     - ``pcg_lane``
     - closing run: GDS, ECO stage, full sign-off with ``--record``
     - flow of commit dca2ca3 from an empty build folder, 8 threads
     - +0.112 (sign-off)
     - 0
     - +0.052 (sign-off)
     - 0
     - 0 router markers; sign-off DRC clean; rule check 0
     - 409,682 (sign-off)
   * - R4
     - ``nufenen_pcg``
     - closing run: GDS, ECO stage, full sign-off with ``--record``, checks
     - flow of commit dca2ca3 on the lane of R4, 8 threads
     - +0.052 (sign-off); flat +0.057
     - 0
     - +0.087 (sign-off); flat +0.018
     - 0
     - 0 router markers; sign-off DRC clean (extra rules left out); rule check 0
     - 178,542 (sign-off)
   * - T17a
     - ``nufenen_pcg``
     - trial: placement to global route
     - flow of commit fe5912c on R4's lane and views, 4 threads; repeats R4 at both stages
     - -0.07 (placement); +0.214 (route stage)
     - -0.19 (placement); 0 (route stage)
     - +0.068 (route stage)
     - 0
     - not routed
     - 142,715
   * - T17b
     - ``nufenen_pcg``
     - trial: placement to global route
     - as T17a with ``scan_out[0]`` fixed at x 4.32 um (R3's floorplan); ``bist_fail``'s D gate left in the band
     - -0.39 (placement); -1.036 (route stage), ``bist_fail``
     - -0.39 (placement); -1.036 (route stage)
     - +0.080 (route stage)
     - 0
     - not routed
     - 143,474
   * - T17c
     - ``nufenen_pcg``
     - trial: placement to global route
     - self-test pins at the foot of the channel between lanes 0 and 1, 8 um wide; the flags' fanout-free cone beside the registers or at the channel's mouth
     - -0.10 (placement); +0.126 (route stage)
     - -0.10 (placement); 0 (route stage)
     - +0.081 (route stage)
     - 0
     - not routed
     - 142,730
   * - T17d
     - ``nufenen_pcg``
     - trial: placement to global route
     - as T17c with ``scan_out[0]`` fixed at x 4.32 um; a placer's buffer in the band on ``bist_fail``'s Q (+0.532 ns there)
     - -0.15 (placement); +0.090 (route stage)
     - -0.15 (placement); 0 (route stage)
     - -0.049 (route stage)
     - 0
     - not routed
     - 142,715
   * - T17e
     - ``nufenen_pcg``
     - trial: placement to global route
     - the change: pins 24 um wide, the placer's buffers on the flags' and start sample's Q nets taken out
     - -0.04 (placement); +0.034 (route stage)
     - -0.04 (placement); 0 (route stage)
     - +0.081 (route stage)
     - 0
     - not routed
     - 142,701
   * - T17f
     - ``nufenen_pcg``
     - trial: placement to global route
     - as T17e without taking out the Q nets' buffers, ``scan_out[0]`` fixed at x 4.32 um (+0.632 at ``bist_fail``)
     - -0.07 (placement); +0.034 (route stage)
     - -0.07 (placement); 0 (route stage)
     - +0.080 (route stage)
     - 0
     - not routed
     - 142,394
   * - T17g
     - ``nufenen_pcg``
     - trial: placement to global route
     - the change, ``scan_out[0]`` fixed at x 4.32 um
     - -0.07 (placement); +0.081 (route stage)
     - -0.07 (placement); 0 (route stage)
     - +0.081 (route stage)
     - 0
     - not routed
     - 142,296
   * - T17h
     - ``nufenen_pcg``
     - trial: placement to global route
     - the change, self-test pins 3 um east
     - -0.04 (placement); +0.208 (route stage)
     - -0.04 (placement); 0 (route stage)
     - +0.074 (route stage)
     - 0
     - not routed
     - 142,349
   * - T18
     - ``pcg_lane``
     - trial: synthesis to global route
     - lane inputs at 0.30 ns and the clock at 0.40 ns in place of the driving cell, commit a8ad890, 8 threads
     - -0.053 (tree stage)
     - -0.139 (tree stage)
     - +0.031 (tree stage)
     - 12 gcells over, below the north pins (stopped)
     - not routed
     - not measured
   * - T19
     - ``pcg_lane``
     - trial: synthesis to the route stage's repair
     - as T18 with the 40 um strip below the north pins held to half density
     - -0.245 (tree stage)
     - -1.119 (tree stage)
     - +0.031 (tree stage)
     - 0; route stage's setup repair ended in a segmentation fault
     - not routed
     - not measured
   * - T20
     - ``pcg_lane``
     - trial: GDS, ECO stage, full sign-off
     - flow of commit bb5fc29 (R4's lane constraints, hold delay cells at the pins, antenna stop) from an empty build folder, 8 threads
     - -0.075 (ECO stage, extracted, pin swaps); +0.113 (sign-off)
     - -0.079 (ECO stage, extracted)
     - +0.022 (ECO stage, extracted, fast); +0.055 (sign-off)
     - 0
     - sign-off DRC clean
     - 409,565 (sign-off)
   * - R5
     - ``pcg_lane``
     - release attempt: GDS, ECO stage, full sign-off with ``--record``
     - flow of commit 2629619 from an empty build folder, 8 threads
     - +0.062 (ECO stage, extracted); +0.165 (sign-off)
     - 0
     - +0.020 (ECO stage, extracted, fast); +0.051 (sign-off)
     - 0
     - sign-off DRC clean
     - 409,574 (sign-off)
   * - R5
     - ``nufenen_pcg``
     - release attempt: GDS, ECO stage, full sign-off with ``--record``
     - flow of commit 2629619 on the lane of R5; sign-off FAIL on one register clock pin's slew (``drain_rvalid``, 178.9 ps at the typical corner, limit 150)
     - +0.170 (ECO stage, extracted); +0.259 (sign-off)
     - 0
     - +0.068 (ECO stage, extracted, fast); +0.094 (sign-off)
     - 0
     - sign-off DRC clean
     - 183,349 (sign-off)
   * - R6
     - ``pcg_lane``
     - release candidate: GDS, ECO stage, full sign-off with ``--record``, ``--release``
     - flow of commit ee00c1e from an empty build folder, 8 threads
     - +0.057 (ECO stage, extracted); +0.157 (sign-off)
     - 0
     - +0.018 (ECO stage, extracted, fast); +0.055 (sign-off)
     - 0
     - sign-off DRC clean; rule check 0
     - 409,568 (sign-off)
   * - R6
     - ``nufenen_pcg``
     - release candidate: GDS, ECO stage, full sign-off (run again after the lane's) with ``--record``, ``--release``, checks, view checks
     - flow of commit ee00c1e on the lane of R6
     - +0.199 (ECO stage, extracted); +0.232 (sign-off); flat +0.057
     - 0
     - +0.070 (ECO stage, extracted, fast); +0.097 (sign-off); flat +0.018
     - 0
     - sign-off DRC clean (extra rules left out); rule check 0
     - 182,311 (sign-off)
   * - R7
     - ``pcg_lane``
     - release build: GDS, ECO stage, full sign-off with ``--record``, ``--release``
     - commit 9efbffa from an empty build folder, 8 threads
     - +0.062 (ECO stage, extracted); +0.165 (sign-off)
     - 0
     - +0.020 (ECO stage, extracted, fast); +0.051 (sign-off)
     - 0
     - sign-off DRC clean; rule check 0
     - 409,574 (sign-off)
   * - R7
     - ``nufenen_pcg``
     - release build: GDS, ECO stage, full sign-off with ``--record``, ``--release``, checks, view checks
     - commit 9efbffa on the lane of R7
     - +0.204 (ECO stage, extracted); +0.293 (sign-off); flat +0.062
     - 0
     - +0.070 (ECO stage, extracted, fast); +0.089 (sign-off); flat +0.020
     - 0
     - sign-off DRC clean (extra rules left out); rule check 0
     - 183,343 (sign-off)
   * - R8
     - ``pcg_lane``
     - second release build: GDS, ECO stage, full sign-off with ``--record``
     - commit 9efbffa from an empty build folder, 8 threads, after R7
     - +0.077 (ECO stage, extracted); +0.134 (sign-off)
     - 0
     - +0.023 (ECO stage, extracted, fast); +0.054 (sign-off)
     - 0
     - sign-off DRC clean
     - 409,554 (sign-off)
   * - R8
     - ``nufenen_pcg``
     - second release build: GDS, ECO stage, full sign-off with ``--record``, checks, view checks
     - commit 9efbffa on the lane of R8; sign-off FAIL on port skew (``drain_idle``, 0.824 ns at the slow corner, limit 0.5), moved with a late south strip branch by the retime stage
     - -0.029 (ECO stage, extracted, ``lanes_open`` to ``drain_ready``); +0.041 (sign-off); flat -0.029
     - -0.029 (ECO stage, extracted)
     - +0.070 (ECO stage, extracted, fast); +0.088 (sign-off); flat +0.023
     - 0
     - sign-off DRC clean (extra rules left out)
     - 183,271 (sign-off)
   * - T21
     - ``nufenen_pcg``
     - trial: retime stage to sign-off on a copy of R8's build folder
     - the retime stage keeps sinks above the south strip at their arrival when it moves a branch; lane of R8 kept
     - -0.045 (ECO stage, extracted, ``lanes_open`` to ``drain_ready``); +0.026 (sign-off)
     - -0.045 (ECO stage, extracted)
     - +0.070 (ECO stage, extracted, fast); +0.090 (sign-off)
     - 0
     - sign-off DRC clean (extra rules left out); port skew 0.535 ns at ``lane_drain_addr[6]`` (limit 0.5)
     - 183,300 (sign-off)
   * - R9
     - ``pcg_lane``
     - run of record: GDS, ECO stage, full sign-off with ``--record``
     - commit 7a0b1a8 from an empty build folder, 8 threads
     - +0.057 (ECO stage, extracted); +0.157 (sign-off)
     - 0
     - +0.018 (ECO stage, extracted, fast); +0.055 (sign-off)
     - 0
     - sign-off DRC clean; rule check 0
     - 409,568 (sign-off)
   * - R9
     - ``nufenen_pcg``
     - run of record: GDS, ECO stage, full sign-off with ``--record``, checks, view checks
     - commit 7a0b1a8 on the lane of R9 (register port waits to the sixth edge after a core reset); sign-off OPEN on port skew (``u_bist.start_q``, 0.534 ns at the slow corner, limit 0.5), moved with a south strip branch by the retime stage
     - +0.293 (ECO stage, extracted); +0.348 (sign-off); flat +0.057
     - 0
     - +0.042 (ECO stage, extracted, fast); +0.033 (sign-off); flat +0.017
     - 0
     - sign-off DRC clean (extra rules left out); rule check 0
     - 179,459 (sign-off)
   * - R10
     - ``pcg_lane``
     - clean build: GDS, ECO stage, full sign-off
     - commit bf143d6 from an empty build folder, default threads (4); GDS with the memories' own metal: ratios 246.1 and 225.3 (limit 200, ``make antenna-gds``)
     - +0.029 (ECO stage, extracted); +0.158 (sign-off)
     - 0
     - +0.019 (ECO stage, extracted, fast); +0.055 (sign-off)
     - 0
     - sign-off DRC clean
     - 409,583 (sign-off)
   * - R10
     - ``nufenen_pcg``
     - clean build: GDS, ECO stage, full sign-off
     - commit bf143d6 on the lane of R10; sign-off FAIL on slew (``u_lane0/desc_data[26]``, 0.308 ns against 0.30) and OPEN on port skew (0.662 ns)
     - +0.277 (ECO stage, extracted); +0.337 (sign-off)
     - 0
     - +0.064 (ECO stage, extracted, fast); +0.014 (sign-off)
     - 0
     - sign-off DRC clean (extra rules left out)
     - 180,602 (sign-off)
   * - T22
     - ``pcg_lane``
     - trial: route stage to GDS
     - 1,216 diodes at the banks' inputs inserted in the route stage; GDS with the memories' own metal: no gate over 200
     - -0.271 (ECO stage, extracted)
     - -0.968
     - +0.024 (ECO stage, extracted, fast)
     - 0
     - not checked
     - 360,064
   * - T23
     - ``pcg_lane``, ``nufenen_pcg``
     - trial: placement to GDS (lane), placement and tree (top)
     - a diode beside every macro input before global placement; GDS with the memories' own metal: no gate over 200; the top's tree builder stopped on the diodes at the lanes' ``core_clk`` pins
     - -0.069 (lane ECO stage, extracted)
     - -0.178
     - +0.023 (lane ECO stage, extracted, fast)
     - 0
     - not checked
     - 365,921 (lane)
   * - R11, R12
     - ``pcg_lane``
     - clean builds, stopped in the route stage
     - commit 3397454 (clock pins left to the route stage), 4 and 5 threads side by side; 80 chained rebuffers removed in one call ran the stage out of memory (25 and 49 GB)
     - -0.808 (global route, before repair)
     - -51.0
     - not reached
     - 0
     - not reached
     - 366,906
   * - R13, R14
     - ``pcg_lane``
     - clean builds, stopped in the ECO stage
     - commit cf364e3 (chains removed between two incremental sessions), 4 and 5 threads side by side; a diode of the antenna repair against a flop failed the padding check (DPL-0033)
     - -0.034 and -0.122 (ECO stage, routed, extracted)
     - -0.065, -0.325
     - +0.016, +0.012 (ECO stage, routed, extracted, fast)
     - 0
     - not reached
     - 366,906
   * - R15
     - ``pcg_lane``
     - run of record: GDS, ECO stage, full sign-off with ``--record``
     - commit 5e99236 from an empty build folder, 4 threads; antenna check on the GDS: no net over 220, one at 212.6
     - -0.138 (ECO stage, extracted, kit Liberty); +0.045 (sign-off)
     - -0.444
     - +0.025 (ECO stage, extracted, fast); +0.063 (sign-off)
     - 0
     - sign-off DRC clean; rule check 0
     - 412,448 (sign-off)
   * - R15
     - ``nufenen_pcg``
     - run of record: GDS, ECO stage, full sign-off with ``--record``, checks
     - commit 5e99236 on the lane of R15; every sign-off check passes (port skew 0.222 ns); flat timing misses setup by 0.138 ns on 16 endpoints at the slow corner (func, bist)
     - +0.484 (ECO stage, extracted); +0.449 (sign-off); flat -0.138
     - 0
     - +0.070 (ECO stage, extracted, fast); +0.084 (sign-off); flat +0.025
     - 0
     - sign-off DRC clean (extra rules left out); rule check 0
     - 186,382 (sign-off)
   * - R16
     - ``pcg_lane``, ``nufenen_pcg``
     - clean build, stopped in the top's detailed route
     - commit 5e99236, 5 threads, beside R15; a buffer left without a load by a rejoined diode (DRT-0222)
     - -0.116 (lane ECO stage, extracted)
     - -0.324
     - +0.021 (lane ECO stage, extracted, fast)
     - 0
     - not reached
     - not taken
   * - R17
     - ``pcg_lane``, ``nufenen_pcg``
     - clean build: GDS, ECO stage, lane sign-off (the top's sign-off had not ended when recorded)
     - commit 5f72ce4 (buffers left without a load removed), 6 threads; lane SIGNOFF PASS
     - lane -0.144 (ECO stage, extracted), +0.037 (sign-off); top +0.107 (ECO stage, extracted)
     - lane -0.481, top 0
     - lane +0.020 (ECO stage, extracted, fast), +0.056 (sign-off); top +0.064 (ECO stage, extracted, fast)
     - 0
     - lane sign-off DRC clean
     - 412,183 (lane, sign-off)
   * - T25
     - ``pcg_lane``
     - trial: to the ECO stage
     - lane gates mapped by ``&dch; &nf``, 15,900 cells without buffers and ties, starting utilization 46.9%
     - -0.223 (placement); -0.195 (route stage); +0.089 (ECO stage, extracted, kit Liberty)
     - -0.498 (route stage); 0 (ECO stage)
     - +0.020 (ECO stage, extracted, fast)
     - 0
     - 0 (detailed route and ECO stage)
     - 362,410
   * - T26
     - ``pcg_lane``
     - trial: route stage
     - lane gates mapped by ``dch; map -B 0.9``, 19,948 cells, starting utilization 48.8%
     - -0.034 (placement); -0.328 (route stage)
     - -0.590 (route stage)
     - +0.041 (route stage, fast)
     - 0
     - not routed
     - 373,512
   * - T27
     - ``pcg_lane``
     - trial: stopped in the route stage
     - lane gates mapped by ``&dch -f; &nf``, 15,868 cells, starting utilization 47.0%; global route congested (GRT-0116)
     - +0.108 (placement)
     - not reached
     - not reached
     - 2 (Metal4)
     - not routed
     - 363,980
   * - T28
     - ``pcg_lane``
     - trial: route stage, twice
     - lane gates mapped by ``&nf`` without choices, 18,955 cells, starting utilization 51.2%; the route stage stopped on a diode of its global antenna repair (DPL-0033), and passed with the diodes legalized
     - +0.122 (placement); -0.016 (route stage)
     - -0.017 (route stage)
     - +0.029 (route stage, fast)
     - 0
     - not routed
     - 395,517
   * - T29
     - ``pcg_lane``
     - trial: to the ECO stage
     - the add-rotate-xor generator's cells mapped by ``&dch; &nf``, the rest by the top's script, 18,975 cells, starting utilization 49.0%
     - +0.161 (placement); -0.088 (route stage); +0.048 (ECO stage, extracted, kit Liberty)
     - -0.281 (route stage); 0 (ECO stage)
     - +0.021 (ECO stage, extracted, fast)
     - 0
     - 0 (detailed route and ECO stage)
     - 376,374
   * - T30
     - ``pcg_lane``
     - trial: ECO stage on T25's detailed route
     - the ECO stage repairs setup to 0.15 ns (0.06 before); 32 cells new or resized, 77 nets routed again
     - +0.126 (ECO stage, extracted, kit Liberty)
     - 0
     - +0.020 (ECO stage, extracted, fast)
     - 0
     - 0 (ECO stage)
     - 362,410 (T25)
   * - R18
     - ``pcg_lane``
     - run of record: GDS, ECO stage, full sign-off with ``--record``
     - commit 24ad59e from an empty build folder, 4 threads; lane gates mapped by ``&dch; &nf``, ECO stage setup margin 0.15 ns; antenna check on the GDS: no gate over 200
     - -0.223 (placement); -0.195 (route stage); +0.114 (ECO stage, extracted, kit Liberty); +0.243 (sign-off)
     - -0.498 (route stage); 0
     - +0.023 (ECO stage, extracted, fast); +0.057 (sign-off)
     - 0
     - sign-off DRC clean; rule check 0
     - 406,563 (sign-off)
   * - R18
     - ``nufenen_pcg``
     - run of record: GDS, ECO stage, full sign-off with ``--record``, checks
     - commit 24ad59e on the lane of R18; every sign-off check passes (port skew 0.478 ns); every project check passes, flat timing setup +0.114 ns at the slow corner
     - +0.125 (route stage); +0.377 (ECO stage, extracted); +0.570 (sign-off); flat +0.114
     - 0
     - +0.069 (ECO stage, extracted, fast); +0.063 (sign-off); flat +0.024
     - 0
     - sign-off DRC clean (extra rules left out); rule check 0
     - 184,726 (sign-off)
   * - R19
     - ``pcg_lane``, ``nufenen_pcg``
     - clean build: full sign-off at both levels, checks
     - commit 24ad59e again, from an empty build folder in a fresh clone, 4 threads; both levels SIGNOFF PASS (port skew 0.482 ns); flat timing misses setup by 0.123 ns on 8 recovery endpoints of lane 3's reset at the slow corner (func, bist)
     - lane +0.115 (ECO stage, extracted, kit Liberty), +0.232 (sign-off); top +0.298 (ECO stage, extracted), +0.344 (sign-off); flat -0.123
     - 0 (sign-off)
     - lane +0.054, top +0.096 (sign-off); flat +0.024
     - 0
     - sign-off DRC clean (top: extra rules left out); rule check 0
     - 406,553 (lane, sign-off); 184,292 (top, sign-off)

Synthesis S2 (``synth -noabc``, Q = 6) gives the cell counts: lane 16,612 without buffers and ties (19,404 with its 2,791 tie cells), top 2,638 (3,823). Hold at placement is with ideal clocks and is not judged before the clock tree.

Synthesis S3, with one datapath per bank pair, gives the lane 18,777 cells without buffers and ties (21,759 with them) and 2,469 flops. L6 to L15 and T2 are on S3. The lanes of T1 and earlier runs had the outline 743.04 x 1,379.70 um.

Synthesis S4, the lane's gates mapped by ``&dch; &nf`` (commit 24ad59e), gives the lane 15,900 cells without buffers and ties (18,882 with them) and the same 2,469 flops. T25, T30 and R18 are on S4; T26 to T29 each have a mapping of their own.

See the records "Lane adders after synthesis" for L1 to L4, "Lane timing repair at placement" for L5, "Lane clock tree and first global route" for C1 and R1, "Lane floorplan for routing" for L6 to L15, "Lane with upright banks" for L16 to L21 and the sign-off runs F3 to F5, "Top to GDS and sign-off" for T3 to T7, "Top against the corrected lane views" for T8 to T10, "Hold margins and the ECO stage" for F6 and the ECO stage, "Rule check: clock trunks and the reserved tracks" for the rule check and F7, "Top clock tree: the read data gate" for T11 and T12, "Release 1.0" for the release run, "Flat timing: the drain's ready sample and the input paths' hold" for F8 and T13 to T15, "Closing run R2" for R2 and R3, "Closing run R4: scan output gates" for T16 and R4, "Self-test flags: paths set by the floorplan" for T17a to T17h, "The lane's margin in flat timing" for T18 and T19, "Hold repair at the pin" for T20, "Release 1.1: clean builds R5 to R8" for R5 to R8 and T21, "Register requests at the core release" for R9, "Diodes at macro pins and the ECO stage's slew margin" for R10 to R17, T22 and T23, and "Lane gate mapping and the ECO stage's setup margin" for T25 to T30, R18 and R19. "Lane first pass to GDS and sign-off" has F1 and F2, and "Scan shift and four-state checks" the project's own checks.
