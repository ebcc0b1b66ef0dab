r27: partition with the root gate's own force register
======================================================

In r24 the reset pin missed setup at the root clock gate by 44.7 ps after
the clock tree repair. Synthesis had shared one NAND2 of ``rst_n`` and
``func_rst_n`` between the gate's enable and the functional resets, and
the placer put it among the units. The RTL now gives the root gate a
register of its own for the forced-open term (``root_force``, clocked by
the free-running ``clk`` like ``func_rst_n``), while ``rst_n`` still opens
the gate directly as review finding C9 requires.

Checks on the new RTL
---------------------

============================== ===========================================
Check                          Result
============================== ===========================================
``make function-ch``           design 14 of 14, bench 13 of 13, coverage
                               4 of 4 items (100% lines and branches),
                               mutants 27 of 30 and 17 of 20, as before
``make power-up-ch``           every run from zeros and from ones passes
``make four-state``            17 of 17 partition and 8 of 8 top control
                               outputs known after reset
============================== ===========================================

Build
-----

The partition was built from synthesis in a build folder of its own at 10
threads, with the flow of ``8509915`` (its clock leaf changes came in with
``28f6905``), beside r26's ECO run and a top build. After the clock tree
repair::

    setup WNS  8.2 ps      rst_n -> u_clock.u_root_gate.u_icg/ENA   (r24: -44.7 ps)
    hold WNS SS  17.1 ps, FF  7.8 ps, 6,239 hold buffers            (r24: 13.2, 6.6, 5,837)

The clock tree views give the top a setup time of 328 ps (rise) and
313 ps (fall) at ``rst_n`` at SS, against 478 and 530 ps from r24's views,
since the enable's cone now sits beside the gate.

The global route ran with a hold margin of 15 ps instead of 10, to cover
the 13 ps that r24 lost at FF between the estimate and the routed
extraction. It found 10,988 endpoints under the margin, most of them
delay-line flops whose shift paths sit at 11 to 15 ps, and had inserted
1,537 buffers at WNS 11.1 ps when it was stopped::

    [INFO RSZ-0046] Found 10988 endpoints with hold violations.
         1550 |       0 |    1537 |            0 |    +0.4% |  11.130 |   0.000 | u_decoder/g_lane[9].u_lane/u_delay_line/line[813]$_DFF_P_/D

A margin that buys one port path at the cost of buffers on thousands of
shift paths is the wrong fix, so the margin is back at 10 ps
(``a1f60fd``) and the few routed misses are left to the ECO.

Rebuild to GDS and views
------------------------

The machine was replaced before the global route could run, and the build
folder went with it. The partition was built again from synthesis in an
empty build folder at 10 threads with the flow of ``d189e12`` (the margin
at 10 ps), up to the views, while the top was built beside it at 4 and 8
threads. The clock tree repair gave the same figures as above (setup
+8.2 ps, hold +17.1 and +7.8 ps, 6,239 hold buffers).

============================ ===================================================
Stage                        Result
============================ ===================================================
Global route                 no overflow, 30.57% of the derated tracks; 607 hold
                             buffers; setup +9.7 ps, hold +12.3 ps SS and
                             +10.0 ps FF after the repair
Detailed route               64 passes in 56 min at 10 threads, 46.7 GB peak:
                             45,845, 5,154, 3,312, 119, 27, 8, 5, then 2 for 38
                             passes and 1 at the end, a short on M4 between
                             ``u_post5/mem_wdata[40]`` and the macro
                             ``u_post5/u_mem``
Before the ECO               setup +60.2 ps; hold +2.7 ps SS, +3.1 ps FF; slew
                             over 320 ps at 17 pins (worst 362.7 ps), all on
                             ``u_decoder/write_word`` nets
ECO                          no clock leaf split; 9 ``write_word`` flops
                             resized from SDFHx1 to SDFHx4; 11 hold buffers at
                             12 endpoints; every net routed again: 0
                             violations in 52 min, 47.8 GB peak; no antenna
                             violation
Final (flow's report)        setup +30.2 ps; hold +12.3 ps SS, -9.7 ps FF;
                             slew over 320 ps at 23 pins of the read rotator
                             (worst 329.6 ps)
============================ ===================================================

Sign-off
--------

``signoff run signoff/rrg_channel.toml -j 4`` on this layout, every check,
57 minutes::

    SIGNOFF FAIL rrg_channel (not signed off): 25 passed; failed: electrical, record; open: slack, clocks

=========== ======= ===============================================================
Check       Result  Figure
=========== ======= ===============================================================
drc         PASS    3 of 3 (the deck ran on 98 of the die's 486 windows)
lvs         PASS    7 of 7
equiv, rtl  PASS    6 of 6 each
routing     PASS    6 of 6
gatesim     PASS    20 of 20, BIST included
bench       PASS    13 of 13
coverage    PASS    4 of 4
mutants     PASS    27 of 30 and 17 of 20
power       PASS    139.5 mW on ``test=virus`` at TT, 100% of 420,460 pins
                    annotated
ir          PASS    2.18 mV VDD (0.31%), 1.79 mV VSS (0.26%) with ideal
                    supplies at the M6 pins, against the 1.4% share
slack       OPEN    setup +37.2 ps at SS (``rst_n`` into the root gate); hold
                    met at SS and TT; at FF 7 of 81,211 endpoints miss, worst
                    -9.7 ps, from the resized ``write_word`` flops into
                    ``u_post4/u_mem`` (r28)
electrical  FAIL    slew at 23 pins at SS (worst 329.3 ps), 14 at FF and 3 at
                    TT, all in ``u_decoder/u_read_rotator``
clocks      OPEN    port registers up to 103.3 ps from the mean at SS
                    (``cfg_early_term``, 584.7 ps against 481.4 ps) against
                    62.5 ps, 34 of 273 over; 72.4 ps at TT (17), 63.0 ps at
                    FF (14); clock slew 53.2 ps at TT, within 60
record      ERROR   no row for the partition in ``runs/signoff.csv`` yet
=========== ======= ===============================================================

Against r20, the last partition run through ``signoff``, hold at SS and
TT is now met and the FF misses fall from 73 to 7, DRC, LVS and the
gate-level runs still pass, and the port registers' spread grew from
95.9 to 103.3 ps. The FF hold and slew misses are the ECO's own (r28).
