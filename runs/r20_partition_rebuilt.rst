r20: partition rebuilt with repairs before the detailed route
=============================================================

The partition from an empty build folder with the flow of commit
``4414442``: synthesis of the RTL of ``7bb887a`` (the partition's RTL has
not changed since), then every stage at 10 threads, the ECO stage, fill,
GDS and the views at SS, TT and FF, each corner in a session of its own.
``signoff`` ran on the result in three parts (timing, layout and
function, drc), each with its own ``--out``.

Clock tree and global route
---------------------------

The clock tree stage first missed setup by 80.4 ps from ``rst_n`` to the
root gate's enable. The root gate stands at the ``clk`` pin, about 500 ps
ahead of the registers, while ``rst_n`` had half the period from the mean
register arrival like the other spine ports. The budget became 450 ps
(``d5a63b7``) and the flow ran again from global placement::

    top   -13.4  rst_n -> u_clock.u_root_gate.u_icg/ENA     (clock tree repair)
    top    +3.1  rst_n -> u_clock.u_root_gate.u_icg/ENA     (global route repair)

The leaf split after the tree found one leaf of 1,603 with a sink beyond
50 um (``clknet_leaf_11_u_output.clk_output``, 76.6 um, 99.2 ps at SS on
the placement estimate) and gave one group of its sinks a buffer. The next
leaf reaches 39.5 um.

========================= ============== ==============
Stage                     Hold buffers   Other repairs
========================= ============== ==============
Clock tree repair         6,559          54 buffers on 20 slew nets
Global route, 10 ps       916            47 buffers on 28 nets at the
                                         20% margin
ECO, 5 ps                 11             11 clock buffers
========================= ============== ==============

Global routing had no overflow, at 28.21% of the derated tracks, with
setup +3.1 ps and hold +10.6 ps at SS and +9.9 ps at FF after its repair.

Detailed route and ECO
----------------------

The detailed route was clean after eight passes and 1 h 20 min (46,308,
5,084, 3,445, 96, 19, 19, 7, 0 violations), 45.9 GB at its peak. On its
own extraction the routed database had setup +48.8 ps, hold +1.9 ps at SS
and +2.7 ps at FF and no slew or capacitance miss, but eight clock nets
over the ECO's 65 ps at SS. Besides the output stage's leaf (98.6 ps),
these are trunk nets of the ungated branch ``clk_free`` (70.2 to 87.3 ps,
spans of 85 to 103 um) and of the syndrome counter (100.7 and 123.2 ps).

The ECO split those nets (11 buffers) and repaired hold to 5 ps (11
buffers), then routed 40 changed nets and 2,284 nets beside the 22 changed
cells again: clean after five passes in 42 minutes (4,745, 380, 247, 16,
0), 47.8 GB at its peak.

Sign-off
--------

``signoff run signoff/rrg_channel.toml`` in three parts: ``--only timing``
at 4 jobs, ``--only lvs,equiv,rtl,gatesim,structure,placement,grid,
routing,antenna,power,ir,macros,crossings,size,lock,design`` at 5 and
``--only drc`` at 4. The benches, coverage and mutants on the RTL were
not repeated, since the partition's RTL and bench have not changed since
``make function-ch`` at ``36d8203`` and ``7bb887a``.

=========== ======= ===============================================================
Check       Result  Figure
=========== ======= ===============================================================
lock        PASS    2 of 2
size        PASS    2 of 2
structure   PASS    7 of 7, 19 listed latches
placement   PASS    4 of 4
design      PASS    14 of 14
grid        PASS    7 of 7
macros      PASS    15 of 15
crossings   PASS    4 of 4
lvs         PASS    7 of 7 (485 s)
equiv       PASS    6 of 6
rtl         PASS    6 of 6
power       PASS    3 of 3, 139.35 mW from the bench's activity
gatesim     FAIL    20 of 21: every run passes, BIST included; the failing item
                    asks that r16's pending row go, and it is removed
routing     PASS    6 of 6
ir          PASS    2 of 2, 1.91 mV (0.27%) with ideal supplies at the M6 pins
antenna     N/A     the kit has no antenna rules
parasitics  PASS    3 of 3
electrical  FAIL    19 of 20: no slew or capacitance miss; the failing item
                    asks that r16's pending row go, and it is removed
slack       OPEN    45 of 54: setup +48.7 ps at SS; hold in every mode, 6
                    endpoints at SS (-14.0 ps), 23 at TT (-17.4 ps), 73 at FF
                    (-21.7 ps)
corners     PASS    14 of 14
clocks      OPEN    8 of 15: port registers up to 95.9 ps from the mean at SS
                    (at most 62.5), clock slew 82 ps at TT at 6 pins (at most
                    60); insertion delay 423 ps and register skew 151 ps at SS
sdc         PASS    29 of 29
constrained PASS    26 of 26
exceptions  PASS    3 of 3
drc         PASS    3 of 3 (1,267 s), on 98 of the die's 486 windows; it
                    notes that r16's pending row no longer matches, and the
                    row is removed
=========== ======= ===============================================================

The worst hold path at FF::

    u_bin_stats/holding[42]$_DFFE_PP_/CLK  0.2271   (mean arrival, rst_n's reference)
    rst_n -> input412 -> hold15878 -> rebuffer9410 -> u_syndrome/_19798_ -> _19810_
    u_syndrome/sp_sw_weight[9]$_SDFFE_PP0P_/D  0.3162 arrival
    clkbuf_leaf_14_u_syndrome/clk_syndrome/Y   0.1071 delay, 16 sinks
    u_syndrome/sp_sw_weight[9]$_SDFFE_PP0P_/CLK 0.3231
    slack -0.0217

The five worst hold paths in the report start at ``rst_n`` and at
``sp_cfg_table``, whose minimum input delay counts from the mean clock
arrival, and end at port registers of the syndrome counter, the BIST and
the table copy that hang on leaves up to 95 ps later. The flow's own
report on the final database also lists a scan hop in the loader at
-15.5 ps at FF; how many of the 73 endpoints are register paths was not
counted. The clock misses are all on the output stage's leaves. These
registers follow their pins along the edge, so their leaves are long, and
the ECO's splits of the syndrome trunk and of ``clk_free`` moved some of
them further from the mean. The repairs before the route did what they
were set for in the electrical class: no slew or capacitance miss is left
(r16 had 52 pins).

Next
----

* Give the port registers of each edge group leaves of their own beside
  their pins, balanced to the mean latency, in the clock tree stage, so
  that neither the split after the tree nor the ECO has to move them.
* Split stretched trunk nets (``clk_free``, the syndrome counter) in the
  clock tree stage with balanced buffers, instead of in the ECO.
* Repair hold from ``rst_n`` with the port's minimum delay before the
  route.

Not done: the partition's IR on this database, and the top, which does
not route yet (r21).
