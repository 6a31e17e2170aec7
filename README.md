# Rangiroa-BIRA

Rangiroa-BIRA is the built-in redundancy analyzer of a stacked-DRAM base die. The MBIST collector streams the faulty rows of one subarray pair at a time into it, and it sends the fuse programmer the cheapest repair with the pair's spare rows and columns. It is one flat block, `bira`, on ASAP7 with the yield-approved restricted cell list, at 1.0 GHz at SS (0.63 V, 100 C), with eight fakeram macros and 52,487 logic cells. Release 1.1 is route-8, a fresh clone's build of commit `c3e5f02` with its ECO stage run again at commit `3e86f3e` (RTL of `2eb96c6`): SIGNOFF PASS with 28 checks passed in signoff-8, recorded at commit `640f67a`, and `signoff run signoff/bira.toml --release` on that commit ended SIGNOFF PASS with 29 checks, its record check 20 of 20 (runs/release-1.1.rst). Against release 1.0 it has a clock tree designed from the clock gates, a third shorter, with its leaves bounded in span, the SRAM clocks joined where their input paths allow, a scan enable built as a timed tree, 17% fewer hold buffers, and the same outline, pins, macros and RTL. Two earlier candidates were not released: route-6 (SIGNOFF PASS in signoff-6, its release run never finished and its build is gone) and route-7 (signoff-7a failed the clock-pin slew on one leaf).

Release 1.2 adds an odd parity bit to every fuse word and the design revision to PARAMS (*Rangiroa-BIRA interface*, Change history), made as an ECO on release 1.1's final database. It is not made yet. The specification, the reference model and its vectors, the RTL and bench patches in `eco/`, the netlist difference and the ECO's stages are in, and release 1.1 was rebuilt from its commit to the same database and the same sign-off figures (base-1). The patch went into that database (eco-1: 92 cells added, 19 removed, 187 nets to route), but its detailed routing has not closed: 1,152 router markers after the first pass, which took 24 minutes over the whole die. A control reroute of release 1.1's unchanged database gave 862 of the same kind, so most of them come from routing the finished database again rather than from the patch (runs/eco-1.rst). So the signed-off design is still release 1.1, whose RTL and bench are `rtl/` and `tb/` as they stand, while the Makefile's `make signoff` and `signoff/bira.toml` now serve release 1.2 and fail until its routing closes.

| Release | Commit | Database | Verdict | Setup SS | Hold FF | IR drop | Power | `clk` insertion SS |
|---|---|---|---|---|---|---|---|---|
| 1.0 | `c9d9862` (flow of `093c682`) | route-5 | SIGNOFF PASS, release | +13.3 ps | +1.0 ps | 1.21% | 56.4 mW | 468 ps |
| 1.1 | `640f67a` (flow of `3e86f3e`) | route-8 | SIGNOFF PASS (signoff-8), release | +28.5 ps | +1.4 ps | 1.24% | 55.4 mW | 312 ps |
| 1.2, not made | main (`eco/` on release 1.1) | eco-1 on base-1 | not signed off: the ECO's detailed routing has not closed | | | | | |
| candidate | `0e947bc` (flow of `2f34f89`) | route-6 | SIGNOFF PASS (signoff-6); release run not finished, build gone | +15.4 ps | +3.2 ps | 1.34% | 55.3 mW | 309 ps |
| candidate | `ee030eb` | route-7 | SIGNOFF FAIL (signoff-7a): clock-pin slew 81.4 ps at TT on one leaf | +17.9 ps | +3.1 ps | 1.24% | 55.4 mW | 310 ps |

Each release rebuilds from its own commit: `git checkout c9d9862` (1.0) or `git checkout 640f67a` (1.1) in a fresh clone, then `make signoff` in an empty build folder (about 2 h 30 min on 15 cores, detailed routing 84 min of it for 1.0 and 112 min for 1.1). On main, `make base` does the same for release 1.1 inside the build folder (it exports commit `640f67a` with `git archive` and runs that commit's own Makefile), which is how release 1.2 gets its start. base-1, one such build, gave the same final database as route-8 byte for byte and 100 of signoff-8's 101 sign-off figures, the other a run time (runs/base-1.rst). That closes release 1.1's note that its build had been made in two steps.

![Final database](runs/bira_plan.png)

The final database of route-8 (150.3 x 224.6 um), drawn by `make picture`: the eight SRAMs with their pin edges, cell density in 4.3 um tiles, the placement regions of the floorplan and the pins by group. Side A's macros hang from the north edge and side B's from the south edge, the capture, merge and adjacency logic fills the band between them by the fail pins, and the fail matrix and the search lanes take the macro-free east part. The capture band still packs to over 80% in places.

## Targets

These are the figures of release 1.1, the signed-off design, since release 1.2 has none yet. Figures come from the runs named, listed in [runs/runs.rst](runs/runs.rst). The RTL is that of commit `2eb96c6` (the RTL freeze). The sign-off figures come from signoff-8, and signoff-base1 on base-1 repeated them, `make signoff SIGNOFF_ARGS=--record` (the project's own checks and `signoff run signoff/bira.toml --record`) on route-8, the build of a fresh clone of main at commit `c3e5f02` brought to `3e86f3e` for its ECO stage. Its verdict was SIGNOFF PASS, 28 checks passed, with the pending list empty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, `func`, extracted | not negative at 1.0 ns | +28.5 ps (TT +137.1 ps, FF +199.5 ps) | signoff-8 |
| Hold at SS, TT and FF, `func` and `shift` | not negative | +5.4 ps SS, +6.3 ps TT, +1.4 ps FF | signoff-8 |
| Slew, capacitance, fanout | Liberty limits | 0 pins over; worst slew 273.9 ps of 320 at SS | signoff-8 |
| Clock-pin slew at TT | 60 ps | 37.1 ps | signoff-8 |
| Port registers' arrival | within 50 ps of the mean in `func`, 500 ps in `shift` | 32.8 ps in `func`, 35.1 ps in `shift`, at SS | signoff-8 |
| Static IR drop | 2.5% a rail, fed at the 55 um bump grid | 1.11% VDD, 1.24% VSS | signoff-8 |
| Power on the workload | | 55.4 mW at TT (43.8 mW in the macros, an estimate, 4.9 mW in the clock, 1.2 mW leakage) | signoff-8 |
| Routing | signals M2 to M7, M8 and M9 for power, no marker | 0 router markers, 531,472 um of wire, detailed routing 112 min on 12 threads | signoff-8, route-8 |
| DRC, LVS | no class of error beyond a stock block's | both pass (DRC on 74 of 368 windows; 68,252 markers in 16 stock rule classes not judged) | signoff-8 |
| Equivalence, gate simulation | final netlist equal to the synthesized one, every bench run passes on it | both pass (24 of 24 gate-level runs) | signoff-8 |
| Final netlist against the RTL | every register and output shown equal | 11,721 of 11,721 registers, 68 of 68 outputs, 984 of 984 macro inputs | signoff-8 |
| SLVT share | at most 35% | 8.0% final | signoff-8 (own check) |
| Utilization | 56% at the floorplan | 55.8% at the floorplan, 60.5% final | synth-2, signoff-8 |
| Outline | 1.5:1, at most 33,772 um² | 150.336 x 224.640 um (1.49:1), 33,771 um² | signoff-8 |
| Cells | at most 1.5 x 96,000 | 52,487 logic cells, 56,726 synthesized, 61,365 placed | signoff-8 |
| Fail beats per cycle | 1.0 | 1.0 | signoff-8 |
| Lane fill (candidates per cycle / LANES) | at least 0.95 | 7.9358 / 8 = 0.992 | signoff-8 |
| Bench, coverage | every run passes, 90% lines and branches | 16 of 16 items, 99.6% lines, 99.0% branches | signoff-8 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | signoff-8 |
| Scan shift through every chain | every flop loaded and unloaded | 16 of 16 chains, 11,832 bits compared, 0 mismatches | signoff-8 (own check) |
| Scan enable | every enable from `scan_en`, at most 12 cells deep | 11,694 scan flops and 145 clock gates, 6 buffers deep; `shift` setup +5.32 ns and hold +75.0 ps at FF from `scan_en` | signoff-8 (own check and sign-off) |

Release 1.1's own aims, each on the final database (clock report with extracted parasitics, and sign-off's figures), with route-6 and route-7 for comparison:

| Figure | 1.0 (signoff-5) | 1.1 aim | 1.1: route-8 (signoff-8) | | route-6 (signoff-6) | route-7 (signoff-7a) |
|---|---|---|---|---|---|---|
| Verdict | SIGNOFF PASS | SIGNOFF PASS, every own check passes | SIGNOFF PASS, every own check passes | met | SIGNOFF PASS | SIGNOFF FAIL (clock-pin slew) |
| `clk` mean insertion at SS | 468 ps | at most 350 ps | 312 ps (TT 238, FF 197) | met | 309 ps | 310 ps |
| `clk` skew at SS / group spread | 71.6 / 28.3 ps | at most 50 / 20 ps | 65.6 / 24.7 ps (TT 50.2 / 29.2, FF 45.1 / 32.2) | not met | 63.1 / 24.1 ps | 68.4 / 24.4 ps |
| Clock power at TT, workload | 5.9 mW | at most 5.0 mW | 4.91 mW | met | 4.88 mW | 4.88 mW |
| Hold buffers, final database | 4,440 | at most 2,200 | 3,680: D 1,395, SI 822, SRAM 1,424, several 39 (1.0: 1,490, 989, 1,892, 69) | not met | 4,514 | 3,993 |
| Deepest scan flop behind the scan enable | 74 buffers | at most 12 | 6 | met | 6 | 6 |
| Utilization, final | 61.4% | below 61.4% | 60.5% | met | 60.7% | 60.6% |
| Total power at TT, workload | 56.4 mW | below 56.4 mW | 55.4 mW: macros 43.76, clock 4.91, sequential 5.86, combinational 0.85 (1.0: 43.76, 5.90, 5.86, 0.84) | met | 55.3 mW | 55.4 mW |

Against release 1.0, signoff-8 is better in setup at SS (+28.5 against +13.3 ps), hold at FF (+1.4 against +1.0 ps), clock-pin slew (37.1 against 40.0 ps), power and cell area, and every check that passed in signoff-5 passes. Five figures moved the wrong way within their limits: static IR drop (VDD 1.11% against 0.94%, VSS 1.24% against 1.21%), `func` port-register skew (32.8 against 25.8 ps of 50), and setup at TT and FF (+137.1 and +199.5 against +142.2 and +206.2 ps).

Release 1.2's aims, against release 1.1 and as they stand (runs/eco-1.rst):

| Figure | 1.1 (signoff-8) | 1.2 aim | 1.2 now | |
|---|---|---|---|---|
| Verdict | SIGNOFF PASS (frozen N/A) | SIGNOFF PASS with `frozen` applied, every own check passes | no routed database, sign-off not run | not met |
| Function | no parity, revision 0 | odd parity on every fuse word, `PARAMS[15:8]` = 1, bench, coverage and mutants pass | on the patched RTL: bench 12 of 12 runs and sign-off's bench 16 of 16 items, coverage and mutants pass (29 of 30, 19 of 20, the same two survivors), each new check fails on its bad input | met on RTL; gate level not run |
| Start cells moved | | 0 | 0 in the patch stage (it stops on a moved cell); `frozen` not run | not judged |
| Start cells removed | | only those that the change replaces, listed | 19, the old logic of the five changed registers (runs/eco-1.rst) | not judged |
| Clock tree | | unchanged but for the new sinks on existing leaves | no register is added, so no new sink; `frozen` not run | not judged |
| Nets rerouted (`frozen` figure) | | at most 1% of the nets | 187 nets lose their wires in the patch stage, 0.3% of about 62,600 | not judged |
| ECO detailed routing | full route 112 min | 0 markers, at most 30 min on 12 threads | not closed: 1,152 markers after a first pass of 24 min on 8 threads | not met |
| Setup SS / hold SS, TT, FF | +28.5 / +5.4, +6.3, +1.4 ps | not negative | not timed | not met |
| Parity path | | meets setup at SS, slack reported | not timed; the plan estimates 200 to 360 ps of slack | not met |
| IR drop, power, utilization | 1.11/1.24%, 55.4 mW, 60.5% | within limits | not run | not met |
| Cell list | every stage | the ECO stages' netlists too | reference synthesis and patch stage checked, all listed | met so far |
| Scan | 16 chains, 11,832 bits, enable depth 6 | new registers in chains, shift simulation passes | no register added; shift simulation not run on a routed ECO database | not judged |

## What is closed and what is open

Closed: the specification, reference model and full-size RTL of every unit, the self-checking testbench (now in the lock) with the search counters held to a cycle model, the restricted cell list with a report at every stage (runs/cells.rst), constraints for `func` and `shift`, and the flow from synthesis to GDS, which a fresh clone rebuilt in one run (route-8, with its ECO stage run again after one change). signoff-8 passed every check that applies: timing in both modes at SS, TT and FF, electrical limits, clocks, crossings, structure, equivalence, the RTL comparison, gate simulation, placement, macros, grid, routing, static IR drop, power, DRC, LVS, mutants and the goals.

Release 1.2 has closed these items so far:

- The specification gives the parity bit, LAST as sent, the revision field and a change history, and carries the fixes of a review of the revised words (design review P1 to P11). The model, its tests and the vectors follow it, and the bench's new checks (parity on every fuse word and on LAST, the revision and LANES in PARAMS) each fail on a patched RTL with the bug that they look for (`make eco-bench-selftest`).
- Release 1.1 rebuilds from its commit to the same database and the same sign-off figures (base-1).
- The flow's ECO timer read hold 6.3 ps below sign-off on the port paths, because it read the constraints before the extraction, and the port budgets' reference register was picked on a tree without wires (runs/timer-1.rst). Release 1.2's timing round reads them after the extraction and agrees with sign-off within 1 ps.
- The functional difference of two syntheses is found by an equivalence proof where synthesis maps unchanged logic differently: 5 changed registers among 12,912 endpoints (runs/eco-1.rst).

Release 1.1 closed these items of release 1.0 (runs/cts-11.rst, runs/scan-enable-1.rst, runs/route-6.rst, runs/route-7.rst, runs/route-8.rst):

- The clock tree is designed from the clock gates (plan, Clock tree): gates at their registers' centroid, a root at the pin, the tree builder's delay buffers replaced by a balance on measured arrivals, the latest gates fed from the root, every leaf within 60 um of span, and each SRAM clock joined as early as its input paths allow. The mean insertion fell from 468 to 312 ps at SS, and clock power from 5.9 to 4.9 mW.
- The scan enable is a buffer tree six cells deep (74 before), and sign-off's `shift` mode times it from the pin to all 11,839 enables.
- The project's port-slack reading serves `shift` too. Its timer had left registers behind the clock gates untimed because of a conditional arc in the kit's clock-gate Liberty (integration notes, Port timing).
- The clock report reads SS, TT and FF.
- Hold buffers fell from 4,440 to 3,680, the SRAM pins' from 1,892 to 1,424.
- The ECO mends a hold miss on a port input path, whose only cell is an RVT input buffer, by the capturing register's RVT flavour where that raises its hold (signoff-8a had failed by 0.2 ps there).

Open, or met only in part:

- Clock skew at SS is 65.6 ps against the aim of 50, and the group spread 24.7 ps against 20; at TT and FF the spread rose to 29.2 and 32.2 ps (route-7: 20.0 and 20.4), the merge counters' gate being the latest group. The balance leaves a unit alone within 12 ps of its target, its BUFx2 pads are 20 to 34 ps each (design review C2), and whether the leaf cuts raised the spread was not measured.
- Hold buffers: 3,680 against the aim of 2,200 (4,440 in 1.0). Five attempts missed it: release 1.0's balanced tree (runs/cts-5.rst), the shorter tree, the hold margin, which measurement kept at 10 ps (runs/cts-11.rst), the SRAM clock join (runs/route-7.rst) and the leaf bound (runs/route-8.rst). Side A's row stores and `u_col_a` have input paths that miss setup before repair, so their clocks cannot move earlier, and the SRAM pins are still not units of the balance (design review C3). Placing hold repair on a gated group's clock was not tried.
- Hold at FF is +1.4 ps in sign-off, on the capture pipeline's input registers behind the `fail_*` pins. The worst is the scan input of `u_capture.b_pair[10]`, whose RVT flavour mended its D pin's hold, since release 1.1's ECO stage checks a register swap only on the pin that failed. Release 1.2's timing round checks every swap on the register's D, SI and SE pins at SS, TT and FF; tried on route-8's final database it took both of its register swaps back, and the SI pin stayed at +1.4 ps (runs/eco-1.rst).
- Five sign-off figures moved the wrong way within their limits against release 1.0 (see the aims table): static IR drop on both rails, `func` port-register skew and setup at TT and FF.
- The scan enable tree names its buffers' nets like the buffers, which the fill stage renames (353 nets).
- Incremental detailed routing has not been shown closing on this design. Release 1.1's ECO buffers run only below -20 ps of hold (runs/route-3.rst, section ECO), a leaf split on route-7 did not converge (runs/route-7.rst), and release 1.2's patch of 187 nets left 1,152 markers after the router's first pass over the whole die, most of them M1 and M2 spacing (runs/eco-1.rst). A third attempt with more room beside the new cells gave the same count, and a control that routed release 1.1's final database again with no change gave 862 markers in its first pass, all M1 and M2 spacing, where sign-off's routing check passes, and its second pass left all of them. Every one of them involves a clock net of the tree, most often beside a supply rail. So most of the markers are the router's reading of the unchanged database, not the patch's, and how a new routing session treats the tree's wires is the next thing to read. Release 1.2's timing round adds buffers only for a hold miss, since each of its routes is such a pass over the whole die.
- `scan_en` is timed against `clk`. A tester that launches it from `pclk` would see the `pclk` chain's enable hold about 5 ps lower at FF, an estimate that was not run.
- Mutant survivors 4 (argued equivalent) and 91 (visible only after 67 million search cycles, no test) remain (runs/mutants-2.rst).

RTL freeze: the RTL is frozen at commit `2eb96c6`. The die outline that 56% utilization and sides of 1.5:1 give is 150.336 x 224.640 um (33,771 um²), a locked goal. Any later RTL change needs a reason from a report, a review or a failing test. Release 1.2's change is made as an ECO, so `rtl/` and `tb/` stay as frozen and `eco/rtl.patch` and `eco/tb.patch` hold the change.

The Makefile's views now read release 1.2's final database, which does not exist yet. `make views RUN=route-8` at commit `640f67a` wrote the hand-off folder of release 1.1 in the build folder (not kept in the repository): the routed database, the GDS, the LEF, Liberty models at SS, TT and FF, both netlists, the SPEF, the SDC of both modes as written and as read, the views check and the cell-list report of each of the twelve stages with their summary, 30 files (457 MB) with a manifest naming commit `640f67a` and run route-8 (runs/release-1.1.rst, Hand-off). The integration notes (doc/integration.rst) give route-8's pins, clock figures at SS, TT and FF, port slack in both modes, power, scan and every check skipped or waived.

## Use

Tools that the project needs, all installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`) and Python 3 with pytest.

The test command, which CI runs, is:

    make ci

It runs the model's tests and the vector check, the project's own check scripts on their test inputs (cell list and its stage reports, floorplan, clock report, hand-off views), the testbench in Verilator with assertions on, on release 1.2's RTL and bench (the frozen `rtl/` and `tb/` with the patches of `eco/` applied to copies in `build/eco/src`), once more on vectors with wrong search counters and on the two bad-input patches of the parity and revision checks (`tests/cases/eco_*.patch`), each of which must fail, `signoff run signoff/bira.toml --only lock,design,bench,coverage,mutants` on release 1.2's RTL, the four-state reset simulation of it, the flow through global placement with its constraint audits, the floorplan and scan target check, `signoff run --early` on the placed database, and the scan shift simulation of the chains as stitched at global placement. The testbench with assertions stays in CI because sign-off's own bench build leaves the assertions out. The scan shift simulation loads and unloads every flop of every chain and models every clock-gate flavour on the list, and its self-test breaks a chain, ties a scan enable low and gives it a clock gate without a model. The same script traces every scan flop's enable back to `scan_en` through buffers and an even number of inverters, and its self-test ties one high and inverts another.

`make signoff` builds release 1.2: release 1.1 from its commit with its own sign-off (`make base`, in `build/base`), the reference synthesis of the patched RTL (`make eco-synth`), the patch list (`eco/netlist_diff.py`), and the ECO's patch, route, fill and timing stages (`eco/*.tcl`, databases `build/eco/flow/7_*.odb`). Each stage reruns only when its inputs' content changes. It then runs the project's own checks on the ECO's final database (floorplan and scan targets, SLVT share, cell list, four-state reset simulation, scan shift through every chain, the clock report at SS, TT and FF and the summary of the cell-list reports of every stage) and `signoff run signoff/bira.toml` on every check. `make views` writes the hand-off views of the final database, checks them against each other, the plan's pin edges and a flat timing, and collects them with the final database and the cell-list reports of every stage, with a manifest, in `build/handoff/`. `make port-slack` reads the block's worst slack at each group of ports in `func` and `shift` at SS, TT and FF, and `make pins` lists the abstract's pins by edge, layer and order in runs/pins.txt. The flow's own targets build release 1.1's stages from `rtl/` in `build/flow`, as CI does through global placement: `make synth`, `make place`, `make cts`, `make grt`, `make route`, `make gds`. The ECO's targets are `make eco-src`, `make eco-synth`, `make eco-patch`, `make eco-route`, `make eco-timing`, `make eco-gds` and `make eco-cells`. Other targets: `make bench`, `make eco-bench-selftest`, `make scan-shift`, `make reset-x`, `make clock-report CLOCK_DB=...`, `make cells-summary` and `make picture`.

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
| `eco/` | Release 1.2's RTL and bench patches, its design file, the netlist difference and the ECO's stages |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Plan, interface, design review and integration notes |
| `runs/` | Run table, run records and sign-off figures |
