Runs
====

One row a run that decided something. Slack is at SS with 5% OCV and the
uncertainty in; before the clock tree it is with ideal clocks. Area is the
standard-cell area without the macros: at synthesis with plain flops, after
placement with every flop a scan flop.

===== ============ ========= =========== ================= ========= ========= ===== ========= ==== =========
Run   Level        Commit    Reached     Result            WNS (ps)  TNS (ps)  Hold  Overflow  DRC  Area
                                                                                                    (um2)
===== ============ ========= =========== ================= ========= ========= ===== ========= ==== =========
r01   rrg_channel  before    synthesis   64 lanes, 132,560 not timed --        --    --        --   19,715
                   099af79               logic cells
r01   rrg_channel  099af79   synthesis   32 lanes, 93,955  not timed --        --    --        --   17,131
                                         logic cells
r02   dessie_rrg   0609542   power grid  IR trial 0.71%    --        --        --    --        --   --
                                         VDD, 0.60% VSS
r03   rrg_channel  b2489c5   detailed    53.0%, SLVT 18.9% +255.8    0         --    --        --   20,172
                             placement
r04   dessie_rrg   0609542   detailed    SLVT 20.9%        +32.7     0         --    --        --   not
                             placement                                                              reported
r06   both         c544142   RTL         coverage 100% of  --        --        --    --        --   --
                                         lines, branches
r07   rrg_channel  26d80b8   clock tree  15,420 hold       +64.3     0         -86.8 --        --   --
                                         buffers
r07   rrg_channel  26d80b8   global      no overflow,      +22.6     0         -69.0 0         --   --
                             route       26% of tracks
r08   dessie_rrg   57b8ce7   clock tree  reset bounds      -1,076.4  -33,142   --    --        --   --
                                         from the mean
r08   dessie_rrg   a2d7a78   clock tree  2,704 hold        -17.9     -72       --    --        --   --
                                         buffers (cap),
                                         hold TNS -365 ns
r09   rrg_channel  c12508e   detailed    killed for        --        --        --    --        8884 --
                             route, 40%  memory, 36 GB at
                                         8 threads
r10   rrg_channel  f854a71   clock tree  designed tree,    +124.9    0         +4.1  --        --   --
                                         7,527 hold
                                         buffers
r10   rrg_channel  f854a71   global      no overflow,      +112.1    0         -8.3  0         --   --
                             route       23.9% of tracks
r11   dessie_rrg   f854a71   clock tree  trunk, 4,759      +3.3      0         met   --        --   --
                                         hold buffers
r12   dessie_rrg   f854a71   global      stopped at extra  --        --        --    266,199   --   --
                             route       iteration 12;     (trial)
                                         trial at 0.05
                                         overflows
r13   rrg_channel  f854a71   detailed    running; first    --        --        --    --        54k  --
                             route,      pass ended at
                             first pass  38.7 GB
r14   dessie_rrg   ae7dff4   global      M8 over the       --        --        --    98,175    --   --
                             route       partitions; trial (trial)
                                         after 2 extra
                                         iterations
r15   rrg_channel  ae7dff4   global      no overflow,      +116.5    0         -2.7  0         --   --
                             route       28.2% of tracks
r15   rrg_channel  ae7dff4   detailed    clean in 6        --        --        --    --        0    --
                             route       passes, 2 h 27
                                         min, 44 GB peak
r15   rrg_channel  ae7dff4   final       fill and          +143.6    0         -6.3  --        --   --
                                         extraction; 5
                                         hold endpoints,
                                         slew misses
r16   rrg_channel  ae7dff4   sign-off    LVS, equiv pass;  +142.0    0         -5.6  --        --   --
                                         hold at 5
                                         endpoints, slew
                                         at 52 pins
r17   rrg_channel  7bb887a   gate-level  fixed RTL's       --        --        --    --        --   --
                             runs        synthesized
                                         netlist, 10 of 10
                                         tests from every
                                         start
r17   rrg_channel  7bb887a   ECO,        8 clock buffers,  --        --        +5.0  --        --   --
                             placed      2 resized, 27
                                         hold buffers;
                                         route running
r18   dessie_rrg   ae7dff4   global      scratch, 20th     --        --        --    3,988     --   --
                             route       extra iteration,  (cells)
                                         stalled
r18   dessie_rrg   ae7dff4   placement   rows in channels; -2.7      --        --    29,946    --   --
                             trial       two-iteration
                                         route
r19   rrg_channel  c53a718   ECO route,  with the route    --        --        --    --        --   --
                             first pass  retry; stopped by
                                         the machine at
                                         80% of its first
                                         pass, 3,005
                                         violations
r20   rrg_channel  4414442   global      no overflow,      +3.1      0         +9.9  0         --   --
                             route       28.2% of tracks,
                                         repairs before
                                         the route
r20   rrg_channel  4414442   detailed    clean in 8        +48.8     0         +1.9  --        0    --
                             route       passes, 1 h 20
                                         min, 45.9 GB
r20   rrg_channel  4414442   sign-off    ECO clean in 5    +48.7     0         -21.7 --        0    --
                                         passes; hold at
                                         73 endpoints,
                                         port skew, clock
                                         slew; DRC, LVS,
                                         equiv pass
r21   dessie_rrg   d5a63b7   global      narrowed buses,   -18.8     -19       --    250,179   --   --
                             route       M2 to M7, two-    (after    (after          (trial)
                             trial       iteration trial   the tree) the tree)
r22   rrg_channel  e0f4fd8   clock tree  port-register     -12.5     --        +4.4  --        --   --
                             repair      leaves, worst
                                         80.1 to 40.0 ps
                                         off the mean
r22   rrg_channel  e0f4fd8   global      no overflow,      +4.8      0         +10.0 0         --   --
                             route       28.22% of tracks,
                                         490 hold buffers
r22   rrg_channel  e0f4fd8   detailed    clean in 7        +66.6     0         +2.6  --        0    --
                             route       passes, 1 h 10
                                         min, 44.4 GB
r22   rrg_channel  9f4fd50   ECO         cut off with the  --        --        --    --        --   --
                                         machine, build
                                         folder lost
r23   dessie_rrg   dbc9823   global      M6 strip over     -247.4    --        --    46,741    --   --
                             route       partitions, wire  (after                    (trial)
                             trial       length placement  the tree)
r24   rrg_channel  1721d11   clock tree  repeaters over    -44.7     --        +6.6  --        --   --
                             repair      50 um, LVT
                                         chains; port
                                         registers within
                                         32.4 ps (4
                                         threads)
r24   rrg_channel  1721d11   global      M6 strip, no      -8.2      --        +10.0 0         --   --
                             route       overflow, 30.44%
                                         of tracks
r24   rrg_channel  1721d11   detailed    clean in 9        +34.2     0         -3.0  --        0    --
                             route       passes, 1 h 53
                                         min, 44.2 GB
r24   rrg_channel  1721d11   ECO         two route retries --        --        --    --        --   --
                                         on DRT-1231, not
                                         finished
r25   dessie_rrg   a025f1a   global      fit weight        -301.9    --        +41.0 10,989    --   --
                             route       selected in the   (after                    (trial)
                             trial       blocks            the tree)
r25   dessie_rrg   c1808d2   global      read words        -310.2    --        +28.8 3,282     --   --
                             route       registered and    (after                    (trial)
                             trial       chained           the tree)
r26   rrg_channel  3d45b5e   ECO         909 scan enable   --        --        --    --        --   --
                                         nets routed
                                         again; stopped
                                         on DRT-1231 at
                                         an SI pin
r27   rrg_channel  8509915   clock tree  root gate force   +8.2      0         +7.8  --        --   --
                             repair      register, 6,239
                                         hold buffers
r27   rrg_channel  d189e12   global      rebuilt on a new  +9.7      0         +10.0 0         --   --
                             route       machine; no
                                         overflow, 30.57%
r27   rrg_channel  d189e12   detailed    64 passes, 56     --        --        --    --        1    --
                             route       min, 46.7 GB
r27   rrg_channel  d189e12   ECO         9 flops resized,  +30.2     0         -9.7  --        0    --
                                         11 hold buffers,
                                         every net routed
                                         again, 52 min
r27   rrg_channel  d189e12   signoff     FAIL: slew at 23  +37.2     0         -9.7  --        PASS --
                                         pins, hold at 7
                                         FF endpoints,
                                         port skew 103 ps
r28   dessie_rrg   d189e12   clock tree  trunk-centre      -109.8    -805      +32.3 --        --   --
                             repair      branches, 7,980
                                         hold buffers
r28   dessie_rrg   d189e12   global      30 iterations,    -4,280.4  --        --    3         --   --
                             route       3 gcells over;    (before
                                         repair not        repair)
                                         finished
r28   rrg_channel  d189e12   ECO pass 2  stopped on        --        --        --    --        --   --
                                         DRT-1231 after
                                         one retry; not
                                         committed
r29   rrg_channel  3d42ab4   global      rebuilt again;    +9.7      0         +10.0 0         --   --
                             route       r27's figures
r29   dessie_rrg   196d1d5   clock tree  trees on nets     -111.9    -241      +32.3 --        --   --
                             repair      over 1,000
                                         loads, resets at
                                         their pins;
                                         9,509 hold
                                         buffers
r30   dessie_rrg   bbcaa27   clock tree  trees below the   -89.0     -195      --    --        --   --
                             repair      cloned gates;
                                         8,318 hold
                                         buffers
r30   dessie_rrg   bbcaa27   global      stock layer       -441.0    -144,761  --    0         --   --
                             route       assignment,
                                         before repair;
                                         repair stopped
r30   dessie_rrg   bbcaa27   global      resistance-aware  -26.1     -66       -32.6 0         --   --
                             route       trial, before
                                         repair
r30   rrg_channel  b86f8e6   signoff     FAIL: 1 router    +38.0     0         -24.4 0         0    21,111
                                         violation, 9 FF
                                         hold endpoints,
                                         clock slew 129.3
                                         ps at 38 pins
r30   rrg_channel  c34e844   ECO         867 hold buffers  +42.2     0         +1.3  --        0    --
                                         into the SRAMs,
                                         port leaf split,
                                         route clean; not
                                         signed off
r31   rrg_channel  c34e844   signoff     FAIL: 11 port     +37.7     0         +1.3  0         0    21,176
                                         registers 77.7
                                         ps late at SS,
                                         behind the
                                         ECO's leaf split
r31   rrg_channel  f780bd5   signoff     FAIL: 1 M4        +37.7     0         -0.2  0         1    21,172
                                         spacing, 1 FF
                                         hold endpoint;
                                         port skew 59.7
                                         ps, clock slew
                                         49.1 ps
r31   dessie_rrg   f780bd5   global      incremental       -321.4    -76,908   --    0         --   --
                             route       route after
                                         repair_design;
                                         repair_timing
                                         swung, stopped
r31   dessie_rrg   8da310d   global      full route after  -368.2    -89,349   -362  7         --   --
                             route       repair_design;
                                         stopped on
                                         overflow
r31   dessie_rrg   8da310d   global      fresh-session     -371.3    -165,955  -336  --        --   --
                             route       route of that
                                         database
                                         (scratch)
r32   rrg_channel  2bfa593   second ECO  stopped: 3 pins   --        --        --    --        --   --
                             pass        without an
                                         access point
                                         (DRT-1231) after
                                         8 changes
r32   dessie_rrg   75da3d4   ECO, final, route clean;      -143.3    -19,651   -71.9 14 (ECO)  0    9,322
                             GDS, views  hold repair on
                                         estimates, 254
                                         clock leaves
                                         split
r32   dessie_rrg   74b5265   signoff     FAIL: slack,      -1,417.8  -31,980   -71.9 --        --   9,322
                             without drc electrical,
                                         clocks, ir 6.2%,
                                         structure,
                                         macros, levels;
                                         LVS, routing,
                                         gatesim pass
r32   dessie_rrg   dd07b8c   global      30% of nets by    -16.9     -110      --    0         --   --
                             route       resistance
                                         (scratch); write
                                         data guides
                                         still M2 to M4
r33   dessie_rrg   a656305   clock tree  LVT delay chains, -38.7     -102      +7.3  --        --   --
                                         SS-FF drift 4.3
                                         ps (RVT 14.5)
r33   dessie_rrg   9f22b0d   global      1 gcell over,     -254.1    -50,558   -152  1         --   --
                             route       unrepaired
r33   rrg_channel  9f22b0d   sign-off    every check but   +35.9     0         +5.3  0         1    21,161
                                         routing (1 M4
                                         short at an SRAM)
r33   dessie_rrg   9f22b0d   ECO, final, route clean after -384.5    -111,382  -228  17 (ECO)  0    9,813
                             GDS, views  the ECO removed
                                         15 VDD stubs;
                                         108 clock leaves
                                         split
r33   dessie_rrg   9f22b0d   sign-off,   FAIL: constrained -1,742.9  --        -228  --        0    9,813
                             drc in its  (shift scan_out
                             own run     untimed behind
                                         func Liberty);
                                         LVS, routing,
                                         drc, gatesim
                                         pass
r34   rrg_channel  b42519e   views,      one model a       +35.9     0         +5.3  0         1    21,161
                             sign-off    corner for every
                                         mode; r33's
                                         figures, routing
                                         open
r34   dessie_rrg   b42519e   ECO, views, ECO and GDS as    -1,742.9  --        -228  --        0    9,813
                             sign-off,   r33's;
                             drc in its  constrained PASS
                             own run     in every mode,
                                         other figures
                                         r33's
===== ============ ========= =========== ================= ========= ========= ===== ========= ==== =========

``runs/signoff.csv`` is written by ``signoff run signoff/rrg_channel.toml
--record`` (r27's layout); ``signoff``'s record check compares later runs
with it.

Records: ``r01_trial_synthesis.rst``, ``r02_ir_trial.rst``,
``r03_partition_placement.rst``, ``r04_top_placement.rst``,
``r05_mutants.rst``, ``r06_coverage.rst``, ``r07_partition_clock_tree.rst``,
``r08_top_clock_tree.rst``, ``r09_partition_detail_route.rst``,
``r10_partition_designed_tree.rst``, ``r11_top_trunk.rst``,
``r12_top_global_route.rst``, ``r13_partition_detail_route.rst``,
``r14_top_global_route_m8.rst``, ``r15_partition_detail_route.rst``,
``r16_partition_signoff.rst``, ``r17_partition_eco.rst``,
``r18_top_global_route_iterations.rst``, ``r19_partition_eco_route.rst``,
``r20_partition_rebuilt.rst``, ``r21_top_narrow_spine.rst``,
``r22_partition_port_leaves.rst``, ``r23_top_band_capacity.rst``,
``r24_partition_trunk_repeaters.rst``, ``r25_top_weight_select.rst``,
``r26_partition_eco_access.rst``, ``r27_partition_root_force.rst``,
``r28_top_route_partition_eco.rst``,
``r29_top_fanout_trees_partition_eco_estimate.rst``,
``r30_cloned_gate_trees_partition_port_leaves.rst``,
``r31_top_full_reroute_partition_parallel_port_leaves.rst``,
``r32_top_eco_signoff.rst``,
``r33_refresh_event_lvt_chains_mode_views.rst``,
``r34_mode_models.rst``.
