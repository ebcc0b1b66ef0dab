Design review
=============

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across levels and corners, the clock and supply plans, and the
design's own hazards. Each row below is a fault that a case shows, with the
fix and the test or run that covers it. Rows R1 to R16 come from the review
before design work, rows S1 to S5 from a second pass over the revised plan,
rows T1 to T8 came up while the specification was written, T9 in the
first full pass, C1 to C8 from the results of that pass, C9 from the
first gate-level runs of the routed partition, and C10 and C11 from the
top's global routes.

A finding is serious when its case loses or corrupts data, hangs a port or
misses a target, and minor otherwise. Bench runs are named by their
``+test`` argument, ``rrg_channel_tb`` for the partition and ``dessie_rrg_tb``
for the top.

.. list-table::
   :header-rows: 1
   :widths: 5 18 27 8 25 17

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - R1
     - The bin-statistics sample collides in check-state macro C.
     - The output of codeword ``n`` and the load of ``n + 1`` share 128
       cycles. The first plan needed 30 reads and 30 writes of the same 30
       spare words in the first 10 cycles of that window, on a single-port
       macro, and the writes destroyed samples not yet read.
     - Serious
     - The sample is lanes 0 to 4 of every posterior word (640 indices),
       packed four words to one word of the 32 spare words. A holding register
       reads and a collecting register writes, so macro C sees one read and
       one write every four cycles.
     - ``rrg_channel_tb`` basic and virus (back-to-back codewords, bin counts
       against the model), an RTL assertion of one access a cycle on macro C,
       ``dessie_rrg_tb`` refresh
   * - R2
     - The layer turnaround exceeds 8 cycles when consecutive layers do not
       share pair 0.
     - The first read of an updated posterior falls at pair ``i``,
       ``6 + 2i`` cycles after the last minimum update. A step whose first
       shared pair is 2 turns around in 10 cycles.
     - Serious
     - The code generator's turnaround rule makes every step, 7 to 0
       included, share pair 0 or pair 1, which gives 6 or 8 cycles.
     - The model's code test, which gives the checker a table without the
       rule and sees it rejected. The RTL turnaround assertion and the
       ``turnaround_cycles`` figure of virus.
   * - R3
     - A row select taken from ``h`` and ``s`` alone updates the wrong row
       in some lanes.
     - With ``s = 10`` and ``h = 0``, lanes 54 to 63 hold rows 118 to 127,
       not 54 to 63.
     - Serious
     - Row ``l + 64 x (h xor s[6] xor (l >= 64 - s mod 64))`` in the
       specification, the model and the RTL.
     - ``rrg_channel_tb`` shifts, on a table with shifts 0, 63, 64 and 127.
       A mutant on the comparison must be caught.
   * - R4
     - The last layer's write-back holds the write port after the last
       iteration, so the next load starts later than planned.
     - The write-back ends 61 cycles after the tenth iteration, and only then
       can the load of the next codeword begin.
     - Minor
     - The codeword period is stated as about 5,950 cycles, 1.10 Gb/s per
       channel.
     - ``rrg_channel_tb`` virus, measured codeword period against the model's
       figure
   * - R5
     - Early termination needs the sign of the posterior that was read, and a
       6-bit delay line loses it.
     - A bit whose posterior changes sign cannot be detected at write-back,
       so an iteration with changes can look as if it held.
     - Minor
     - Delay-line entries of 7 bits (``Q`` and the sign of ``P``), 28,672
       bits per partition.
     - ``rrg_channel_tb`` early, iteration count against the model
   * - R6
     - A synchronous reset does not reach flops behind a closed clock gate,
       and ASAP7 scan flops have no asynchronous reset.
     - A parked channel keeps its state through a core reset.
     - Serious
     - Reset and ``mbist_en`` force every gate open, and ``rst_n`` has a
       minimum length of 16 cycles.
     - ``rrg_channel_tb`` reset, parked and in mid-stream.
       ``dessie_rrg_tb`` reset_core with one channel parked. The four-state
       reset check.
   * - R7
     - Parking a busy channel froze its port registers.
     - ``ch_in_ready`` stayed high behind the closed gate, and the arbiter
       waited for a ``tlast`` that never came.
     - Serious
     - Parking is a request. The partition drops ready, finishes its page and
       codeword, then closes its gate and reports itself parked. The arbiter
       never grants a parked channel.
     - ``rrg_channel_tb`` park, ``dessie_rrg_tb`` park in mid-stream and
       mid-output while the other channels decode
   * - R8
     - A long ``m_axis_tready`` low lost words on the pipelined spine.
     - About six words in flight between the spine stages had nowhere to go.
     - Serious
     - Valid and ready at every spine stage, and the loader stalls with the
       output.
     - ``dessie_rrg_tb`` tready, long random lows with every word checked.
       ``rrg_channel_tb`` backpressure.
   * - R9
     - A core reset during a register read raised ``reg_ack`` with bad data.
     - The read completed in the ``clk`` domain while the register file was in
       reset.
     - Serious
     - The core reset, brought into ``cfg_clk``, holds ``reg_ack`` low and
       discards the access, which is served after the reset (see S5 and T2).
     - ``dessie_rrg_tb`` reset_core, then an access in the first cycle after
       the reset
   * - R10
     - The scan-port budgets bound the 1.25 ns clock in func and mbist.
     - A budget of half the 10 ns shift period on ``scan_out`` cannot be met
       against a 1.25 ns clock.
     - Serious
     - ``scan_out`` is gated by ``scan_en``, and ``mbist_done`` and
       ``mbist_fail`` by ``mbist_en``. Each budget is set in its own mode
       against that mode's clock.
     - ``signoff run --early``, then timing in every mode
   * - R11
     - Outgoing ready and valid stayed high for a few cycles after ``rst_n``
       fell.
     - The PHY or the buffer manager could complete a transfer into a block
       already in reset.
     - Minor
     - ``chN_in_ready``, ``m_axis_tvalid`` and ``reg_ack`` are gated by their
       domain's reset, asserted asynchronously.
     - ``rrg_channel_tb`` reset, ``dessie_rrg_tb`` reset_core and reset_cfg,
       which count a transfer during reset as a failure
   * - R12
     - A table write during a load mixed two tables in one codeword.
     - The register write lands in the middle of the 128 load cycles.
     - Minor
     - The loader copies the table into a shadow register at load start.
     - ``rrg_channel_tb`` tblwrite, ``dessie_rrg_tb`` tblwrite
   * - R13
     - The 215 x 145 um outline was too small for 53% utilization.
     - 53% of 31,175 um2 is 16,520 um2, while the macros (4,876 um2) and
       33,000 scan flops (12,000 um2) alone need 16,880 um2.
     - Serious
     - About 255 x 170 um and a die of about 1,080 x 400 um, set again from
       the trial netlist.
     - The project's floorplan check (utilization) on the placed partition
   * - R14
     - The IR split gave the top no margin.
     - A 50 um checkerboard leaves each rail one bump per 5,000 um2. The kit's
       own case, at twice that density, dropped 1.3% at 1.6 W/mm2.
     - Serious
     - 2.0% at the top and 0.4% in the partition at the virus load
       (2.4% = 3% / 1.25). A dense M8 and M9 mesh, sources over each bump's
       footprint, bumps of both rails over the posterior macros where the
       pitch allows (see T5), and a grid-only IR trial on the first
       floorplan.
     - The IR trial, then ``signoff`` ir at both levels and the in-place IR
       script at 1.25 times the load
   * - R15
     - The supply did not reach the partitions.
     - M6, the partition's supply pins, and M8 are both horizontal, so they
       never cross and no via joins them.
     - Serious
     - Vertical M7 straps over the partitions, a 0.544 um pair every 10.8 um,
       about 12% of the M7 tracks.
     - ``signoff`` grid and ir at the top
   * - R16
     - The lane rule picks 32 lanes at either synthesis result and halves the
       throughput.
     - 61,000 and 48,000 cells are both far above 26,000, and 48,000 is
       nearer.
     - Minor
     - None. The requirements allow 32 lanes once trial synthesis gives the
       area, the throughput goal is held per lane, and the plan states
       0.59 Gb/s per channel at 32 lanes.
     - The cell count of the first synthesis at 64 lanes (132,560), run
       record r01
   * - S1
     - A park request in the middle of a page would hang the channel if ready
       fell at once.
     - The rest of the page could never enter, so the page never completed
       and the channel never parked.
     - Serious
     - Ready keeps working until the last beat of the page's last read, and
       falls at once only between pages.
     - ``rrg_channel_tb`` park and ``dessie_rrg_tb`` park with the request in
       mid-page
   * - S2
     - At 32 lanes a step that shares only pair 1 would turn around in 10
       cycles.
     - A layer takes 136 cycles, and pair 1 is first read at cycle 140,
       against a last minimum update at 130.
     - Serious
     - The design uses 32 lanes, after the first synthesis. The halves of
       pairs 0 and 1 are read interleaved (pair 0 half 0, pair 1 half 0,
       pair 0 half 1, pair 1 half 1), which gives 6 or 8, and the minimum
       update breaks ties by position, since positions 0 and 1 then arrive out
       of order.
     - The RTL turnaround assertion and the ``turnaround_cycles`` figure of
       virus
   * - S3
     - Continuous M9 straps under a checkerboard bump column touch both
       rails.
     - Bumps of one column alternate VDD and VSS every 50 um along the same
       strap, which shorts the supply.
     - Serious
     - Under each bump column M9 is cut into one segment per bump, on that
       bump's rail and joined to M8 straps of the same rail. Elsewhere the
       straps are continuous.
     - ``signoff`` grid and LVS (shorts) at the top, and the IR trial
   * - S4
     - Codewords that fail to decode would feed false error counts into the
       LLR tables.
     - An uncorrectable page is compared against wrong decoded bits, and its
       counts push the table away from the channel.
     - Serious
     - ``sp_bin_ok`` goes with each report, and the refresh discards reports
       of codewords that did not end with every check held. The model does the
       same.
     - ``dessie_rrg_tb`` refresh with an uncorrectable page
   * - S5
     - A core reset could drop ``reg_ack`` asynchronously into a register
       master that is still running.
     - ``rst_n`` falls between two ``cfg_clk`` edges while ``reg_ack`` is
       high.
     - Serious
     - The core reset enters ``cfg_clk`` through a synchronizer whose
       assertion is synchronous too, so ``reg_ack`` changes only on a
       ``cfg_clk`` edge. An acknowledge already high stays, with its data,
       until the master drops its request. An access in flight is discarded
       and served again after the reset.
     - ``dessie_rrg_tb`` reset_core with resets at several offsets within a
       register read and a register write
   * - T1
     - The page sequencer's park rule can stop a page that the partition is
       still waiting for.
     - Park is requested after read 2 of a seven-read page. If the sequencer
       sends no offset command while the request is set, reads 3 to 6 never
       come, so the page never completes and the channel never parks.
     - Serious
     - While the request is set the sequencer starts no new page, but it
       sends the remaining commands of the page in progress. The interface's
       parking section must say so.
     - ``dessie_rrg_tb`` park with the request after the first read of a
       seven-read page
   * - T2
     - A core reset that falls just after the ``clk`` side answers a
       register access reaches the ``cfg_clk`` side one cycle after the
       answer.
     - The ``clk`` side raises its acknowledge, and ``rst_n`` falls before the
       next ``cfg_clk`` edge. The acknowledge synchronizer has already taken
       the 1, so ``reg_ack`` rises one ``cfg_clk`` cycle before the
       synchronized reset arrives. A write is then acknowledged and cleared by
       the reset, although the interface promises that an access in flight is
       served again.
     - Serious
     - The read data register has no reset, so a read answered in that window
       returns the value from before the reset. The interface must state that
       an access whose ``reg_ack`` rises within 3 ``cfg_clk`` cycles after
       ``rst_n`` falls completed before the reset, and that such a write is
       then cleared by it.
     - ``dessie_rrg_tb`` reset_core with the reset in the ``cfg_clk`` cycle
       after the ``clk`` side answers a read and a write
   * - T3
     - A partition that closes its root gate after the last decoded word can
       freeze its bin report.
     - The report leaves eight or more cycles after the last word is
       accepted. A gate that closes in between holds ``sp_bin_valid`` high
       with one bin, and the refresh counts that bin again every cycle.
     - Serious
     - The root gate closes only after the last codeword's bin report has
       been sent and with every output valid low. The interface's parking
       section must say so.
     - ``rrg_channel_tb`` park with the request during the last codeword's
       output, checking the report and every valid while parked
   * - T4
     - A change of ``CH_CFG.table`` while refresh is on applies one table's
       error counts to another table.
     - Codeword ``n`` is loaded with table 0, where entry 3 is +1, and the
       table is switched to 1, where entry 3 is -1. The report counts few
       errors against +1, so ``d > 0`` and entry 3 of table 1 keeps its
       negative sign with a larger magnitude.
     - Minor
     - Proposed: the partition copies a 2-bit table number with the table and
       returns it with the bin report, and the refresh writes that table. The
       interface does not yet define it.
     - ``dessie_rrg_tb`` refresh with a table switch during a decode, once
       the interface defines the outcome
   * - T5
     - Bump columns cannot lie over the posterior macros of every partition.
     - The partition pitch of 267 um is not a multiple of the 50 um bump
       pitch. With the planned margins, columns cross the posterior macros of
       ``u_ch0``, ``u_ch1`` and ``u_ch3``, and the nearest is 14 um from those
       of ``u_ch2``.
     - Minor
     - None within the 3:2 outline and 12 um channels. The margins are set
       for three of four partitions in each row, and the IR trial reports
       ``u_ch2`` and ``u_ch6`` separately.
     - The IR trial and ``signoff`` ir at the top
   * - T6
     - When every channel finishes a codeword at once, the last one granted
       waits 896 cycles for the output.
     - In the virus run all eight channels start together. Each codeword
       takes 128 cycles on the stream, so channel 7 waits 7 x 128 cycles, and
       its loader and decoder wait with it.
     - Minor
     - None. After the first round the channels stay 128 cycles apart because
       their periods are equal, and ``sp_stat_iter_cycles`` does not include
       the wait.
     - ``dessie_rrg_tb`` virus
   * - T7
     - The spine alone cannot carry every channel's buses to its east end.
     - Each channel runs 194 wires to the east end (configuration 64, reports
       57, decoded words 73). West of ``u_ch3`` and ``u_ch7`` six channels
       pass, about 1,160 wires, against about 730 M4 and M6 tracks in the
       20 um spine.
     - Serious
     - The buses also use the 12 um channels on either side of the spine,
       about 1,600 M4 and M6 tracks in all. Should global routing still
       overflow, each channel's registers, sequencer and refresh move beside
       its partition, so that only shared buses run the length.
     - Global routing of the top (overflow in the run table), then
       ``signoff`` routing at the top
   * - T8
     - Posterior saturation lets the decoder slide to the inverted codeword.
     - With 6-bit posteriors (at most 31) and messages up to 15, virus page 3
       of the model converged at iteration 8 and then ended on the all-ones
       complement of the codeword, which has even weight in every row, so the
       decoder reported every check held with 8,192 wrong bits. Over 100 pages
       at sigma 0.47, 1 to 5 ended inverted with the default table and 27 to
       47 with a refreshed table of entries up to 11.
     - Serious
     - Messages are limited to ``|R| <= 7`` (plan, Arithmetic); the
       channel LLR entries keep 5 bits. No page of the same sets then ended
       inverted. The posterior memory keeps its width.
     - Model tests (every case file decoded again), ``rrg_channel_tb`` virus
       and basic against the regenerated vectors
   * - T9
     - A park request held through a core reset lets two beats in.
     - With ``sp_cfg_park`` high while ``rst_n`` rises, ``ch_in_ready`` is
       high in the two cycles after the reset ends, because the ready
       register resets to 1 and the park register is still leaving reset.
       A PHY that streams unasked could deliver two beats to a channel that
       is meant to be parked.
     - Minor
     - The park request register is no longer reset, so it already holds
       the request when the reset ends, and the ready register leaves reset
       at its inverse. An unparked channel still takes its first beat in the
       first cycle after reset.
     - ``rrg_channel_tb`` reset, which offers a beat from the first cycle
       after a reset with ``sp_cfg_park`` held and fails if ready rises
       ("beat accepted after a reset with sp_cfg_park held" on the old RTL)
   * - C1
     - Supply pins off the grid.
     - Scan insertion and placement add cells after ``global_connect``:
       43,710 cells of the placed partition and 17,360 supply pins at the
       top were on no supply net, so the in-place IR analysis saw no load
       there.
     - Serious
     - Every stage from scan insertion on runs ``global_connect`` before it
       saves its database and stops if a supply pin is left on no net
       (``save_db`` in ``flow/common/open.tcl``).
     - Every stage's save; ``make ir-in-place`` fails on an unconnected
       supply pin
   * - C2
     - The partition's clock tree spreads its registers.
     - The tree builder's own tree clocked registers from 266 to 683 ps
       (r07), which cost 15,420 hold buffers and put port registers up to
       110 ps from the mean.
     - Serious
     - A designed tree: unit gates beside the root gate, one tree a
       branch, and a delay chain ahead of each tree to a common mean
       (plan, Partition clock tree).
     - r10 (branch means, register spread, hold before repair); r27
       (6,239 hold buffers, port registers 103.3 ps from the mean after
       routing, cause in r28); r30 (port leaves reach taps up to 100 um
       away: 6,005 hold buffers, port registers within 54.5 ps of the mean
       in ``signoff``, one port leaf's clock slew open); r31 (the ECO splits
       port leaves beside their driver: port registers within 59.7 ps,
       clock slew 49.1 ps in ``signoff``)
   * - C3
     - Scan hops carry most of the hold misses.
     - Chains were stitched by location across gated clock domains, so
       neighbours in a chain sat on different gates.
     - Serious
     - Chains are ordered by clock gate and then by clock leaf, with a
       lockup latch wherever a chain moves to another gate's flops. The
       chains are stitched again after the tree, by leaf.
     - r10 (violating scan hops before repair), ``make scan-shift-ch``,
       ``make scan-shift-top``
   * - C4
     - The top's tree spreads the spine's registers over 760 ps.
     - The tree builder balanced the spine to the partitions' view latency
       with long chains (r08), leaving hold TNS at -365 ns with the repair
       capped.
     - Serious
     - An H-tree trunk along the spine's middle reaches the eight partition
       clock pins, and the spine's tree is delayed to the trunk's arrival
       plus the partitions' insertion delay from their slow view. Hold
       repair runs uncapped. The spine's branches start at the trunk's
       centre, with the ungated registers on a branch of their own. A
       clock gate that the tree builder copies gets a tree of its own.
     - r11, r28 (partition pins within 10 ps, 7,980 hold buffers), r30
       (spine registers 1,062.8 to 1,308.0 ps, 8,318 hold buffers)
   * - C5
     - The four-state check could not run.
     - Icarus rejects a part-select behind a variable index in
       ``rrg_dec_row_state``, and ``m_axis_tlast`` came out of an unreset
       payload register unknown after reset.
     - Minor
     - The row is selected first and sliced after; ``m_axis_tlast`` is
       qualified by ``m_axis_tvalid``.
     - ``make four-state`` (17 of 17 and 8 of 8 control outputs known)
   * - C6
     - T9 was listed but not fixed at the freeze.
     - See T9.
     - Minor
     - See T9.
     - See T9
   * - C7
     - The idle figure measured the wrong thing.
     - The first idle check read the placed databases without a clock tree
       (2.81%).
     - Minor
     - The check reads the routed databases with the tree, with every pin's
       activity from that database's own gate-level run, and reports the
       clock tree's share (``scripts/idle_power.rst``). On the routed
       databases of both levels (r32): 2.09% of the virus power.
     - ``make idle-power``
   * - C8
     - CI takes about 60 minutes against the 20-minute aim.
     - The function checks of both levels ran one after the other in one
       lane, and the top's early run waited behind the partition's flow.
       On a quiet machine the partition's function checks take about 9
       minutes and the top's about 13, while the partition's flow through
       global placement takes about 15 (synthesis 4, floorplan to scan 4.5,
       global placement 6) and the top's early run about 2.
     - Minor
     - CI runs four lanes side by side: each level's function checks, the
       partition's flow with its checks, and the top's synthesis and early
       run. No step was dropped.
     - CI time in the README
   * - C9
     - Partition outputs can be high in the first cycle of reset.
     - From an all-ones power-up state the root clock gate starts closed.
       Reset opened it only through the functional reset register, one edge
       late, so ``sp_dec_valid``, ``sp_sw_valid``, ``sp_bin_valid``,
       ``ch_ofs_valid`` and ``mbist_done`` were still high in the first
       cycle after ``rst_n`` was sampled low. The RTL benches always started
       from all zeros and missed it; the gate-level runs from all ones
       failed every test.
     - Serious
     - The reset pin enters the root gate's enable directly. The benches
       keep the design's assertions off until reset has reached the units,
       since the power-up state is arbitrary.
     - ``make power-up-ch`` (fails on the old clock control), gate-level
       runs in ``signoff``
   * - C10
     - The spine's buses do not fit the spine's band.
     - The outline frozen at the RTL freeze leaves a band of 21.6 um between
       the partition rows and no channels beside it, and M8 carries only the
       supply. The band has about 1,000 horizontal tracks on M2, M4 and M6
       at the router's derating, and west of ``u_ch3`` and ``u_ch7`` six
       channels' buses passed at 194 wires each, about 1,160 wires before
       any local wiring. The top's global route overflowed (266,199 in a
       two-iteration trial on M2 to M7), and routing on M8 broke the
       requirements.
     - Serious
     - Decoded words cross the spine in four 18-bit beats and the selected
       table one entry a cycle, which brings a channel to 110 wires and the
       busiest cut to about 660. A codeword's output and the load beside it
       take 512 cycles instead of 128, and a new table reaches the
       partition at most 22 cycles after the register file holds it. The
       partition is unchanged. The top's global route still overflows
       after this (r21), because the band's own logic sets the limit, and
       that stays open.
     - ``make unit-spine``, ``dessie_rrg_tb`` (every run), the top's global
       route
   * - C11
     - The spine band cannot carry the wiring of the logic in its middle.
     - The band offers about 750 horizontal tracks across a cut, and in the
       stock placement up to 1,071 nets cross one cut at x = 690 um, most
       of them under 150 um long: the register file's read hub, the
       channels' register blocks and the threshold fit, which takes all 616
       weight bits of the eight channels. The partitions obstruct M2 to M6
       over their whole area. A two-iteration global route after the clock
       tree overflows by 250,179 (r21).
     - Serious
     - Each partition leaves M6 to the top in a 60 um strip along its spine
       edge, the top's M6 straps stop at the partitions, and the top is
       placed for wire length: 46,741 in the same trial (r23). The
       threshold fit's weight is selected inside each channel's register
       block, so 11 wires reach the fit in place of 616, and each block
       gates its own read word. A sequential equivalence check of the old
       and new top (yosys ``equiv_simple -seq 2``, partitions as black
       boxes) proved all 42,309 compared points equal: 10,989 in the trial
       (r25). The blocks then register their read words, chain their words
       and weight terms along the spine in column order and decode their
       own selects, which cuts the nets to the hub from 481 to 185 (again
       proved equal, 43,015 points): 3,282 (r25). The item stays open until
       the top routes.
     - The top's global route (r23, r25), ``dessie_rrg_tb`` (every run)
