r16: partition sign-off, first routed run
=========================================

``signoff run signoff/rrg_channel.toml -j 6`` on the routed partition of
r15 (flow of commit ``ae7dff4``), then ``--only equiv`` and ``--only rtl``
again once the scan chains were listed under ``[[inserted]]``.

========== ======= ===============================================================
Check      Result  Figure
========== ======= ===============================================================
lock       PASS    2 of 2
size       PASS    2 of 2
structure  PASS    7 of 7
placement  PASS    4 of 4
design     PASS    14 of 14
bench      PASS    13 of 13
grid       PASS    7 of 7
coverage   PASS    4 of 4
crossings  PASS    4 of 4
lvs        PASS    7 of 7 (823 s)
equiv      FAIL    scan outputs and scan muxes; PASS 6 of 6 with ``[[inserted]]``
rtl        FAIL    as equiv; PASS 6 of 6 with ``[[inserted]]``
parasitics PASS    3 of 3
electrical FAIL    10 of 19: slew over 320 ps at 52 pins at SS, 44 at FF
corners    PASS    14 of 14
slack      FAIL    48 of 54: hold at 5 endpoints, -5.6 ps at SS, -2.3 ps at FF
macros     PASS    15 of 15
power      PASS    3 of 3
sdc        PASS    29 of 29
constrained PASS   26 of 26
exceptions PASS    3 of 3
clocks     FAIL    12 of 15: clock slew at TT 77.5 ps at 10 pins (at most 60)
ir         PASS    2 of 2, ideal supplies over the 41 M6 pin shapes of each rail
gatesim    FAIL    0 of 20: every run fails from the all-ones start
routing    PASS    6 of 6
========== ======= ===============================================================

Setup is met in every mode with +142.0 ps at SS (``rst_n`` into the bin
statistics). The hold misses::

    hold/func/SS: -0.005633 ns, sp_dec_ready to u_output.read_slot[0]$_SDFFE_PN0P_/D;
                  5 of 81209 endpoints miss, by 0.01431 ns in all
    hold/func/FF: -0.002289 ns, u_syndrome/column_q[36]$_DFFE_PP_/QN to
                  u_syndrome/column_q[101]$_DFFE_PP_/SI; 4 of 81209 endpoints miss

and the worst slews::

    slew/func/SS: 52 pins over; worst u_mbist/state_addr[5]$_SDFFE_PN0P_/SI 0.3898 ns
    slew/func/FF: 44 pins over; worst u_decoder/g_lane[6].u_lane/u_delay_line/line[489]$_DFF_P_/SE 0.3337 ns

Both classes are small and local, so they go to a scripted ECO on the
routed database: hold buffers on the five endpoints, and a repair of the
BIST unit's nets and of the scan enable tree of the delay lines, then an
incremental route.

The equivalence checks first failed because the scan chains were not
declared. With ``scan_en`` held low and the scan outputs left out, the
final netlist matches both the synthesized netlist and the RTL.

The clock slew misses sit on one leaf of the output stage
(``u_output.sp_dec_data[4]`` and its neighbours, 77.5 ps at TT against 60
ps); the ECO can resize or split that leaf's buffer.

The gate-level runs fail on the synthesized and on the final netlist alike,
in the first cycle, when the registers start at all ones (seed2)::

    BENCH FAIL cycle 1: output high in reset: ready 0 dec 0 sw 0 bin 1 ofs 0 parked 0 done 1

``sp_bin_valid`` and ``mbist_done`` are high in the first cycle of reset.
The RTL runs pass every seed, so the cause lies in how these two outputs
leave reset in the netlist; it was not traced in this run. BIST on the
final netlist is among the failing runs.

Not finished when this was written: drc.

The partition's half of the in-place IR script (``scripts/ir_in_place.tcl``,
load and solve steps, run by hand since the top has no routed database)
loaded 71.6 mW of cells, every pin annotated from the virus run on the
routed netlist, and 27.6 mW of macros, 124.0 mW at 1.25 times. Fed over its
M6 pins, the partition's own worst drop is 2.36 mV on VDD (0.34%) and 2.08
mV on VSS (0.30%), against its share of 1.4% at the virus load. The sum in
place and the maps wait for the routed top.
