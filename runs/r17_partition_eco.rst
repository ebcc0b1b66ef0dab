r17: partition reset fix and ECO on the routed database
=======================================================

Run on the routed partition of r15 with the flow of commit ``c53a718``:
``flow/common/eco.tcl`` on ``12_detail_route.odb`` at 8 threads. The
gate-level runs of the fixed RTL's synthesized netlist are
``signoff run signoff/rrg_channel.toml --only gatesim`` at ``7bb887a``.

Gate-level failure
------------------

Every gate-level run of r16 failed from the all-ones start::

    BENCH FAIL cycle 1: output high in reset: ready 0 dec 1 sw 1 bin 1 ofs 1 parked 0 done 1

The RTL bench fails the same way from all ones (``+verilator+rand+reset+1``);
the sign-off bench runs start from all zeros and the seeded netlist runs
rarely start with the root gate closed, so nothing caught it before. From
all ones ``gate_closed`` and ``func_rst_n`` power up high, so the root
enable is low and the root gate stays closed at the first edge. Reset
opened the gate only through ``func_rst_n``, one edge late, and the five
registers behind the gate with a synchronous reset from the pin
(``sp_dec_valid``, ``sp_sw_valid``, ``sp_bin_valid``, ``ch_ofs_valid``,
``mbist_done``) were still high in the first cycle after ``rst_n`` was
sampled low. The interface requires them low from that cycle (design
review C9).

The fix adds ``!rst_n`` to the root gate's enable. The benches now keep
the design's assertions off until reset has reached the units, since an
all-ones state also trips ``rrg_ingest``'s checks before reset.
``make power-up-ch`` runs four partition tests from all zeros and all ones:
8 of 8 pass, and 4 of 8 (every all-ones run) fail with the old clock
control. ``make power-up-top`` passes with either, because at the top the
partition's ``bist_hold`` powers up high and forces its gates open.

ECO stage
---------

The routed database predates the fix, so the ECO stage adds the term in
front of the root gate (an inverter and an OR gate) when ``rst_n`` does not
reach its enable. A netlist synthesized from the fixed RTL already has it,
and the stage then leaves the gate alone. It also splits the clock leaves
whose sinks lie far from their driver, resizes the drivers of nets over the
slew limit and repairs hold to 5 ps, then routes the changed nets again.

=================================== =========== ===========
Item                                Before      After ECO
=================================== =========== ===========
Clock leaves split (buffers added)  --          6 nets (8)
Drivers resized for slew            --          2
Hold buffers added                  --          27
Hold WNS SS / FF (flow, ps)         -6.3 / -2.3 +5.0 (estimate)
Nets rerouted                       --          91, and 3,301
                                                beside the 45
                                                changed cells
=================================== =========== ===========

The leaf of ``u_output.sp_dec_data[4]`` had sinks from x = 61 to 174 um
(93.2 ps at SS in the flow); the delay lines' scan enable hung on one
BUFx10 (now BUFx24), and the BIST's ``mismatch_q[4]`` drove its long scan
hop from an SDFHx1 (now SDFHx4).

Three tool traps cost the first runs:

* The resizer refuses to run (EST-0104) after netlist edits made outside it
  until the parasitics are estimated again. The stage estimates them and
  reads the extracted SPEF back over the estimate.
* ``repair_design`` needs global routes for the nets that it rebuffers,
  which a routed database no longer has (RSZ-0074). The slew misses are
  mended by resizing their drivers instead.
* The first full incremental route stopped after 1 h 32 min in its third
  pass (DRT-1231, no access point at a delay-line flop's ``SI``) beside an
  upsized buffer. The stage now also reroutes the nets of every cell within
  2 um of a changed cell.

Extraction rewrites the wires that it reads, so it runs in a session of its
own (``flow/common/extract.tcl``) and the ECO session reads its SPEF.

The incremental route loads the whole block: 42 to 45 GB in each pass, and
about 35 minutes a pass at 8 threads, with the machine swapping. The
second run's first pass ended with 5,616 violations, against 494 in the
first run, since it reroutes 37 times as many nets, and its second pass
stood at 4,168 halfway through when it was stopped, since it could not end
before this landing. The edited and legalized database before routing is
kept in the build folder (``12_eco_placed.odb``), not in the repository.

Not done
--------

* The ECO's route, fill, GDS and views, and ``signoff`` on the patched
  layout. The hold, slew, clock slew and gate-level rows of r16 stay open.
* The stage has not run at the top (``make eco-top``), nor on a database
  whose netlist already has the reset term, where it must leave the root
  gate alone.
* The next run should give the route every core (its memory does not
  depend on the thread count) and try a smaller neighbour reach, or keep
  the reach at the cells whose masters changed.
