r07: partition clock tree
=========================

Run on the partition's detailed placement (r03's floorplan, RTL of commit
``26d80b8``) with ``make cts-ch cts-repair-ch``, SS and FF loaded together,
8 threads. Latencies are late arrivals at SS with the placement estimate
and clock wires on M5.

First tree
----------

The stock tree builder put the twelve SRAM clock pins on a tree of their own.
We took them off the net before the tree was built and hung each on the
nearest leaf of the ungated register branch afterwards. The leaves were up to
94 um away and already loaded, so the SRAMs were clocked late::

    97.2  692.9 ^ clkbuf_leaf_0_clk_root_regs/Y (BUFx8_ASAP7_75t_L)
   267.6  960.6 ^ u_post0/u_mem/wclk (fakeregfile_128x64)
         -311.9   slack (VIOLATED)

The tree builder also balanced the ungated branch against the gated ones
with a chain of 13 delay buffers, which clocked its 518 registers (the port
registers among them) about 80 ps after the mean of all 40,144 registers
(698 ps against 616 ps). Hold repair then ran for over 15 minutes and was
stopped.

Fixes
-----

* Each SRAM gets a buffer of its own beside its clock pins, fed from the
  register tree at the level that clocks it 60 ps ahead of the mean register
  latency (``macro_clock_lead``). The lead gives the SRAM inputs their 50 ps
  hold time and costs the same on their setup, where the SRAM paths have
  over 300 ps to spare.
* Delay chains whose branch is late against the mean lose buffers, upstream
  first (``flow/common/balance.tcl``). The second tree lost 6 of them.
* The tree and the repair are separate stages (``9_cts.odb``,
  ``10_cts_repair.odb``), so that the tree can be studied without waiting
  for the repair.

Result
------

========================== ============== ==============
Figure                     First tree     Second tree
========================== ============== ==============
SRAM clock pins            767 to 961 ps  567 to 645 ps
Register latency           265 to 713 ps  266 to 683 ps
Hold WNS before repair     -173.6 ps SS   -136.9 ps SS
Hold TNS before repair     -83.7 ns       -74.5 ns
Hold buffers               15,301 (run    15,420
                           stopped)
Hold WNS after repair      --             -86.8 ps SS, -77.6 ps FF
Hold TNS after repair      --             -18.8 ns
Setup WNS after repair     --             +64.3 ps (+198.9 before)
========================== ============== ==============

The remaining misses are the port registers of the spine edge (worst
``sp_ofs_read[1]`` to ``u_offset_fwd.command_read[1]``), whose clock comes
152 ps after the input's reference register, and scan hops. Before repair
the violating endpoints were mostly scan inputs of flops whose chain
neighbour sits on another gated clock (chains are stitched by location,
not by clock), and lane flops next to each other on the lane and finish
clocks. The repair stopped with RSZ-0064.

Open
----

* 15,420 hold buffers are 15% more cells. Stitching the chains by clock
  leaf before location, and a tighter tree, should remove most of them.
* Port registers sit up to 110 ps from the mean arrival, beyond the 62.5 ps
  that sign-off allows for registers on port paths.
