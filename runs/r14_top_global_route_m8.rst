r14: top global route with M8
=============================

Run on the flow of commit ``ae7dff4``, with
``make global-route-top``, 4 threads, beside the partition's detailed route
(r15).

Cause
-----

The partitions' abstracts block M1 to M6 over their whole area and M7 runs
north and south, so with M7 as the top's highest layer every east-west net
had to pass through the spine's 21.6 um band (r12). M8 runs east and west
and is free over the partitions, apart from the top's own straps.

Fix
---

* The top routes up to M8 (``max_routing_layer``). The platform's RC table
  stops at M7, so the stages after the tree give M8 the extraction rules'
  resistance and M7's capacitance per micron for their estimates.
* A first trial in a scratch session, with the router's derating at 0.25
  on every layer and two extra iterations, gave 98,175 of overflow against
  266,199 in r12's trial, on these layers::

      Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
      M2             1134977        378744           33.37%            10 /  0 / 12995
      M4             1010290        416181           41.19%             6 /  0 / 18416
      M6              609704        273661           44.88%             7 /  0 / 28475
      M7             3620336        106823            2.95%             1 /  3 / 1053
      M8             4458910        419277            9.40%             6 /  1 / 36552

  Of the congested cells' overflow, 20,563 is horizontal and 1,708
  vertical. All of it lies between y = 160 and 230 um (the spine and the
  partitions' inner edges) and between x = 300 and 800 um. M8 is used to
  9.4% in all, but in the band it overflows as the lower layers do: the
  router first lays the nets straight along the spine, and only its extra
  iterations take them out of the band, up M7 and along M8 over the
  partitions.
* The full run therefore derates M7 by 0.1 and M8 by 0.05 instead of 0.25.
  Neither layer has cell pins over the partitions, and the router already
  takes the straps out of their capacity.

Full run
--------

The first full run, with the derating at 0.25, was stopped at its twelfth
extra iteration so that the partition's detailed route kept the memory;
a second was stopped by the memory guard during pin access. The third,
with the derating above, passed pin access in about 10 minutes and ran its
extra iterations beside the partition's detailed route and sign-off. The
first took about 2 minutes, and from the fifteenth on each took 10 minutes
or more; it was in the twenty-first of 30 after 2 h 45 min when this was
written. The router prints no overflow between its extra iterations, so
whether it is converging cannot be read from its log.

Open
----

* If the band does not clear, the remedy is to cut the traffic along the
  spine rather than give the router more time: place each channel's
  register block (``u_reg_file/g_channel[N].u_regs``) beside that
  channel's column, so that only the write bus and the read-back run the
  spine's length, or split the hub units along the spine, which changes
  the RTL.
* Setup after the tree and repair is -19.0 ps in the flow's own timing, on
  a lockup latch into a scan input (``lockup_latch_378`` into
  ``u_reg_file``); hold is met (+70.1 ps at SS, +30.5 ps at FF). The flow
  times scan paths at the functional clock because its SDC leaves
  ``scan_en`` free, while sign-off times them in shift mode at 100 MHz.
