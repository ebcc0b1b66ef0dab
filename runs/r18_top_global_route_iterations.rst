r18: top global route, extra iterations and the spine's traffic
===============================================================

A scratch global route of the top's clock-tree database (flow of commit
``ae7dff4``, partition views of its clock tree stage), with the settings of
r14 (M7 derated by 0.1, M8 by 0.05, the rest by 0.25), 60 extra iterations
allowed and a congestion report every five. Pin access took 23 minutes at
2 threads. A second scratch run tried the router's other engine
(``global_route -use_cugr``).

Traffic
-------

The spine's cells (8,669 um2, 59,000 cells) would fill 37% of the band
between the partition rows, which is 21.6 um high. Counted from each net's
pins, 1,260 nets cross the die's middle (x = 550 um) and 1,190 cross x =
420 um, against about 1,650 horizontal tracks on M2, M4, M6 and M8 in the
band before derating, of which M2 also serves the cells' pins. Whatever
the band cannot carry must climb to M8 over the partitions, where the
router finds room only in its extra iterations.

Convergence
-----------

============ ============================ ========
Iteration    Overflow in congested gcells  Time
============ ============================ ========
5            15,241 (11,570 gcells)        07:51
10           4,550 (3,845 gcells)          08:07
15           2,779 (2,487 gcells)          08:37
20           3,988 (3,372 gcells)          09:58
============ ============================ ========

Each iteration takes longer than the last (16 minutes for 5 to 10, 30 for
10 to 15, about 20 each from the fifteenth), and from the fifteenth on the
overflow grows again: the router moves nets between the band and the M8
over the partitions' inner edges and no longer gains. The run was stopped
in its twentieth iteration. The overflow lies between
y = 150 and 240 um and x = 300 and 800 um, on M8 over the partitions' inner
edges as well as in the band. The CUGR engine ended in 8 minutes with
84,418 of overflow and 43,273 nets over capacity, no better.

Where the nets run
------------------

Of the 1,178 signal nets that cross x = 550 um (clock nets left out), most
stay inside one unit that straddles the middle: 172 inside channel 1's
register block (x = 526 to 563 um), 144 inside the threshold fit, 137
inside the register file's hub, 73 inside the output arbiter and 61 inside
channel 5's register block. The spine's stages add about 130 more, the
partitions' own pins 17. So the band is crowded by local wiring where the
placer packed it, rather than by the distance between units.

The placer (target density 0.6, neither routability-driven) filled the
band to about 50% from x = 200 to 900 um and left its ends almost empty
(1 to 19% below x = 150 um and above x = 950 um), while the band's cells
would fill it to 37% if spread evenly.

Placement trials
----------------

Each trial placed the scan database again (the flow's placement script,
changed only where the table says) and ran the router with two extra
iterations on the legalized result, before the clock tree. The first row
is the present placement through the same trial. The last row ran the
floorplan again with rows in the three channels between the partition
columns (tap cell halo 0.54 um instead of half the channel), then the
flow's pin, grid, scan and placement stages unchanged; its setup figure
is after the placement stage's repair, the others' before it (the
present placement's is -199.0 ps after).

=============================== ============ ========== ===========
Placement                       Overflow     Demand     Setup after
                                                        placement
=============================== ============ ========== ===========
density 0.6 (present)           36,188       1,754,302  -476.4 ps
density 0.6, routability mode   35,336       1,879,314  -549.7 ps
density 0.5                     55,021       1,863,672  -506.4 ps
density 0.4, routability mode   964,893      5,243,286  -3,106.9 ps
density 0.6, rows in channels   29,946       1,656,987  -2.7 ps
=============================== ============ ========== ===========

Neither mode helps. At 0.5 the band holds as much as before (7,707 um2 of
cells between y = 175 and 210 um, against 7,659) and the nets are longer,
and at 0.4 the placer puts 1,108 um2 of the spine's cells into the rows
along the die's north and south edges, which sends their nets across the
partitions.

Open
----

More iterations and a looser placement will not clear the band. Rows in
the channels between the columns take about 340 um2 of cells out of the
band's height (7,321 um2 left in it against 7,659), cut the trial's
overflow by 17% and its demand by 6%, and the placement then closes setup
to -2.7 ps. That is not yet enough on its own.
The next step is to adopt the channel rows (the plan, the floorplan check
and the grid change with them) and run the top's global route with them,
and if the band still overflows, to move logic out of it: the register
file's per-channel blocks and the threshold fit are the largest units in
its middle.
