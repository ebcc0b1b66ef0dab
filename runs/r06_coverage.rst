Coverage of both levels
=======================

``signoff`` counts the RTL lines and branches that all bench runs of a level
reach together, with 90% as the bar for each. We ran ``--only coverage`` on
each level, 4 cores, on the RTL of commit ``26d80b8``, whose code package
carries the code table as two lookup functions. Both levels were over
the bar from the start. The points left were reachable settings that no run
used, and code that no legal input reaches.

Figures
-------

=========== ========== ======================= ===================== ==========
Level       Figure     Before                  After                 Excluded
=========== ========== ======================= ===================== ==========
rrg_channel lines      99.78% (925 of 927)     100% (925 of 925)     2 points
rrg_channel branches   99.5% (398 of 400)      100% (398 of 398)
dessie_rrg  lines      99.42% (1,378 of 1,386) 100% (1,376 of 1,376) 7 points
dessie_rrg  branches   98.49% (586 of 595)     100% (588 of 588)
=========== ========== ======================= ===================== ==========

The points that were not reached at first::

    rtl/rrg_dec_sequencer.sv:112  cond_then  limit_setting <= (iter_max == 4'd0) ? 4'd1 : iter_max;
    rtl/rrg_mbist.sv:146          if         if (mismatch_valid && (mismatch_q != 12'd0)) begin
    rtl/dessie_rrg.sv:215         cond_then  assign hub_port_reset_n = test_mode ? rst_n : hub_synced_n;
    rtl/dessie_rrg.sv:227         cond_then  assign cfg_reset_n = test_mode ? cfg_rst_n : cfg_synced_n;
    rtl/dessie_rrg.sv:245         cond_then  assign port_reset_n[channel] = test_mode ? rst_n : synced_n;
    rtl/rrg_thresh_fit.sv:77      cond_then  read_count <= (reads[channel] == 3'd0) ? 3'd1 : reads[channel];
    rtl/rrg_thresh_fit.sv:167     cond_then  held_step_magnitude <= held_step[7] ? -held_step : held_step;
    rtl/rrg_thresh_fit.sv:271     if         if (curvature == 12'd0) begin
    rtl/rrg_thresh_fit.sv:302     elsif      end else if (finish_flat) begin

The first two stood at both levels.

Tests added
-----------

No run was added at either level, so the partition keeps 10 runs and the top
11. New vectors come from a new case of the vector generator, ``corners``,
with two pages:

* an iteration limit of 0 on a one-read page that one iteration leaves
  unfinished (1 iteration, ``ok`` 0, ``limit`` 1, where a full decode holds
  after 2);
* a falling offset sweep, base 16 and step -8 over five reads, whose least
  weight is at read 3, so the fit divides with a negative step.

At the partition:

* ``early`` runs both pages after its own four, with ``sp_cfg_iter_max`` of
  0 on the first.
* ``fewreads`` sets ``sp_cfg_reads`` to 0 for its one-read page.
* ``reset`` cuts the output of a codeword with a reset of one cycle, after
  40 words, and decodes the page it arms.

At the top:

* ``early`` runs the falling sweep among the default-setting pages and reads
  back its weights and fit on the two channels that carry it. The
  iteration limit of 0 is its own ``DEC`` session, on channels 0 and 5.
* ``fewreads`` writes ``CH_CFG.reads`` as 0 for its one-read pages.
* ``reset_core`` first measures both reset releases with ``test_mode`` low
  and then high. Test mode takes the synchronizers out, so each release must
  come exactly two edges sooner. The measured figures are 4 and 2 ``clk``
  edges from ``rst_n`` to every ``chN_in_ready``, and 8 and 6 ``cfg_clk``
  edges from ``cfg_rst_n`` to the first ``reg_ack``. Both register-port
  releases fall 1.3 ns after a ``cfg_clk`` edge whose number is a multiple
  of 125. That is exactly 1,002 ``clk`` cycles, so both accesses meet
  ``clk`` at the same phase.

The partition bench used to drive ``rst_n`` from its stimulus task at the
clock edge. Verilator makes such an assignment blocking, so the change raced
the flops that take the pin. The reset of one cycle in mid-output then failed
on the Yosys netlist of the mutant check and passed on the RTL. The task now
moves ``rst_n`` 0.1 ns after the edge. Two bookkeeping points of the bench
followed from it: a page armed in reset now counts as work still to come, and
a park request held through a reset counts as rising in the first cycle after
it, because the partition's park register leaves reset then. With the request
held, ``ch_in_ready`` is high in the first two cycles after the reset, as it
was before with the race.

Exclusions
----------

Each entry names its module and the text of its lines in
``coverage/uncovered.txt``:

* ``rrg_mbist``, at both levels,
  ``if (mismatch_valid && (mismatch_q != 12'd0)) begin``. A mismatch needs
  a faulty macro. March C- reads back what it wrote, and no functional
  access reaches a macro while ``mbist_en`` is high.
* ``rrg_thresh_fit``, ``if (curvature == 12'd0) begin`` and
  ``end else if (finish_flat) begin``. The fit reaches the slope state only
  with the least weight inside the page. ``m`` is the first least weight, so
  the rise on its left is at least 1 and the one on its right at least 0.
  ``D`` is then 1 to 2,048 and does not wrap in 12 bits.
* ``rrg_thresh_fit``,
  ``read_count <= (reads[channel] == 3'd0) ? 3'd1 : reads[channel];``. The
  fit takes its read count from the page sequencer, which has already turned
  0 into 1.

Mutants
-------

``--only mutants``, 4 cores, on the same RTL. The first runs used the
benches with the coverage tests above. The draw has moved since r05 because
the code package changed, so the r05 figures do not compare directly.

=========== ================== ================== =========
Level       First run          After              Bar
=========== ================== ================== =========
rrg_channel 26 of 30, 17 of 20 27 of 30, 17 of 20 26, 14
dessie_rrg  26 of 30, 14 of 20 27 of 30, 16 of 20 26, 14
=========== ================== ================== =========

Two checks were added for survivors that a port can show:

* BIST may not finish in fewer than 2,560 cycles (ten accesses to each of
  256 words), at both levels. This catches a March C- engine whose second
  access is stuck on, which wrote every word once and finished in 1,536
  cycles.
* The worst turnaround after a decode must be exactly 8, at the partition
  after every run that decoded, and at the top on every channel's
  ``CH_STAT`` after ``virus``. Steps 3 to 4 and 7 to 0 share only pair 1,
  so every iteration has one 8-cycle turnaround. This catches the
  turnaround counter's bit 3 stuck at 0 (worst 6) or inverted (worst 7), and
  a wrong row address into the previous layer's column (worst 0).

The reset of one cycle in mid-output was aimed at the bin statistics'
compare stage left out of reset. It does not catch it (see below) and stays
as the only test of a reset during the output.

Each new check was run once against a wrong input, from a copy of the bench
outside the repository: ``sp_cfg_iter_max`` of 2 in place of 0 (status and
bins of page 5 fail), a read count of 2 in place of 0 (the page never
completes and the run stops at its limit), ``test_mode`` left low in the
bypass check (4 and 4 edges, fail), and the falling sweep written with step
+8 (``CH_FIT`` of both channels and the PHY's offsets fail). The BIST bound
and the exact turnaround failed on the mutants named above.

Survivors that no port shows, found by reading each one:

* At the partition: a unit clock gate's test input stuck high (power only);
  the reset and stop values of two decoder stage valid bits, which as far
  as we read them reach only a repeat write-back after the decode or a row
  update that the next layer starts afresh; the write-back stage's iteration bit inverted on its register
  output, which also toggles the held value every cycle, so it is right
  again at the fixed stage where it is used; the decoder's copy of the
  offset taken in every cycle but the start, while the loader's copy that
  it takes does not change during a decode; and the bin statistics' compare
  stage left out of reset, whose one extra sample is cleared when the next
  codeword's output begins.
* At the top: a root clock gate held open (power only); one partition's
  BIST done ignored in the AND, or its descending elements ended after
  their first word, which finds no mismatch and only finishes early, while
  the AND waits for the seven other partitions; the register port's request
  dropped after every cycle, so it is raised again while ``reg_req`` is high,
  and every access is idempotent and still acknowledged within 10 cycles; a
  decoder read enable left on outside a decode (power only); a stage valid
  bit set instead of cleared at a stop, whose extra cycle comes after the
  decode has ended and changed no output in any run, not traced further;
  and the failed flag not cleared at a stop, which the write-back of layer
  0 sets again before the judgement after layer 7.

The last runs print, for the partition and the top::

    all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
    all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

Bench time
----------

The new work adds 4,980 cycles to the top's runs, 1.8% of 276,749, and all of
it in ``early`` (2,833) and ``reset_core`` (2,147). ``signoff`` timed the
top's runs at 32.7 s together, on a machine shared with placement runs, and
the partition's at 2.5 s. The same machine gave 35.9 s before and 38.6 s
after for the top when both builds ran one after the other under a load of
about 15, which is within the spread that it shows on unchanged runs.

Open
----

* ``ch_in_ready`` is high for two cycles after a reset while
  ``sp_cfg_park`` is held. The interface states only what a park request
  that rises between pages does. At the top the page sequencer starts no
  page on a parked channel, so no beat arrives in those cycles.
* The partition bench still drives ``sp_cfg_park``, ``mbist_en`` and the
  PHY flush from its stimulus tasks at the clock edge, where they race the
  flops as ``rst_n`` did. No run fails on the RTL or on the Yosys netlist of
  the mutant check.
* The ``test_mode`` check measures the bypass on the ready and acknowledge
  paths only. The east end's own reset (``hub_port_reset_n``) releases two
  ``clk`` edges sooner in test mode, and no port shows that difference,
  because the register port waits for its own ``cfg_clk`` synchronizer of the
  core reset.
