# Rangiroa-BIRA

Rangiroa-BIRA is the built-in redundancy analyzer of a stacked-DRAM base die. The MBIST collector streams the faulty rows of one subarray pair at a time into it, and it sends the fuse programmer the cheapest repair with the pair's spare rows and columns. It is one flat block, `bira`, on ASAP7 with the yield-approved restricted cell list, at 1.0 GHz at SS (0.63 V, 100 C), with eight fakeram macros and 52,487 logic cells. signoff-5, the whole sign-off of route-5 (a fresh clone's build of the flow of commit `093c682`), ended in SIGNOFF PASS with 28 checks passed, and `signoff run --release` on the same database passed too (release 1.0, runs/release-1.0.rst).

| Release | Commit | Database | Verdict | Setup SS | Hold FF | IR drop | Power |
|---|---|---|---|---|---|---|---|
| 1.0 | `c9d9862` (flow of `093c682`, RTL of `2eb96c6`) | route-5 | SIGNOFF PASS, release, 29 checks | +13.3 ps | +1.0 ps | 1.21% | 56.4 mW |

![Final database](runs/bira_plan.png)

The final database of route-5 (150.3 x 224.6 um), drawn by `make picture`: the eight SRAMs with their pin edges, cell density in 4.3 um tiles, the placement regions of the floorplan and the pins by group. Side A's macros hang from the north edge and side B's from the south edge, the capture, merge and adjacency logic fills the band between them by the fail pins, and the fail matrix and the search lanes take the macro-free east part. The capture band still packs to over 80% in places.

## Targets

Figures come from the runs named, listed in [runs/runs.rst](runs/runs.rst). The RTL is that of commit `2eb96c6` (the RTL freeze). The sign-off figures come from signoff-5, `make signoff` (the project's own checks and `signoff run signoff/bira.toml --record`) on route-5, the build of a fresh clone of commit `093c682` in an empty build folder. Its verdict was SIGNOFF PASS, 28 checks passed, with the pending list holding only a row for the rtl check that nothing failed under, since removed (commit `c9d9862`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, `func`, extracted | not negative at 1.0 ns | +13.3 ps | signoff-5 |
| Hold at SS, TT and FF, `func` and `shift` | not negative | +2.9 ps SS, +3.3 ps TT, +1.0 ps FF | signoff-5 |
| Slew, capacitance, fanout | Liberty limits | 0 pins over; worst slew 285.4 ps of 320 at SS | signoff-5 |
| Clock-pin slew at TT | 60 ps | 40.0 ps | signoff-5 |
| Port registers' arrival | within 50 ps of the mean | 25.8 ps at SS | signoff-5 |
| Static IR drop | 2.5% a rail, fed at the 55 um bump grid | 0.94% VDD, 1.21% VSS | signoff-5 |
| Power on the workload | | 56.4 mW at TT (43.8 mW in the macros, an estimate, 5.9 mW in the clock, 1.2 mW leakage) | signoff-5 |
| Routing | signals M2 to M7, M8 and M9 for power, no marker | 0 router markers, 549,568 um of wire, detailed routing 1 h 24 min on 12 threads | signoff-5, route-5 |
| DRC, LVS | no class of error beyond a stock block's | both pass (DRC on 74 of 368 windows; 68,754 markers in 16 stock rule classes not judged) | signoff-5 |
| Equivalence, gate simulation | final netlist equal to the synthesized one, every bench run passes on it | both pass (24 of 24 gate-level runs) | signoff-5 |
| Final netlist against the RTL | every register and output shown equal | 11,721 of 11,721 registers, 68 of 68 outputs, 984 of 984 macro inputs | signoff-5 |
| SLVT share | at most 35% | 7.9% final | signoff-5 (own check) |
| Utilization | 56% at the floorplan | 55.8% at the floorplan, 61.4% final | synth-2, signoff-5 |
| Outline | 1.5:1, at most 33,772 um² | 150.336 x 224.640 um (1.49:1), 33,771 um² | signoff-5 |
| Cells | at most 1.5 x 96,000 | 52,487 logic cells, 56,726 synthesized, 63,850 placed | signoff-5 |
| Fail beats per cycle | 1.0 | 1.0 | signoff-5 |
| Lane fill (candidates per cycle / LANES) | at least 0.95 | 7.9358 / 8 = 0.992 | signoff-5 |
| Bench, coverage | every run passes, 90% lines and branches | 16 of 16 items, 99.6% lines, 99.0% branches | signoff-5 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | signoff-5 |
| Scan shift through every chain | every flop loaded and unloaded | 16 of 16 chains, 11,832 bits compared, 0 mismatches; all 11,694 scan enables from `scan_en` | signoff-5 (own check) |
| Clock tree of `clk` | the plan's balanced tree | insertion 468 ps mean at SS (423 to 495), skew 71.6 ps, clock-gate group spread 28.3 ps; at FF 268 ps mean, skew 50.5 ps, spread 21.2 ps | signoff-5 (clock report of the own checks, SS, extracted); handoff-1 (FF) |

## What is closed and what is open

Closed: the specification, reference model and full-size RTL of every unit, the self-checking testbench with the search counters held to a cycle model, the restricted cell list with a report at every stage (runs/cells.rst), constraints for `func` and `shift`, and the flow from synthesis to GDS, which a fresh clone rebuilt in one run (route-5). signoff-5 passed every check that applies: timing in both modes at SS, TT and FF, electrical limits, clocks, crossings, structure, equivalence, the RTL comparison, gate simulation, placement, macros, grid, routing, static IR drop, power, DRC, LVS, mutants and the goals. What made route-5 pass where route-3 failed: global placement is timing-driven only, since its routability mode had lengthened the wire by 36% (runs/route-4.rst), and the repairs after the tree and at global routing keep 20% of slew and capacitance in hand (runs/route-5.rst). The static drop is down from 3.0% to 1.2% with wide M8 and M9 straps (runs/ir-1.rst).

RTL freeze: the RTL is frozen at commit `2eb96c6`. The die outline that 56% utilization and sides of 1.5:1 give is 150.336 x 224.640 um (33,771 um²), a locked goal. Any later RTL change needs a reason from a report, a review or a failing test.

Open, or met only in part:

- The ECO stage mends setup and hold by threshold swaps (route-5: setup from -7.6 to +13.3 ps). Its buffer round has not been shown working on this design, and by default runs only below -20 ps of hold, so route-5 did not run it (runs/route-3.rst, section ECO).
- Clock tree aims: skew of `clk` registers 71.6 ps at SS against the aim of 50, group spread 28.3 ps on the extracted database against 20, and 4,161 hold buffers after the tree (4,440 in the final database) against route-2's 5,422 (the aim was well under half) (runs/cts-5.rst, runs/route-5.rst).
- Detailed routing: route-5's first pass left 23,482 markers, no fewer than route-2's, and half of its 1 h 24 min went on the last four markers (runs/route-5.rst).
- The rtl check failed on route-3's final netlist and passes on route-5's. Its verdict on route-3 followed the scan inputs' wiring although it holds `scan_en` at 0 (runs/rtl-1.rst); that weakness of the comparison is listed there.
- The scan enable reaches the deepest scan flops through a chain of up to 74 buffers that placement repair built (runs/route-4.rst).
- Hold inside the block is met by +1.0 ps at FF beyond the 8 ps hold uncertainty, and 33 endpoints hold less than 6 ps there (runs/handoff-1.rst). A chip that times the block flat with its own clock driver may see them move by a few picoseconds (doc/integration.rst, Port timing).
- The project's port-slack reading (`flow/port_slack.tcl`) serves `func` only: with `scan_en` held at 1, its timer passes no clock edge through a clock gate and leaves the gated registers untimed, so `shift`'s port figures are sign-off's (runs/handoff-1.rst).
- Clock skew at TT was not read: the clock report loads the flow's two corners, SS and FF.

The hand-off folder of route-5 (`make views RUN=route-5`) holds the routed database, the GDS, the LEF, Liberty models at SS, TT and FF, both netlists, the SPEF, the SDC of both modes as written and as read, the views check and the cell-list report of each of the twelve stages with their summary: 30 files with a manifest (runs/handoff-1.rst). The integration notes (doc/integration.rst) give route-5's pins, clock figures at SS and FF, port slack in both modes, power, scan and every check skipped or waived.

## Use

Tools that the project needs, all installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`) and Python 3 with pytest.

The test command, which CI runs, is:

    make ci

It runs the model's tests and the vector check, the project's own check scripts on their test inputs (cell list and its stage reports, floorplan, clock report, hand-off views), the testbench in Verilator with assertions on, and once more on vectors with wrong search counters, which must fail, `signoff run signoff/bira.toml --only lock,design,bench,coverage,mutants`, the four-state reset simulation, the flow through global placement with its constraint audits, the floorplan and scan target check, `signoff run --early` on the placed database, and the scan shift simulation of the chains as stitched at global placement. The testbench with assertions stays in CI because sign-off's own bench build leaves the assertions out. The scan shift simulation loads and unloads every flop of every chain and models every clock-gate flavour on the list, and its self-test breaks a chain, ties a scan enable low and gives it a clock gate without a model. The same script traces every scan flop's enable back to `scan_en` through buffers and an even number of inverters, and its self-test ties one high and inverts another.

`make signoff` builds the whole flow to GDS (each stage saves a database under `build/flow/` and reruns only when its inputs' content changes), then runs the project's own checks on the final database (floorplan and scan targets, SLVT share, cell list, four-state reset simulation, scan shift through every chain, the clock report and the summary of the cell-list reports of every stage) and `signoff run signoff/bira.toml` on every check. `make views` writes the hand-off views of the final database, checks them against each other, the plan's pin edges and a flat timing, and collects them with the final database and the cell-list reports of every stage, with a manifest, in `build/handoff/`. `make port-slack` reads the block's worst slack at each group of ports in `func` at SS, TT and FF, and `make pins` lists the abstract's pins by edge, layer and order in runs/pins.txt. Other targets: `make synth`, `make place`, `make cts`, `make grt`, `make route`, `make gds`, `make bench`, `make scan-shift`, `make reset-x`, `make clock-report CLOCK_DB=...`, `make cells-summary` and `make picture`.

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
