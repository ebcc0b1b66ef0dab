r09: partition detailed route
=============================

Run on the partition's global route of r07 with ``make route-ch``, commit
``c12508e``, 8 threads, on a machine of 47 GB. Pin access took 17 minutes.
The router's memory then grew with every tenth of its first pass::

    Completing 10% with 0 violations.
    elapsed time = 00:06:07, memory = 17606.38 (MB).
    Completing 20% with 0 violations.
    elapsed time = 00:12:33, memory = 31512.94 (MB).
    Completing 30% with 8884 violations.
    elapsed time = 00:17:27, memory = 35768.16 (MB).
    Completing 40% with 8884 violations.
    elapsed time = 00:25:48, memory = 35743.27 (MB).
    Killed

The kernel killed it for memory at 40%. Global routing had used 26% of the
tracks with no overflow, so congestion is not the reason. Which part of
the router holds the memory was not found. The stage now runs the router
at 4 threads and without the maze log, a debugging output that the flow
does not read.

Nothing of the detailed route, fill, GDS or views of the partition exists
yet, and the top waits for it.
