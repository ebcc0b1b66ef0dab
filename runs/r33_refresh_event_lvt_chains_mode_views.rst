r33: table refresh as one event, LVT delay chains at the top, views by mode
===========================================================================

Three faults were mended together, so that both levels are laid out once
more. The machine had been replaced and its build folder was empty, so both
levels were rebuilt from synthesis, the partition at 10 threads and the top
at 4 and then 5 threads beside it.

Table refresh
-------------

``rrg_table_refresh`` sampled ``CH_CFG.refresh`` and ``CH_CFG.table`` again
in each bin cycle of a report and wrote each entry in its own cycle. A
``CH_CFG`` write during a report split the refresh between two tables or
applied it in part, and a ``CH_TBL`` write during it was partly overwritten.
The unit now takes both fields with bin 0, gathers the eight new entries and
writes them in one cycle (``2889251``). The top bench's ``refresh`` run now
sweeps ``CH_CFG`` and ``CH_TBL`` writes across the report from the ports
alone: the offset counts ``clk`` edges from the one that takes the held
codeword's last AXI4-Stream beat to the first after the ``cfg_clk`` edge that
samples ``reg_req``. A first version reached into the design and was a
thirteenth run, both of which ``signoff``'s design check refused.

============================ ===================== =====================
``refresh`` run, offsets     RTL before 2889251    RTL of 2889251
-18 to 25
============================ ===================== =====================
Table switch                 split at 0, 2 and 4   old or new table whole
Refresh clear                part at -1, 1, 3, 5   none or all
``CH_TBL`` low and high half part written at 4, 7, write or refresh whole
write                        9
Verdict                      BENCH FAIL, 10 trials BENCH PASS, 7.5 s
============================ ===================== =====================

The write lands 5 cycles after the last bin reaches the spine's refresh
unit, 6 to 9 cycles after the partition sends it (interface: 20). The unit
gains 32 flops and a clock gate a channel (yosys, generic cells).

Spine delay chains
------------------

The top's delay chains were RVT (``BUFx2_ASAP7_75t_R``) and the partition's
tree LVT. ``make clock-alignment`` on the top's clock tree database, with the
partition's port registers (206 registers joined to a port through buffers
alone) measured in the partition at the same corner, on the placement
estimate with the 5% derate:

============================== ============= =============
Figure                         RVT chains    LVT chains
============================== ============= =============
Chain buffers, free/registers  12, 13        16, 17
Spine registers, SS            1,175.3 ps    1,174.1 ps
Partition port registers, SS   1,192.5 ps    1,192.5 ps
Spine - partition, SS          -17.2 ps      -18.4 ps
Spine registers, FF            724.3 ps      741.9 ps
Partition port registers, FF   756.0 ps      756.0 ps
Spine - partition, FF          -31.7 ps      -14.1 ps
Drift, FF - SS                 -14.5 ps      +4.3 ps
Check (drift within 10 ps)     FAIL          PASS
Hold into the partitions, FF   -68.7 ps      -52.2 ps
Hold out of the partitions, FF -99.1 ps      -117.1 ps
============================== ============= =============

Both columns come from one placement of the top (flow of ``a656305``); the
RVT column is a clock tree stage run of the same placement in a scratch
folder with the old setting. The hold figures are before the clock tree
repair. The spine stays about 18 ps ahead of the partition's port registers
at SS in both, because it is balanced to the partition view's largest clock
tree path (555.4 ps), not to the port registers' mean. That offset was not
changed here.

Views by mode
-------------

The hand-off Liberty is written under func mode's constraints and the SDC
of each mode from its mode file. On the partition's clock tree database the
three SDC files load into a fresh ``sta`` session on the written netlist
with no unmatched object, and a copy with one missing pin fails the check.
The func-mode Liberty still has setup and hold arcs on ``scan_in``, since the
scan flop's arcs on its scan input carry no condition on its scan enable,
so case analysis on ``scan_en`` does not remove them (seen on the clock tree
stage's model: 322 timing groups in func against 336 in the merged mode,
the difference on ``scan_en``, ``test_mode`` and ``mbist_en``).

Build
-----

================================ =============================================
Stage                            Result
================================ =============================================
Partition, clock tree repair     setup +7.7 ps, hold +8.4 ps SS, +7.8 ps FF
Partition, global route          no overflow, 30.54% of the derated tracks;
                                 setup +11.4 ps, hold +12.4 ps SS, +9.5 ps FF
Partition, detailed route        61 min at 10 threads, 44.6 GB peak, 1
                                 violation left
Partition, ECO (first attempt)   hold before it -10.9 ps SS, -1.3 ps FF; 756
                                 hold buffers against the SRAMs' 40 ps;
                                 stopped in the incremental global route
                                 (GRT-0116)
Partition, ECO (``9f22b0d``)     the same edits; incremental route 1 gcell
                                 over (bound 50); full route of every net
                                 in 61 min, 44.2 GB peak, 1 violation left:
                                 an M4 short between ``net6923`` and
                                 ``u_post5/u_mem`` at (27.685, 45.312) um
Partition, final (flow report)   setup +42.5 ps; hold +7.5 ps SS, +4.9 ps FF
Partition, views                 the three mode SDC files pass the view SDC
                                 check on the final netlist, and the copy
                                 with a missing pin fails it
Top, clock tree repair           setup -38.7 ps, hold +11.3 ps SS, +7.3 ps FF
Top, global route (first)        1 gcell over (bound 3) after 56 min at 4
                                 threads; then EST-0005 after
                                 ``repair_antennas``
Top, global route (``9f22b0d``)  1 gcell over again, at 5 threads;
                                 estimate left unrepaired: setup -254.1 ps
                                 (register port write data into
                                 ``u_reg_file``), hold -128.0 ps SS,
                                 -151.8 ps FF
Top, detailed route              stopped by the session's end at pass 55 of
                                 64 with 21 violations; run again at 11
                                 threads: 54 min, 7.3 GB peak, 18 violations
                                 left, 16 of them against VDD at y =
                                 382.444 um, 0.124 um above the north
                                 partitions' M5 pins, 2 shorts of
                                 ``net6546`` against ``u_ch2``'s edge
Top, ECO (14 threads)            before it, on the routed extraction with
                                 the partition's routed views: setup
                                 -385.3 ps, hold -213.0 ps SS, -168.7 ps
                                 FF, 2,778 slew and capacitance pins over;
                                 15 VDD stubs removed (19 pins' nets), 108
                                 clock leaves split (290 buffers), 372
                                 drivers resized (7 with no stronger
                                 cell), hold repaired to -110.6 ps SS and
                                 -108.8 ps FF on estimates; 4,019 cells
                                 changed, 7,202 nets and 40,999 beside
                                 them routed again; incremental global
                                 route 17 gcells over (bound 20); detailed
                                 route clean in 48 min at 16.2 GB, no
                                 antenna violation
Top, final (flow report)         setup -384.5 ps (register port write
                                 data into ``u_reg_file``), hold -228.1 ps
                                 SS, -152.4 ps FF (TNS -53.96 ns), 52 slew
                                 and capacitance pins over, up to
                                 629.8 ps at ``g_spine[6].u_narrow``
Top, views                       the three mode SDC files pass the view SDC
                                 check on the final netlist, and the copy
                                 with a missing pin fails it
================================ =============================================

Sign-off of the partition
-------------------------

``signoff run signoff/rrg_channel.toml -j 6`` on r33's partition, every
check but rebuilt, which ran on its own after ``make commit-views-ch``::

    SIGNOFF FAIL rrg_channel (not signed off): 27 passed; failed: slack; open: routing; not applicable: frozen, antenna, levels, faults; not run: rebuilt
    PASS  rebuilt      4 of 4 items passed, 0 s

Slack failed only on its pending row, which no longer matched a miss
(``fail pending/*: nothing fails under the pending row rrg_channel:slack``);
the row is removed and slack was run again on its own (below).

=========== ======= =============================================================
Check       Result  Figure
=========== ======= =============================================================
drc         PASS    3 of 3 (98 of the die's 486 windows)
lvs         PASS    7 of 7
equiv, rtl  PASS    6 of 6 each
slack       PASS    54 of 54 when run again alone: setup +35.9 ps at SS, hold +13.4 ps at SS, +5.3 ps at FF
                    (func; mbist likewise)
electrical  PASS    19 of 19
clocks      PASS    15 of 15
ir          PASS    2.19 mV VDD (0.31%), 1.79 mV VSS (0.26%) at the virus load
power       PASS    139.7 mW at TT
gatesim     PASS    20 of 20, BIST included
mutants     PASS    27 of 30 and 17 of 20, the same survivors as on ``b86f8e6``
record      PASS    19 of 19
routing     OPEN    1 M4 short, ``net6923`` against ``u_post5/u_mem`` at
                    (27.692, 45.324) um
=========== ======= =============================================================

The partition's full run was repeated on the same layout after the top's
ECO (``-j 4``, 73 minutes beside the top's ECO), so that the top's levels
check reads a current report: ``SIGNOFF OPEN rrg_channel (not signed
off): 29 passed; open: routing``.

A trial for the M4 short, outside the flow: the ECO's database with a
blockage over the marker on M4, ``net6923``'s wire removed and the router
run again. The wire is a jog from an M5 run over the SRAM's edge down to
M4 at x = 27.708 um, 0.044 um inside the SRAM's M4 supply shapes. The
incremental route stopped after 20 minutes at 4 threads, 41.9 GB, on a
scan enable pin without an access point in ``g_lane[21]`` (DRT-1231), as
r31's second pass had. The same with every net's wire removed reached
46,079 violations after its first pass, as the ECO's full route had, and
was stopped for time; the short stays open.

Top: routed clock alignment
---------------------------

``make clock-alignment`` on the routed databases (the partition's ECO
database and routed views, the top's detailed route database before its
ECO), on placement estimates as on the clock tree stage's databases:
spine registers -7.5 ps from the partitions' 150 port registers at SS and
-2.2 ps at FF, a drift of 5.3 ps (bound 10), PASS. Boundary hold on that
estimate: +128.2 ps into the partitions at SS, +30.4 ps at FF; -68.3 ps
out of them at SS, -65.1 ps at FF.

Sign-off of the top
-------------------

``signoff run signoff/dessie_rrg.toml -D partition=hardened -j 7`` with
every check but drc (``--only``), on r33's routed top with the
partition's routed views, took 40 minutes; drc ran on its own after it
(``-j 12``, 99 minutes), and passed but for its pending row, which no
longer matched a miss (``nothing fails under the pending row
dessie_rrg:drc``); the row is removed::

    SIGNOFF FAIL dessie_rrg (not signed off): 21 passed; failed: constrained;
    open: structure, macros, ir, slack, clocks, electrical, levels, record;
    not applicable: frozen, antenna, faults; not run: drc

=========== ======= =============================================================
Check       Result  Figure
=========== ======= =============================================================
lvs         PASS    7 of 7
routing     PASS    6 of 6, no router violation
equiv, rtl  PASS    6 of 6 each
gatesim     PASS    24 of 24, BIST included
bench       PASS    16 of 16
coverage    PASS    7 of 7, 100% of lines and branches
mutants     PASS    29 of 30 and 14 of 20
power       PASS    1,127.4 mW, each partition at its own run's 139.7 mW
constrained FAIL    shift: 32 ``scan_out`` ports unconstrained
slack       OPEN    setup -1,742.9 ps at SS (func, ``scan_in[13]`` into
                    ``u_ch3``), 850 of 25,398 endpoints; hold -228.1 ps at SS,
                    -152.4 ps at FF (2,038 endpoints); output setup -122.0 ps
                    at ``m_axis_tuser[1]``; shift setup +155.6 ps
electrical  OPEN    52 pins over 320 ps at SS, up to 629.8 ps
clocks      OPEN    port registers up to 191.4 ps from the mean (141 of 153);
                    clock slew 102.1 ps at TT on 85 pins
ir          OPEN    6.196% VDD, 6.390% VSS (``tool:`` row)
structure   OPEN    10 repeater inputs open
macros      OPEN    12 obstruction differences from the clock tree abstract
levels      OPEN    the partition's run is OPEN (routing)
record      OPEN    no row for the top
drc         PASS    3 of 4 items, the fourth the stale pending row; 874 of 4,368 windows
=========== ======= =============================================================

``constrained`` is new. The partition's Liberty is now written under func
mode's constraints, where ``scan_en`` is 0 and each ``scan_out`` is held
at 0, so the model has no arc to ``scan_out``. ``signoff`` times all
three modes with one Liberty a corner, so in shift mode the top's
``scan_out`` ports that a partition drives have no path. The Liberty of
r32, written in the flow's merged mode, had a ``clk`` arc and a
``scan_en`` arc on each. The func-mode model is right for func and the
shift-mode SDC is right for shift, but no single model serves every mode
as the views are written now.

The flow's final report reads setup -384.5 ps on the register port's
write data into ``u_reg_file`` (the flow times the scan ports to the 10
ns bound); before the ECO the routed extraction read -385.3 ps there,
against r32's -134.3 ps on the same paths. This run's global route left
the route unrepaired at -254.1 ps, as the top's settings ask, and the
ECO repairs hold and slew only. Hold after the ECO is worse than r32's
(-71.9 ps at SS): the ECO's repair reached -110.6 ps at SS on estimates,
and the final extraction reads -228.1 ps on partition outputs into
``g_spine[*].u_narrow``; the paths were not traced one by one.

Not run
-------

Flat timing was not run on r33's layouts.

``make ir-in-place idle-power`` on r33's databases first built the
partition's gate-level virus run (``POWER PASS``, 2 codewords) and then
stopped at the top's: Verilator 5.046 stops with an internal error
(``V3Localize.cpp:210``, "AstVarRef not under function") at the fork of
the top bench's refresh run, added in ``10c3b1f``, when it builds the
top's gate-level power bench with SAIF tracing (the same bench verilates
without ``--trace-saif``). With ``-fno-localize`` it faulted instead
(trial, not kept). With the bench's lines after its design instance out
of the trace (``scripts/power_trace.vlt``) it builds; with the whole
bench file out, the design's own nets left the trace too and the
activity step failed, as it must. Then, on r33's layouts:

- ``make ir-in-place``: PASS, 4.33 mV VDD and 4.72 mV VSS at the
  partition pins at 1.25 times the virus load, a worst sum of 7.04 mV
  VDD (1.01% of 0.7 V) and 6.77 mV VSS against 21 mV, the spine's worst
  4.43 mV and 4.65 mV; the same figures as on r32.
- ``make idle-power``: PASS, the block's standard cells take 13.547 mW
  parked against 639.997 mW at the virus load, 2.12% (limit 15%).
