r21: top with the narrowed spine, signals on M2 to M7
=====================================================

The top's flow of commit ``d5a63b7`` from synthesis through the clock tree
repair at 4 threads (13 minutes from floorplan), with the narrowed spine
buses (design review C10), signals on M2 to M7 only, and the partition's
views of its clock tree stage from the same commit. Then the flow's global
route stage, stopped in its twentieth extra iteration after 1 h 17 min,
and a scratch trial on the same database with two extra iterations that
writes its congestion report, as r12 and r18 judged their placements.

Clock tree stage
----------------

======================= ==========================================
Item                    Result
======================= ==========================================
Setup WNS at SS         -18.8 ps, ``channel_reset_n[4]`` into
                        ``u_ch4/rst_n``
Hold WNS, SS / FF       +85.2 / +35.2 ps
======================= ==========================================

The setup miss is an artefact of the partition's clock tree views. They
are written from the partition's database before its repair, where the
path from ``rst_n`` to the root gate's enable still misses by 225.7 ps,
so the Liberty asks for ``rst_n`` 530 ps before the clock. After the
partition's repair the same path has +3.1 ps at its 450 ps budget
(r20). The top's path itself takes 213 ps from the spine's clock.

Global route
------------

The flow's stage made no visible progress after 20 extra iterations (each
one slower than the last, 14 minutes for the twentieth), so it was
stopped. The trial's report after two extra iterations:

===== ========== ========= ========= ==========
Layer Resource   Demand    Usage     Overflow
===== ========== ========= ========= ==========
M2    1,138,612  534,623   46.95%    151,166
M3    1,319,421  286,444   21.71%    24,829
M4    1,010,290  454,611   45.00%    57,978
M5    898,510    57,278    6.37%     3,053
M6    609,704    235,256   38.59%    12,593
M7    812,064    3,878     0.48%     560
Total 5,788,601  1,572,090 27.16%    250,179
===== ========== ========= ========= ==========

================================= ==================== ============
Database                          Routing layers       Overflow
================================= ==================== ============
r12, full-width buses             M2 to M7             266,199
r14, full-width buses             M2 to M8             98,175
r21, narrowed buses               M2 to M7             250,179
================================= ==================== ============

Narrowing the buses gained only 6%. Of the overflow in the report's gcell
entries (38,362 in all), 80% lies in gcells without any capacity, over the partitions' inner
edges (y = 160 to 180 um and 200 to 220 um, against a band from 181.44 to
203.04 um), where the router pushes what the band cannot hold, and 97%
lies between x = 350 and 850 um.

Where the cells stand
---------------------

The band is filled to about 50% from x = 300 to 950 um and to 3 to 27%
at its ends. By unit:

======================= ========= ======= ===================
Unit                    Area um2  Cells   x, 10% to 90% (um)
======================= ========= ======= ===================
``u_reg_file``          3,279.7   21,433  393 to 846
``g_spine``             2,691.5   16,920  155 to 935
``g_channel``           815.1     6,049   267 to 908
``u_thresh_fit``        447.2     3,646   580 to 641
``u_out_arbiter``       257.4     1,597   944 to 1,107
======================= ========= ======= ===================

So the band's local wiring, chiefly the register file's, sets the limit,
rather than the buses that cross it. The register file (eight channels'
tables, records and pending values, with the read hub) is larger than
the whole spine pipeline.

Next
----

* Shrink the register file's logic in the band, or place each channel's
  registers beside its own partition, so that the hub is the only part in
  the middle.
* Judge each change by the same two-iteration trial; the stage's own
  route is started only once the trial shows no overflow in the band.

Not done: the top's detailed route, fill, GDS and views.
