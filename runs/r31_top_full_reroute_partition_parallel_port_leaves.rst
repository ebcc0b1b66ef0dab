r31: the top's route after repair, and port leaves split beside their driver
============================================================================

This run started from r30's build folder, which the machine kept. Both
levels ran at 10 threads.

Partition: sign-off of r30's ECO
--------------------------------

``signoff run signoff/rrg_channel.toml -j 4`` on the layout of r30's
second ECO (flow of ``c34e844``, hold into the SRAMs against 40 ps of
uncertainty, port leaves capped at 20 sinks) took 50 minutes beside the
top's global route. 27 checks pass. Hold, clock slew and routing, open on
r30's first ECO, now pass, and signoff asks for their pending rows to go::

    FAIL  slack        nothing fails under the pending row rrg_channel:slack: remove the row
    FAIL  routing      nothing fails under the pending row rrg_channel:routing: remove the row
    OPEN  clocks       port_skew/func/SS/clk: 0.077722 ns (at most 0.0625), u_syndrome/sp_sw_weight[9]$_SDFFE_PP0P_/CLK at 0.5593, mean 0.4816; 11 of 273 port registers over

=========================== ========================= =========================
Figure                      r30 first ECO             r30 second ECO
                            (``b86f8e6``)             (``c34e844``)
=========================== ========================= =========================
Setup WNS at SS             +38.0 ps                  +37.7 ps
Hold WNS, every corner      -24.4 ps (FF, 9 pins)     +1.3 ps
Clock slew at TT            129.3 ps (38 pins)        49.1 ps
Port registers off the mean 54.5 ps                   77.7 ps at SS (11 of 273
                                                      over 62.5), 54.8 ps at TT
Router violations           1                         0
Power at the virus load     139.6 mW                  139.7 mW
IR drop, own, VDD / VSS     2.18 / 1.79 mV            2.18 / 1.79 mV
Gate-level runs             20 of 20                  20 of 20
=========================== ========================= =========================

The port register miss comes from the ECO's clock leaf split. The split
gives a group of far sinks a ``BUFx4`` driven by the leaf net, one level
below the leaf driver. ``port_clknet_4`` (66.6 ps of slew at SS, over the
ECO's 65 ps trigger) sent its far sinks, among them the ``u_syndrome``
``sp_sw_weight`` registers, through such a buffer, and they arrive 78 ps
after the mean at SS. The split now takes an option
(``eco_clock_parallel``): leaves that match it get their new buffers on
the net into the leaf driver, beside it, so that the sinks keep their
depth in the tree. The partition sets it for its port leaves.

Partition: ECO with port leaves split beside their driver
---------------------------------------------------------

The ECO of ``f780bd5`` ran on r30's routed database again. It split the
same two port leaves, now beside their drivers, resized the same 15
drivers and repaired hold into the SRAMs with the same 872 changed cells.
Its full route of every net took 60 minutes at 10 threads and ended at
one violation after 64 passes, an M4 spacing at ``u_post5/u_mem``'s
``post_rdata[295]`` pin: the marker that r27's and r29's detailed routes
also ended on, and that r30's second ECO route did not leave. The flow's
final report: setup +41.8 ps, hold +8.1 ps at SS and -0.2 ps at FF.

``signoff`` on that layout took 56 minutes::

    FAIL  clocks       nothing fails under the pending row rrg_channel:clocks: remove the row
    OPEN  slack        hold/func/FF: -0.000167 ns (at least 0), u_decoder/write_word[263]$_DFF_P_/QN to u_post4/u_mem/wdata_in[7]; 1 of 81211 endpoints miss
    OPEN  routing      rules/Metal_Spacing/M4: 1 ... inst:u_post5/u_mem and post_rdata[295] at 27.716 44.940 um
    SIGNOFF FAIL rrg_channel (not signed off): 27 passed; failed: clocks; open: routing, slack

=========================== ======================= =======================
Figure                      r30 second ECO          r31 ECO
                            (``c34e844``)           (``f780bd5``)
=========================== ======================= =======================
Setup WNS at SS             +37.7 ps                +37.7 ps
Hold WNS, every corner      +1.3 ps                 -0.2 ps (FF, 1 endpoint)
Port registers off the mean 77.7 ps at SS           59.7 ps at SS (bound 62.5)
Clock slew at TT            49.1 ps                 49.1 ps
Router violations           0                       1
Power at the virus load     139.7 mW                139.7 mW
Gate-level runs             20 of 20                20 of 20
=========================== ======================= =======================

The port registers are back inside their bound, and the clocks row is
removed from ``signoff/pending``. Two misses remain, each of the size that
the ECO's full route moves from run to run: a hold endpoint into
``u_post4/u_mem`` at 0.2 ps and the M4 spacing at ``u_post5/u_mem``. They
stay listed. The views of this layout are committed (``ca34c5b``); the LEF
did not change.

Partition: lane array IR and tracks
-----------------------------------

``scripts/lane_array_ir.py`` reads the partition's routed database and
``signoff``'s node voltages and gives the drop and the track use over the
lane array between the eastern posterior column and the check-state
column (x 27.8 to 251.3 um, y 1.1 to 152.3 um). On the sign-off run of
the r31 ECO (``make lane-array-ir``), at 1.0 times the virus load
(139.7 mW):

=================== ============ ============ ==============================
Scope               VDD          VSS          Worst at
=================== ============ ============ ==============================
Partition           2.18 mV      1.79 mV      ``macro_clock_buffer_6`` (VDD),
                                              ``u_post5/u_mem`` (VSS)
Lane array          2.18 mV      1.64 mV      west edge, beside ``u_post3``
Lane cells          0.98 mV      0.74 mV
Rotator cells       0.50 mV      0.48 mV
=================== ============ ============ ==============================

At 1.25 times the load the worst drop is 2.73 mV (0.39%) on VDD against
the partition's 1.4% share. The drop peaks at the west edge beside the
posterior macros, where the lane array meets the macro clock buffers, not
where the rotators run. The tiles with the most rotator wire (36 to 41% of
M5 used by signals) read 0.28 to 0.36 mV, under the region's median of
0.42 mV, and a tile's drop correlates weakly with its M5 and M6 signal use
(r = +0.23 on VDD).

=========== ================ =============== ========== ========
Layer       Straps (metal)   With spacing    Signals    Free
=========== ================ =============== ========== ========
M5          8.9%             22.3%           10.3%      67.4%
M6          13.4%            19.3%           9.0%       71.7%
=========== ================ =============== ========== ========

Each M5 strap takes 5 tracks with its spacing and each M6 strap about
6.5. Halving the strap pitch would take 44.6% of M5 and 38.5% of M6 over
the lane array, which the signals (10% and 9%) could give up; the drop
does not ask for it. The plan's supply grid table had given the strap
pitch as 5.4 um; the grid has a VDD and VSS pair every 2.16 um on M5 and
every 4.32 um on M6, and the table now says so. The placer does not keep
the lanes in lane order from north to south as the plan said: each lane's
cells spread over most of the lane array.

.. image:: pictures/ir_rrg_channel_lane_array_vdd.png

Top: the route after repair
---------------------------

With the incremental routes given the full route's options
(``-resistance_aware``, 30 iterations, ``-allow_congestion``), the stage
(flow of ``f780bd5``) reproduced the route before repair: no overflow in
26.5 minutes, setup -26.1 ps. ``repair_design`` inserted 430 buffers. The
incremental route after it ended in 36 minutes without overflow, longer
than the full route. On its estimate ``repair_timing`` started from::

    Iter | Removed | Resized | Inserted | Cloned | Pin | Area | WNS      | StTNS   | EnTNS    | Viol | Worst
       0*|       0 |       0 |        0 |      0 |   0 | +0.0%| -321.393 | -6665.6 | -76908.1 |  932 | u_reg_file/g_channel\[0\].u_regs/g_table\[3\].g_entry\[2\].value\[2\]$_SDFF_PN0_/D

and swung between -180 ps and -1,100 ps over 250 iterations, on the
register blocks' ``offset_select`` and table entries. It was stopped.

Three further attempts, each after the same ``repair_design``:

============================================ ========= ========= ======== ==========
Route after ``repair_design``                Time      Overflow  Setup    Hold SS
============================================ ========= ========= ======== ==========
Before repair (first route, for reference)   26.5 min  0         -26.1 ps -32.6 ps
Incremental, full route's options            36 min    0         -321.4   not read
Full route in the same session (``8da310d``) 56.6 min  7         -368.2   -362.1
Full route in a fresh session, placement     61.8 min  not read  -371.3   -336.4
estimate first (scratch)
============================================ ========= ========= ======== ==========

The stage of ``8da310d`` (``gr_full_reroute``: legalization, pin access
and a full route after each repair) stopped on 7 gcells of overflow
against the block's 3, and saved its database. Read from it, the worst
path is the register port's write data into channel 0's register block
through seven ``BUFx16f`` repeaters of 100 to 170 ps each, the signature
of r30's stock layer assignment, and the clock trunk's branch buffers
take 95 to 126 ps each, which the hold figure follows::

     9   33.3   28.7  149.5 2029.9 v u_reg_file/wire1514/Y (BUFx16f_ASAP7_75t_R)
     9   34.0   26.0  147.8 2177.7 v u_reg_file/wire1513/Y (BUFx16f_ASAP7_75t_R)
     9   27.5   34.2  168.2 2345.9 v u_reg_file/wire1512/Y (BUFx16f_ASAP7_75t_R)

That route printed about a thousand ``EST-0026`` warnings (a route missing
to a moved pin) during its resistance-aware assignment, so the critical
nets may have been picked from the previous route's wires. A scratch run
tested that: the saved database in a fresh session, with the placement
estimate, routed again without a warning but read -371.3 ps all the same.
So the cause lies in what ``repair_design`` and legalization change. On
the placement estimate the same database reads -149.3 ps, against
-89.0 ps after the clock tree repair. The guides of the write data nets,
in um by layer, show where the time goes:

========================== ================================ ================================
Net                        First route                      Full route after repair_design
========================== ================================ ================================
``access_wdata[19]``       M6 81, M7 14, M2 to M5 16        M2 23, M3 58, M4 24, M6 34, M7 52
``u_reg_file/net1511``     M6 70, M4 27, M5 14, others 15   M2 39, M3 39, M4 62, M5 19, M6 2
``u_reg_file/net1510``     M6 54, M4 41, M7 15, others 7    M2 40, M3 30, M4 50, M5 44, M6 4
========================== ================================ ================================

After the repair these nets no longer fall among the 10% of nets that
the router assigns by resistance, and run on M2 to M4 again. Whether a
larger share, or routing them as critical by name, keeps them up was not
tried.

The top now keeps its first route unrepaired (``gr_repair 0``, flow of
``42ad146``); the 224 slew and 3 capacitance misses that
``repair_design`` would have buffered go to the ECO's resizing after the
detailed route, and hold to its repair. That stage ended as its first
route had: no overflow in 26.3 minutes, setup -26.1 ps (TNS -65.5 ps),
hold -32.6 ps at SS and -16.5 ps at FF (TNS -3,119.4 ps) on the
estimate. The top's first detailed route started from it and took 53
minutes at 10 threads, at most 8.2 GB (the partition's takes about
44 GB): 43,247 violations after the first pass, 10,703, 9,243, 842, 126,
then 21 from the ninth pass on, and 19 after the last. They are 9 shorts
and 8 metal spacings, several with VDD, and 2 end-of-line keep-outs. They
were not examined further before this landing.

Not run
-------

The top's ECO, GDS, views and sign-off; the in-place IR,
idle power and flat timing, which need the routed top. The ECO did not
try to mend the partition's last two misses.
