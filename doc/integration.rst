Integration notes
=================

Dessie-RRG is delivered as one hard block, ``dessie_rrg``, about
1,080 x 400 um in ASAP7. Inside it the partition ``rrg_channel`` is hardened
once and placed eight times (``u_ch0`` to ``u_ch7``) around a spine of shared
logic. The block takes eight NAND channel streams, returns corrected data on a
128-bit AXI4-Stream and is configured through a request and acknowledge
register port. Its ports and registers are in :doc:`interface`, and its
floorplan, clocking and budgets in :doc:`plan`.

Views
-----

We hand over these views for each level. The integrator needs only the top's.
The partition's are kept for flat timing and for debugging inside the top.

================= ================= ================= ======================================
View              ``rrg_channel``   ``dessie_rrg``    Notes
================= ================= ================= ======================================
GDS               Yes               Yes               The top's includes the partitions
LEF               Yes               Yes               Abstract with pins and obstructions
Liberty           SS, TT, FF        SS, TT, FF        Timing models of the routed design,
                                                      one a corner for func, shift and
                                                      mbist: an arc at every port that
                                                      one of the modes times, the test
                                                      ports among them; no function, so
                                                      each mode's SDC one level up picks
                                                      its paths (below)
Netlist           Yes               Yes               Final Verilog, with the scan chains
SPEF              Yes               Yes               One RC set, as the kit has one
SDC               func, shift,      func, shift,      One file for each mode
                  mbist             mbist             (``NAME_MODE.sdc``), written from
                                                      that mode's constraint files
================= ================= ================= ======================================

Each SDC is read into a fresh timing session on the final netlist when the
views are built, and must match every object that it names. Each Liberty
model is written from the base constraints alone, with ``scan_en``,
``test_mode`` and ``mbist_en`` free and none of the flow's own bounds on the
scan ports, so that one model a corner serves all three modes:

* setup and hold arcs from the port's clock (``clk``, or ``cfg_clk`` at
  the top's register port) at the inputs, the test inputs ``scan_in``,
  ``scan_en``, ``test_mode`` and ``mbist_en`` among them;
* clock-to-output arcs at the outputs, ``scan_out``, ``mbist_done`` and
  ``mbist_fail`` among them, and a combinational arc from ``scan_en`` at
  each ``scan_out`` and, at the top, from ``mbist_en`` at ``mbist_done``
  and ``mbist_fail``;
* at the top, combinational arcs from ``rst_n``, ``cfg_rst_n`` and
  ``test_mode`` to ``chN_in_ready``, ``m_axis_tvalid``, ``m_axis_tlast``
  and ``reg_ack``, which the reset bypass of test mode
  (``test_mode ? rst_n : synchronized reset``) reaches;
* where the modes differ, the worst of them. At SS the partition's
  ``rst_n`` hold arc is 324.3 ps (317.4 ps under func mode's case
  analysis), and the top's setup arcs of ``rst_n`` and ``cfg_rst_n`` are
  -242.7 ps and 286.8 ps (-670.4 ps and -81.7 ps), through the same
  bypass.

A model has no logic function, so the case analysis of each mode's SDC at
the next level up chooses that mode's paths; it cannot hold a port of the
model constant. The setup and hold arcs of ``scan_in`` stand in func mode
too, because the scan flop's arcs on its scan input carry no condition on
its scan enable. When the views are built, each model must have an arc at
every port that the case analysis of one of the three modes leaves free.

The Liberty corners are those of the kit:

====== ======= =============
Corner Supply  Temperature
====== ======= =============
SS     0.63 V  100 C
TT     0.70 V  25 C
FF     0.77 V  0 C
====== ======= =============

The targets are set at SS for setup and at SS and FF for hold, with 5% OCV.
The SRAM macros have typical timing views only, so they carry a 10% derate at
every corner, and any figure that rests on them is an estimate.

Clocks and resets
-----------------

============= ===================================================================
Pin           What the integrator provides
============= ===================================================================
``clk``       800 MHz in func and mbist, 100 MHz in shift
``cfg_clk``   100 MHz in every mode, asynchronous to ``clk``
``rst_n``     Active low, asserted asynchronously, held low for at least 16
              ``clk`` cycles with ``clk`` running
``cfg_rst_n`` Active low, asserted asynchronously, held low for at least 4
              ``cfg_clk`` cycles with ``cfg_clk`` running
============= ===================================================================

The two resets are independent. Either may be asserted alone and released in
any order, and the block synchronizes each release itself. The timing views
assume 38 ps of setup and 8 ps of hold uncertainty on both clocks. The clock
tree inside the block balances ``clk`` to the eight partitions, so the Liberty
view of the top gives one insertion delay for ``clk``.

Port budgets
------------

Budgets are the external delays that the block's timing assumes, counted
from the mean clock arrival at the port registers. An input budget is the
latest arrival after the clock edge, and an output budget is the time the
receiver needs before the next edge. The earliest arrival assumed is 0 on
every port.

======================================== ======= ============ ======== ===========
Ports                                    Dir     Clock        Budget   Modes
======================================== ======= ============ ======== ===========
``chN_in_*`` other than ready            in      clk          0.5 ns   func, mbist
``chN_in_ready``                         out     clk          0.5 ns   func, mbist
``chN_ofs_*``                            out     clk          0.625 ns func, mbist
``m_axis_*`` other than ``tready``       out     clk          0.68 ns  func, mbist
``m_axis_tready``                        in      clk          0.68 ns  func, mbist
``reg_*`` inputs                         in      cfg_clk      5 ns     every mode
``reg_ack``, ``reg_rdata``               out     cfg_clk      5 ns     every mode
``scan_in``, ``scan_out``                in, out clk, cfg_clk 5 ns     shift
``mbist_done``, ``mbist_fail``           out     clk          0.625 ns mbist
``test_mode``, ``scan_en``, ``mbist_en`` in                   Static
======================================== ======= ============ ======== ===========

The channel ports assume a PHY beside the die edge, and the AXI4-Stream a
buffer manager across the die. Inputs are timed with a ``BUFx2_ASAP7_75t_R``
driver, and outputs with a load of 4 fF on the channel, register and test pins
and 10 fF on the AXI4-Stream. ``scan_out`` is held at 0 outside shift, and
``mbist_done`` and ``mbist_fail`` at 0 outside mbist, so none of them needs a
budget in the other modes.

Pins
----

* ``chN_*`` pins sit at the die edge beside partition ``u_chN``, channels 0
  to 3 on the north edge and 4 to 7 on the south edge, each group in
  channel order from west to east.
* The AXI4-Stream, the register port, ``cfg_clk`` and ``cfg_rst_n`` are on the
  east edge, centred on the spine.
* ``clk``, ``rst_n`` and the test pins are on the west edge.

Supply
------

The block is fed from an array of 22 x 7 bumps at 50 um pitch, centred on
the die, VDD and VSS alternating in a checkerboard, 77 of each. Bump column
``i`` lies at ``x = 33.576 + 50i`` um (``i`` = 0 to 21) and row ``j`` at
``y = 42.24 + 50j`` um (``j`` = 0 to 6), and a bump is VDD when ``i + j`` is
even. The pads are 16 um wide and land on M9, which is cut under each bump
column into one segment per bump (plan, Supply grid). Signals use M1 to M7, and M8 and M9 form
the block's supply mesh, so nothing of the chip may route over the block.

The block's static IR limit is 3% of 0.7 V per rail at 1.25 times the
power-virus load, from the bumps to every instance. The plan (IR drop) shares
it out as 1.0% at the top and 1.4% in the partitions at the virus load. The
drop in the package and the bumps is outside that limit. The block draws
1,127.4 mW at the virus load in ``signoff``'s power check of the routed
top (r32), each partition at its own run's 139.7 mW, which rests partly on
the SRAMs' typical-only models. That is 1.61 A at 0.7 V, about 21 mA through
each bump of a rail (26 mA at 1.25 times the load). Parked with the root
clock running, its standard cells take 13.4 mW at TT (``make idle-power``,
r32).

Test
----

================= ============= =========== ============ ================
Mode              ``test_mode`` ``scan_en`` ``mbist_en`` ``clk``
================= ============= =========== ============ ================
func              0             0           0            800 MHz
shift             1             1           0            100 MHz
mbist             0             0           1            800 MHz
================= ============= =========== ============ ================

The three pins are static in each mode. In shift every clock gate is open and
the reset synchronizers are bypassed, so ``rst_n`` acts directly.

There are 34 scan chains. Bits ``4N`` to ``4N + 3`` of ``scan_in`` and
``scan_out`` are the four chains of ``u_chN``, bit 32 is the spine's chain on
``clk`` and bit 33 the spine's chain on ``cfg_clk``. The chains are stitched
by the flow, and their lengths and order come with the netlist.

Memory BIST runs at speed on all 96 macros:

1. Hold ``rst_n`` low for at least 16 cycles, with ``test_mode`` and
   ``scan_en`` at 0.
2. Release it and raise ``mbist_en``.
3. Wait for ``mbist_done``, within 3,000 ``clk`` cycles.
4. Read ``mbist_fail``. It is 1 if any macro failed.

The macro contents are lost. BIST must pass on the final netlist.
Registers can be read and written during BIST, with ``CTRL.run`` at 0. When
``mbist_en`` falls the partitions start as after a reset, and traffic may
follow without a core reset.

Not yet delivered
-----------------

The partition is routed and its views are built by ``make views-ch``. Its
LEF and Liberty are kept under ``views/rrg_channel/``, and sign-off holds
them to each new build. The partition is not signed off yet: one router
violation at an SRAM pin is open (``signoff/pending``). The top's views
under ``views/dessie_rrg/`` are those of r33's routed layout, with the
table refresh repair: one timing model a corner for all three modes and
an SDC a mode. The top is not signed off:

* Setup, hold, slew and the clock's skew and slew at the top miss
  (``signoff/pending``), so the top's Liberty describes a layout that
  does not meet 800 MHz yet.
* IR: the project's in-place analysis gives at most 4.72 mV at the
  partition pins and a worst sum of 7.04 mV (1.01% of 0.7 V) at 1.25
  times the virus load, against 21 mV. ``signoff``'s ir reads 6.2% (VDD)
  and 6.4% (VSS) at the virus load, since it feeds each partition's
  current at the middle of its strap-long supply pins; that item stays
  open (``signoff/pending``).
* The top's scan chain lengths and order may change with the next
  layout.
* DRC of the top's GDS passes on the fifth of its windows that sign-off
  checks.
