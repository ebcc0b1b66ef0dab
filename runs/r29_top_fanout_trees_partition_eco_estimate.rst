r29: buffer trees on the top's widest nets, channel resets at their pins, and the partition ECO timed from the estimate
=====================================================================================================================

The machine was replaced again before this run, and both levels were
built from synthesis in an empty build folder: the partition at 8 threads
with the flow of ``3d42ab4``, the top at 8 threads with the flow of
``196d1d5``. The partition's stages up to its detailed route are those of
r27 (its flow changed only in the ECO), and they gave r27's figures again:
after the clock tree repair setup +8.2 ps, hold +17.1 ps at SS and +7.8 ps
at FF with 6,239 hold buffers; after the global route no overflow (30.57%),
607 hold buffers, setup +9.7 ps, hold +12.3 ps at SS and +10.0 ps at FF.

Top: nets over 1,000 loads
--------------------------

r28 found the scan enable buffered as a chain of about 60 buffers. Read on
this run's placement (``reports/global_place.paths.txt`` of a first
attempt), the hub reset had the same shape: ``hub_reset_n`` into the
register file's table registers ran through 30 ``BUFx16f`` buffers in
series, each driving 20 to 39 loads and the next buffer, and arrived at
2,301.8 ps against 1,177.6 ps (-1,124.1 ps, ideal clocks). The nets of the
top netlist with more than 100 loads after ``remove_buffers``:

========================================= ======= ==========================
Net                                       Loads   Kind
========================================= ======= ==========================
``scan_en``                               12,114  port, every scan flop and
                                                  gate test input
``clk``                                   3,950   clock
``hub_reset_n``                           2,188   register, the hub's reset
``u_out_arbiter/slice_in_ready``          284     local
others                                    100-169 local
========================================= ======= ==========================

Every net over 1,000 loads that is not a clock now gets a tree after global
placement (``flow/common/fanout_tree.tcl``): its loads are split in halves
along the longer side of their box, twice per level, down to groups of 48,
each driven by a ``BUFx8`` at its centre; ``repair_design`` then buffers
the wires between the levels. A location that falls inside a partition or
its 2 um halo is moved to its nearest edge::

    hub_reset_n: 2188 loads, 85 buffers, by depth: 0 1 1 4 2 16 3 64
    net321: 12114 loads, 341 buffers, by depth: 0 1 1 4 2 16 3 64 4 256

(``net321`` is the scan enable behind its port buffer.) On the placement
estimate the hub reset's paths left the worst list; the partition's scan
enable, which the same code would split into 3,413 buffers, is not treated,
since its own repair already builds a tree.

Top: channel resets beside the partition pins
---------------------------------------------

Each ``channel_reset_n`` register, and the inverter behind its ``QN``,
moves beside its partition's ``rst_n`` pin after global placement. The
first attempt moved only the register: its ``QN`` then ran through eight
repeaters back to the inverter among the spine loads and missed by
170.2 ps (detailed placement, ideal clocks); with the inverter moved too,
the path left the list (detailed placement WNS -7.5 ps, on ``mbist_fail``).

Top: clock tree
---------------

The tree builder cloned the output slice's main clock gate. In one attempt
the stage then stopped in the scan stitch by leaf, since a flop of the
slice was clocked from a net with no driver path to a clock port
(``clone_1_u_out_arbiter/u_slice/u_main_gate/u_icg`` with no net on its
clock pin). The stage now joins every input that a clone lacks to its
parent's net and says so in its log; in the run that followed, the clone
had its clock input and nothing was joined.

``cts_branches.txt``::

    target 615.4 ps at SS (placement estimate), plus each branch's offset
    branch                                    sinks    mean     min     max delays
    clk_free                                   8628  1154.8  1036.7  1536.8     11
    clk_registers                              3383  1167.3  1137.5  1217.2     13
    clk_partitions                                8   615.5   610.3   620.7      0

After the clock tree repair: setup -111.9 ps (TNS -241.0 ps, against
-804.7 ps in r28), hold +70.0 ps at SS and +32.3 ps at FF in the flow's
report, 9,509 hold buffers at 3,456 endpoints (7,980 in r28)::

    u_reg_file                       -111.9  lockup_latch_386/Q -> u_reg_file/g_channel[5].u_regs/g_table[2].g_entry[7].value[4]$_SDFF_PN1_/SI
    clone_1_u_out_arbiter             -63.6  m_axis_tready -> clone_1_u_out_arbiter/u_slice/u_main_gate/u_icg/ENA
    u_out_arbiter                     -13.6  m_axis_tready -> u_out_arbiter/u_slice/u_main_gate/u_icg/ENA

The channel reset paths, -109.8 ps in r28, are no longer among them. The
worst path is a scan shift hop through a lockup latch, which the flow
times at the core clock and sign-off in shift mode at 10 ns. The clock
gate's enable from ``m_axis_tready`` uses the port's 680 ps input delay
from the mean clock, while the gate is clocked about 200 ps before the
mean. The hold buffers rose by 1,529. Read from the repaired database in a
scratch session, the 4,093 cells named ``hold*`` drive, past other hold
buffers: 1,448 ``D`` pins of scan flops, 226 partition ``sp_cfg_table``
pins and 128 ``ch_in_data`` pins, 20 scan inputs and no scan enable pin;
the rest drive other buffers and gates. Why the count rose against r28
was not found.

Top: global route
-----------------

The flow's global route of this placement (30 congestion iterations at 8
threads, beside the partition's detailed route) ended with no overflow
after 1 h 34 min::

    Total         11860423       1275967           10.76%             0 /  0 /  0

The stage then stopped: the router writes its congestion report only when
it ends with overflow, and the stage's ``gr_max_overflow`` count opened the
file unconditionally (``couldn't open .../reports/congestion.rpt``). The
count now takes a missing report as no overflow and stops on a report
with no region in it (``flow/common/global_route.tcl``). The stage was not
run again before this landing, so the top has no repaired global route.

The timing on the route's estimate was read instead from a scratch trial
of two congestion iterations on the same clock tree database (4 threads,
2,298 gcells over, so its wires are somewhat longer than the full route's)::

    setup WNS  -208.5 ps
    setup TNS  -35499.8 ps
    u_reg_file                       -208.5  lockup_latch_386/Q -> u_reg_file/g_channel[5].u_regs/g_table[2].g_entry[7].value[4]$_SDFF_PN1_/SI
    g_spine[1].u_table_tx            -129.2  hub_reset_n$_DFF_P_/QN -> g_spine[1].u_table_tx/u_sent_gate/u_icg/ENA
    g_spine[4].g_stage[3].u_stage     -79.8  u_out_arbiter/u_slice/skid_valid$_SDFFE_PP0P_/QN -> g_spine[4].g_stage[3].u_stage/u_skid_gate/u_icg/ENA
    clone_1_u_out_arbiter            -54.5  m_axis_tready -> clone_1_u_out_arbiter/u_slice/u_main_gate/u_icg/ENA
    top                              -45.6  channel_reset_n[7]$_DFF_P_/QN -> u_ch7/rst_n

r28's route had -4,280.4 ps on the scan enable at the same point; the scan
enable is no longer on the list. What remains before the stage's repairs
is a scan hop through a lockup latch (a flow-only figure, see above), the
hub reset and the output slice's ``skid_valid`` into clock gate enables,
which are clocked about 200 ps ahead of the registers, and one channel
reset at -45.6 ps.

Partition: detailed route
-------------------------

51 passes in 2 h 37 min at 8 threads, 44.1 GB peak, beside the top's
global route (r27: 64 passes in 56 min at 10 threads): 45,845, 5,154,
3,312, 119, 27, 8, 5, 5, then 2 for 40 passes and 1 for the last three, the
same M4 short at ``u_post5/u_mem`` as r27. Before the ECO: setup
+60.2 ps, hold +2.7 ps at SS and +3.1 ps at FF, as in r27.

Partition: ECO timed from the estimate
--------------------------------------

With the limit at 288 ps, 73 pins are listed over it (r27: 17 over
320 ps). The ECO resized 15 drivers: 12 ``write_word`` flops and one
BIST flop from ``SDFHx1`` to ``SDFHx4``, and the read and write rotators'
``place6029`` and ``place6273`` from ``BUFx6f`` to ``BUFx24``. The 49 nets
whose pins changed were left out of the extraction
(``spef_drop_nets: 49 nets left out``) and timed from the placement
estimate. On that estimate hold read -17.0 ps at SS and -32.1 ps at FF
(r27's ECO saw +26.8 ps on the same flops with the old wires), at 36
endpoints, the worst into ``u_post4/u_mem/wdata_in[43]``, which is where
r27's routed layout missed. The repair ended at +5.2 ps with 6 hold
buffers. The ECO then took the wires off every net (105,653) for the full
route, which was still running at this landing; its result, and
``signoff`` on it, are not yet known.

Partition: port register leaves with a longer reach
---------------------------------------------------

This build's clock tree repair report (``cts_port_leaves.txt``) shows the
port register leaves making the spread worse: 90.5 ps off the mean before
they were added and 104.7 ps after, with buffers up to 106.3 ps late
(``port_clkbuf_7``, ``cfg_early_term``'s) and 81.8 ps
(``port_clkbuf_8``), fed from repeater nets (``net91xx``) and
``clknet_leaf_19_clk_free``. Near the die edge every tap within the
50 um reach lies behind the repeaters of a long clock wire.

A port leaf may now take a tap up to twice ``cts_max_wire_length`` away,
and its buffer then stands halfway between the tap and its registers, so
that neither wire is longer than 50 um (``flow/common/clock_leaves.tcl``).
Both settings were run on this build's clock tree database in scratch
sessions, through the clock leaf and port leaf steps of the clock tree
repair only, on the placement estimate at SS:

=============== ============ ============ ========================
Reach           Before       After        Groups over 20 ps after
=============== ============ ============ ========================
50 um (as built) 90.5 ps     104.7 ps     17
100 um           90.5 ps     47.9 ps      13
=============== ============ ============ ========================

The 50 um row reproduces the build's own report. The 100 um reach is now
the default. ``signoff``'s bound is 62.5 ps on the routed layout; r27 read
103.3 ps routed where its estimate read about the same as the 50 um row,
but the new leaves have not been routed or signed off yet, and the
partition's next build reruns from the clock tree repair.
