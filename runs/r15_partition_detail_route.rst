r15: partition global and detailed route, second pass
=====================================================

Run from a clean build folder on the flow of commit ``ae7dff4``, with
``make global-route-ch`` and ``make views-ch``, 8 threads. Every stage
through the tree repeated r10 exactly (setup +124.9 ps, 7,527 hold
buffers, hold +9.4 ps at SS and +4.1 ps at FF).

Cause
-----

The first detailed route (r13) ended its first pass with 54,396
violations, 44,000 of them on M2 and M3, where global routing had used 42%
and 35% of the tracks while M4 to M6 had room. M2 is also the layer on
which the router reaches the cells' pins, so the long runs that global
routing left there crowd the pin access (eolKeepOut, EOL and shorts on
M2).

Fix
---

* Global routing derates M2 by 0.6, M3 by 0.45, M4 by 0.25 and M5 and M6
  by 0.2, instead of 0.25 on every layer.
* The router runs at the stage's 8 threads. Its memory does not depend on
  the thread count (r09 at 8 threads, r13 at 4).

Global route
------------

No overflow. M2's demand fell by about 31% and M3's by about 10% against
r10, and M4 to M6 took the difference::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              455407        247641           54.38%             0 /  0 /  0
    M3              935194        402234           43.01%             0 /  0 /  0
    M4             1088920        355119           32.61%             0 /  0 /  0
    M5             1058127        129194           12.21%             0 /  0 /  0
    M6              856986        103415           12.07%             0 /  0 /  0
    Total          4394634       1237603           28.16%             0 /  0 /  0

After repair, setup is +116.5 ps and hold +1.6 ps at SS and -2.7 ps at FF
(one endpoint; r10: +112.1 and -8.3 ps).

Detailed route
--------------

Pin access took 10 minutes (29 at 4 threads in r13). The router held 41 to
44 GB, with about 4 GB of swap while the top's global route ran beside it.

========== ============ ========== ==========
Pass       Violations   Time       r13
========== ============ ========== ==========
0          46,059       45 min     54,396 (2 h, 4 threads)
1          5,174        51 min     --
2          3,200        35 min     --
3          102          16 min     --
4          7            1 min      --
5          0            3 s        --
========== ============ ========== ==========

The route was clean after the sixth pass, 2 h 27 min in all, with
1,150,218 vias and 733,000 um of wire. The flow's antenna check then found
no net and no pin over the limit, so no repair round ran.

After the first pass, the violations other than the router's rechecks fell
from about 27,000 to about 19,000, and eolKeepOut on M2 from 11,064 to
8,466.

Hold buffers
------------

The 7,527 hold buffers were traced on the tree's database before repair
(a scratch session with the flow's parasitic estimate). Of the 1,373
endpoints within the 10 ps margin at either corner, 1,057 are register to
register shifts in the decoder with no logic between: the row-state
registers (``finished_state``, 661 at FF) and the delay lines (``line``,
396 at FF), at -19 to 0 ps. The rest are the configuration and offset
registers behind input ports (-30 to -78 ps at SS). The designed tree
brought the register spread to about 100 ps, but a shift register whose
neighbours sit on different leaf buffers still misses hold by the leaves'
difference. Ordering each delay line's flops on one leaf, or a lower hold
margin, are the remaining means; neither was tried in this pass.

Final
-----

Fill with decaps and filler cells failed first (``DPL-0050 No fillers
found for RVTN``): the filler placer matches each gap's implant, and only
the LVT cells were offered. It now offers all three flavours. The GDS
merge then failed because KLayout takes the format from the file's
extension, and the temporary file ended in ``.tmp``; it now ends in
``.tmp.gds``.

With the flow's own extraction, setup is +143.6 ps at SS. Hold misses at
five endpoints, the worst -6.3 ps at SS and -2.3 ps at FF (TNS -17.7 ps):
three from the input ``sp_dec_ready`` into the output stage, one from
``sp_cfg_park`` into ``park_pending``, and one register to register path
in the syndrome unit. Slew exceeds the 320 ps limit on the BIST unit's
state and mismatch nets (up to 390 ps) and on the scan enable of the
delay lines (about 339 ps). These go to a scripted ECO on the routed
database, which has not been written yet.

The abstract of the routed partition has the same pins and outline as the
one that the top was built with; its obstructions start 11 nm further
west (0.709 um against 0.72 um), where fill now stands at the row ends.
The views stage compares the pins and outline, fails if they differ, and
writes the obstruction change to ``views/obstruction_change.txt``.

.. image:: pictures/rrg_channel_routed.png
