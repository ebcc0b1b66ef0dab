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
Top, detailed route              21 violations from iteration 40 to 55 at
                                 least, most of them M5 shorts and
                                 end-of-line keep-outs against VDD at
                                 y = 382.444 um, 0.124 um above the north
                                 partitions' M5 pins, where r32's first
                                 route also ended and which its ECO clears
                                 (``flow/common/pin_straps.tcl``); still
                                 running at this record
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

Not run
-------

The top's detailed route was still running when this record was written
(5 threads, after its second global route). Its ECO, final database, GDS,
views by mode, the view SDC check at the top and ``signoff`` at the top
were not run on r33, and ``make clock-alignment`` was not run on a routed
top. The CI rehearsal of ``10c3b1f`` (clean clone, empty HOME) passed 10
of 10 steps in 1,068 s beside the partition's ECO and the top's global
route; at the top its function checks gave 29 of 30 and 14 of 20 mutants.
