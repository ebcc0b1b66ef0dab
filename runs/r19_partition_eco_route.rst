r19: partition ECO route, third attempt
=======================================

``flow/common/eco.tcl`` on the routed partition of r15 at 12 threads, with
the route retry after a pin without access point (``eco_access_retries``)
and the neighbour reach of r17. The stage's own edits repeated r17's: the
reset term at the root gate, 8 clock buffers on stretched leaves, 2
drivers resized for slew and the hold buffers.

The incremental route loaded the whole block again. After 22 minutes its
first pass stood at 80% with 3,005 violations and 42 GB in use, the same
pattern as r17's second run, whose first pass ended at 5,616. The machine
was stopped in that pass, so the run has no result.

Decision
--------

Three ECO routes (r17 twice, r19) have spent 4 hours without a finished
route, because every change reroutes thousands of neighbouring nets and
each pass walks the whole block. The misses that the ECO mends were all
known before the detailed route:

* The stretched clock leaf (``clknet_leaf_11_u_output.clk_output``) spans
  73.3 um on the placed database, against 39.5 um for the next leaf of
  1,603, with 86.9 ps of slew at SS on the placement estimate.
* The slew misses sit on nets that the global route's estimate kept just
  inside the limit (scan enable of the delay lines, long scan hops).
* The hold misses were visible after global route (-2.7 ps at FF in r15).

So the leaf split moves after the clock tree (``cts_leaf_reach`` 50 um,
only leaves whose sinks are all register clock pins), and the global route
stage repairs slew and capacitance with a 20% margin and hold with a
10 ps margin. The ECO stage stays for what the routed database still
misses.

Not done: the ECO route, fill, GDS and views of r15's database; this
database is replaced by the rebuilt partition (r20).
