# Rangiroa-BIRA

Rangiroa-BIRA is the built-in redundancy analyzer of a stacked-DRAM base die. The MBIST collector streams the faulty rows of one subarray pair at a time into it, and it sends the fuse programmer the cheapest repair with the pair's spare rows and columns. It is one flat block, `bira`, on ASAP7 with the yield-approved restricted cell list, at 1.0 GHz at SS (0.63 V, 100 C), with eight fakeram macros and 52,487 logic cells. It is not signed off: the last whole sign-off ended with two checks failed (see below).

![Final database](runs/bira_plan.png)

The final database of route-3 (150.3 x 224.6 um), drawn by `make picture`: the eight SRAMs with their pin edges, cell density in 4.3 um tiles, the placement regions of the floorplan and the pins by group. Side A's macros hang from the north edge and side B's from the south edge, the capture, merge and adjacency logic fills the band between them by the fail pins, and the fail matrix and the search lanes take the macro-free east part.

## Targets

Figures come from the runs named, listed in [runs/runs.rst](runs/runs.rst). The RTL is that of commit `2eb96c6` (the RTL freeze). The sign-off figures come from signoff-3, the whole `signoff run` and the project's own checks of `make signoff` on route-3, the build of a fresh clone in an empty build folder (flow of commit `f7c7ba3`). Its verdict was SIGNOFF FAIL with 26 checks passed and electrical and rtl failed, both now on the pending list.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, `func`, extracted | not negative at 1.0 ns | +13.3 ps | signoff-3 |
| Hold at SS, TT and FF, `func` and `shift` | not negative | +0.8 ps (FF) | signoff-3 |
| Slew, capacitance, fanout | Liberty limits | 171 pins over the 320 ps slew limit at SS (worst 401.7 ps): **missed** | signoff-3 |
| Clock-pin slew at TT | 60 ps | 49.8 ps | signoff-3 |
| Port registers' arrival | within 50 ps of the mean | 45 ps at SS | signoff-3 |
| Static IR drop | 2.5% a rail, fed at the 55 um bump grid | 0.92% VDD, 1.13% VSS | signoff-3 |
| Power on the workload | | 55.9 mW (43.8 mW in the macros, an estimate, 5.4 mW in the clock) | signoff-3 |
| Routing | signals M2 to M7, M8 and M9 for power, no marker | 0 router markers, 652,533 um of wire | signoff-3 |
| DRC, LVS | no class of error beyond a stock block's | both pass | signoff-3 |
| Equivalence, gate simulation | final netlist equal to the synthesized one, every bench run passes on it | both pass | signoff-3 |
| Final netlist against the RTL | every register and output shown equal | 2,609 registers unpaired: **open** | signoff-3 |
| SLVT share | at most 35% | 13.1% after synthesis, 7.9% final | route-3 |
| Utilization | 56% at the floorplan | 55.8% at the floorplan, 61.9% final | synth-2, signoff-3 |
| Outline | 1.5:1, at most 33,772 um² | 150.336 x 224.640 um (1.49:1), 33,771 um² | signoff-3 |
| Cells | at most 1.5 x 96,000 | 52,487 logic cells, 56,726 synthesized, 64,921 placed | signoff-3 |
| Fail beats per cycle | 1.0 | 1.0 | signoff-3 |
| Lane fill (candidates per cycle / LANES) | at least 0.95 | 7.9358 / 8 = 0.992 | signoff-3 |
| Bench, coverage | every run passes, 90% lines and branches | 16 of 16 items, 99.6% lines, 99.0% branches | signoff-3 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | signoff-3 |
| Scan shift through every chain | every flop loaded and unloaded | 16 of 16 chains, 11,832 bits compared, 0 mismatches | route-3 (own check) |
| Clock-gate groups of `clk` | the plan's balanced tree | mean arrival spread 30.7 ps at SS and 20.6 ps at FF, skew 104 ps at SS | route-3 (clock report), signoff-3 (skew) |

## What is closed and what is open

Closed: the specification, reference model and full-size RTL of every unit, the self-checking testbench with the search counters held to a cycle model, the restricted cell list with a report at every stage (runs/cells.rst), constraints for `func` and `shift`, and the flow from synthesis to GDS, which a fresh clone rebuilt in one run (route-3). In signoff-3 timing in both modes at SS, TT and FF, clocks, crossings, structure, equivalence, gate simulation, placement, macros, grid, routing, static IR drop, power, DRC, LVS, mutants and the goals pass. The static drop is down from 3.0% to 1.1% with wide M8 and M9 straps (runs/ir-1.rst). The hand-off views of route-3 pass their own check against a flat timing within 3.3 ps, and are collected with a manifest by `make views`.

RTL freeze: the RTL is frozen at commit `2eb96c6`. The die outline that 56% utilization and sides of 1.5:1 give is 150.336 x 224.640 um (33,771 um²), a locked goal. Any later RTL change needs a reason from a report, a review or a failing test.

Open, each in `signoff/pending` with its figure where sign-off judges it:

- Slew: 171 pins at SS over the 320 ps limit on route-3's longer wire. The global-route layer adjustment of route-3 pushed long nets up to M4 to M7 but lengthened the wire by 17% and did not shorten detailed routing (2 h 27 min, against 2 h 6 min), so it is a miss (runs/route-3.rst). The next build drops it, lowers the density where the capture logic packs to over 80% by the fail pins, and gives the repair at global routing a slew margin.
- The rtl check fails on the final netlist (2,609 registers unpaired), although equivalence proves that netlist equal to the synthesized one and the rtl check passes on the synthesized netlist (runs/synth-2.rst). The cause inside the comparison is not found.
- The ECO stage mends setup and hold by threshold swaps (route-3: setup from -52.4 to +13.3 ps). Its buffer round has not been shown working: its only full trial stopped in detailed routing on a pin without access (DRT-1231). route-3's final database was made with that round left out (`BIRA_ECO_BUFFER_PS=-20`), so a fresh `make gds` at the same commit would run it.
- The clock tree is balanced by clock-gate group (runs/cts-5.rst), which took the group spread from 78 to 20.5 ps after the tree's repair, but the skew of `clk` registers stays at 93 to 104 ps, inside the capture pipeline's deep gated subtree, and the hold buffers fell only from 5,422 to 4,673.
- Release 1.0 has not been made, since items are open (runs/release-1.0.rst).

## Use

Tools that the project needs, all installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`) and Python 3 with pytest.

The test command, which CI runs, is:

    make ci

It runs the model's tests and the vector check, the project's own check scripts on their test inputs (cell list and its stage reports, floorplan, clock report, hand-off views), the testbench in Verilator with assertions on, and once more on vectors with wrong search counters, which must fail, `signoff run signoff/bira.toml --only lock,design,bench,coverage,mutants`, the four-state reset simulation, the flow through global placement with its constraint audits, the floorplan and scan target check, `signoff run --early` on the placed database, and the scan shift simulation of the chains as stitched at global placement. The testbench with assertions stays in CI because sign-off's own bench build leaves the assertions out. The scan shift simulation loads and unloads every flop of every chain and models every clock-gate flavour on the list, and its self-test breaks a chain, ties a scan enable low and gives it a clock gate without a model.

`make signoff` builds the whole flow to GDS (each stage saves a database under `build/flow/` and reruns only when its inputs' content changes), then runs the project's own checks on the final database (floorplan and scan targets, SLVT share, cell list, four-state reset simulation, scan shift through every chain, the clock report and the summary of the cell-list reports of every stage) and `signoff run signoff/bira.toml` on every check. `make views` writes the hand-off views of the final database, checks them against each other, the plan's pin edges and a flat timing, and collects them with a manifest in `build/handoff/`. Other targets: `make synth`, `make place`, `make cts`, `make grt`, `make route`, `make gds`, `make bench`, `make scan-shift`, `make reset-x`, `make clock-report CLOCK_DB=...`, `make cells-summary` and `make picture`.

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
| `scripts/` | Restricted libraries, cell-list check and its summary, SLVT share, floorplan check, clock report, scan chain tracer and shift simulation, views check, hand-off folder, layout picture |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Plan, interface, design review and integration notes |
| `runs/` | Run table, run records and sign-off figures |
