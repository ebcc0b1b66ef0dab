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
after the freeze at commit `dbf15d6`, for the four-state check and review
finding T9, and at commit `7bb887a`, where the reset pin opens the
partition's root clock gate directly (review finding C9). The partition is
routed clean, with GDS and its hand-off views, from the flow of commit
`ae7dff4` (r15); its full `signoff` run (r16) failed on five hold
endpoints, on slew at 52 pins, on clock slew at 10 pins and on its
gate-level runs. The ECO stage that mends these on the routed database did
not finish its route before this landing (r17), so the partition's figures
below are still those of r16 unless a row says otherwise. The top is built through
its clock tree and does not yet route (r14, r18). Each figure names the run
record in `runs/` that made it and the commit it ran on.

| Target | Specification | `rrg_channel` | `dessie_rrg` | Source |
|---|---|---|---|---|
| Core clock at SS, 5% OCV | 1.25 ns | setup WNS +142.0 ps routed, `signoff` (`ae7dff4`) | setup WNS +3.3 ps after the tree and repair, clock gate enable (`f854a71`) | r16, r11 |
| Hold at SS and FF | met | 5 of 81,209 endpoints miss routed, worst -5.6 ps SS, -2.3 ps FF, with 7,527 hold buffers (`ae7dff4`) | met after the tree (TNS 0) with 4,759 hold buffers (`f854a71`) | r16, r11 |
| Register latency at SS | within about 100 ps | 440 to 546 ps, branch means 490 to 512 ps | spine 1,078 to 1,296 ps, partition pins 657 to 666 ps | r10, r11 |
| Constraints, every mode and corner | budgets, 38/8 ps, derates | `signoff --early` PASS (sdc, constrained, exceptions) | `signoff --early` PASS on the netlist | CI |
| Benches, every run | pass | 13 of 13 items pass | 15 of 15 items pass | `make function-ch`, `make function-top` |
| Coverage | 90% of lines and branches | 100% and 100%, 2 exclusions (`dbf15d6`) | 100% and 100%, 7 exclusions (`dbf15d6`) | `make function-ch`, `make function-top` |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 (`36d8203`) | 27 of 30, 16 of 20 (`36d8203`) | `make function-ch`, `make function-top` |
| Four-state reset | control outputs known | 17 of 17 | 8 of 8 | `make four-state` (`dbf15d6`) |
| Iteration at 64 lanes | 576 cycles or less | 544 (1,088 at 32 lanes) | 544 | `test=virus` |
| Layer turnaround | 8 cycles or less | 8 | 8 | `test=virus` |
| Synthesized cells | 1.5 x planned (94,000 partition) | 99,034 synth cells, `signoff --only size` PASS (`dbf15d6`) | 44,027 cells, buffers included | r01 |
| SLVT share | 28% or less | 18.9% after placement | 20.9% after placement | r03, r04 |
| Die outline | frozen at the RTL freeze | 269.136 x 179.280 um (48,251 um2), 53.0% at synthesis | 1,117.152 x 384.480 um (429,523 um2) | floorplan |
| Global route | no overflow | none, 28.2% of the derated tracks; setup +116.5 ps, hold -2.7 ps at FF (`ae7dff4`) | overflow in the spine's band; with M8, 98,175 after two extra iterations in a trial, against 266,199 without (`ae7dff4`) | r15, r14 |
| Scan shift | every chain | 4 chains through 19 lockup latches, with the top | 34 of 34 chains, 665 lockup latches, placed database | `make scan-shift-top` |
| Static IR drop at 1.25 x virus | 21 mV in place, 1.4% partition, 1.0% top | own drop on the routed database at 1.25 x (124.0 mW, every pin annotated): 2.36 mV VDD (0.34%), 2.08 mV VSS (0.30%), fed at its M6 pins; not yet in place (`ae7dff4`, r16) | grid-only trial 0.71% VDD, 0.60% VSS at 1.0 x | r02 |
| Idle cell power | 15% of full load | 3.14% of the block's virus power (top and eight partitions, clock tree in), on the first pass's clock-tree databases (RTL `26d80b8`) | same figure | `make idle-power` |
| BIST on the final netlist | pass | the synthesized netlist of the fixed RTL passes every `signoff` gate-level run, BIST included, from every start (10 of 10 tests, `7bb887a`); the routed netlist of r15 still fails from all ones, and its ECO was not finished | passes on the RTL | r16, r17 |
| DRC, LVS, GDS, hand-off views | clean | router clean (0 violations), antennas 0, `signoff` LVS PASS, equivalence PASS; GDS and views built (`ae7dff4`); `signoff` DRC stopped after 68 of 98 windows with 309 counted markers, all at window cuts, and 0 when each marked window is checked again from the full GDS (`make drc-windows-ch`) | not run | r15, r16 |

## Status

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`), review table
  (`doc/design_review.rst`, R1 to R16, S1 to S5, T1 to T9, C1 to C9),
  integration notes.
- Bit-accurate model, code table and test vectors.
- RTL of both levels at full size, 32 lanes; both self-checking benches pass
  every run, with full line and branch coverage on the frozen RTL.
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
- The partition's detailed route: clean in six passes and 2 h 27 min at 8
  threads (r15), after global routing was made to leave more of M2 and M3
  free. Fill, extraction, GDS and the hand-off views (LEF, Liberty at SS,
  TT and FF, netlist, SPEF, SDC) are built. In `signoff` (r16) the routed
  partition passes LVS, equivalence with the synthesized netlist and the
  RTL, structure, placement, grid, crossings, parasitics, corners, macros
  power and the constraint checks (sdc, constrained, exceptions).
- Review finding C9: the reset pin opens the partition's root clock gate
  directly, so the outputs are low from the first cycle of reset even when
  the gate powers up closed. `make power-up-ch` and `make power-up-top` run
  the RTL benches from all-zeros and all-ones (8 of 8 and 6 of 6 pass;
  the partition's all-ones runs fail with the old clock control, while the
  top's pass with it too, since a partition's `bist_hold` powers up high
  there and forces its gates open), and the
  synthesized netlist of the fixed RTL passes all 10 gate-level tests of
  `signoff` from every start (r17).
- The ECO stage on the routed database (`make eco-ch`): the reset term at
  the root gate where the netlist predates it, splits of stretched clock
  leaves, resizing of the drivers over the slew limit, and hold repair,
  followed by an incremental route. Extraction runs in a session of its
  own because it rewrites the wires that it reads (r17).

Open (each with its figure in `signoff/pending` where `signoff` checks it):

- The partition's ECO (r17): 8 clock buffers on 6 stretched clock nets,
  2 drivers resized for slew, 27 hold buffers (flow estimate: hold +5.0
  ps), and the reset term at the root gate. Its first full route stopped
  on a pin without access point (DRT-1231) in its third pass; the second,
  which also reroutes the nets of every cell within 2 um of a changed cell,
  had 4,168 violations halfway through its second pass and was stopped,
  since it could not end before this landing. Until the ECO is routed and
  `signoff` runs on its GDS, the hold, slew, clock slew and gate-level rows
  of r16 stay open.
- `signoff`'s drc check is wrong for this layout (a `tool:` row): its
  windows keep whole shapes that touch them, so markers appear at the cut.
  All 309 counted markers of r16's 68 finished windows (GCUT.AUX.1 208,
  M4.W.5 60, M2.A.1 15, V1.M2.EN.2 14, M3.W.1 4, M3.A.1 4, M1.A.1 4) are
  0 when `make drc-windows-ch` cuts each marked window again from the full
  GDS with real clipping and a 2 um halo and runs the same deck. The other
  30 windows were not reached, and the drc of the layout after the ECO was
  not run.
- The top does not route yet. The spine's band, 21.6 um high, has about
  1,650 horizontal tracks before derating, and 1,260 nets cross the die's
  middle, so what the band cannot carry must climb to M8 over the
  partitions. The router finds that room only in its extra iterations, and
  then stalls: a scratch run went from 15,241 of overflow at the fifth to
  2,779 at the fifteenth and back up to 3,988 at the twentieth (r18). Most
  nets across the middle stay inside one unit that the placer packed there
  (the band is about 50% full from x = 200 to 900 um and nearly empty at
  its ends, 37% on average). Placement trials judged by a two-iteration
  route: the placer's routability mode and lower density targets do not
  help (35,336 and 55,021 against 36,188; at 0.4 the cells spill to the
  die's edge rows), while rows in the three channels between the columns
  cut the overflow by 17% (29,946) and close setup after placement to
  -2.7 ps. Next: adopt the channel rows and route again, then move logic
  out of the band's middle if it still overflows.
- The spine's registers spread over 218 ps at the top, and the spine runs at
  1.15 ns of latency behind the 662 ps trunk (r11).
- The partition still takes 7,527 hold buffers, half the first pass's, not
  the tenth that the designed tree aimed at (r10). Most sit on register to
  register shifts in the decoder (row-state registers and delay lines)
  whose neighbours hang on different clock leaves (r15).
- IR in place, idle power and flat timing wait for the routed top. The
  partition's own drop on its routed database, fed at its M6 pins at 1.25
  times the virus load, is 2.36 mV on VDD and 2.08 mV on VSS (r16).
- Mutants that survive the benches (the bars are met; `make function-top`
  and `make function-ch` on `36d8203`, and again with the same counts and
  survivors on `7bb887a`): 27 of 30 and 16 of 20 are caught at
  the top, 27 of 30 and 17 of 20 in the partition. The top bench now
  catches one partition's root gate enable stuck at 1, since the two
  partitions of a column must take beats again in the same cycle after an
  unpark. Each survivor left was examined and none changes a port in a
  way that the specification fixes: at the top, a partition's `test_mode_q`
  reset value, its `mbist_done` bit in the AND (equal to its column
  neighbour's), an early `element_end` in one partition's BIST (the macros
  have no faults), `discard` stuck at 1 (every access runs twice with the
  same result), and three decoder control mutants that make one stray
  pipeline pulse or extra idle reads; in the partition, a lane gate's test
  pin (power only), two pipeline valid resets, one iteration bit that is
  correct at the step that uses it, one equivalent load, and one stray
  count that the next codeword clears. Between two runs on the same RTL
  the tool drew one different control mutant at the top.
- CI took 30 minutes (1,828 s) in four lanes side by side at `5444b48`,
  down from 42 in two, and still over the 20-minute aim (design review
  C8). The power-up checks add about 3 minutes to the top's function lane.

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
| `make eco-ch`, `make eco-top` | ECO on the routed database: late netlist patch, clock leaves, slew drivers, hold |
| `make final-ch`, `make final-top` | Flow to the routed database and GDS |
| `make views-ch`, `make views-top` | Hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make power-up-ch`, `make power-up-top` | RTL benches from all-zeros and all-ones register state |
| `make drc-windows-ch` | Each window that `signoff`'s drc marked, checked again from the full GDS with a halo |
| `make slvt-share`, `make check-top-floorplan`, `make flat-timing` | The project's own checks on the sign-off runs' layouts |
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
