# Dessie-RRG

Dessie-RRG is the eight-channel read-retry soft-decision grader and LDPC
decoder of an SSD controller, in ASAP7 at 800 MHz. Each NAND channel has a
partition, `rrg_channel`, that builds a 3-bit soft index per bit from up to
seven reads of a page, maps it through an adaptive LLR table and runs layered
offset min-sum decoding on an 8,192-bit QC-LDPC codeword. The top,
`dessie_rrg`, holds eight copies of the hardened partition around a spine with
the register port, page sequencing, threshold fit, table refresh and the
128-bit AXI4-Stream output.

![rrg_channel routed](runs/pictures/rrg_channel_routed.png)

## Targets and results

Nothing is signed off yet. The RTL was frozen at commit `26d80b8` and changed
after the freeze at commit `dbf15d6` (four-state check, review finding T9),
at commit `7bb887a` (the reset pin opens the partition's root clock gate,
review finding C9), at commit `a5e8b49`, where the spine's decoded words
cross in four 18-bit beats and the selected table one entry a cycle
(review finding C10), and at commits `a025f1a`, `019a2ef` and `c1808d2`
(review finding C11), where the threshold fit's weight and the register
reads are selected in the channel register blocks, chained along the spine
and registered there. The partition's RTL changed last at commit
`f8755f2`, where the root clock gate gets its own force register, and the
top's at commit `2889251`, where a table refresh became one event.

Both levels were rebuilt from synthesis on a replaced machine with the RTL
of `2889251` and the flow of `9f22b0d` (r33), and `signoff` ran on both
routed layouts. Their hand-off views were then written again from those
layouts with one timing model a corner for all three modes (flow of
`b42519e`, r34); the top's ECO, which reads the partition's models, ran
again and made the same layout, and `signoff` ran on both levels once
more. The partition passes every check but routing: DRC, LVS,
equivalence, setup (+35.9 ps at SS), hold (+5.3 ps at FF), electrical,
clocks, IR, power, all 20 gate-level runs (BIST included), the mutants,
the run record and the rebuilt views among them; one M4 short at an SRAM
pin, which the ECO's full route left, keeps routing open (`signoff`
OPEN). The top routed clean after its ECO, and passes 22 checks, LVS,
routing, equivalence, crossings, grid, power, all 24 gate-level runs and
`constrained` in every mode among them (r34). It misses setup
(-1,742.9 ps on the scan inputs into the partitions in func mode, -384.5 ps on the register port's write data on the flow's
report), hold (-228.1 ps at SS, -152.4 ps at FF), slew, clock skew and
slew, IR, structure, the abstract's obstructions, levels and the run
record, each listed in `signoff/pending`. Its drc, run on its own,
passes on 874 of the die's 4,368 windows (r33, and r34 on the same layout). IR reads 6.2% of 0.7 V against the top's 1.0% because
`signoff` feeds each partition's current at the middle of its strap-long
supply pins; the project's in-place script, which spreads it along the
straps, reads a worst sum of 7.04 mV (1.01%) at 1.25 times the load
against 21 mV on r33's layouts, as on r32's, and stands in.
Each figure names the run record in `runs/` that made it and the commit
it ran on.

| Target | Specification | `rrg_channel` | `dessie_rrg` | Source |
|---|---|---|---|---|
| Core clock at SS, 5% OCV | 1.25 ns | setup WNS +35.9 ps, `signoff` on r33's routed layout (`9f22b0d`) | `signoff` on r33's routed layout: setup -1,742.9 ps from `scan_in` into the partitions in func mode, 850 of 25,398 endpoints in all; the flow's final report gives -384.5 ps on the register port's write data into `u_reg_file` (`9f22b0d`) | r33 |
| Hold at SS and FF | met | `signoff`: met at every corner and mode, +13.4 ps at SS, +5.3 ps at FF (`9f22b0d`) | `signoff`: -228.1 ps at SS, -152.4 ps at FF (2,038 endpoints), partition outputs into the spine, after the ECO (`9f22b0d`) | r33 |
| Register latency at SS | within about 100 ps | `signoff` clocks PASS, 15 of 15 items, port register spread and clock slew among them (`9f22b0d`) | `clk` mean 1,238 ps at SS; port registers up to 191.4 ps from the mean (bound 62.5), clock slew 102.1 ps at TT on 85 pins (`signoff`, `9f22b0d`) | r33 |
| Constraints, every mode and corner | budgets, 38/8 ps, derates | `signoff --early` PASS (sdc, constrained, exceptions, `d5a63b7`); on r33's routed layout with r34's models, PASS (`b42519e`) | `signoff --early` PASS on the netlist; on r33's routed layout with r34's models `sdc`, `exceptions` and `constrained` PASS, every `scan_out` port timed in shift mode (`b42519e`) | r20, CI, r34 |
| Benches, every run | pass | 13 of 13 items pass (`signoff`, `9f22b0d`) | 16 of 16 items pass (`signoff`, `9f22b0d`) | r33 |
| Coverage | 90% of lines and branches | 100% and 100%, 2 points excluded (`signoff`, `9f22b0d`) | 100% and 100% (`signoff`, `9f22b0d`) | r33 |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 (`signoff`, `9f22b0d`) | 29 of 30, 14 of 20 (`signoff`, `9f22b0d`) | r33 |
| Four-state reset | control outputs known | 17 of 17 (`d189e12`) | 8 of 8 (`d189e12`) | `make four-state` |
| Iteration at 64 lanes | 576 cycles or less | 544 (1,088 at 32 lanes) | 544 | `test=virus` |
| Layer turnaround | 8 cycles or less | 8 | 8 | `test=virus` |
| Synthesized cells | 1.5 x planned (94,000 partition) | 93,819 cells, buffers and ties aside, `signoff` size PASS (`d189e12`) | 44,027 cells, buffers included | r27, r01 |
| SLVT share | 28% or less | 17.4% of the routed layout's cells (`b86f8e6`, r30; not counted on r31's ECO) | 20.9% after placement | r30, r04 |
| Die outline | frozen at the RTL freeze | 269.136 x 179.280 um (48,251 um2), 53.0% at synthesis | 1,117.152 x 384.480 um (429,523 um2) | floorplan |
| Global route | no overflow | none, 30.54% of the derated tracks, with M6 left to the top in a 60 um strip (`9f22b0d`) | 1 gcell over (the flow's bound 3), left to the detailed route, which ended clean after the ECO; the estimate, left unrepaired as the top's settings ask, read setup -254.1 ps (`9f22b0d`); r31's route had ended without overflow | r33, r31 |
| Scan shift | every chain | 4 chains through 19 lockup latches, with the top | 34 of 34 chains, 665 lockup latches, placed database | `make scan-shift-top` |
| Static IR drop at 1.25 x virus | 21 mV in place, 1.4% partition, 1.0% top | `signoff` ir on the routed layout at 1.0 x (139.7 mW): 2.19 mV VDD (0.31%), 1.79 mV VSS (0.26%), fed at its M6 pins, so 2.74 mV (0.39%) at 1.25 x (`9f22b0d`); the worst lies beside the posterior macros, not at the rotators (`make lane-array-ir`, r31) | `make ir-in-place`, standing in for `signoff`'s ir (a `tool:` row in `signoff/pending`): at 1.25 x, 4.33 mV VDD and 4.72 mV VSS at the partition pins (0.54% at 1.0 x, share 1.0%), worst sum 7.04 mV (1.01%) against 21 mV, the same on r33's layouts (`9f22b0d`) as on r32's; `signoff` feeds each partition's current at the middle of its strap-long M6 pins and reads 6.20% and 6.39% at 1.0 x on r33's layout as on r32's (`9f22b0d`) | r33, r32 |
| Idle cell power | 15% of full load | 2.12% of the block's virus power (13.5 of 640.0 mW at TT, top and eight partitions, clock tree in), routed databases of r33 (`9f22b0d`); r32: 2.09% | same figure | `make idle-power`, r33 |
| BIST on the final netlist | pass | the routed netlist passes all 20 `signoff` gate-level runs, BIST included (`9f22b0d`) | all 24 `signoff` gate-level runs pass on the routed netlist, BIST included (`9f22b0d`) | r33 |
| DRC, LVS, GDS, hand-off views | clean | `signoff` DRC PASS (98 of 486 windows), LVS PASS, equivalence with the synthesized netlist and the RTL PASS; routing open on one M4 short between `net6923` and `u_post5/u_mem`'s pins that the ECO's full route left (`9f22b0d`, again with `b42519e`); GDS and views rebuilt with one timing model a corner for all three modes and an SDC a mode, each model with an arc at every port that a mode times, LEF and Liberty committed under `views/` and held to the rebuilt ones (`b42519e`) | `signoff` LVS, routing, equivalence, rtl and constrained PASS; DRC PASS (874 of 4,368 windows, run on its own, `b42519e`); GDS and views rebuilt with one timing model a corner for all three modes and an SDC a mode, each SDC passing the view SDC check and each model with an arc at every port that a mode times, LEF and Liberty committed under `views/dessie_rrg/` and held to the rebuilt ones (`b42519e`) | r33, r34 |

## Status

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`), review table
  (`doc/design_review.rst`, R1 to R16, S1 to S5, T1 to T9, C1 to C11),
  integration notes.
- Bit-accurate model, code table and test vectors.
- RTL of both levels at full size, 32 lanes; both self-checking benches pass
  every run, with full line and branch coverage.
- Review finding T9: a channel parked through reset takes no beat; the
  channel bench asserts it.
- The four-state reset check passes at both levels.
- Every stage from scan insertion on joins new cells to the supply nets and
  stops on a supply pin left on no net.
- The partition's designed clock tree (plan, Partition clock tree) and the
  top's trunk to the partition clock pins.
- Scan chains ordered by clock gate and clock leaf, with lockup latches,
  and the scan shift check through them.
- The top's pin access at the partition clock pins (DRT-0073): the pin now
  has M5's default width.
- Review finding C9: the reset pin opens the partition's root clock gate
  directly. `make power-up-ch` and `make power-up-top` run the RTL benches
  from all-zeros and all-ones (8 of 8 and 6 of 6 pass). Since the root
  gate is clocked about 500 ps ahead of the registers, `rst_n` now has a
  450 ps budget at the partition instead of half the period (plan, Port
  budgets); with half the period the clock tree stage missed setup by
  80.4 ps on that path.
- Review finding C10: the spine's decoded words and tables are narrowed to
  110 wires a channel (plan, Top). `make unit-spine` checks the four new
  units (456,815 checks; each of 15 broken copies of the units fails it),
  and the top bench adds a core reset while a table crosses the spine
  (`+test=reset_table`).
- Review finding C11, in RTL: each channel register block selects the
  threshold fit's weight term and registers its own read word, chains both
  along the spine in the floorplan's column order and decodes its own
  selects (`a025f1a`, `019a2ef`, `c1808d2`). The nets between the blocks
  and the hub fall from 481 to 185; both restructurings are proved equal
  to the previous top by yosys (`equiv_simple -seq 2`, partitions as black
  boxes), and the read pipeline adds one `clk` cycle inside the register
  port's 10-cycle limit. The top's overflow in the two-iteration trial
  falls from 46,741 to 3,282 (r25); the item stays open until the top
  routes.
- The partition's clock tree puts repeaters on clock wires over 50 um and
  builds its delay chains from LVT buffers (`1721d11`, r24): no clock net
  ends more than 51 um from its driver after the tree, and port registers
  sit within 32.4 ps of the mean on the placement estimate (51.0 ps with
  RVT chains).
- The partition's stretched clock leaf is split after the tree, and slew
  and hold are repaired on the global route's estimate with a 20% and a
  10 ps margin, so that the detailed route starts from a database that the
  ECO stage only touches up (r19, r20).
- The ECO stage on the routed database (`make eco-ch`): the reset term at
  the root gate where the netlist predates it, splits of clock nets over
  65 ps at SS, resizing of the drivers over the slew limit and hold
  repair to 5 ps. A block may have it route every net again once it has
  changed anything (`eco_full_route`), which the partition does, since its
  incremental route stopped on pins without an access point far from the
  changes (DRT-1231, r24 and r26); otherwise it routes the changed nets
  and their neighbours, retrying after such a pin.
- The partition's root clock gate has its own force register, and the
  reset pin still opens it directly (`rtl/rrg_clock_ctrl.sv`, r27): the
  reset's setup at the gate went from -44.7 ps to +8.2 ps after the clock
  tree repair and +37.2 ps routed, and the clock tree views ask the top
  for `rst_n` 328 ps before the clock instead of 478 ps.
- The partition rebuilt from synthesis on the replaced machine (flow
  `d189e12`, r27): global route without overflow, detailed route with one
  marker left, the ECO's full route clean, fill, GDS and views. `signoff`
  passes DRC, LVS, equivalence with the synthesized netlist and the RTL,
  IR, power, routing, grid, structure, placement, macros, crossings,
  corners, parasitics, the constraint checks, the benches, coverage,
  mutants and all 20 gate-level runs (BIST included). `signoff` 1.6d's drc
  no longer cuts shapes at its window edges; `make drc-windows-ch` stays
  for a marked window.
- The top's clock tree branches start at the trunk's centre (r28): the
  eight partition clock pins arrive within 10 ps of each other at 615 ps,
  and the spine's branches one partition insertion delay later; the
  clock tree repair needs 7,980 hold buffers, against 10,204 before.
- The top's nets over 1,000 loads, the scan enable (12,114) and the hub
  reset (2,188), get buffer trees after global placement
  (`flow/common/fanout_tree.tcl`), 341 and 85 buffers; `repair_design`
  had made chains of about 60 and 30 buffers of them. The global route
  then ends without overflow, and the scan enable left the route
  estimate's worst list (r29).
- The top's channel reset registers, with the inverter behind each, sit
  beside their partitions' `rst_n` pins; the reset into `u_ch4/rst_n`
  went from -109.8 ps after the clock tree repair (r28) off the list of
  misses, and reads -45.6 ps (`u_ch7`) on a global route trial's
  estimate before repair (r29).

- The partition's port register spread and slew (r30): with port leaves
  that may take a tap up to 100 um away, `signoff` finds the port
  registers within 54.5 ps of the mean (bound 62.5 ps, r27: 103.3 ps), and
  with the ECO resizing drivers over 288 ps no pin is over the slew limit
  (r27: 23 pins).
- The top's cloned clock gates (r30): the tree builder split each of the
  output slice's gates and left the copy's 129 registers on the gate
  itself, at 680 ps of slew and 350 ps after the spine's mean. A second
  call of the tree builder now builds those trees; the spine's registers
  span 1,062.8 to 1,308.0 ps instead of 1,036.7 to 1,536.8 ps, and the
  clock tree repair needs 8,318 hold buffers instead of 9,509.
- The stages' hold report gives the worst path over every path group
  (r30); it had printed the first group's, which read +72.5 ps beside a
  hold TNS of -61,148.6 ps at the top.
- The partition's port registers and clock slew (r31): the ECO's clock
  leaf split now puts the new buffers of a port register leaf beside the
  leaf driver (`eco_clock_parallel`), since one level below it made 11
  port registers 77.7 ps late. `signoff` finds them within 59.7 ps of the
  mean (bound 62.5 ps), clock slew at 49.1 ps, and hold at SS and TT met.
- The decoder's lane array, one of the known IR risks (r31): `make
  lane-array-ir` gives the drop, the strap track share and the signal
  track use over the lane array. The worst drop, 2.18 mV at 1.0 x, lies
  beside the posterior macros; the rotator cells see at most 0.50 mV. The
  M5 and M6 straps take 22.3% and 19.3% of the tracks there with their
  spacing, and signals 10.3% and 9.0%.
- The partition's hand-off LEF and Liberty are committed under
  `views/rrg_channel/` (`make commit-views-ch`), each naming its
  generator, and `signoff`'s rebuilt check holds them to every new build.

- The top routed to the end (r32): the ECO removes the top's VDD stubs
  that started 0.124 um above the north partitions' M5 pins
  (`flow/common/pin_straps.tcl`), where all 19 violations of the first
  detailed route lay, renames the tree builder's clock gate copies whose
  names the parasitics reader could not find, and takes the global route
  stage's options for its incremental route. Its detailed route ended
  with no violation in 54 minutes at 12.4 GB; `signoff` passes routing
  and LVS at the top, and its hand-off LEF and Liberty are committed
  under `views/dessie_rrg/`.
- The top's clock-domain crossings are listed (the register port's
  four-phase crossing, the reset synchronizers), and `signoff`'s
  crossings check passes 9 of 9; its grid check, fed at the bumps, passes
  7 of 7 (r32).
- Idle power (design review C7, r32): on the routed databases of both
  levels, with the benches' idle and virus runs on the final netlists,
  the block's standard cells take 2.09% of their virus power when every
  channel is parked (limit 15%).
- A table refresh is one event (`2889251`, r33): the refresh unit takes
  `CH_CFG.table` and `CH_CFG.refresh` with a report's first bin and writes
  all of its entries in one cycle, so a `CH_TBL` write in that cycle wins
  for the whole register. The top bench's `refresh` run sweeps `CH_CFG`
  and `CH_TBL` writes across the report from the ports; it fails 10
  trials on the RTL before and passes on `2889251`.
- The top's delay chains are LVT like the partition's tree (`625fb07`,
  r33). `make clock-alignment` on the top's clock tree database gives the
  spine's offset from the partitions' port registers as -18.4 ps at SS
  and -14.1 ps at FF (RVT chains: -17.2 and -31.7 ps), a drift of 4.3 ps
  against the check's 10.
- The hand-off views serve every mode (`a656305`, `b42519e`, r34): one
  Liberty model a corner, written from the base constraints with the
  test inputs free and none of the flow's bounds, and `NAME_func.sdc`,
  `NAME_shift.sdc` and `NAME_mbist.sdc`, each from its mode file. Each
  SDC is read back into a fresh `sta` session on the final netlist with
  nothing unmatched (a copy with one missing pin fails the check), and
  each model must have an arc at every port that one of the modes leaves
  free by case analysis (r33's func-mode models fail it at `scan_out`,
  and the top's at `mbist_done` and `mbist_fail`; a copy of the slow
  model without one port's arcs fails it in the same step). At the top,
  `signoff`'s constrained check passes in every mode.
- The top of r33 routed clean: its ECO removed the 15 VDD stubs at the
  north partitions' M5 pins where 16 of the detailed route's 18 markers
  lay, and its route ended with no violation. `signoff`'s drc passes on
  its GDS, on 874 of the die's 4,368 windows (r33, and r34 on the same layout).
- The interface, plan and integration notes settle the cases that a
  reader had to guess, give the bump array as built (22 x 7, 77 a rail)
  and the codeword period with the narrowed spine (11,520 cycles,
  0.57 Gb/s a channel) (`eea11d7`).

Open (each with its figure in `signoff/pending` where `signoff` checks it):

- Partition, on r33's layout (flow `9f22b0d`, and again with r34's
  models, `b42519e`): `signoff` passes every check but routing, which finds one M4 short between `net6923` and
  `u_post5/u_mem`'s pins at (27.692, 45.324) um, left by the ECO's full
  route of every net. A marker at the same macro edge ended r27's, r29's
  and r31's routes too; r30's second ECO route had ended clean, and a
  second pass routed incrementally on r31 (r32) stopped three times on
  pins without an access point. The 756 hold buffers that r33's ECO put
  at the SRAMs' write data pins (against 40 ps of uncertainty there) are
  near that edge. The wire is a jog of `net6923` from an M5 run over the
  SRAM's edge down to M4 at x = 27.708 um, 0.044 um inside the SRAM's M4
  supply shapes, which end at 27.752 um; the detailed route stage had
  left the same marker, and the ECO's full route of the same database
  laid it again. A trial that routed the net alone behind a blockage at
  the marker stopped after 20 minutes on a scan enable pin without an
  access point in `g_lane[21]` (DRT-1231), as r31's second pass had; the
  cause was not traced further.
- The spine is clocked about 18 ps ahead of the partitions' port
  registers at SS and 14 ps at FF on the clock tree stage's database, and
  7.5 ps and 2.2 ps ahead on the routed top before its ECO (r33, both on
  placement estimates), since its
  branches are balanced to the partition view's largest clock tree path
  (555.4 ps) and not to the port registers' mean.
- The partition's model carries `scan_in`'s setup and hold arcs in every
  mode, since the scan flop's arcs on its scan input carry no condition
  on its scan enable and a model has no function that the top's case
  analysis could use; at the top they give the func-mode misses from
  `scan_in` into the partitions (r32, r33, r34).
- Dangling cells: after the partition's clock tree repair some nets have
  a driver and no load (56 in r24: repair buffers, tie cells and a clock
  leaf buffer whose sinks moved to port-register leaves). The flow does
  not remove them yet; they were not counted again on r27.
- The top, on r33's routed layout (RTL of `2889251`, flow of
  `9f22b0d`) with r34's models (flow of `b42519e`; `signoff` with drc
  run on its own, each item in `signoff/pending`; every figure below
  the same in r33's and r34's runs):
  - setup -1,742.9 ps at SS on the scan inputs into the partitions in
    func mode, since the partition's Liberty keeps its scan input's setup
    arc; the register port's write data into `u_reg_file` reads
    -384.5 ps on the flow's final report, on spine nets that the
    detailed route laid on M4 and below, and `u_thresh_fit`'s weight
    fetch -238.8 ps; the ECO repairs no setup. r32's route had read
    -134.3 ps on the same paths before its ECO; this run's global route
    estimate read -254.1 ps.
  - hold -228.1 ps at SS and -152.4 ps at FF after the ECO, from
    partition outputs into `g_spine[*].u_narrow`; the ECO's repair timed
    its 290 new clock buffers and 4,019 changed cells on estimates
    (-110.6 ps at SS after its edits).
  - slew: 52 pins over 320 ps, up to 629.8 ps, on spine nets driven from
    partition outputs, which the top leaves unbuffered since its global
    route keeps the first route without `repair_design`.
  - clocks: port registers up to 191.4 ps from the mean (bound 62.5),
    the output slice's, and clock slew 102.1 ps at TT on 85 pins.
  - IR: `signoff` gives 6.20% (VDD) and 6.39% (VSS) of 0.7 V at the
    virus load, against the top's 1.0%, because it feeds each partition's
    current into the middle of its M6 supply pins, which run the
    partition's width; `signoff` 1.6d gives the same on r33 as on r32.
    With the current spread along the straps and the kit's sheet
    resistance on M7 to M9, `make ir-in-place` read 4.72 mV at the
    partition pins (0.54% at the virus load) and a worst sum of 7.04 mV
    (1.01% of 0.7 V) against 21 mV on r32, and stands in, as a `tool:`
    row in `signoff/pending` says; on r33's layouts it reads the same.
    The power checks' gate-level runs leave the top bench's own code out
    of their trace (`scripts/power_trace.vlt`), since Verilator 5.046
    stopped with an internal error at the fork of its refresh run.
  - 10 repeaters with an open input (structure), the partition's routed
    abstract obstructing strips that the clock tree stage's abstract left
    open (macros), the partition's open routing (levels), and no row in
    the run record.
- The top's clock tree repair needs 8,318 hold buffers; most drive scan
  flops' `D` pins inside the spine, from the narrowing units' logic, whose
  registers span about 250 ps of latency on the placement estimate (r30).
- The top's hold at the partition boundary reads optimistic by at least
  14 ps at FF and 26 ps at SS, since the partition's Liberty gives its
  clock-to-output arcs as late arcs only (r28).
- The spine's registers spread over 218 ps at the top, and the spine runs at
  1.15 ns of latency behind the 662 ps trunk (r11).
- Flat timing across the hierarchy, and the requirements' clock gate hot
  spot and insertion delay risks, were not run on the routed top yet.
- Mutants that survive the benches (the bars are met). At the top
  (`signoff` on r33's layout, `9f22b0d`, as in the CI rehearsal of
  `10c3b1f`): 29 of 30 and 14 of 20, with the control count on its bar.
  Survivors: one partition's `mbist_done` bit in
  the AND (equal to its column neighbour's); an early `element_end` in one
  partition's BIST (the macros have no faults); a pipe stage's value
  after `skid_valid <= 1'b1` stuck at 1, which is the value that statement
  already gives; three decoder sequencer control mutants (a constant bit
  in a reset condition, `busy && live` stuck at 1, a reset condition stuck
  at 0), which were not examined one by one; and the table
  sender's reset removed, which escapes `+test=reset_table` because a core
  reset of the 16 cycles that the interface requires lets the cut round
  finish into a receiver still in reset; `make unit-spine`, whose resets
  are 1 to 3 cycles, fails on it. The control sample changes with the
  design. In the partition (`signoff` on `b86f8e6` and again on r33's
  layout, `9f22b0d`): 27 of 30 and 17 of 20, with the same survivors.
  Survivors in the whole sample: a lane gate's test pin stuck at 1 (power
  only), a constant bit in the decoder sequencer's `sum_valid` reset
  condition and one bit of its `back_iteration` register inverted; in the
  control sample: the sequencer's `accept` condition for
  `offset_setting`, a constant bit in its `old_valid` reset condition,
  and the bin statistics' `hard_valid` reset stuck off. These were not
  examined one by one. The
  top's bench runs take 46 s in all, and `signoff` notes that over 40 s
  slows the gate-level and mutant runs.
- CI time (design review C8): the CI of `a707d67` took 28 minutes
  (1,659 s). A rehearsal of `.ci/run` on a clean clone of `456003d` with an
  empty HOME, on this machine with nothing else running, passed 10 of 10
  steps in 17 minutes (1,020 s). A rehearsal on a clean clone of `da37ebd`,
  with a 4-thread global route of the top running beside it, passed 10 of
  10 steps in 29 minutes (1,736 s), the partition's flow lane being the
  longest (1,734 s) and the top's function checks next (1,325 s). CI
  took 972 s at the last landing (`d189e12`). A rehearsal on a clean clone
  of `ea1e89f` with an empty HOME, with the top's global route running
  beside it, passed 10 of 10 steps in 17 minutes (1,011 s). A rehearsal
  on a clean clone of `e86537e`, beside the partition's ECO route at 8
  threads, passed 10 of 10 steps in 27 minutes (1,646 s), the partition's
  flow lane being the longest (1,645 s) and the top's function checks
  next (1,232 s). A rehearsal of `18bbcb7` in the same way passed 10 of
  10 steps in 33 minutes (1,975 s). A rehearsal of `8543c88`, beside the
  partition's `signoff` and two global routes of the top, passed 10 of 10
  steps in 19 minutes (1,161 s). A rehearsal of `ca34c5b`, beside two
  global routes of the top, passed 10 of 10 steps in 17 minutes (993 s). A rehearsal of `bf510bf`,
  beside the top's drc run, passed 10 of 10 steps in 18 minutes (1,104 s). On the replaced machine, a rehearsal of `acd67d2`,
  beside the top's detailed route at 5 threads, passed 10 of 10 steps in
  15 minutes (906 s). A rehearsal of `992fe21`, beside the top's drc run at
  12 cores, passed 10 of 10 steps in 20 minutes (1,208 s). A rehearsal of `a866138`,
  with nothing else running, passed 10 of 10 steps in 17 minutes
  (1,011 s). A rehearsal of `3af9b81`, beside the top's drc run at 7
  cores, passed 10 of 10 steps in 18 minutes (1,105 s).

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the model's
tests, checks that the generated files are current, runs the benches of
both levels from all-zeros and all-ones, runs `signoff` on the RTL and
benches of both levels (design, bench, mutants and, since the RTL
freeze, coverage), takes the partition through global placement
and holds it to the floorplan and scan targets, and runs `signoff run --early`
on both levels. Four lanes run side by side: the function checks of each
level, the partition's flow with its checks, and the top's synthesis with
its early run. On a quiet machine the longest lane, the partition's flow,
takes 15 minutes to its placed database (synthesis 4, floorplan to scan
4.5, global placement 6) before its floorplan check and early run. Flow stages rerun when the
content of their sources changes, so a build folder kept from an earlier
checkout is reused where it is still current.

| Command | What it does |
|---|---|
| `make ci` | Everything above, with a `N passed, N failed` summary |
| `make place-ch`, `make place-top` | Flow through detailed placement, into `build/` |
| `make eco-ch`, `make eco-top` | ECO on the routed database: late netlist patch, names, supply stubs at block pins (top), clock leaves, slew drivers, hold |
| `make eco2-ch` | A second ECO pass on the partition's routed ECO database, routed incrementally; not in the flow's chain, last run at `ac8f83d` on r31's layout (the top's second pass, `ECO_PASS=2`, likewise on r32's) |
| `make final-ch`, `make final-top` | Flow to the routed database and GDS |
| `make views-ch`, `make views-top` | Hand-off views: GDS, LEF, netlist, SPEF, a Liberty model at SS, TT and FF for all three modes, and the SDC of each mode; each SDC is read back into a fresh `sta` session on the netlist, and each model must have an arc at every port that a mode times (`make check-view-sdc-ch`, `make check-view-sdc-top`) |
| `make commit-views-ch`, `make commit-views-top` | Copy each level's LEF and Liberty under `views/` |
| `make power-up-ch`, `make power-up-top` | RTL benches from all-zeros and all-ones register state |
| `make drc-windows-ch` | Each window that `signoff`'s drc marked, checked again from the full GDS with a halo |
| `make unit-spine` | Unit bench of the spine's narrowing, widening and table transfer |
| `make slvt-share`, `make check-top-floorplan`, `make flat-timing` | The project's own checks on the sign-off runs' layouts |
| `make clock-alignment` | Mean clock arrival of the spine's registers against the partitions' port registers at SS and FF, on the clock tree stage's databases; fails when the offset drifts by over 10 ps between the corners |
| `make ir-trial` | Grid-only IR trial of the top at the estimated virus power |
| `make signoff` | Both levels to GDS and views, `signoff` on each, then the own checks |
| `make model`, `make cases` | Regenerate the code package and the test vectors |

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
Verilator, KLayout and Python 3 with NumPy; the layout pictures also need `xvfb-run` (Debian package xvfb). `build/` may be a link to a folder
outside the checkout; every result is rebuilt from committed files.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the SRAM models |
| `tb/` | The two self-checking testbenches and the decoder's unit bench |
| `model/` | Bit-accurate Python model, code-table generator, vector generator |
| `tests/cases/` | Test vectors written by `model/gen_cases.py` |
| `constraints/` | SDC of each level and mode |
| `flow/` | ORFS configurations and the project's Tcl stages |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations, the specification's limits and the open items |
| `doc/` | Plan, interface, design review and integration notes |
| `runs/` | Run table, run records and pictures |
