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

Open
----

More iterations will not clear the band. The next run places the top with
a density target near the band's 37% and the placer's routability mode,
so that the cells spread to the band's ends and the crowded bins are
inflated, and judges the result by the same two-iteration trial as r14.
