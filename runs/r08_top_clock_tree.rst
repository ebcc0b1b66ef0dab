r08: top clock tree
===================

Run on the top's detailed placement (floorplan of r04, partition views of
the clock tree stage of r07) with ``make cts-top cts-repair-top``, 4
threads. The tree builder saw the eight partition clock pins as macro sinks
with the views' clock tree path (565.8 ps at SS), together with the 513
clock gates of the spine::

    [INFO CTS-0011]  Clock net "clk" for macros has 521 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 3777 sinks.

What came out
-------------

The tree reaches the partition pins at up to 686 ps and balances the
spine's registers to those pins plus the partitions' own latency, with
long delay chains. The spine's registers then spread from 744 to 1,503 ps::

    744.1         network latency u_reg_file/g_channel[3].u_regs/g_table[0].g_entry[5].value[4]$_SDFF_PN1_/CLK
           1503.2 network latency u_test_ctrl/any_fail$_DFF_P_/CLK
    ---------------
    744.1  1503.2 latency
            759.1 skew

Three kinds of miss follow from it.

* The reset bounds. ``rst_n`` has its input delay at the mean register
  arrival, and ``set_max_delay -ignore_clock_latency`` still counts that
  reference register's arrival as the external delay, so every reset path
  starts 1,442 ps late against its 1,250 ps bound (worst -1,076 ps to
  ``u_out_arbiter/u_slice/u_skid_gate/u_icg/ENA``). The constraint is at
  fault: a bound that counts from the pin must not take a reference
  register. The SDC now anchors ``rst_n`` and ``cfg_rst_n`` to their
  clocks without one. The database of this run was repaired against the
  old SDC.
* Clock gate enables. The gates sit near the top of their branches and
  their enables come from registers clocked several hundred picoseconds
  later (worst -7 ps after repair, -554 ps before).
* Hold. Before repair 12,072 endpoints missed; repair added 15,655 hold
  buffers and stopped with RSZ-0064, leaving -194 ns of TNS.

=================== ================ ================
Figure              Before repair    After repair
=================== ================ ================
Setup WNS           -1,349.0 ps      -1,076.4 ps
Setup TNS           -51.3 ns         -33.1 ns
Hold TNS            -462.7 ns        -194.0 ns
Hold buffers        --               15,655
Standard cells      48,032           67,587
=================== ================ ================

Second run
----------

Commit ``a2d7a78``: the reset inputs anchored without a reference
register, the tree without the root's double-width rule (it left the clock
pins of ``u_ch0`` and ``u_ch4`` without an access point, DRT-0073, at
global route), and hold repair capped at 5% of the cells, since reaching
the cap (RSZ-0060) had stopped the stage.

=================== ================
Figure              After repair
=================== ================
Setup WNS           -17.9 ps
Setup TNS           -0.07 ns
Hold TNS            -365 ns
Hold buffers        2,704 (cap)
=================== ================

The setup misses left are clock gate enables in the spine's pipeline
stages. Hold is as far from met as the tree's spread makes it.

Global route
------------

Global routing of the second run stops in pin access::

    [ERROR DRT-0073] No access point for u_ch0/clk (rrg_channel).
    [ERROR DRT-0073] No access point for u_ch4/clk (rrg_channel).

The six other copies, with the same abstract, are reached. The first run
with the root's double-width rule stopped the same way. In a scratch
session the spine's M5 straps within 3 um of the pin were removed, and
pin access still failed, so those straps are not the cause. Only the
westmost column fails; its cause is not found yet.

Next
----

The top needs a clock structure of its own rather than the tree builder's
balance: a trunk along the spine that reaches the eight partition pins
first, and the spine's register tree hung behind a delay equal to the
partitions' clock tree path, so that both arrive together at the
partitions' registers and the spine's. The layout of this run was taken on
to routing and GDS so that sign-off lists every miss.
