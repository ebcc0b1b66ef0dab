r34: one timing model a corner for every signed-off mode
========================================================

The views step wrote each level's Liberty in a session that had read func
mode's file. Its case analysis holds ``scan_en``, ``test_mode`` and
``mbist_en`` at 0, which makes ``scan_out`` constant at both levels, and
``mbist_done`` and ``mbist_fail`` at the top, so the model writer left
those ports without arcs. ``signoff`` times every mode with the one
Liberty a corner that the top's configuration names, and on r33 it left
32 of the top's ``scan_out`` ports unconstrained in shift mode.

The models are now written as mode ``model``: the base SDC alone, with the
test inputs free and without the flow's bounds on the scan ports
(``b42519e``). Each signed-off mode's SDC is written in a session of its
own from the base SDC and the mode file, as before. No placement or route
changed: both levels' views were written again from r33's routed
databases, on the RTL of ``2889251``.

Arc check
---------

The view SDC check, which reads each mode's SDC into a fresh ``sta``
session on the final netlist, now also lists the ports that the mode's
case analysis leaves free (logic value X), clock sources aside.
``scripts/check_view_arcs.tcl`` then reads each model and fails at a listed
port that is no end of any of its arcs. A copy of the slow model without
the timing groups of the first port that func mode times
(``scripts/drop_lib_arcs.py``) must fail it in the same step.

================================ ============ ============ ============
Models checked                   Timed ports  Without arc  Verdict
                                 (union)      (a corner)
================================ ============ ============ ============
``rrg_channel``, r33 (func mode) 236          4            FAIL
``dessie_rrg``, r33 (func mode)  541          36           FAIL
``rrg_channel``, r34             236          0            pass
``dessie_rrg``, r34              541          0            pass
Copy without ``ch_in_data[0]``'s 236          1            FAIL, as it
arcs (partition, r34)                                      must
Copy without ``cfg_rst_n``'s     541          1            FAIL, as it
arcs (top, r34)                                            must
================================ ============ ============ ============

On r33's models the check named the partition's ``scan_out[0]`` to
``scan_out[3]`` (shift) and the top's 34 ``scan_out`` ports (shift) with
``mbist_done`` and ``mbist_fail`` (mbist), at each of the three corners.
Func mode times 232 of the partition's ports and 505 of the top's, shift
mode 236 and 539, mbist mode 232 and 507.

What the models gained
----------------------

Read by comparing each model's timing groups, pin by pin, with r33's:

====================================== ======================================
``rrg_channel`` (SS)                   ``dessie_rrg`` (SS)
====================================== ======================================
322 timing groups, now 336             735, now 839
``scan_out[0..3]``: from ``clk`` and   34 ``scan_out``: from ``clk`` (33) or
``scan_en``                            ``cfg_clk`` (1), and from ``scan_en``
``scan_en``, ``test_mode``,            ``scan_en``, ``test_mode``: setup and
``mbist_en``: setup and hold           hold from ``clk`` and ``cfg_clk``;
                                       ``mbist_en`` from ``clk``
--                                     ``mbist_done``, ``mbist_fail``: from
                                       ``clk`` and ``mbist_en``
--                                     combinational from ``rst_n`` and
                                       ``test_mode`` to ``chN_in_ready``,
                                       ``m_axis_tvalid`` and
                                       ``m_axis_tlast``, from ``cfg_rst_n``
                                       and ``test_mode`` to ``reg_ack``
``rst_n`` hold 317.4 -> 324.3 ps       ``rst_n`` setup -670.4 -> -242.7 ps;
                                       ``cfg_rst_n`` setup -81.7 ->
                                       286.8 ps
every other arc unchanged              every other arc unchanged
====================================== ======================================

The reset arcs are the worst of the modes: in test mode the top's reset
bypass (``test_mode ? rst_n : synchronized reset``) takes the reset pins
to the registers directly. The mode SDC files kept their sizes at both
levels, and the LEFs differ from r33's only in their generator line.

Runs
----

================================ =============================================
Step                             Result
================================ =============================================
Partition, ``make views-ch``     7 min; the clock tree stage's views, written
                                 again since the step's script changed, equal
                                 r33's (their stamps unchanged)
Top, ``make views-top``          92 min at 10 threads: the ECO, final and GDS
(10 threads)                     ran again first, since those stages read the
                                 partition's models. The ECO made r33's edits
                                 (4,019 cells changed, 131 hold buffers,
                                 incremental global route 17 gcells over), its
                                 detailed route ended clean in 52 min at
                                 15.7 GB, the final extraction equals r33's
                                 but for its date line and the GDS equals
                                 r33's but for its date records; the flow's
                                 final report is r33's (setup -384.5 ps, hold
                                 -228.1 ps SS and -152.4 ps FF)
================================ =============================================

Sign-off of the partition
-------------------------

``signoff run signoff/rrg_channel.toml -j 4`` on r33's partition with the
new models, beside the top's ECO (74 min)::

    SIGNOFF OPEN rrg_channel (not signed off): 29 passed; open: routing; not applicable: frozen, antenna, levels, faults

Every figure in its report equals r33's run (setup +35.9 ps at SS, hold
+5.3 ps at FF, 139.7 mW, 27 of 30 and 17 of 20 mutants); routing is open on
the same M4 short between ``net6923`` and ``u_post5/u_mem``.

Sign-off of the top
-------------------

``signoff run signoff/dessie_rrg.toml -D partition=hardened -j 7`` with
every check but drc, after ``make commit-views-top`` (24 min)::

    SIGNOFF FAIL dessie_rrg (not signed off): 21 passed; failed: constrained; open: structure, macros, ir, slack, clocks, electrical, levels, record; not applicable: frozen, antenna, faults; not run: drc

Constrained failed only on its pending row, which no longer matched a miss
(``fail pending/*: nothing fails under the pending row
dessie_rrg:constrained: remove the row``); in shift mode it now reads
``0 endpoints are unconstrained`` (r33: 32, ``scan_out[0]`` and 31 more).
The row is removed, and constrained run again on its own (``-j 6``,
10 min)::

    PASS  constrained  26 of 26 items passed, 625 s

Compared item by item with r33's report, the only other change is in
shift mode's output hold, which now times 312 output endpoints instead of
280 (the 32 ``scan_out`` ports behind the partitions), with the same 25,
33 and 32 misses at SS, TT and FF, all at the channel outputs
(``ch5_ofs_read[2]`` worst, -25.9 ps at SS). Every other item and figure
equals r33's: setup -1,742.9 ps (func, ``scan_in[13]`` into
``u_ch3/scan_in[1]``), hold -228.1 ps at SS and -152.4 ps at FF, 52 slew
pins, port registers up to 191.4 ps from the mean, IR 6.20% and 6.39%
(the ``tool:`` row), 10 open repeater inputs, 12 obstruction differences,
29 of 30 and 14 of 20 mutants, 24 of 24 gate-level runs.

drc ran on its own beside the rest (``-j 7``, 108 min) on the GDS that
equals r33's but for its date records::

    PASS  drc          3 of 3 items passed, 6491 s

on 874 of the die's 4,368 windows, as on r33.
