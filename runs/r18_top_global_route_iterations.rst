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

The spine's cells (8,669 um2, 59,000 cells) fill 37% of the band between
the partition rows, which is 21.6 um high. Counted from each net's pins,
1,260 nets cross the die's middle (x = 550 um) and 1,190 cross x = 420 um;
the band has about 1,650 horizontal tracks on M2, M4, M6 and M8 before
derating, and M2 also serves the cells' pins. The nets that cross the
middle come mostly from the register file and its per-channel blocks
(about 340), the threshold fit (140), buffered top-level nets (256) and the
spine's stages (80). So the band cannot carry the spine alone, and about
half of the long nets must climb to M8 over the partitions, where the
router finds them room only in its extra iterations.

Convergence
-----------

============ ============================ ========
Iteration    Overflow in congested gcells  Time
============ ============================ ========
5            15,241 (11,570 gcells)        07:51
10           4,550 (3,845 gcells)          08:07
15           2,779 (2,487 gcells)          08:37
============ ============================ ========

Each iteration takes longer than the last (16 minutes for 5 to 10, 30 for
10 to 15, about 15 each from the seventeenth). The overflow lies between
y = 150 and 240 um and x = 300 and 800 um, on M8 over the partitions' inner
edges as well as in the band. The CUGR engine ended in 8 minutes with
84,418 of overflow and 43,273 nets over capacity, no better.

Open
----

The flow's stage stops at 30 extra iterations, which r14's full run did
not reach in 3 h. Either the router gets more iterations and time, or the
traffic across the middle is cut: the per-channel register blocks of
channels 0 and 4 sit at x = 370 to 400 um, not over their column (x = 2 to
271 um), and the threshold fit and the register file's hub sit at x = 640
to 700 um, so the register bus and the fit's inputs run the length of the
spine.
