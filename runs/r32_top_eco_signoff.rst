r32: the top's ECO, supply stubs at the partitions' pins, and a second partition ECO pass
==========================================================================================

This run started from r31's build folder, which the machine kept. The
flow ran at 10 threads; trials ran at 4 in scratch folders.

Top: the detailed route's 19 violations
---------------------------------------

r31's first detailed route of the top (flow of ``42ad146``) ended at 19
violations: 9 shorts, 8 metal spacings and 2 end-of-line keep-outs, all
on M5 at y = 382.444 um, along the north partitions' outer edge. Each
lies where a partition's M5 pin on that edge (``ch_*`` ports, whose
wires run to the output and input buffers in the rows between the
partition and the die edge) sits under one of the top's VDD stubs. The
stubs run from y = 382.444 um, 0.124 um above the partitions' edge at
382.320 um, up through the edge rows, joined to the M6 VDD strap at
382.444 to 382.732 um. The router leaves a pin on M5 and turns onto M4
at the first M4 track it can reach, 382.428 or 382.476 um, and the via's
M5 landing then overlaps the stub or comes within its spacing. The stub
leaves it no room.

The ECO now removes such stubs before it routes
(``flow/common/pin_straps.tcl``, ``eco_pin_strap_layers``): a supply
strap on M5 that starts within 0.4 um of a partition pin on that layer,
within 0.1 um of the pin's column. On r31's route it removed 15 VDD
stubs, each 1.249 um long with its 9 cuts and stack shapes, and the
wires of the 19 pins' nets. The spine's M5 straps, 0.787 um from the
partitions' inner edges, are not touched, since a reach of 1.0 um would
also have taken 30 of those. The edge rows' rails stay fed by the other
stubs, 2.16 um apart.

Top: names that the parasitics reader could not find
----------------------------------------------------

The ECO's first attempt printed 108 warnings while it read the routed
extraction: the tree builder's two copies of ``u_out_arbiter``'s clock
gates are named after the original's path
(``clone_1_u_out_arbiter/u_slice/u_main_gate/u_icg``) but stand in the
top module, where no instance ``clone_1_u_out_arbiter`` exists, so the
reader found neither them nor their clock nets. The ECO now renames an
instance or net of the top module whose name runs through an instance
that does not exist, replacing its dividers by underscores: 4 names at
the top, none in the partition (tried on its routed database).

Top: ECO on the routed partition's views
----------------------------------------

The ECO and final stages of the top now read the partition's routed
Liberty (``build/rrg_channel/views``), which ``signoff`` reads too, in
place of the clock tree stage's. On the routed top's extraction, before
the ECO, hold read -131.9 ps at SS and -77.7 ps at FF (TNS -30.7 ns),
most of it into ``g_spine[*].u_report_delay``, the registers behind the
partitions' report outputs; r31's global route estimate, with the clock
tree stage's views, had read -32.6 ps.

The ECO (flow of ``75da3d4``, 10 threads):

- split 254 clock leaves whose slew on the extracted wires reached 243.1
  ps at SS (one buffer for each 20 sinks beyond 25 um);
- resized 272 drivers over the slew or capacitance limit; 8 had no
  stronger cell, three of them partitions driving ``g_spine[*].u_narrow``;
- repaired hold at 1,293 endpoints to +5.0 ps on its own view
  (-109.0 ps at SS and -61.3 ps at FF after the edits), which with the
  edits above changed 2,509 cells;
- routed again the nets of 4,492 changed pins and 36,698 nets beside the
  changed cells. The incremental global route, with the global route
  stage's options, ended 14 gcells over (M2 4, M3 2, M4 6, M6 2). The
  detailed route went 51,605, 6,197, ... 57, 32, 5, 5 and 0 violations in
  54 minutes at 12.4 GB, with no antenna violation.

Its first attempt with the stock options stopped at that global route
(GRT-0116). The second wrote no congestion report although its log
counts 14 gcells over, and the stage's check had read no report as no
overflow. The ECO now reads the overflow from its log's last congestion
table and stops without one (seen on the extraction's log); the top
allows 20 gcells.

Top: the routed layout
----------------------

The final stage (fill, extraction, reports) and the GDS and views
followed. The flow's final report on the top (``13_final``, SS and FF
with the routed extraction and the partition's routed views):

=============================== ==========================================
Figure                          r32 (flow of ``75da3d4``)
=============================== ==========================================
Setup WNS at SS                 -143.3 ps (TNS -19.65 ns), register port
                                write data into ``u_reg_file``, then
                                ``u_thresh_fit``'s weight fetch (-132.8 ps)
Hold WNS                        -71.9 ps at SS, -39.3 ps at FF (TNS
                                -7.28 ns)
Slew                            36 pins over 320 ps, up to 494.8 ps at
                                ``g_spine[6].u_narrow``, driven from a
                                partition's output
Clock latency, ``clk``          559.5 to 1,377.8 ps
Router violations               0 (ECO route), no antenna violation
=============================== ==========================================

The setup misses lie on long spine nets that the detailed route laid on
M4 with short runs on M2, M3, M5 and M6; their guides were on M2 to M4,
outside the 10% of nets that the global route assigns by resistance. The
write data path ``u_reg_port/access_wdata[10]`` into channel 4's table
passes seven ``BUFx16f`` repeaters of 107 to 151 ps each; before the ECO
the same paths read -134.3 ps and -118.7 ps. The hold misses remain
after the ECO, whose repair timed the 254 new clock buffers and the
edited nets on placement estimates; that the routed clock moved is the
likely cause, not yet confirmed path by path. A second ECO pass on the
routed top's extraction is the next step.

A global route trial with 30% of nets assigned by resistance (scratch
copy of the flow, 4 threads) ran beside the ECO.
It ended without overflow after 30 congestion iterations (63 minutes,
against 26 at 10%) and read -16.9 ps of setup on its estimate. The
write data nets' guides stayed on M2 to M4 (``u_reg_file/net1672``: 32
gcells on M2, 18 on M3, 3 on M4), as at 10%, although their paths are
the second worst on that estimate (-12.4 ps); the cause was not found.
It was not carried further.

Top: ``signoff`` on the routed layout
-------------------------------------

``signoff run signoff/dessie_rrg.toml -D partition=hardened -j 4`` with
every check but drc (``--only``, a partial run), with the partition's
routed views (r31), took about 40 minutes; 19 checks pass. A first partial run without the bump list
(``power.sources``) failed grid and ir; ``--only grid`` with it passed 7
of 7, and ``--only ir`` gave the drop below. ``--only crossings`` with
the top's new ``[[crossing]]`` entries passed 9 of 9::

    PASS  lock, rebuilt (4 of 4), size, placement, design, equiv, bench (16 of 16),
          rtl, coverage, lvs (7 of 7), parasitics, corners, power, gatesim (24 of 24),
          exceptions, constrained, sdc, mutants, goals; grid and crossings in their own runs
    FAIL  structure    undriven: 8 undriven nets and pins: wire3315.A, wire3317.A, ...
    FAIL  macros       lef/rrg_channel: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
    FAIL  electrical   slew/func/SS: 45 pins over; worst g_spine[6].u_narrow/_470_/B 0.4948 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -1.4178 ns, scan_in[29] to u_ch7/scan_in[1]; 464 of 24870 endpoints miss
                       hold/func/SS: -0.071902 ns, u_ch6/sp_sw_read[1] to g_spine[6].u_report_delay/stage[37]$_DFF_P_/D; 412 miss
                       hold/func/FF: -0.039327 ns; 577 of 24820 endpoints miss
    FAIL  clocks       port_skew/func/SS/clk: 0.07187 ns (at most 0.0625); 133 of 153 port registers over
                       slew/func/TT: 115.59 ps (at most 60); 74 of 12100 pins over
    FAIL  ir           drop/VDD: 6.197 % (at most 1), 43.4 mV at u_ch2 (698.952, 292.408)
                       drop/VSS: 6.3916 % (at most 1), 44.7 mV at u_ch5 (417.864, 92.456)
    FAIL  levels       rrg_channel: build/signoff/rrg_channel/report.json says FAIL
    ERROR record       runs/signoff.csv has no row for dessie_rrg
    FAIL  routing      nothing fails under the pending row dessie_rrg:routing: remove the row

Routing and LVS pass at the top for the first time: the ECO's route is
clean, and every pin and port is on its net in the GDS. The 24
gate-level runs on the final netlist, BIST among them, pass. Power at
the virus load is 1,127.4 mW, each partition counted at its own run's
139.7 mW.

Of the 464 setup misses at SS, 418 are the register port's write data
into ``u_reg_file``, 11 the threshold fit's weight fetch, and 26 the
``scan_in`` ports into the partitions in func mode, where the ports take
half the period and a wire across the die, and the partition's Liberty
keeps its scan input's setup arc whatever ``scan_en`` is.

IR: ``signoff`` and the project's script disagree
--------------------------------------------------

``signoff``'s ir check feeds the top at the 924 points of the bump list
and gives 6.20% (VDD) and 6.39% (VSS) of 0.7 V at the virus load, inside
the partitions ``u_ch2`` and ``u_ch5``, against the top's share of 1.0%.
Its resistance sheet gives M6 0.38 and M7 to M9 0.401 ohm a square.

``make ir-in-place`` on the same databases (the partition of r31, the
top of r32) first passed with M8 and M9 at the extraction rules' 8.4e-3
and 8.9e-3 kohm per um at 0.04 um (0.336 and 0.356 ohm a square): a
worst sum of 6.75 mV (0.96%) at 1.25 times the virus load. Two scratch
runs of its solve step on the same load split the difference:

- With the partition's current fed into the middle of each of its supply
  pin shapes, as OpenROAD does unless the script cuts the pins into
  10.8 um pieces, the partitions read up to 35.6 mV (VDD) and 36.7 mV
  (VSS) at 1.25 times the load, and the spine 23.4 mV. The partition's
  M6 supply pins each run its width, so its 139.7 mW enter at 41 points
  a rail; ``signoff`` reads 43.4 mV at 1.0 times the load with M8 and M9
  13% to 19% more resistive. The difference is the feed, not the grid.
- Setting the layers' sheet resistance to ``signoff``'s figures on the
  technology (``setResistance``) changed nothing: the analysis takes the
  values of ``set_layer_rc``.

The script now gives M8 and M9 the kit's 0.401 ohm a square (1.0025e-2
kohm per um at 0.04 um, the platform's M7 figure). ``make ir-in-place``
then reads, at 1.25 times the virus load, 4.33 mV (VDD, ``u_ch7``) and
4.72 mV (VSS, ``u_ch4``) at the partition pins, 0.49% and 0.54% of 0.7 V
at the virus load against the top's 1.0%, the partition's own 2.70 mV
and 2.05 mV, and a worst sum of 7.04 mV (1.01%) against 21 mV: PASS.
``signoff``'s ir therefore stays open as a ``tool:`` row, and the script
stands in for it; its maps at the virus load are
``runs/pictures/ir_dessie_rrg_in_place_vdd.png`` and ``_vss.png``. Cutting the partition abstract's supply pins into
pieces would change what ``signoff`` reads without changing the metal,
and was not done.

Idle power
----------

``make idle-power`` on the same databases, with the benches' idle and
virus runs on the final netlists: the block's standard cells, clock tree
included, take 13.385 mW parked against 639.945 mW at the virus load,
2.09% (limit 15%). The top's own cells take 9.154 mW parked and 9.643 mW
at the virus load, since its clock tree (5.4 mW) runs in both.

Partition: a second ECO pass
----------------------------

The ECO now has a second pass (``ECO_PASS=2``, ``make eco2-ch``) that
starts from the first pass's routed database, timed on its own
extraction. On r31's partition it changed 8 cells (hold buffers into
``u_post4/u_mem`` and one resize of a rotator driver over the slew
limit) and routed 16 nets and 663 neighbours again, incrementally, at up
to 47 GB. The router stopped three times on pins without an access point
far from the changes (DRT-1231: a scan enable pin in ``g_lane[21]``, then
a scan input in ``u_output`` and a scan enable in ``g_lane[1]``, then an
input of a cell in ``g_lane[11]``), each in its second pass, after the
stage's two retries. The final stage reads the first pass again; a
second pass with a full route is the next attempt.

Also in this run
----------------

- The top's ECO and final stages time the partition with its routed
  views (``build/rrg_channel/views``), which ``signoff`` reads.
- ``make views-top`` stopped at the typical view, since the top's
  settings named the partition's Liberty at SS and FF only; it now
  names the typical view too. The top's LEF and Liberty are committed
  under ``views/dessie_rrg/`` (``make commit-views-top``) and held to
  the rebuilt ones (4 of 4). The LEF is 13 MB, most of it the supply
  pins' via stacks.
- ``runs/pictures/dessie_rrg_routed.png`` is the routed top.

Open after this run: the partition's hold and spacing (r31), and at the
top setup, hold, slew, clock skew and slew, the open repeater inputs,
the abstract's obstructions, IR and DRC (``signoff/pending``).

Top: a second ECO pass
----------------------

After the landing of this run's figures, the ECO's second pass
(``ECO_PASS=2``) ran on the top's routed ECO database, timed on its own
extraction (``12_eco.spef``), outside the flow's chain. Its first
attempt stopped in the clock leaf split (``invalid command name
"NULL"``): the new buffers took the first pass's names
(``eco_clkbuf_0`` on), and each pass now names them after itself
(``59cf582``). The second attempt split 57 more clock leaves (153
buffers; the slew of leaves split by the first pass, on their routed
wires), resized 17 drivers, and repaired hold at 1,281 endpoints
(-92.2 ps at SS and -72.6 ps at FF after its edits, on estimates for the
edited nets); its incremental global route ended 5 gcells over, and its
detailed route went 50,470, 6,441 and 4,252 violations in its first
three passes, then to 0 after 18 passes in 61 minutes at 13.4 GB. The
final stage on it (scratch folder, ``FINAL_SOURCE=12_eco2``) reads worse
than the first pass: setup -169.0 ps (TNS -25.53 ns), hold -83.7 ps at
SS and -54.6 ps at FF (TNS -6.53 ns), 31 slew pins. A second pass that
splits clock leaves again and repairs hold on estimates does not
converge; the flow keeps the first pass, and ``signoff`` was not run on
the second.
