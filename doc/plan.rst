Dessie-RRG plan
===============

Dessie-RRG grades NAND read-retry data and decodes it for the eight channels of
an SSD controller. Each channel has a partition, ``rrg_channel``, that turns up
to seven reads of a page into a 3-bit soft index per bit, maps the index to a
5-bit LLR and runs layered offset min-sum decoding on an 8,192-bit QC-LDPC
codeword. The top, ``dessie_rrg``, places the eight partitions around a spine
that holds the register port, page sequencing, threshold fit, LLR table
refresh and the 128-bit AXI4-Stream output. The kit is ASAP7 and the core
clock runs at 800 MHz. Ports, registers and data formats are in
:doc:`interface`.

Code
----

The base matrix has 8 layers and 64 block columns of 128 x 128 circulants,
column weight 4 and row weight 32, so 256 circulants, 1,024 checks and a
nominal rate of 7/8. The block columns form 32 pairs. Column ``2i`` sits in a
set ``A_i`` of four layers and column ``2i + 1`` in the other four, so each
layer holds exactly one column of every pair, at position ``i``.

``model/code.py`` chooses the layer sets and shifts and writes
``rtl/rrg_code_pkg.sv``, which the model and the RTL both read.

Code table
~~~~~~~~~~

The generator runs from a fixed seed and writes the same package each time.
The package is committed with it. It builds the table in three steps:

* The layer sets of pairs 0 and 1 are fixed. Column 0 sits in layers 0 to 3
  and column 2 in layers 1, 2, 5 and 6. The other 30 pairs each get a
  different split of the eight layers into two sets of four, drawn at random.
* Every shift is drawn at random, except four that are fixed at 0, 63, 64 and
  127 so that the row select meets ``s mod 64`` of 0 and 63 with both values
  of ``s[6]``.
* While a 4-cycle remains, one of its shifts that is not fixed is drawn again.

The table is kept only if it meets three rules, and the generator stops with
the rule's name when one fails.

Pair rule
   Position ``i`` holds column ``2i`` or ``2i + 1`` in every layer, and column
   ``2i`` sits in exactly four layers.

Turnaround rule
   Every step between consecutive layers, 7 to 0 included, shares the column
   of pair 0 or of pair 1.

4-cycle rule
   The Tanner graph has no 4-cycle. For two columns ``c1`` and ``c2`` that
   meet in layers ``L1`` and ``L2``,
   ``s(L1, c1) - s(L1, c2) + s(L2, c2) - s(L2, c1)`` is not a multiple of 128,
   where ``s(L, c)`` is the shift of column ``c`` in layer ``L``.

The pair rule puts a column at the same position in each of its layers. A
posterior that one layer updates is therefore read by the next layer at the
same point of its read sequence, which is what lets the schedule below run
without a scoreboard. The turnaround rule follows from that order. The first
read of an updated posterior falls at pair ``i``, ``6 + 2i`` cycles after the
last minimum update, so only a column shared in pair 0 or pair 1 keeps the
turnaround within the specification's 8 cycles. With the fixed sets, the
steps 3 to 4 and 7 to 0 share only pair 1 (8 cycles) and the other six share
pair 0 (6 cycles). The package marks the pair 0 steps in
``STEP_SHARES_PAIR0``. The model's test gives the checker one table that
breaks each rule and expects each to be rejected.

Decoding
--------

Arithmetic
~~~~~~~~~~

Posteriors ``P`` are 6-bit two's complement, saturated to -31 to +31. Check
messages ``R`` are sign and magnitude with ``|R| <= 7``. The channel LLRs keep
their 5-bit entries (``|LLR| <= 15``). For layer ``L``, check row ``r`` and
position ``i`` (0 to 31):

1. ``Q = sat(P - R_old)``, saturated to -31 to +31. ``R_old`` is 0 in the
   first iteration.
2. The row keeps ``min1``, ``min2`` (4 bits each), ``idx`` (5 bits) and
   ``sgn`` (1 bit). They start at 7, 7, 0 and 0. With ``a = min(|Q|, 7)``:
   if ``a < min1`` then ``min2 = min1``, ``min1 = a``, ``idx = i``; else if
   ``a < min2`` then ``min2 = a``. ``sgn`` is XORed with the sign of ``Q``
   (``Q < 0``).
3. When the layer's 32 positions are done, the message to position ``i`` is
   ``R_new = (sgn xor sign(Q_i)) ? -m : +m`` with
   ``m = max((i == idx ? min2 : min1) - offset, 0)``. ``R_old`` in the next
   iteration is formed the same way from that iteration's stored state and
   the stored sign of ``Q_i``.
4. ``P_new = sat(Q_i + R_new)``.

The message limit of 7 is set by the posterior width. With ``|R|`` up to 15,
a posterior saturated at 31 loses part of its value each time ``R_old`` is
taken off, the messages of a converged word shrink layer by layer, and the
decoder can slide to the inverted codeword, which is a codeword because every
row has even weight. In the model 1 to 5 pages of 100 did so at sigma 0.44 to
0.47 with the default table, and 17 to 47 with a refreshed table. With
``|R| <= 7`` none did, and the refreshed table corrected 99 of 100.

A hard decision changes when the sign of ``P_new`` differs from the sign of
the ``P`` that was read. At each write-back the parity of the new hard
decisions of each row is taken. An iteration holds when no hard decision
changed in any of its eight write-backs and every row's parity was 0.

Lane mapping
~~~~~~~~~~~~

The decoder has ``LANES`` = 32 lanes (see Throughput and lane count). Each
layer reads the 64 half-circulant words of its 32 circulants from the
posterior memory, in the order pair 0 half 0, pair 1 half 0, pair 0 half 1,
pair 1 half 1, and then pair ``i`` half 0 and half 1 for ``i`` = 2 to 31. The
halves of pairs 0 and 1 are interleaved to hold the turnaround (see Schedule).
Word ``2c + h`` holds half ``h`` of column ``c``, posterior ``j`` of the word
being codeword bit ``64(2c + h) + j``.

Each word serves two cycles. For shift ``s`` and ``s' = s mod 64`` the word is
rotated so that position ``p`` receives posterior ``(p + s') mod 64``. In
sub-cycle ``k`` (0 or 1) lane ``l`` takes position ``p = l + 32k``, which holds
an edge of check row ``p + 64 x (h xor s[6] xor (p >= 64 - s'))``. Each lane
keeps the compressed state of rows ``l``, ``l + 32``, ``l + 64`` and
``l + 96``. With ``LANES`` = 64 the same rule holds with ``k`` = 0 only, and
each lane keeps rows ``l`` and ``l + 64``.

The row select differs between positions of one read whenever ``s'`` is not 0.
For ``s = 10`` and ``h = 0``, positions 0 to 53 receive posteriors 10 to 63 and
hold rows 0 to 53, while positions 54 to 63 receive posteriors 0 to 9 and hold
rows 118 to 127. A select taken from ``h`` and ``s[6]`` alone would update
rows 54 to 63 there. The fixed shifts of the code table make every decode meet
``s'`` of 0 and 63.

Positions 0 and 1 of a row can arrive out of order because of the
interleave, so the two-minimum update breaks a tie by position: ``min1`` and
``idx`` take ``(a, i)`` when ``a < min1``, or ``a = min1`` and ``i < idx``.
This is the lowest-position rule of the arithmetic above, and the result does
not depend on the arrival order. The offset is taken off each magnitude before
the update, as ``max(min(|Q|, 7) - offset, 0)``, so the stored minima are
message magnitudes. Subtracting before or after the minimum gives the same
messages, because saturation at 0 keeps the order of the magnitudes.

Schedule
~~~~~~~~

The layer period is 136 cycles, two cycles for each of the 64 words and 8
more. The path from the read of a posterior to the cycle in which its update
can be read again runs through read, rotate, ``Q``, minimum update, ``R_new``
select and add, inverse rotate and write. While layer ``L + 1`` reads, layer
``L`` writes ``P_new`` back through the inverse rotation, in the same order as
it read and two cycles ahead of the read of the same word by layer ``L + 1``.
A column shared by two consecutive layers is at the same position in both, so
no stall or scoreboard is needed.

Cycles within a layer count from its first read (cycle 0). Word ``k`` is the
``k``-th word of the read order (0 to 63) and ``s`` its sub-cycle:

============================================ ==============
Step                                         Cycle
============================================ ==============
Read of word ``k`` (posterior and sign)      ``2k``
Rotate, sub-cycle ``s``                      ``2k + s + 1``
``Q``                                        ``2k + s + 2``
Minimum update                               ``2k + s + 3``
Last minimum update of the layer             130
``R_new`` select and add                     ``131 + 2k + s``
Inverse rotate, both halves joined           ``133 + 2k``
Write of word ``k``                          ``134 + 2k``
Read of word ``k`` by layer ``L + 1``        ``136 + 2k``
============================================ ==============

The layer turnaround, from the last minimum update of a layer to the next
layer's first read of a posterior that it updated, is 6 cycles when the two
layers share pair 0 (word 0 at cycle 136) and 8 when they share only pair 1
(word 1 at cycle 138). Without the interleave, pair 1 would first be read at
cycle 140, 10 cycles after the last update. The RTL asserts the turnaround
limit and the write-before-read order, and ``sp_stat_turnaround`` reports the
worst turnaround seen.

An iteration is 8 x 136 = 1,088 cycles. For ``n`` iterations the last
write-back ends at cycle ``1,088n + 125`` and the decoder is busy for
``1,088n + 127`` cycles. The codeword period follows:

============================================ ==============
Item                                         Cycles
============================================ ==============
Ten iterations                               10,880
Write-back of the last layer after them      127
Output, with the next codeword's load        512
beside it
Codeword period                              about 11,520
============================================ ==============

The output and the load beside it take 512 cycles, because the spine carries
each decoded word in four narrowed beats (see Top). At 1.25 ns a cycle the period
is 14.4 us for 8,192 codeword bits, or 0.57 Gb/s per channel and 4.55 Gb/s
for the block. A ten-iteration run gives 11,513 cycles at the ports. The specification's goal scales the
iteration to 64 lanes: 1,088 x 32 / 64 = 544 cycles, within its 576. The
virus run checks ``sp_stat_iter_cycles`` (1,088) against the decode latency
that it measures at the ports.

Memories
~~~~~~~~

* Posteriors: six ``fakeregfile_128x64`` side by side, a 384-bit word of 64
  posteriors. Posterior ``j`` is bits ``6j + 5`` to ``6j`` of the word, and
  macro ``m`` holds bits ``64m + 63`` to ``64m``.
* Edge signs: ``fakeram_256x64`` A holds the ``Q`` signs of the even layers and
  B those of the odd layers, 64 words a layer (word ``64 (L/2) + k`` for read
  ``k``, bit ``l`` for lane ``l``). The layer in progress reads its own macro
  every cycle, while the previous layer's new signs are written into the
  other one.
* Row state: ``fakeram_256x64`` C holds ``min1``, ``min2`` (3 bits each),
  ``idx`` (5 bits) and ``sgn`` of the 128 rows of each layer, 1,536 bits in 24
  words (words ``28L`` to ``28L + 23``; ``28L + 24`` to ``28L + 27`` are
  unused), prefetched one layer ahead and written back one layer behind.
  Words 224 to 255 hold the bin-statistics sample.
* Bit planes: three ``fakeram7_128x64``, plane ``p`` holding bit ``p`` of the
  soft index, word ``a`` for codeword bits ``64a`` to ``64a + 63``.
* ``Q`` delay lines: registers, one shift register of 128 entries of 7 bits
  (``Q`` and the sign of the ``P`` it came from) for each of the 32 lanes,
  28,672 bits. Alternate stages hold the inverted value, because the kit's
  flip-flops have only an inverted output and a chain of them then needs no
  inverter between stages.

The partition works in three phases that overlap. Ingest of a page runs
alongside both other phases, because it touches only the bit planes and
``ch_in_ready`` stays low while the planes hold a page that the loader has not
read. The load of codeword ``n + 1`` runs with the output of codeword ``n``,
and decoding of ``n + 1`` starts when the load ends.

================= ============================ ============================ ============================
Memory            Ingest                       Load with output             Decode
================= ============================ ============================ ============================
Bit planes        One read and one write of    One read of each plane a     Idle, or ingest of the next
                  each plane every four beats  cycle by the loader          page
Posteriors        Idle                         Output reads word ``a``, the 64 reads and 64 writes a
                                               loader writes word ``a``     layer, both ports
                                               after it has been read
Edge signs A, B   Idle                         Idle                         64 reads of the layer's own
                                                                            macro (none in iteration 1)
                                                                            and 64 writes to the other
Row state C       Idle                         One read and one write every 24 reads and 24 writes a
                                               four cycles (bin sample)     layer, 48 of 136 cycles
``Q`` delay lines Idle                         Idle                         One entry in and one out
                                                                            each read cycle
================= ============================ ============================ ============================

The access patterns in more detail:

* Ingest. Four beats make one 64-bit word ``a``. For each plane the ingest
  reads word ``a``, adds the new bits to the count and writes it back. A
  single-port plane thus sees two accesses in four cycles. The first read of a
  page starts the counts from zero, and the previous page needs no clearing.
* Syndrome counting. The hard bits of each read go through registers only.
  Each 128-bit block column is rotated once for each of its four layers by one
  shared rotator and XORed into the 1,024-bit syndrome register, and the
  popcount is reported after the read's last beat.
* Load with output. The loader reads word ``a`` of the three planes, maps its
  64 indices through the copied table and writes posterior word ``a``. It
  stalls whenever the output stalls, so it never overwrites a word that has
  not been sent.
* Bin statistics. The loader also collects the indices of lanes 0 to 4 of
  every word, 15 bits a word and four words to one 60-bit word of macro C.
  While codeword ``n`` leaves, a holding register reads each of its sample
  words before the four output words that it covers, and a collecting
  register writes the word of ``n + 1`` after the read of the same address. Macro C therefore sees one
  read and one write every four cycles, never two accesses in one cycle.
* Decode. Macro C writes the previous layer's 24 state words at layer cycles
  1 to 24 and reads the next layer's at cycles 32 to 55, 48 accesses in each
  136-cycle layer and never two in one cycle. Iteration 1 takes
  ``R_old`` as zero and needs no state or sign reads.

Partition units
---------------

================= ===========================================================
Unit              Job
================= ===========================================================
Ingest            Takes ``ch_in`` beats and counts each bit's reads at 1 in
                  the bit planes
Syndrome counter  Rotates each block column into the syndrome register and
                  reports the weight of each read on ``sp_sw_*``
Loader            Maps indices through the table copied at load start and
                  writes the posteriors, 128 cycles
Decoder           Posterior memory, read and write rotators, 32 lanes,
                  ``Q`` delay lines and the layer sequencer
Check state       Macros A, B and C, and the row-state registers of the
                  layers being read, prefetched and written back
Bin statistics    Samples 640 indices, compares them with the decoded bits
                  and reports eight bins on ``sp_bin_*``
Output            Sends decoded words on ``sp_dec_*`` with the codeword's
                  status
Offset forward    Registers ``sp_ofs_*`` and drives ``ch_ofs_*`` two cycles
                  later
Memory BIST       March C- over the twelve macros behind the wrappers' muxes
Clock gating      Root gate and unit gates (see Clocking)
================= ===========================================================

Spine units
-----------

Most of the spine sits at its east end, beside the register port and the
AXI4-Stream pins. Each channel's buses reach it through the spine pipeline.

=================== ========================================== ================
Unit                Job                                        Placed
=================== ========================================== ================
Register port       Four-phase crossing, ``cfg_clk`` side and  East end
                    the access on ``clk``
Register file       Global registers, and each channel's       Global part at
                    registers and four tables                  the east end,
                                                               each channel's
                                                               block in its
                                                               column
Page sequencers     One per channel, offset commands and the   East end
                    fit request
Table refresh       One per channel, bin counts to new table   East end
                    entries
Threshold fit       One sequential divider for all channels,   East end
                    taken in turn
Output arbiter      Round robin per codeword over channels     East end
                    that are not parked, two words to a beat
Spine pipeline      One register stage per partition pitch on  Along the spine
                    each channel's configuration, reports and
                    decoded words, with valid and ready on the
                    decoded words
Reset synchronizers One on ``clk`` beside each partition, one  Beside each
                    for the east end, one on ``cfg_clk``       partition, east
                                                               end
Test control        Scan outputs and BIST status               West end
=================== ========================================== ================

Clocking
--------

``clk`` runs at 800 MHz in func and mbist and at 100 MHz in shift. It enters
at the west end of the spine, where a buffer beside its pin drives an
H-tree trunk along the middle of the spine, with a repeater every
120 um or less, to one buffer in each column of partitions, which drives
the north and the south partition's ``clk`` pins; every pin sees the same
wire length. The spine's own trees start at the trunk's centre node, one
for the clock gates and one for the ungated registers, and both are delayed
to the trunk's arrival plus the partition's insertion delay from its slow
view, so that the spine's registers and the partitions' registers are
clocked together. Because the partitions are identical copies, one
insertion delay serves all eight. The shared trunk matters for hold
between the levels: with a separate wire from the pin, no clock path
was common to a partition and the spine, and the 5% derate applied to the
whole latency of both sides on every path between them.

``cfg_clk`` runs at 100 MHz in every mode and is asynchronous to ``clk``. It
clocks only the register port's side of the crossing at the east end and the
``cfg_clk`` scan chain. The partition has only ``clk``.

Every clock gate is an ICG cell behind ``rrg_clock_gate``:

* One root gate per partition, placed near its ``clk`` pin on the south edge.
  It closes only while the partition is parked. ``rst_n`` low opens it
  directly, without waiting for the functional reset register, so that the
  registers behind it see the first reset edge even when the gate powers up
  closed. The gate has a force register of its own beside it, because a
  shared term is placed among the units and lengthens the path from
  ``rst_n`` into the gate's enable.
* Unit gates in the partition for the ingest, the syndrome counter, the
  loader, the decoder lanes, the delay lines, the output and the bin
  statistics.
* Gates in the spine on register groups and pipeline stages, open only in
  the cycles in which they load. The tree builder copies a gate whose
  registers lie far apart (the output slice's two gates, each on 142
  registers, are split into 13 and 129), and every copy gets a tree of its
  own.

Reset and ``mbist_en`` force the partition's gates open through their
enables, and ``scan_en`` opens all gates through their test inputs. Scan flops
in ASAP7 have no asynchronous reset, and a synchronous reset reaches a flop
behind a gate only while that gate is open.

Crossings:

=========================== =========================================================
Signal                      Scheme
=========================== =========================================================
``reg_*`` request           Level request through a two-flop synchronizer into
                            ``clk``, address and data held stable until the acknowledge
Acknowledge                 Level through a two-flop synchronizer into ``cfg_clk``,
                            read data held stable while it is high. The read data
                            register has no reset, so an answer already in the
                            synchronizer when a core reset arrives keeps its data
``rst_n``                   Reset synchronizer on ``clk``, asserting with the pin and
                            releasing on the second edge
``cfg_rst_n``               Reset synchronizer on ``cfg_clk``, the same
Core reset into ``cfg_clk`` Two-flop synchronizer whose assertion is synchronous too,
                            so ``reg_ack`` changes only on a ``cfg_clk`` edge
Test pins                   ``test_mode``, ``scan_en`` and ``mbist_en`` are static in
                            each mode
=========================== =========================================================

Partition clock tree
~~~~~~~~~~~~~~~~~~~~

The partition's tree is built in three levels, so that every register sees
about the same latency whichever gate it sits behind:

* The root gate stands beside the ``clk`` pin in the middle of the south
  edge, which faces the spine.
* The 18 unit gates and one buffer for the ungated registers (the port
  registers among them) stand in two rows just above the root gate, so
  that they all see the same arrival.
* The tree builder builds one tree below each of those 19 branch nets, with
  clock wires on M5. Each branch then gets a chain of delay buffers
  (``BUFx2``, about 27 ps each at SS) between its gate and its tree, which
  brings its mean latency to that of the slowest branch, the delay lines'
  tree of 28,672 registers. The chains are LVT like the tree. The
  always-on branch, about 20 buffers long, ran 51 ps early at FF with RVT
  buffers, since their delay falls more from SS to FF than the tree's.
* Clock wires longer than 50 um get repeaters before the branches are
  balanced. The tree builder buffers a wire against the cells' 320 ps slew
  limit, and the routed trunks of r22 had 85 to 135 um behind one buffer
  and 99.6 to 109 ps of slew at SS, against sign-off's 60 ps.
* Each SRAM gets a buffer of its own beside its clock pins, fed from the
  ungated branch about 60 ps ahead of the mean register latency, so that
  the SRAM inputs meet their 50 ps hold time without hold buffers.
* Once the tree is built, each port register more than 20 ps from the
  mean latency at SS moves, with the port registers of its branch within a
  20 um square, to a buffer of its own at their centre. The buffer is fed
  from the level of its branch's tree that brings them to the mean: the
  output stage's registers follow their pins along the edge, and their
  leaves span up to 113 um. A buffer may take a tap up to twice the
  repeater distance (100 um) away and then stands halfway to it, since
  near the die edge every tap within 50 um can lie behind the repeaters
  of a long clock wire (run record r29).
* Clock nets are routed on M4 to M6, whose resistance is close to the M5
  wires that the tree is built and timed with. On M2 and M3 (1.9 to 2.4
  times M5's resistance) a routed trunk came out at twice its estimated
  slew (run record r20).

The target is registers within about 100 ps of each other at SS, and port
registers within sign-off's bound of the mean. The gates near the root
cluster the drivers of the whole tree into a small area, so the IR drop
around the root gate is reported, and the partition's insertion delay (the
mean latency from ``clk``) is what the top's tree is built to. The first
build of this tree, on the placement of the RTL freeze, put every branch mean
between 517 and 546 ps and every register between 458 and 565 ps, against
266 to 683 ps for the tree builder's own tree (run record r10).

Resets
------

=================== ========================================== =====================================
Reset alone         Resets                                     Keeps
=================== ========================================== =====================================
``rst_n``           The partitions, the register file and the  The register port's ``cfg_clk`` side
                    rest of the ``clk`` domain, and opens      and the read data register. A
                    every clock gate                           request in flight is served again
                                                               after the reset
``cfg_rst_n``       The register port's ``cfg_clk`` side       Decoding and its configuration
Partition ``rst_n`` Every register of the partition, in one    Nothing
                    cycle, and opens every clock gate
=================== ========================================== =====================================

The outcome of each reset at the ports, including the register port's, is in
:doc:`interface`. The partition's ``rst_n`` is a synchronous signal driven by
the spine.

``rst_n`` must be low for at least 16 ``clk`` cycles with ``clk`` running.
The ``clk`` domain needs far less. The pin reaches every flop of a partition
within three edges, through the synchronizer beside the partition, one spine
register and the partition's reset register, which also opens every clock
gate. The figure is set by the ``cfg_clk`` side, which samples the core reset
through a synchronizer that asserts synchronously. 16 cycles are 20 ns, two
``cfg_clk`` periods, so at least one ``cfg_clk`` edge samples the reset well
away from its own transitions.

``cfg_rst_n`` must be low for at least 4 ``cfg_clk`` cycles with ``cfg_clk``
running. That passes its synchronizer with margin.

The spine's register for each partition's ``rst_n`` (``channel_reset_n``)
stands beside that partition's ``rst_n`` pin. The partition times the pin
against its root clock gate, which is clocked about 500 ps before its
registers, and its clock tree view asks for the reset 328 ps before the
clock at the partition's pin. The same register also resets the channel's
spine stages up to the east end, and placed among those loads, a west
column's register missed the partition's setup time by up to 110 ps
(run record r28).

Parking
-------

Parking stops a channel so that its root clock gate can close. The behaviour
at the ports is in :doc:`interface`. It runs in this order:

1. ``CTRL.park[N]`` sets ``sp_cfg_park``. The page sequencer starts no new
   page for the channel from then on.
2. Between pages, ``ch_in_ready`` falls at once. In the middle of a page it
   keeps working until the last beat of the page's last read, and the
   sequencer still sends the offset commands of that page.
3. The partition loads, decodes and sends each page that it has accepted,
   and sends the last codeword's bin report.
4. With no output valid, it closes the root gate and raises
   ``sp_stat_parked``.

When the request falls, the root gate opens and ``sp_stat_parked`` falls
within 4 cycles. The arbiter never grants a parked channel. The idle power
budget is measured with all eight channels parked and ``clk`` running.

Test modes
----------

====== ============= =========== ============ ========== =========================
Mode   ``test_mode`` ``scan_en`` ``mbist_en`` ``clk``    Runs
====== ============= =========== ============ ========== =========================
func   0             0           0            800 MHz    Decoding
shift  1             1           0            100 MHz    Scan shift, every gate
                                                         open
mbist  0             0           1            800 MHz    March C- on every macro
====== ============= =========== ============ ========== =========================

``cfg_clk`` runs at 100 MHz in all three. Each partition has four scan
chains and the spine two, one on ``clk`` and one on ``cfg_clk``, which gives
34 chains at the top ports. The flow stitches them under these rules:

* Each ``Q`` delay line is already a shift register. Each of its bit columns
  serves as a chain segment of 64 flops with one scan mux at its head.
  The 448 segments are shared equally by the four chains.
* A chain never ends on a synchronizer's first stage.
* The reset synchronizers are left out of the chains, and ``test_mode``
  bypasses them so that the reset pin drives the reset directly.
* ``scan_out`` is gated by ``scan_en``, and ``mbist_done`` and
  ``mbist_fail`` by ``mbist_en``, so they are constant outside their modes.

At the top, ``scan_en`` reaches every scan flop and clock gate of the
spine and the partitions' ``scan_en`` pins, along the whole die. After
global placement it gets a buffer tree by recursive bisection of its
loads: each leaf buffer drives at most 48 loads that lie near each other,
and each buffer above it drives four. ``repair_design`` then buffers the
long wires between the levels. Left to ``repair_design`` alone, the net
became a chain of about 60 buffers, each driving 50 to 150 loads and the
next buffer (run record r28).

A partition chain is planned at about 9,250 flops, about 93 us of shift.
``SDFHx1`` has only a ``QN`` output, so the chains invert where the flow uses
it, and the shift simulation expects that.

March C- makes 10 accesses per word. The 256-word macros take 2,560 cycles
and the 128-word macros 1,280. All twelve run together, within the 3,000
cycles that :doc:`interface` allows. The top's ``mbist_done`` is the AND of
the partitions' and ``mbist_fail`` the OR.

Floorplan
---------

Partition
~~~~~~~~~

The outline is 3:2 with the wide side on the outer edge, about 255 x 170 um at
53% utilization (macros, cells and taps over the core). The size is set again
from the trial netlist. Signals use M1 to M6, and each port is registered
within 20 um of its pin.

================== ================== ===== =============== ================================ ===========
Group              Macro              Count Size (um)       Place                            Orientation
================== ================== ===== =============== ================================ ===========
Bit planes         fakeram7_128x64    3     16.72 x 21.60   Row in the middle of the north   R0
                                                            edge, pins facing west into a
                                                            gap
Posteriors         fakeregfile_128x64 6     8.36 x 33.60    Two columns of three, flush with MY
                                                            the west edge
Check state        fakeram_256x64     3     16.72 x 42.00   One column, flush with the east  R0
                                                            edge
================== ================== ===== =============== ================================ ===========

All three macros have their signal pins on the west side in R0. MY turns
the posteriors to face east, toward the logic, and the bit planes and the
check-state macros face west as they stand. A gap for pin access is left on the pin side of every macro that
faces another macro's back, which applies to the western posterior column and
to the first two bit planes. Macros sit flush with the core edge because rows
shorter than 14 um get no tap.

The lanes, rotators and delay lines fill the centre between the macro
columns. The placer does not keep them in lane order: on the routed
partition each lane's cells spread over most of the centre (run record
r31).
The ingest and the syndrome counter sit in the north, by the channel pins.
The layer sequencer, output and BIST logic sit along the south edge, with the
root clock gate near the ``clk`` pin.

Channel pins are on the north edge and the spine pins, ``clk`` included, on
the south edge, both on M5.

Top
~~~

The die is 1,117.152 x 384.480 um, frozen at the RTL freeze:

* Across, from the west, a 2.176 um margin, four partitions of 269.136 um at
  a pitch of 281.088 um (a whole number of M7 tracks), so three channels of
  11.952 um, and a 2.576 um margin.
* Up, from the south, a 2.16 um margin, the south row (179.28 um), the spine
  (21.6 um), the north row (179.28 um) and a 2.16 um margin.

The north row holds ``u_ch0`` to ``u_ch3`` from west to east in R0, with
their outer edges toward the die's north edge. The south row holds ``u_ch4``
to ``u_ch7`` in the same order, mirrored (MX), with their outer edges toward
the south. The spine runs east to west between the rows.

* The channels are plain, with no cells other than taps and fill.
* ``chN_*`` pins sit at the die edge beside partition ``u_chN``.
* The AXI4-Stream and the register port leave at the east end, centred on the
  spine, together with ``cfg_clk`` and ``cfg_rst_n``, which serve only the
  register port.
* ``clk``, ``rst_n`` and the test pins leave at the west end.
* Signals route up to M7, over the partitions too. M8 and M9 carry only the
  supply.

Each channel's buses run to the east end on their own, and with M8 kept for
the supply every east-west wire stays in the spine's band. At full width a
channel needed 64 wires of configuration, 57 of reports and 73 of decoded
words, and west of ``u_ch3`` and ``u_ch7`` six channels passed, about 1,160
wires. The 21.6 um band has about 600 M2, 450 M4 and 330 M6 tracks, of which
M2 also serves the cells' pins, so about 1,000 remain at the router's 0.25
derating. The frozen outline left no room for the channels along the spine
that the first floorplan had, so the spine buses are narrowed instead:

* A decoded word (71 bits with its status and ``last``) crosses the spine in
  four beats of 18 bits, with valid and ready (``rrg_sp_narrow`` beside the
  partition, ``rrg_sp_widen`` at the east end). A channel then sends a word
  every four cycles, so a codeword's output takes 512 cycles and the load
  that runs with it stalls for the same time, about 4% of a ten-iteration
  codeword at 32 lanes.
* The selected table (40 bits) crosses one entry a cycle, with valid and
  ``last``, whenever it differs from the copy last sent (``rrg_sp_table_tx``
  and ``rrg_sp_table_rx``). The partition's copy is updated whole once the
  last entry arrives, so a load never sees a mix of two tables. A new table
  reaches the partition at most 22 cycles after the register file holds it.

A channel then takes 31 wires of configuration, 57 of reports, 20 of words
and 2 of BIST status, 110 in all, and about 660 wires pass west of ``u_ch3``
and ``u_ch7``. This is still the top's main routing risk, and its global
route must show no overflow in the band. The first global route with the
narrowed buses still overflowed: the spine's own logic fills the band to
about 50% between x = 300 and 950 um, and the register file alone takes
3,280 um2 of it, so the band's local wiring sets the limit.

Across a vertical cut the band offers about 750 tracks after derating and
the supply grid, and up to 1,071 nets crossed one cut in the stock
placement. Two further measures follow:

* Each partition leaves M6 to the top in a 60 um strip along its spine
  edge, and the top's M6 straps stop at the partitions.
* The threshold fit's weight is selected inside each channel's register
  block from the fit's one-hot channel and read selects, and the eight
  11-bit terms are ORed, so 11 wires reach the fit in place of 616. Each
  block also gates its own read word with its channel select. Latency and
  results are unchanged.

Supply grid
~~~~~~~~~~~

========= ============================================================ ===========
Layer     Use                                                          Level
========= ============================================================ ===========
M1, M2    Rails along the cell rows                                    Partition
M5        Vertical straps, 0.12 um, a VDD and VSS pair every 2.16 um,  Partition
          reaching the macros' M4 supply pins
M6        Horizontal straps, 0.288 um, a VDD and VSS pair every        Partition
          4.32 um, the partition's supply pins
M7        Vertical straps over the partitions, 0.544 um, a VDD and     Top
          VSS pair every 10.8 um
M8        Horizontal straps, 1.6 um, dense mesh                        Top
M9        Vertical straps, 1.6 um, dense mesh, cut under the bump      Top
          columns
Bumps     50 um pitch, VDD and VSS alternating in a checkerboard       Top
========= ============================================================ ===========

M6 and M8 are both horizontal, and the M7 straps join them. Each M7 strap
with its spacing covers about 10 of the 169 M7 tracks in a 10.8 um pitch.
The supply therefore takes about 12% of M7 over the partitions. The M8 and M9 pitch is
planned at 8 um for a VDD and VSS pair and is set by the IR trial. M6 joins
M7 through vias at a 0.078 um cut pitch and M8 joins M9 at 0.114 um, because
the default pitches break the V6 spacing and the GDS wire rules.

The bumps form an array of 22 columns by 7 rows centred on the die. Bump
column ``i`` lies at ``x = 33.576 + 50i`` um (``i`` = 0 to 21) and row ``j`` at
``y = 42.24 + 50j`` um (``j`` = 0 to 6). A bump is VDD when ``i + j`` is even
and VSS otherwise, 77 of each, and each pad is 16 um wide. The bumps land on M9. A continuous M9 strap
under a bump column would touch bumps of both rails, so under each bump
column M9 is cut into one segment per bump, on that bump's rail, and each
segment is joined to the M8 straps of the same rail. Elsewhere the M9 straps
run the full height of the die.

The partition pitch of 281.088 um is not a multiple of the bump pitch, so
the bump columns fall differently on each column of partitions. No column's
centre line crosses a posterior macro. The pads of the columns at
``x`` = 33.576, 283.576 and 583.576 um overlap the posterior macros of
``u_ch0``, ``u_ch1`` and ``u_ch2`` (and ``u_ch4``, ``u_ch5`` and ``u_ch6``),
whose edges lie 3.6, 0.8 and 0.2 um from those centre lines. The column
nearest the posterior macros of ``u_ch3`` and ``u_ch7`` passes 10.3 um
away, outside its pad, so the IR analysis reports those two partitions
separately.

A grid-only IR trial at the estimated virus power is run on the first
floorplan, before the die is fixed. Its result is not yet recorded.

Sizes and margins
-----------------

Figures marked planned are replaced by the run that measures them. Figures
that rest on the SRAMs' typical-only models are estimates.

Macro area
~~~~~~~~~~

================== ===== ============== ==========
Macro              Count um2 each       um2
================== ===== ============== ==========
fakeram7_128x64    3     361.15         1,083.5
fakeregfile_128x64 6     280.90         1,685.4
fakeram_256x64     3     702.24         2,106.7
Total              12                   4,875.6
================== ===== ============== ==========

Cells
~~~~~

The first synthesis was made at 64 lanes, and the partition is now built at
32 lanes (run records r01 and r03).

==================================== ================= =================
Item                                 Planned           Synthesized
==================================== ================= =================
Partition cells at 64 lanes          about 61,000      132,560
Partition cells at 32 lanes          about 48,000      93,955
Of which flops (32 lanes)            about 37,000      40,126
Delay-line flops                     28,672            28,672
Row-state registers                  7,168             6,144 (4 x 1,536)
Top cells, spine only                about 16,000      about 44,000 (all
                                                       cells, eight
                                                       partitions as
                                                       blocks)
==================================== ================= =================

Cell counts are those that the sign-off size check counts, buffers and ties
aside, except the top's, which counts every cell of its synthesis. The
partition's planned size is 94,000 cells, the 32-lane synthesis, because the
first estimate left out the delay lines (28,672 flops), which are storage.
The size check allows 1.5 times the planned sizes. The row-state registers
hold the 12-bit state of 128 rows for four layers at once (the one being read,
the one prefetched, the one written back and the one whose ``R_old`` is in
use).

Partition area
~~~~~~~~~~~~~~

The outline was derived from the synthesized area at 53% utilization, with
every flop counted as a scan flop (``SDFHx1``, 0.3645 um2). At 32 lanes the
cells take 20,172 um2 and the macros 4,876 um2, so the core is 47,287 um2 and
the 3:2 die 269.136 x 179.280 um (48,251 um2), about 5% wider and taller than
the planned 255 x 170 um. The outline has been fixed since the RTL freeze:
the floorplan stage takes it as given and reports the utilization at
synthesis against it. Taps, the clock tree and hold buffers are still to
come, so the placed utilization rises above 53%.

Throughput and lane count
~~~~~~~~~~~~~~~~~~~~~~~~~

The plan's rule sets ``LANES`` to whichever of 32 and 64 brings the partition
nearer 26,000 cells, after a first synthesis at 64 lanes. That synthesis gave
132,560 cells (run record r01), so ``LANES`` is 32. At 32 lanes the halves of
pairs 0 and 1 are interleaved so that the turnaround stays within 8 cycles.

============================ ============== ==============
Figure                       64 lanes       32 lanes
============================ ============== ==============
Layer period                 72             136
Iteration                    576            1,088
Codeword period              about 6,340    about 11,520
Throughput per channel       1.03 Gb/s      0.57 Gb/s
============================ ============== ==============

At 32 lanes each posterior word serves two cycles and the macros keep their
shapes, because the kit has no 32-bit 1R1W macro. The halves of pairs 0 and 1
must then be read interleaved (pair 0 half 0, pair 1 half 0, pair 0 half 1,
pair 1 half 1), or a step that shares only pair 1 would turn around in 10
cycles instead of 8.

Power
~~~~~

============================ ============================================
Item                         Estimate at the virus load
============================ ============================================
Macros per partition         27.6 mW (3 x 1.6, 6 x 2.6 and 3 x 2.4 mW)
Cells per partition          about 45 mW
Partition                    about 73 mW
Eight partitions             about 580 mW
Top cells                    about 12 mW (scaled from the partition by
                             cell count)
Block                        about 0.6 W
============================ ============================================

At 0.7 V the block draws about 0.85 A, about 11 mA through each of the 77
bumps of each rail.

IR drop
~~~~~~~

The limit is 3% of 0.7 V at 1.25 times the virus load, which is 2.4% (16.8 mV)
at the virus load itself. The drops of the two levels add, and we split it:

================================ ======= =======
Level                            Share   mV
================================ ======= =======
Top, bumps to partition pins     1.0%    7.0
Partition, pins to cells         1.4%    9.8
Total                            2.4%    16.8
================================ ======= =======

The first split gave the top 2.0% and the partition 0.4%, on the reasoning
that the top's current spreads tens of microns through M9 and M8 before it
reaches the M7 straps. The grid-only trial (run record r02) read 0.34% to
0.37% at the partition pins and 0.71% on the spine's worst cell, while the
placed partition's own drop came out near 0.55% (VDD and VSS sums of 5.47 and
8.11 mV at 1.25 times the load, placed databases). The partition therefore
gets 1.4%, which leaves it about two and a half times its placed drop for the
clock tree and the routed load. The top keeps 1.0%, about 40% above its trial
figure, and can add M8 and M9 straps without taking signal tracks if it needs
more. The project's in-place script checks the sum at 1.25 times the load on
every instance.

Idle power
~~~~~~~~~~

With all channels parked and ``clk`` running, standard-cell power must stay
within 15% of full load, about 56 mW of about 372 mW (estimate). That is left
to the spine, the top clock tree, the short branch from each partition's
``clk`` pin to its root gate, and leakage.

Threshold voltage
~~~~~~~~~~~~~~~~~

SLVT cells are at most 28% of the cells at each level, and the project's own
script counts them. They leak the most, and the limit also protects the idle
budget.

Port budgets
~~~~~~~~~~~~

The top's budgets are in :doc:`integration`. The partition's follow from them:

============================ ========= ===============================
Partition ports              Budget    From
============================ ========= ===============================
Channel inputs (``ch_in_*``) 0.55 ns   Top 0.5 ns plus 50 ps of
                                       top-level wire
``ch_in_ready``              0.55 ns   The same
``ch_ofs_*``                 0.675 ns  Top 0.625 ns plus 50 ps
Spine ports                  0.625 ns  Half the period each way, so
                                       the spine's register and the
                                       port register share it
``rst_n``                    0.45 ns   Also opens the root gate, which
                                       is clocked about 500 ps ahead of
                                       the registers
Test ports in shift          5 ns      Half the 10 ns period
============================ ========= ===============================

Budgets count from the mean clock arrival at the port registers.

RTL freeze
----------

The RTL is frozen at commit ``26d80b8``, the first full pass to GDS. From
then on an RTL change needs a reason from a report, a review finding or a
failing test, and the commit that makes it names that reason. Finding T9 of
the review is such a reason and has not been acted on yet.

The die outline follows from the partition at 53% utilization and the top
arrangement. The partition is 269.136 x 179.280 um. Four of them side by
side with three 11.952 um channels, the two rows around a 21.6 um spine,
and 2.16 um margins give a die of 1,117.152 x 384.480 um, or 429,523 um2.
That area is the figure for a goal on ``die_area_um2`` at the top.
