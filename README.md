# Dessie-RRG

Dessie-RRG is the eight-channel read-retry soft-decision grader and LDPC
decoder of an SSD controller, in ASAP7 at 800 MHz. Each NAND channel has a
partition, `rrg_channel`, that builds a 3-bit soft index per bit from up to
seven reads of a page, maps it through an adaptive LLR table and runs layered
offset min-sum decoding on an 8,192-bit QC-LDPC codeword. The top,
`dessie_rrg`, holds eight copies of the hardened partition around a spine with
the register port, page sequencing, threshold fit, table refresh and the
128-bit AXI4-Stream output.

![rrg_channel after placement](runs/pictures/rrg_channel_placed.png)

## Targets and results

Nothing is signed off yet. The RTL is frozen at commit `26d80b8`. Both
levels have their clock trees and global routes; detailed routing, GDS, the
hand-off views and the full `signoff` runs are the next step. Each figure
names the run record in `runs/` that made it and the commit it ran on.

| Target | Specification | `rrg_channel` | `dessie_rrg` | Source |
|---|---|---|---|---|
| Core clock at SS, 5% OCV | 1.25 ns | setup WNS +22.6 ps at global route (`26d80b8`) | setup WNS -17.9 ps after the tree, clock gate enables (`a2d7a78`) | r07, r08 |
| Hold at SS and FF | met | -69.0 ps at SS, -63.5 ps at FF, TNS -27.6 ns at global route (scan hops, port registers) | TNS -365 ns after the tree (registers spread over 760 ps) | r07, r08 |
| Constraints, every mode and corner | budgets, 38/8 ps, derates | `signoff --early` PASS (sdc, constrained, exceptions) | `signoff --early` PASS on the netlist | CI |
| Benches, every run | pass | 10 of 10 pass | 11 of 11 pass | CI, r06 |
| Coverage | 90% of lines and branches | 100% and 100%, 2 exclusions | 100% and 100%, 7 exclusions | r06 |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | 27 of 30, 16 of 20 | r06 |
| Iteration at 64 lanes | 576 cycles or less | 544 (1,088 at 32 lanes) | 544 | `test=virus` |
| Layer turnaround | 8 cycles or less | 8 | 8 | `test=virus` |
| Synthesized cells | 78,000 / 48,000 (1.5 x planned) | 93,955 (open) | 44,027 cells, buffers included | r01 |
| SLVT share | 28% or less | 18.9% after placement | 20.9% after placement | r03, r04 |
| Partition outline, utilization | 3:2, 53% | 269.136 x 179.280 um, 53.0% | | r03 |
| Channels between partitions | 12 um or less | | 11.952 um | floorplan |
| Die outline | set at RTL freeze | | 1,117.152 x 384.480 um, 429,523 um2 | plan |
| Static IR drop at 1.25 x virus | 3% of 0.7 V per rail, 2.0% top share | not run | grid-only trial 0.71% VDD, 0.60% VSS at 1.0 x | r02 |
| Idle cell power | 15% of full load | not run | not run | |
| BIST on the final netlist | pass | passes on the RTL | passes on the RTL | `test=mbist` |
| DRC, LVS, GDS, hand-off views | clean | not run | not run | |

## Status

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`), review table
  (`doc/design_review.rst`, R1 to R16, S1 to S5, T1 to T9), integration notes.
- Bit-accurate model, code table and test vectors.
- RTL of both levels at full size, 32 lanes, frozen at `26d80b8`; both
  self-checking benches pass every run, with full line and branch coverage.
- Constraints for func, shift and mbist at both levels, passing
  `signoff --early`.
- The flow through global routing at both levels: clock trees with their
  repair at SS and FF, global routing without overflow in the partition.
- The project's own checks for SLVT share, the top's floorplan and flat
  timing, each seen to fail on a damaged input.

Open (each with its figure in `signoff/pending` where `signoff` checks it):

- Detailed routing, fill, GDS and the hand-off views of both levels, and
  the full `signoff` runs. The partition's detailed route was under way when
  this was written. The top's global route stops at pin access: the clock
  pins of `u_ch0` and `u_ch4` have no access point (DRT-0073), also with the
  tree's non-default rule taken off and the spine's M5 straps near them
  removed (r08).
- The partition synthesizes to 93,955 cells against 78,000.
- Hold: 15,420 hold buffers in the partition and misses left on scan hops
  and port registers; the top's clock tree spreads its registers over
  760 ps (r08) and needs a structure of its own.
- Port registers sit up to 110 ps from the mean clock arrival, beyond the
  62.5 ps that sign-off allows.
- Review finding T9: a park request held through reset lets two beats in.
- The four-state reset check (`make four-state`) does not compile: Icarus
  rejects a part-select after a variable index in
  `rtl/rrg_dec_row_state.sv`. With that line rewritten in a scratch copy the
  partition passes and the top misses `m_axis_tlast`, unknown after reset.
- The scan shift simulation (`make scan-shift-ch`, `make scan-shift-top`)
  passes every chain on the placed databases (4 chains of 10,031 and 10,032
  flops in the partition, 34 at the top) and has not run on routed ones.
- IR in place at 1.25 times the virus load (`make ir-in-place`) fails: the
  scan flops and placement buffers are on no supply net, because scan
  insertion and placement add cells after `global_connect`. With those pins
  joined for the analysis only, the worst sums on the placed databases are
  5.47 mV on VDD and 8.11 mV on VSS against 21 mV.
- Idle power (`make idle-power`) is 2.81% of the virus load's cell power on
  the placed databases, against 15%, without clock-tree power.
- CI takes about 60 minutes, over the 20-minute aim.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the model's
tests, checks that the generated files are current, runs `signoff` on the
RTL and benches of both levels (design, bench, mutants and, since the RTL
freeze, coverage), takes the partition through global placement
and holds it to the floorplan and scan targets, and runs `signoff run --early`
on both levels. The two lanes run side by side; the flow lane takes about
55 minutes on this machine, over the 20-minute aim (synthesis, global
placement and the early runs take most of it). Flow stages rerun when the
content of their sources changes, so a build folder kept from an earlier
checkout is reused where it is still current.

| Command | What it does |
|---|---|
| `make ci` | Everything above, with a `N passed, N failed` summary |
| `make place-ch`, `make place-top` | Flow through detailed placement, into `build/` |
| `make final-ch`, `make final-top` | Flow to the routed database and GDS |
| `make views-ch`, `make views-top` | Hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC |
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
