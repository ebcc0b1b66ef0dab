r28: top clock tree from the trunk's centre, global route to 3 gcells, and the partition ECO's hold and slew misses
==================================================================================================================

Top: build
----------

The top's netlist of ``c1808d2`` (RTL unchanged since), with the flow of
``d189e12``: the spine's clock branches start at the trunk's centre, the
ungated spine registers hang on a branch of their own, and the global
route gets M8 without capacity (``gr_top_layer``) and a one-gcell macro
extension. Synthesis ran at 4 threads, floorplan to global route at 8,
from an empty build folder, against the partition's clock tree views of
r27.

Clock tree, at SS on the placement estimate (``cts_branches.txt``)::

    target 615.1 ps at SS (placement estimate), plus each branch's offset
    branch                                    sinks    mean     min     max delays
    clk_free                                   8628  1170.5  1034.2  1294.1     13
    clk_registers                              3383  1168.0  1137.7  1217.2     13
    clk_partitions                                8   615.1   610.1   620.1      0

The eight partition clock pins arrive within 10 ps of each other; the
spine's registers sit one partition insertion delay (555 ps, r27) later,
as review finding C4 asks.

After the clock tree repair: 7,980 hold buffers at 4,225 endpoints
(10,204 with the previous tree), hold +70.1 ps at SS and +32.3 ps at FF,
setup -109.8 ps (TNS -804.7 ps; -1,152.8 ps before the repair)::

    top                              -109.8  channel_reset_n[4]$_DFF_P_/QN -> u_ch4/rst_n
    clone_1_u_out_arbiter             -71.2  m_axis_tready -> clone_1_u_out_arbiter/u_slice/u_skid_gate/u_icg/ENA
    u_reg_file                        -67.6  lockup_latch_386/Q -> u_reg_file/g_channel[5].u_regs/g_table[2].g_entry[7].value[4]$_SDFF_PN1_/SI

The reset register sits on the spine's branch at about 1,170 ps, while the
partition's ``rst_n`` is timed against its pin clock at 615 ps plus the
partition's setup time at the pin (328 ps from r27's clock tree view), so
a far column loses about 555 ps of the period before the wire starts.
Next step: put the eight ``channel_reset_n`` registers on the partition
branch. ``m_axis_tready`` enters the output slice's gate enable through
the SDC's input delay, which counts from the mean clock arrival.

Top: global route
-----------------

The flow's global route (30 extra iterations, 46 minutes at 8 threads)
ended with 3 gcells over by one track each, against 3,282 in r25's
two-iteration trial. Of those 3,282, 2,230 lay in the register block band
around x = 600 to 700 um, 629 on M7 over the partitions (three nets from
the die edge to the spine that the router could not take over the
partitions with M7 as its top layer) and 318 in the partitions' M6 strips;
with M8 given to the router without capacity the M7 share went to 0 in a
scratch trial::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1199526        338387           28.21%             1 /  0 /  1
    M6             1562103        226987           14.53%             1 /  0 /  2
    Total         11860446       1300336           10.96%             2 /  0 /  3
    [ERROR GRT-0116] Global routing finished with congestion.

All three lie in the register block band beside channel 6's column
(x = 652 to 672 um, y = 181 to 201 um), among the channel 6 block's
table and bin nets, its clock leaves and the spine stages' data. The
stage now accepts a block's ``gr_max_overflow`` (the top sets 3) and
stops above it, summing the congestion report's regions; run on this
report with a limit of 2 it stops (``global route: overflow 3 over
gr_max_overflow 2``). The detailed route and ``signoff``'s DRC judge the
rest.

The stage ran again with that setting, at the same thread count, and
reproduced the same 3 gcells (``global route overflow: 3 in 3 regions
(at most 3)``). On the global route's estimate before its repairs, setup
reads -4,280.4 ps, all of it on ``scan_en`` into the scan enable pins and
``scan_out`` (``u_reg_port`` -3,384.0 ps, ``u_out_arbiter`` -2,004.8 ps,
``u_reg_file`` -1,637.5 ps), where the clock tree repair's placement
estimate had -109.8 ps on a reset path. The stage's ``repair_design``,
which should buffer that net, took about an hour (17:59 to about 19:00
with no line of progress in its log), and the stage's incremental route
and timing repairs after it had not finished at this landing, so the
global route has no repaired database yet and the detailed route has not
started. One such path,
from ``scan_en`` (timed against ``clk``) into ``u_reg_port``'s
``held_wdata[26]`` scan enable (a ``cfg_clk`` register), runs through
the input buffer, eight hold buffers and a chain of ten or more
repeaters whose wires take up to 350 ps a segment on the route's
estimate. Read further down the same report, the scan enable net is
not a tree but a chain: about 60 buffers in series, most driving 50 to
150 loads each and the next buffer, with single wires of 277 to
1,285 ps, and the path reaches 10.4 ns against the flow's 10 ns bound
from the test inputs (``constraints/dessie_rrg.sdc``, flow only). The
placement-time repair built that chain from the net's fanout; on the
placement estimate its wires were short enough to pass. Next step: build
the scan enable distribution as a tree (or one register stage per
column), before the global route. Not yet read: why the placement
estimate and the route's estimate differ this much on these wires.

Top: hold at the partition boundary
-----------------------------------

Read from the clock tree repair's database with the partitions' clock
tree views:

- CRPR credits the trunk's common part: -31.4 ps at FF and -44.3 ps at SS
  on the spine-to-partition paths.
- The rest of the hold buffers come from the spread of the spine's gates
  (standard deviation 50.7 ps at SS) and from the partition boundary's
  window, about 40 ps short at SS and 90 ps at FF.
- The partition's Liberty gives its clock-to-output arcs as late arcs
  only, so the top's hold on paths out of a partition reads optimistic by
  at least 14 ps at FF and 26 ps at SS. This stays open until the views
  carry early arcs.
- ``scan_en`` into the spine's scan enable pins accounts for 135 hold
  endpoints, and ``ch*_in_data`` for 148 at FF.
- The flow's ``report_hold_slack`` prints the first path that it finds
  for each corner, not the worst one; ``signoff``'s timing check is the
  figure of record.

Partition: why the ECO leaves hold and slew misses
--------------------------------------------------

r27's ECO resized 9 ``write_word`` flops from SDFHx1 to SDFHx4 for slew,
repaired hold on its own figure (12 endpoints, worst +2.7 ps, 11 buffers)
and routed every net again. The routed result misses hold at FF at 7
endpoints, all from those flops into ``u_post4/u_mem``. The same path,
read in two scratch sessions at FF:

=========================================== ========= ========== ============
Database                                    QN net    OAI21 to   Hold slack
                                            (fF)      Y (ps)
=========================================== ========= ========== ============
detailed route, SDFHx1 (before the ECO)     23.0      61.9       +58.9 ps
detailed route, resized to SDFHx4 in STA    23.0      55.4       +26.8 ps
after the ECO's full route (final)          13.5      17.0       -9.7 ps
=========================================== ========= ========== ============

The ECO reads the old extraction back onto every net after its edits. A
resized cell keeps its nets' names, so the hold repair timed those nets
with their old wires, 23 fF with about 40 ps of wire delay at FF, and saw
+26.8 ps where the new route gives -9.7 ps. The same holds for slew: the
23 read rotator pins over 320 ps after the route (worst 329.6 ps at SS)
were not over before it, since every net was routed again. Next step:
nets whose pins the ECO changes are timed from the estimate, not from the
old extraction, and the ECO's slew and hold targets carry a margin for the
route that follows.

A second ECO pass was tried on the first pass's database and extraction,
with an incremental route: it resized one more ``write_word`` flop and a
read rotator buffer (BUFx6f to BUFx24), and routed 24 nets and 829 beside
them again. The router stopped on DRT-1231 at a scan enable pin far from
the changes (``u_decoder/g_lane[21].u_lane/u_row_state.old_state[34]``),
as in r24 and r26. After one retry the run was stopped, since its fallback,
a full route of about an hour at 47 GB, could not run beside the top's
detailed route; the pass was not committed, and r27's layout stands.

Partition: the port registers' spread
-------------------------------------

``signoff`` finds ``cfg_early_term`` 103.3 ps after the mean at SS. Its
clock path on r27's routed layout, read in a scratch session at SS::

    1469.3 ^ clock_free_buffer/Y (BUFx12_ASAP7_75t_L)
    1557.1 ^ clock_delay_148/Y (BUFx2_ASAP7_75t_L)     five delay cells
    1642.9 ^ clkbuf_2_2_0_clk_free/Y (BUFx12_ASAP7_75t_L)
    1669.7 ^ max_length9125/Y (BUFx4f_ASAP7_75t_L)
    1695.5 ^ max_length9124/Y (BUFx4f_ASAP7_75t_SL)
    1725.9 ^ wire9123/Y (BUFx4f_ASAP7_75t_L)
    1761.0 ^ clkbuf_leaf_19_clk_free/Y (BUFx8_ASAP7_75t_L)
    1789.3 ^ port_clkbuf_7/Y (BUFx4_ASAP7_75t_L)

The register is on the ungated branch, and three of the repeaters that
the clock tree stage puts on clock wires over 50 um (r24) sit between
the branch's third level and its leaf, 83 ps in all. The branches are
balanced before those repeaters go in, so a leaf far out at the pin edge
comes out late by about their delay. Next step: balance the branches
after the repeaters, or tap the port-register leaves above them.
