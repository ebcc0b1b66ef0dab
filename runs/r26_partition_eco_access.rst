r26: partition ECO stopped by pins without an access point
=========================================================

r24's ECO stopped twice on DRT-1231 and its third attempt was stopped
unfinished. This run took the same routed database (r24,
``12_detail_route.odb`` and its extraction) into a scratch folder and ran
the ECO stage of commit ``3d45b5e`` at 10 threads, beside other builds.

What the router reported
------------------------

Every pin named in r24's attempts was a scan pin of an SDFHx1 flop on a
net that the ECO had not touched, 30 um or more from the nearest changed
cell (read from the database saved before the route)::

    u_decoder/g_lane[5].u_lane/u_delay_line/line[775]$_DFF_P_/SE    net8575, 54 pins, wire kept
    u_decoder/g_lane[0].u_lane.row_sum$_DFF_P_/SE                   net15371, 54 pins, wire kept
    u_decoder/g_lane[23].u_lane/u_delay_line/line[485]$_DFF_P_/SE   net8883, 46 pins, wire kept
    u_decoder/g_lane[28].u_lane/u_row_state.rows_now[16]$_DFF_P_/SE net8976, 45 pins, wire kept

The stage's route is not local. It loads the whole block, runs its own
pin access over all 112,546 instances and then passes over the whole
die, at 40 to 46 GB like the detailed route stage. In the router's worker
set-up (``FlexDRWorker::initNet_term_helper`` in OpenROAD's detailed
router, read in its source), a pin of a net in a worker gets only those of
its access points that lie inside the worker's box, and DRT-1231 is raised
when none does. For a routed net the pins come from the wires in the box,
so a pin whose old wire ends at a point that the new pin access did not
choose can be in a box that holds none of its access points.

Attempt: route the scan enable nets again
-----------------------------------------

The ECO was given a list of pin classes whose nets lose their wires
whenever it routes, with ``SDF*/SE`` for the partition. The first try
matched nothing (the list was searched with the pin name as the pattern,
fixed in ``3d45b5e``). With 909 scan enable nets routed again, the first
two passes ran through and the third stopped at an SI pin::

    nets rerouted: 72, and 2415 more beside 31 changed cells
    nets rerouted for their pin class (SDF*/SE): 909
    [INFO DRT-0199]   Number of violations = 22188.
    [INFO DRT-0199]   Number of violations = 3176.
    [ERROR DRT-1231] Pin u_decoder/g_lane\[27\].u_lane/u_delay_line/line\[234\]$_DFF_P_/SI does not have access point

The run was stopped there to free the machine for the rebuilt partition's
detailed route; every retry starts again from the pin access.

Fix
---

The pin class list is gone. A block that sets ``eco_full_route`` routes
every net again once the ECO has changed anything, from the global route
that the ECO updates, which is what the detailed route stage does and what
r24's detailed route finished cleanly. The partition sets it. Its cost is
a full detailed route, about 1 to 2 hours and 44 GB for the partition,
so the flow leaves as little as it can to the ECO: the clock leaves are
split before routing and hold is repaired at the global route. A hold
margin of 15 ps at the global route instead of 10 was tried and put back
(r27). The first full route after an ECO ran in r27's rebuild: clean in
52 minutes.

Also made from r24's routed database, without its ECO: fill, GDS and the
final views (``13_final.odb``). They were not signed off, since the
rebuilt partition (r27) takes their place.
