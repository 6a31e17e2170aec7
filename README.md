# Rangiroa-BIRA

Rangiroa-BIRA is the built-in redundancy analyzer of a stacked-DRAM base die. The MBIST collector streams the faulty rows of one subarray pair at a time into it, and it sends the fuse programmer the cheapest repair with the pair's spare rows and columns. It is one flat block, `bira`, on ASAP7 with the yield-approved restricted cell list, at 1.0 GHz at SS (0.63 V, 100 C), with eight fakeram macros and 52,487 logic cells. Release 1.0 is the last release made. Release 1.1 is not made yet. Its first candidate, route-6 (a fresh clone's build of the flow of commit `2f34f89`, RTL of `2eb96c6`), ended in SIGNOFF PASS with 28 checks passed in signoff-6, but its `signoff run --release` did not finish before the machine that held its build was replaced, and that build is gone. Its second candidate, route-7 (commit `ee030eb`, which joins the SRAM clocks where their input paths allow), failed its sign-off on one clock leaf's clock-pin slew; an ECO that split that leaf did not converge in routing and was taken back (runs/route-7.rst). Against release 1.0 both candidates have a clock tree designed from the clock gates, a third shorter, a scan enable built as a timed tree, and the same outline, pins, macros and RTL.

| Release | Commit | Database | Verdict | Setup SS | Hold FF | IR drop | Power | `clk` insertion SS |
|---|---|---|---|---|---|---|---|---|
| 1.0 | `c9d9862` (flow of `093c682`) | route-5 | SIGNOFF PASS, release | +13.3 ps | +1.0 ps | 1.21% | 56.4 mW | 468 ps |
| 1.1 candidate | `0e947bc` (flow of `2f34f89`) | route-6 | SIGNOFF PASS (signoff-6); release run not finished | +15.4 ps | +3.2 ps | 1.34% | 55.3 mW | 309 ps |
| 1.1 candidate | `ee030eb` | route-7 | SIGNOFF FAIL (signoff-7a): clock-pin slew 81.4 ps at TT on one leaf | +17.9 ps | +3.1 ps | 1.24% | 55.4 mW | 310 ps |

Release 1.0 rebuilds from its own commit: `git checkout c9d9862` in a fresh clone, then `make signoff` in an empty build folder (about 2 h 30 min on 15 cores, detailed routing 84 min of it).

![Final database](runs/bira_plan.png)

The final database of route-6 (150.3 x 224.6 um; route-7's was not drawn), drawn by `make picture`: the eight SRAMs with their pin edges, cell density in 4.3 um tiles, the placement regions of the floorplan and the pins by group. Side A's macros hang from the north edge and side B's from the south edge, the capture, merge and adjacency logic fills the band between them by the fail pins, and the fail matrix and the search lanes take the macro-free east part. The capture band still packs to over 80% in places.

## Targets

Figures come from the runs named, listed in [runs/runs.rst](runs/runs.rst). The RTL is that of commit `2eb96c6` (the RTL freeze). The sign-off figures come from signoff-6, `make signoff SIGNOFF_ARGS=--record` (the project's own checks and `signoff run signoff/bira.toml --record`) on route-6, the build of a fresh clone of main at commit `2f34f89`. Its verdict was SIGNOFF PASS, 28 checks passed, with the pending list empty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, `func`, extracted | not negative at 1.0 ns | +15.4 ps (TT +130.8 ps, FF +196.0 ps) | signoff-6 |
| Hold at SS, TT and FF, `func` and `shift` | not negative | +5.0 ps SS, +5.3 ps TT, +3.2 ps FF | signoff-6 |
| Slew, capacitance, fanout | Liberty limits | 0 pins over; worst slew 287.6 ps of 320 at SS | signoff-6 |
| Clock-pin slew at TT | 60 ps | 54.1 ps | signoff-6 |
| Port registers' arrival | within 50 ps of the mean in `func`, 500 ps in `shift` | 30.1 ps in `func`, 33.0 ps in `shift`, at SS | signoff-6 |
| Static IR drop | 2.5% a rail, fed at the 55 um bump grid | 1.12% VDD, 1.34% VSS | signoff-6 |
| Power on the workload | | 55.3 mW at TT (43.8 mW in the macros, an estimate, 4.9 mW in the clock, 1.2 mW leakage) | signoff-6 |
| Routing | signals M2 to M7, M8 and M9 for power, no marker | 0 router markers, 533,491 um of wire, detailed routing 84 min on 12 threads | signoff-6, route-6 |
| DRC, LVS | no class of error beyond a stock block's | both pass (DRC on 74 of 368 windows; 68,461 markers in 16 stock rule classes not judged) | signoff-6 |
| Equivalence, gate simulation | final netlist equal to the synthesized one, every bench run passes on it | both pass (24 of 24 gate-level runs) | signoff-6 |
| Final netlist against the RTL | every register and output shown equal | 11,721 of 11,721 registers, 68 of 68 outputs, 984 of 984 macro inputs | signoff-6 |
| SLVT share | at most 35% | 7.9% final | signoff-6 (own check) |
| Utilization | 56% at the floorplan | 55.8% at the floorplan, 60.7% final | synth-2, signoff-6 |
| Outline | 1.5:1, at most 33,772 um² | 150.336 x 224.640 um (1.49:1), 33,771 um² | signoff-6 |
| Cells | at most 1.5 x 96,000 | 52,487 logic cells, 56,726 synthesized, 62,204 placed | signoff-6 |
| Fail beats per cycle | 1.0 | 1.0 | signoff-6 |
| Lane fill (candidates per cycle / LANES) | at least 0.95 | 7.9358 / 8 = 0.992 | signoff-6 |
| Bench, coverage | every run passes, 90% lines and branches | 16 of 16 items, 99.6% lines, 99.0% branches | signoff-6 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | signoff-6 |
| Scan shift through every chain | every flop loaded and unloaded | 16 of 16 chains, 11,832 bits compared, 0 mismatches | signoff-6 (own check) |
| Scan enable | every enable from `scan_en`, at most 12 cells deep | 11,694 scan flops and 145 clock gates, 6 buffers deep; `shift` setup +5.34 ns and hold +61.8 ps at FF from `scan_en` | signoff-6 (own check and sign-off) |

Release 1.1's own aims, each on the final database (clock report with extracted parasitics, and sign-off's figures). route-7's column is its database after the first ECO pass, which failed sign-off on the clock-pin slew:

| Figure | 1.0 (signoff-5) | 1.1 aim | route-6 (signoff-6) | | route-7 (signoff-7a) |
|---|---|---|---|---|---|
| Verdict | SIGNOFF PASS | SIGNOFF PASS, every own check passes | SIGNOFF PASS, every own check passes | met | SIGNOFF FAIL (clock-pin slew), every own check passes |
| `clk` mean insertion at SS | 468 ps | at most 350 ps | 309 ps (TT 235, FF 194) | met | 310 ps (TT 237, FF 195) |
| `clk` skew at SS / group spread | 71.6 / 28.3 ps | at most 50 / 20 ps | 63.1 / 24.1 ps (TT 49.5 / 18.5, FF 42.1 / 18.4) | not met at SS | 68.4 / 24.4 ps (TT 57.4 / 20.0, FF 52.6 / 20.4) |
| Clock power at TT, workload | 5.9 mW | at most 5.0 mW | 4.88 mW | met | 4.88 mW |
| Hold buffers, final database | 4,440 | at most 2,200 | 4,514: D 1,669, SI 785, SRAM 1,998, several 62 (1.0: 1,490, 989, 1,892, 69) | not met | 3,993: D 1,735, SI 789, SRAM 1,414, several 55 |
| Deepest scan flop behind the scan enable | 74 buffers | at most 12 | 6 | met | 6 |
| Utilization, final | 61.4% | below 61.4% | 60.7% | met | 60.6% |
| Total power at TT, workload | 56.4 mW | below 56.4 mW | 55.3 mW: macros 43.76, clock 4.88, sequential 5.86, combinational 0.84 (1.0: 43.76, 5.90, 5.86, 0.84) | met | 55.4 mW: 43.76, 4.88, 5.86, 0.85 |

## What is closed and what is open

Closed: the specification, reference model and full-size RTL of every unit, the self-checking testbench (now in the lock) with the search counters held to a cycle model, the restricted cell list with a report at every stage (runs/cells.rst), constraints for `func` and `shift`, and the flow from synthesis to GDS, which a fresh clone rebuilt in one run (route-6). signoff-6 passed every check that applies: timing in both modes at SS, TT and FF, electrical limits, clocks, crossings, structure, equivalence, the RTL comparison, gate simulation, placement, macros, grid, routing, static IR drop, power, DRC, LVS, mutants and the goals.

The release 1.1 work closed these items of release 1.0 on route-6 (runs/cts-11.rst, runs/scan-enable-1.rst, runs/route-6.rst):

- The clock tree is designed from the clock gates (plan, Clock tree): gates at their registers' centroid, a root at the pin, the tree builder's delay buffers replaced by a balance on measured arrivals, and the latest gates fed from the root. The mean insertion fell from 468 to 309 ps at SS, and clock power from 5.9 to 4.9 mW.
- The scan enable is a buffer tree six cells deep (74 before), and sign-off's `shift` mode times it from the pin to all 11,839 enables.
- The project's port-slack reading serves `shift` too. Its timer had left registers behind the clock gates untimed because of a conditional arc in the kit's clock-gate Liberty (integration notes, Port timing).
- The clock report reads SS, TT and FF.
- Hold inside the block is +3.2 ps at FF beyond the 8 ps hold uncertainty (+1.0 ps in 1.0). The ECO's swaps now aim at +3 ps and took 5 cells to RVT.

Open, or met only in part:

- Clock skew at SS is 63.1 ps against the aim of 50, and the group spread 24.1 ps against 20 (both within the aims at TT and FF) on route-6; route-7 read 68.4 / 24.4 ps at SS and 57.4 / 20.0 ps at TT, its latest registers being those of the leaf that failed the slew check. The balance leaves a unit alone within 12 ps of its target, and its BUFx2 pads are 20 to 34 ps each (design review C2).
- Release 1.1 is not made (see above). Since commit `c3e5f02` the tree stage cuts every clock leaf to 60 um of span and moves registers off trunk nets, judged up to global routing from route-7's placed database (leaf-1: slowest clock pin 91.6 -> 51.9 ps at SS, skew 68.2 -> 46.9 ps, runs/route-8.rst). Its full build, route-8, has no sign-off yet; until it has, no `make signoff` of main has been seen to pass.
- Hold buffers: 4,514 on route-6 and 3,993 on route-7 against the aim of 2,200 (4,440 in 1.0). Four attempts missed it: release 1.0's balanced tree (runs/cts-5.rst), the shorter tree, the hold margin, which measurement kept at 10 ps (runs/cts-11.rst), and the SRAM clock join (runs/route-7.rst), which took the SRAM pins from 1,998 to 1,414 buffers. Side A's row stores and `u_col_a` have input paths that miss setup before repair, so their clocks cannot move earlier, and the SRAM pins are still not units of the balance (design review C3). Placing hold repair on a gated group's clock was not tried.
- route-7's tree had one 24-register leaf of the merge copy group that spans 83 um; its routed wire left 14 clock pins above 60 ps at TT (81.4 ps). The tree stage then bounded a leaf's register count, not its span (design review C6); it now bounds the span too. An ECO that split the leaf into two copies of its buffer did not converge in routing (883, then 876 markers after two iterations of about half an hour each) and was taken back.
- Three sign-off figures moved the wrong way within their limits: static IR drop on VSS 1.34% (1.21% in 1.0), at the SRAM clock buffer of `u_adj_b`, now a BUFx16f; clock-pin slew 54.1 ps at TT against 60 (40.0 ps in 1.0), at a 30-register leaf (design review C6); and `func` port-register skew 30.1 ps against 50 (25.8 ps). Setup at TT and FF fell by 11 and 10 ps, to +130.8 and +196.0 ps, while setup at SS rose.
- The scan enable tree names its buffers' nets like the buffers, which the fill stage renames (353 nets).
- The ECO's incremental round has not been shown routing to the end on this design: its hold buffers run only below -20 ps of hold (runs/route-3.rst, section ECO), and the leaf split on route-7 did not converge (runs/route-7.rst).
- `scan_en` is timed against `clk`. A tester that launches it from `pclk` would see the `pclk` chain's enable hold about 5 ps lower at FF, an estimate that was not run.
- Mutant survivors 4 (argued equivalent) and 91 (visible only after 67 million search cycles, no test) remain (runs/mutants-2.rst).

RTL freeze: the RTL is frozen at commit `2eb96c6`. The die outline that 56% utilization and sides of 1.5:1 give is 150.336 x 224.640 um (33,771 um²), a locked goal. Any later RTL change needs a reason from a report, a review or a failing test.

The hand-off folder that `make views RUN=route-6` wrote (since lost with the build folder of the machine that held it) held the routed database, the GDS, the LEF, Liberty models at SS, TT and FF, both netlists, the SPEF, the SDC of both modes as written and as read, the views check and the cell-list report of each of the twelve stages with their summary: 30 files with a manifest (runs/release-1.1.rst, Hand-off of route-6). The integration notes (doc/integration.rst) give route-6's pins, clock figures at SS, TT and FF, port slack in both modes, power, scan and every check skipped or waived.

## Use

Tools that the project needs, all installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`) and Python 3 with pytest.

The test command, which CI runs, is:

    make ci

It runs the model's tests and the vector check, the project's own check scripts on their test inputs (cell list and its stage reports, floorplan, clock report, hand-off views), the testbench in Verilator with assertions on, and once more on vectors with wrong search counters, which must fail, `signoff run signoff/bira.toml --only lock,design,bench,coverage,mutants`, the four-state reset simulation, the flow through global placement with its constraint audits, the floorplan and scan target check, `signoff run --early` on the placed database, and the scan shift simulation of the chains as stitched at global placement. The testbench with assertions stays in CI because sign-off's own bench build leaves the assertions out. The scan shift simulation loads and unloads every flop of every chain and models every clock-gate flavour on the list, and its self-test breaks a chain, ties a scan enable low and gives it a clock gate without a model. The same script traces every scan flop's enable back to `scan_en` through buffers and an even number of inverters, and its self-test ties one high and inverts another.

`make signoff` builds the whole flow to GDS (each stage saves a database under `build/flow/` and reruns only when its inputs' content changes), then runs the project's own checks on the final database (floorplan and scan targets, SLVT share, cell list, four-state reset simulation, scan shift through every chain, the clock report at SS, TT and FF and the summary of the cell-list reports of every stage) and `signoff run signoff/bira.toml` on every check. `make views` writes the hand-off views of the final database, checks them against each other, the plan's pin edges and a flat timing, and collects them with the final database and the cell-list reports of every stage, with a manifest, in `build/handoff/`. `make port-slack` reads the block's worst slack at each group of ports in `func` and `shift` at SS, TT and FF, and `make pins` lists the abstract's pins by edge, layer and order in runs/pins.txt. Other targets: `make synth`, `make place`, `make cts`, `make grt`, `make route`, `make gds`, `make bench`, `make scan-shift`, `make reset-x`, `make clock-report CLOCK_DB=...`, `make cells-summary` and `make picture`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `bira` |
| `tb/` | Top-level testbench and the overwriting models of the two macros |
| `model/` | Reference model, cover checker and the vector generator |
| `tests/cases/` | Generated vectors and the inputs of the project's own checks |
| `checks/` | Four-state reset simulation and scan shift benches |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's own |
| `flow/` | ORFS synthesis settings and the project's Tcl stages |
| `scripts/` | Restricted libraries, cell-list check and its summary, SLVT share, floorplan check, clock report, scan chain tracer and shift simulation, views check, hand-off folder, pin list, layout picture |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Plan, interface, design review and integration notes |
| `runs/` | Run table, run records and sign-off figures |
