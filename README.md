# Rangiroa-BIRA

Rangiroa-BIRA is the built-in redundancy analyzer of a stacked-DRAM base die. The MBIST collector streams the faulty rows of one subarray pair at a time into it, and it sends the fuse programmer the cheapest repair with the pair's spare rows and columns. It is one flat block, `bira`, on ASAP7 with the yield-approved restricted cell list, at 1.0 GHz at SS (0.63 V, 100 C), with eight fakeram macros and 52,487 logic cells.

![Routed block](runs/bira_final.png)

The routed block (150.3 x 224.6 um), drawn with its top-level wiring and the supply mesh. Side A's macros hang from the north edge and side B's from the south edge under the M5 to M9 straps. The dense signal wiring on the right is the fail matrix and the search lanes in the macro-free east part.

## Targets

Figures come from the runs named, listed in [runs/runs.rst](runs/runs.rst). The RTL is that of commit `2eb96c6` (the RTL freeze). The sign-off figures come from signoff-2, the whole `signoff run` on the routed database of route-2 (routed with the flow of commit `cbad652`, filled and finished with that of commit `4d00c2f`). That database still has the restitch fault that equivalence found (see Open below), so it is not signed off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, `func`, extracted | not negative at 1.0 ns | +3.3 ps | signoff-2 |
| Hold at SS, TT and FF, `func` and `shift` | not negative | +1.6 ps (FF) | signoff-2 |
| Clock-pin slew at TT | 60 ps | 44.0 ps | signoff-2 |
| Port registers' arrival | within 5% of the period or 30 ps of the mean | 36 ps of port skew, passes | signoff-2 |
| Static IR drop | 2.5% a rail, fed at the 55 um bump grid | 3.01% VDD, 2.99% VSS: **missed** | signoff-2 |
| Power on the workload | | 54.9 mW (43.8 mW in the macros, 4.5 mW in the clock) | signoff-2 |
| Routing | signals M2 to M7, M8 and M9 for power, no marker | 0 router markers, 549,244 um of wire | signoff-2 |
| DRC, LVS | no class of error beyond a stock block's | both pass | signoff-2 |
| Equivalence, gate simulation | final netlist equal to the synthesized one | 34 registers differ, review run fails: **open** | signoff-2 |
| SLVT share | at most 35% | 13.1% after synthesis, 7.4% final | synth-1, route-2 |
| Utilization | 56% at the floorplan | 55.3% at the floorplan, 61.5% final | place-2, route-2 |
| Outline | 1.5:1 | 150.336 x 224.640 um (1.49:1), 33,771 um² | signoff-2 |
| Cells | about 48,000, at most 1.5 x 96,000 | 52,487 logic cells, 56,726 synthesized, 64,296 placed | signoff-2 |
| Fail beats per cycle | 1.0 | 1.0 | signoff-2 |
| Lane fill (candidates per cycle / LANES) | at least 0.95 | 7.9358 / 8 = 0.992 | signoff-2 |
| Bench, coverage | every run passes, 90% lines and branches | 12 of 12 runs, 99.6% lines, 99.0% branches | signoff-2 |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 16 of 20 | signoff-2 |
| Scan shift through every chain | every chain shifts | 16 of 16 chains, 0 mismatches | route-2 |

## What is closed and what is open

Closed: the specification, reference model and full-size RTL of every unit, the self-checking testbench, the restricted cell list with its check at every stage (synthesis through fill and ECO), constraints for `func` and `shift`, and the flow from synthesis to GDS: floorplan, scan, power grid, placement with port buffers, clock tree with the SRAM clocks hung on the register tree, repair after the tree with the SDC read again, global and detailed routing, fill, an ECO stage on the extracted routed design, GDS and the hand-off views (`make views`). In signoff-2 timing, clocks, electrical, crossings, structure, placement, macros, grid, routing, power, DRC, LVS and the goals pass.

RTL freeze: the RTL is frozen at commit `2eb96c6`. The die outline that 56% utilization and sides of 1.5:1 give is 150.336 x 224.640 um (33,771 um²). Any later RTL change needs a reason from a report, a review or a failing test.

Open, each in `signoff/pending` with its figure:

- Equivalence, gate simulation and the RTL check fail on the routed database of route-2. The scan restitch after the clock tree moved a buffer that fed functional loads in the capture match logic. The script is fixed (commit `b3a5776`), and the fixed flow's tree database passes equivalence and reaches global routing with the same slack, but it has not been routed again (routing takes about two hours on 8 threads). The RTL check also cannot pair 2,616 registers by name, because synthesis merged and renamed them.
- Static IR drop is 3.0% against 2.5%. The plan widens the M9 straps under each bump point, which is not done yet.
- The ECO stage mends hold by threshold swaps only. Its first form, buffers with incremental rerouting, broke the routed database and was dropped (runs/route-2.rst).
- The clock-gate groups differ in clock arrival by about 60 ps, which costs hold buffers (runs/cts-1.rst).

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
