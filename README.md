# Rangiroa-BIRA

Rangiroa-BIRA is the built-in redundancy analyzer of a stacked-DRAM base die. The MBIST collector streams the faulty rows of one subarray pair at a time into it, and it sends the fuse programmer the cheapest repair with the pair's spare rows and columns. It is one flat block, `bira`, on ASAP7 with the yield-approved restricted cell list, at 1.0 GHz at SS (0.63 V, 100 C), with eight fakeram macros and 57,576 synthesized cells.

Release 1.3 mends three faults of the two handshakes between `pclk` and `clk` after a reset of one domain (a configuration written during `rst_n` not used by the first pair, a first record analyzed with SR = SC = 0 just after `presetn`, and CORE_RESET clearing on an older pair's counters), and gives the SRAM macros' setup and hold checks the 10% derate that the plan states. The specification closes nine places that a reader had to guess (*Rangiroa-BIRA interface*, no change of words or registers, still design revision 1). It is a new layout, route-9: `make signoff` on a fresh clone builds it from `rtl/`, which now holds release 1.2's RTL with the mends, through the flow of release 1.1, whose ECO stage now puts in hold buffers and splits nets of more than 100 loads (runs/crossings-1.rst, runs/route-9.rst). `make signoff SIGNOFF_ARGS=--record` on it, signoff-9, ended SIGNOFF PASS with 27 checks passed (runs/signoff.csv is recorded from it), and `signoff run signoff/bira.toml --release` on commit `bbc40fb` ended SIGNOFF PASS with 29 checks passed, `lock` compared and its record check 20 of 20 (runs/release-1.3.rst). Release 1.3 is the signed-off design.

Release 1.2 (eco-2, commit `a5a2959`) added the fuse-word parity and the revision field by a functional ECO on release 1.1's final database, and was signed off (SIGNOFF PASS in signoff-eco2 and in its release run, runs/release-1.2.rst). Its ECO scripts stay in `eco/` and run at commit `4fa4a3f`, whose `make signoff` rebuilds release 1.1 from its commit and the ECO on it. Release 1.2 has the three reset faults above. Release 1.1 (route-8, commit `640f67a`) remains buildable and signed off as it was (runs/release-1.1.rst): against release 1.0 it has a clock tree designed from the clock gates, a third shorter, a scan enable built as a timed tree and 17% fewer hold buffers. Two earlier candidates were not released: route-6 (SIGNOFF PASS in signoff-6, its release run never finished and its build is gone) and route-7 (signoff-7a failed the clock-pin slew on one leaf).

| Release | Commit | Database | Verdict | Setup SS | Hold FF | IR drop | Power | `clk` insertion SS |
|---|---|---|---|---|---|---|---|---|
| 1.0 | `c9d9862` (flow of `093c682`) | route-5 | SIGNOFF PASS, release | +13.3 ps | +1.0 ps | 1.21% | 56.4 mW | 468 ps |
| 1.1 | `640f67a` (flow of `3e86f3e`) | route-8 | SIGNOFF PASS (signoff-8), release | +28.5 ps | +1.4 ps | 1.24% | 55.4 mW | 312 ps |
| 1.2 | `a5a2959` (ECO scripts of `5524cce`, sign-off configuration of `969139a`) | eco-2 on base-1 | SIGNOFF PASS (signoff-eco2, `frozen` applied), release | +14.5 ps | +1.8 ps | 1.24% | 55.4 mW | 312 ps |
| 1.3 | `bbc40fb` (flow of `50c7398`) | route-9 | SIGNOFF PASS (signoff-9), release | +12.9 ps | +1.9 ps | 1.31% | 55.5 mW | 305 ps |
| candidate | `0e947bc` (flow of `2f34f89`) | route-6 | SIGNOFF PASS (signoff-6); release run not finished, build gone | +15.4 ps | +3.2 ps | 1.34% | 55.3 mW | 309 ps |
| candidate | `ee030eb` | route-7 | SIGNOFF FAIL (signoff-7a): clock-pin slew 81.4 ps at TT on one leaf | +17.9 ps | +3.1 ps | 1.24% | 55.4 mW | 310 ps |

Each release rebuilds from its own commit, with `make signoff` in a fresh clone and an empty build folder: `c9d9862` (1.0), `640f67a` (1.1), `4fa4a3f` (1.2, which builds release 1.1 inside the build folder and the ECO on it, about 4 h 40 min) and `bbc40fb` (1.3). Release 1.3's build took 2 h 16 min to the first GDS on 15 cores (detailed routing 102 min on 12 threads), and its ECO stage 26 min more; its sign-off with the project's own checks took about 30 min (runs/route-9.rst).

![Final database](runs/bira_plan.png)

The final database of release 1.3 (route-9, 150.3 x 224.6 um), drawn by `make picture`: the eight SRAMs with their pin edges, cell density in 4.3 um tiles, the placement regions of the floorplan and the pins by group. Outline, macros and pins are those of every release since 1.0. Side A's macros hang from the north edge and side B's from the south edge, the capture, merge and adjacency logic fills the band between them by the fail pins, and the fail matrix and the search lanes take the macro-free east part. The capture band still packs to over 80% in places.

## Targets

These are the figures of release 1.3. Figures come from the runs named, listed in [runs/runs.rst](runs/runs.rst). The sign-off figures come from signoff-9, `make signoff SIGNOFF_ARGS=--record` (the project's own checks and `signoff run signoff/bira.toml --record`) on route-9 at commit `50c7398`. Its verdict was SIGNOFF PASS, 27 checks passed, with the pending list empty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, `func`, extracted | not negative at 1.0 ns | +12.9 ps, at an SRAM address input with the 10% check derate (TT +137.9 ps, FF +193.4 ps) | signoff-9 |
| Hold at SS, TT and FF, `func` and `shift` | not negative | +2.2 ps SS, +6.0 ps TT, +1.9 ps FF | signoff-9 |
| SRAM macro inputs (976 data and control pins) | setup and hold with the 10% check derate | worst setup +12.9 ps at SS, worst hold +6.2 ps at FF, in both modes | route-9 (`make port-slack`) |
| Slew, capacitance, fanout | Liberty limits | 0 pins over; worst slew 297.0 ps of 320 at SS | signoff-9 |
| Clock-pin slew at TT | 60 ps | 45.4 ps | signoff-9 |
| Port registers' arrival | within 50 ps of the mean in `func`, 500 ps in `shift` | 45.7 ps in `func` at SS (`clk`), 3.5 ps (`pclk`) | signoff-9 |
| Static IR drop | 2.5% a rail, fed at the 55 um bump grid | 1.12% VDD, 1.31% VSS | signoff-9 |
| Power on the workload | | 55.5 mW at TT (the SRAMs' share is an estimate from the specification's figures) | signoff-9 |
| Routing | signals M2 to M7, M8 and M9 for power, no marker | 0 router markers, 533,300 um of wire; detailed routing 102 min on 12 threads, the ECO stage's route of 142 nets in six passes | signoff-9, route-9 |
| DRC, LVS | no class of error beyond a stock block's | both pass (DRC on 74 of 368 windows; 68,405 markers in 15 stock rule classes not judged) | signoff-9 |
| Equivalence, gate simulation | final netlist equal to the synthesized one, every bench run passes on it | both pass (24 of 24 gate-level runs) | signoff-9 |
| Final netlist against the RTL | every register and output shown equal | 11,724 of 11,724 registers, 68 of 68 outputs, 984 of 984 macro inputs | signoff-9 |
| SLVT share | at most 35% | 11.1% final | signoff-9 (own check) |
| Utilization | 56% at the floorplan | 60.9% final | route-9 |
| Outline | 1.5:1, at most 33,772 um² | 150.336 x 224.640 um (1.49:1), 33,771 um² | signoff-9 |
| Cells | at most 1.5 x 96,000 | 57,576 synthesized, 62,809 placed | signoff-9 |
| Fail beats per cycle | 1.0 | 1.0 | signoff-9 |
| Lane fill (candidates per cycle / LANES) | at least 0.95 | 7.9358 / 8 = 0.992 | signoff-9 |
| Bench, coverage | every run passes, 90% lines and branches | 16 of 16 items, 99.6% lines, 99.0% branches | signoff-9 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 (survivors 4 and 91, as before) | signoff-9 |
| Scan shift through every chain | every flop loaded and unloaded | 16 of 16 chains, 11,833 bits compared, 0 mismatches | signoff-9 (own check) |
| Scan enable | every enable from `scan_en`, at most 12 cells deep | 11,697 scan flops and 145 clock gates, 6 buffers deep | signoff-9 (own check) |

Release 1.3's aims, against release 1.2 (runs/crossings-1.rst, runs/route-9.rst, signoff-9):

| Figure | 1.2 (signoff-eco2) | 1.3 aim | 1.3 (route-9, signoff-9) | |
|---|---|---|---|---|
| Verdict | SIGNOFF PASS, 29 passed | SIGNOFF PASS with the same limits, every own check passes | SIGNOFF PASS, 27 passed (`frozen` and `record` not applicable in a new layout's recording run); every own check passes | met |
| Reset crossings | three faults seen at the ports | each fault caught by a bench test that fails on release 1.2's RTL and passes on the mended RTL | `reset_core` and `reset_apb` fail on release 1.2's RTL and pass on release 1.3's; gate simulation passes them on the final netlist | met |
| SRAM check derate | setup and hold times of the typical view (50 ps) | 10% on the checks, timed in both modes at every corner, worst macro-input slack reported | 55 ps checks; worst macro-input setup +12.9 ps (SS), hold +6.2 ps (FF) | met |
| Setup SS / hold SS, TT, FF | +14.5 / +5.6, +6.6, +1.8 ps | not negative | +12.9 / +2.2, +6.0, +1.9 ps | met |
| IR drop, power, utilization | 1.11/1.24%, 55.4 mW, 60.6% | within limits | 1.12/1.31%, 55.5 mW, 60.9% | met |
| Cell list | 17 stages | every stage | all listed at 12 stages (runs/cells-1.3.rst) | met |

Release 1.2's aims, against release 1.1 (runs/eco-2.rst, signoff-eco2):

| Figure | 1.1 (signoff-8) | 1.2 aim | 1.2 (eco-2, signoff-eco2) | |
|---|---|---|---|---|
| Verdict | SIGNOFF PASS (frozen N/A) | SIGNOFF PASS with `frozen` applied, every own check passes | SIGNOFF PASS, 29 passed, `frozen` 7 of 7; every own check passes | met |
| Function | no parity, revision 0 | odd parity on every fuse word, `PARAMS[15:8]` = 1, bench, coverage and mutants pass | bench 16 of 16 items, coverage 99.6% / 99.0%, mutants 29 of 30 and 19 of 20 (the same two survivors), gate simulation 24 of 24 on the final netlist; each new check fails on its bad input | met |
| Start cells moved | | 0 | 0 | met |
| Start cells removed | | only those that the change replaces, listed | 19, the old logic of the five changed registers, named in `signoff/bira.toml` | met |
| Clock tree | | unchanged but for the new sinks on existing leaves | unchanged; no register was added, so no new sink | met |
| Nets rerouted (`frozen` figure) | | at most 1% of the nets, each traced to the change or the timing round | 520 (0.83%): 92 new, 93 with changed pins, 9 neighbours within 0.8 um of a new cell, 19 removed, and 307 tree nets whose segments changed only their TAPER flag (same shapes) | met |
| ECO detailed routing | full route 112 min | 0 markers, at most 30 min on 12 threads | 0 markers (passes 286, 28, 16, 0); detailed routing 18.5 min, stage 22.5 min on 12 threads | met |
| Setup SS / hold SS, TT, FF | +28.5 / +5.4, +6.3, +1.4 ps | not negative; a path that the change did not touch and moved by more than 3 ps is explained | +14.5 / +5.6, +6.6, +1.8 ps; every endpoint that moved by more than 3 ps has a changed net in its cone (or, for at most 33 in a mode and corner, a net whose extracted capacitance changed by more than 0.05 fF) | met |
| Parity path | | meets setup at SS with OCV and the 550 ps output budget, its slack reported | +359.8 ps into the FIFO's parity bits; port register to `fuse_data[16]` +160.9 ps, to `fuse_data[24]` +176.3 ps | met |
| IR drop, power, utilization | 1.11/1.24%, 55.4 mW, 60.5% | within limits, reported against 1.1 | 1.11/1.24%, 55.4 mW, 60.6% | met |
| Cell list | every stage | the ECO stages' netlists too | all listed at 17 stages: release 1.1's twelve, the reference synthesis and the four ECO stages (runs/cells-1.2.rst) | met |
| Scan | 16 chains, 11,832 bits, enable depth 6 | new registers in chains, shift simulation passes, depth at most 12 | no register added; 16 chains, 11,832 bits, 0 mismatches, depth 6 | met |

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

## What is closed and what is open

Closed: the specification, reference model and full-size RTL of every unit, the self-checking testbench with the search counters held to a cycle model, the restricted cell list with a report at every stage (runs/cells-1.3.rst), constraints for `func` and `shift`, and the flow from synthesis to GDS, which built release 1.3 on a fresh clone (route-9). signoff-9 passed every check that applies: timing in both modes at SS, TT and FF, electrical limits, clocks, crossings, structure, equivalence with the synthesized netlist, the RTL comparison, gate simulation, placement, macros, grid, routing, static IR drop, power, DRC, LVS, mutants and the goals.

Release 1.3 closed these items (runs/crossings-1.rst, runs/route-9.rst):

- After `rst_n` alone, the core's configuration becomes valid only on a transfer launched after its reset, so a CONFIG or LIMIT write made during the reset is used by the first pair. A request up at the first edge after the receiver's reset is acknowledged unread, in both handshakes.
- After `presetn`, no first record is taken in the cycle after the reset values reach the core: `fail_ready` drops for one cycle at every configuration transfer.
- After `presetn`, STATUS.CORE_RESET clears only on counters launched after the register block's reset, so the *core* registers then hold the latest pair. It now clears by the tenth `pclk` edge after `presetn` rises (the seventh before), which the specification gives.
- The bench's `reset_core` and `reset_apb` runs sweep CONFIG and LIMIT writes through one and two `rst_n` pulses, a first record around the arrival of the reset values after `presetn`, and status words around the release of `presetn` and during a 19 us one. Both runs fail on release 1.2's RTL and pass on release 1.3's.
- The SRAM macros' setup and hold checks carry the 10% derate that the plan states (`-cell_check`; `-cell_delay` had left them at the typical view's 50 ps). The worst macro-input slack is +12.9 ps of setup at SS and +6.2 ps of hold at FF, in both modes (`make port-slack`, which now reports the macro inputs).
- The specification closes nine places where a reader had to guess: must-repair counting of cost-2 lines, latest bounds for the *core* registers and CORE_RESET, the fuse words of a pair, LOADED after a write that changes nothing, lane fill by lane count, the window after `presetn` before the reset values arrive, and APB accesses during `presetn`.
- The flow's ECO stage puts in hold buffers wherever threshold swaps leave hold below +3 ps and routes them with the clock tree's non-default rule lifted, as release 1.2's ECO did. On route-9 it mended -13.9 ps at FF with 67 buffers and routed 142 nets to 0 markers. It reads the constraints after the extraction, and splits buffered nets of more than 100 loads, since sign-off's timer read 345 ps of slew on one of them.

Release 1.2 closed these items (runs/base-1.rst, runs/timer-1.rst, runs/eco-1.rst, runs/eco-2.rst):

- The specification gives the parity bit, LAST as sent, the revision field and a change history, and carries the fixes of a review of the revised words (design review P1 to P11; four of them have no test, said in that table). The model, its tests and the vectors follow it, and the bench's new checks (parity on every fuse word and on LAST, the revision and LANES in PARAMS) each fail on a patched RTL with the bug that they look for (`make parity-selftest`).
- Release 1.1 rebuilds from its commit to the same database and the same sign-off figures (base-1), which closes its note that its build had been made in two steps.
- The flow's ECO timer read hold 6.3 ps below sign-off on the port paths, because it read the constraints before the extraction, and the port budgets' reference register was picked on a tree without wires (runs/timer-1.rst). Release 1.2's timing round reads them after the extraction and agreed with sign-off within 0.4 ps on eco-2.
- The register swap of the timing round is checked on D, SI and SE at SS, TT and FF and kept only where the worst of them rises; on eco-2 it took both of its swaps back.
- The functional difference of two syntheses is found by an equivalence proof where synthesis maps unchanged logic differently: 5 changed registers among 12,912 endpoints (runs/eco-1.rst).
- Incremental detailed routing now closes on this design. A new routing session read the clock tree's non-default rule (double spacing) onto the vias that the first route had laid at the tree's pins to the default rule, and flagged 862 markers on release 1.1's unchanged database. With the rule lifted for the ECO's routing session and put back before saving, the patch routed to 0 markers in four passes (runs/eco-2.rst).

Release 1.1 closed these items of release 1.0 (runs/cts-11.rst, runs/scan-enable-1.rst, runs/route-6.rst, runs/route-7.rst, runs/route-8.rst):

- The clock tree is designed from the clock gates (plan, Clock tree): gates at their registers' centroid, a root at the pin, the tree builder's delay buffers replaced by a balance on measured arrivals, the latest gates fed from the root, every leaf within 60 um of span, and each SRAM clock joined as early as its input paths allow. The mean insertion fell from 468 to 312 ps at SS, and clock power from 5.9 to 4.9 mW.
- The scan enable is a buffer tree six cells deep (74 before), and sign-off's `shift` mode times it from the pin to all 11,839 enables.
- The project's port-slack reading serves `shift` too. Its timer had left registers behind the clock gates untimed because of a conditional arc in the kit's clock-gate Liberty (integration notes, Port timing).
- The clock report reads SS, TT and FF.
- Hold buffers fell from 4,440 to 3,680, the SRAM pins' from 1,892 to 1,424.
- The ECO mends a hold miss on a port input path, whose only cell is an RVT input buffer, by the capturing register's RVT flavour where that raises its hold (signoff-8a had failed by 0.2 ps there).

Open, or met only in part:

- `make signoff` ran on a fresh clone in steps, not in one command at the final commit: `make gds` at `805160a`, the ECO stage and GDS again at `d24c49f` (stopped at its route) and `50c7398`, then `make signoff` at `50c7398`. Each step reran only the stages whose inputs had changed, and the commits after `50c7398` change no input of the build.
- signoff-9 ran in a clone without the lock folder beside it, so its `lock` check did not apply there. The release run, from the checkout with the clone's build folder (`-D flow=`), passed it.
- The bounds of *Rangiroa-BIRA interface*, Registers, on when CORE_RESET clears (fifth `pclk` edge after `rst_n`, tenth after `presetn`) and when the *core* registers show a pair (fifth edge, or within 1 us) are printed by the bench but held by no test.
- Release 1.3 reads revision 1 in PARAMS[15:8], as release 1.2 does, so software cannot tell them apart, although their behaviour after a reset differs.
- The flow's timer, which reads the extraction before the constraints, saw none of the 345 ps slew that sign-off's timer (constraints first) read on a 117-load net. The ECO stage therefore splits nets by their load count, not by a measured slew, and the cause of the difference between the two reading orders was not traced.
- Hold buffers: 3,941 after the tree, 419 at global routing and 67 in the ECO stage (about 4,430 in all), against release 1.1's aim of 2,200 and its 3,680. The 10% hold derate at the 976 SRAM inputs is one cause. Six attempts in releases 1.0 and 1.1 missed that aim (runs/cts-5.rst, runs/cts-11.rst, runs/route-7.rst, runs/route-8.rst), and placing hold repair on a gated group's clock was not tried.
- Clock skew at SS is 69.1 ps against release 1.1's aim of 50, and the group spread 29.8 ps against 20 (clock report of route-9). The balance leaves a unit alone within 12 ps of its target, and its BUFx2 pads are 20 to 34 ps each (design review C2).
- Thin margins: hold at FF +1.9 ps on the capture pipeline's input registers behind the `fail_*` pins (`fail_mask[120]` to `u_capture.b_mask[120]`), `func` port-register skew 45.7 ps of 50 at SS, and setup +12.9 ps at an SRAM address input.
- The scan enable tree names its buffers' nets like the buffers, which the fill stage renames.
- `scan_en` is timed against `clk`. A tester that launches it from `pclk` would see the `pclk` chain's enable hold about 5 ps lower at FF, an estimate that was not run.
- Mutant survivors 4 (argued equivalent) and 91 (visible only after 67 million search cycles, no test) remain (runs/mutants-2.rst).
- Not checked by the bench: LAST of 0 (which has no parity), PARAMS after `presetn` alone and PARAMS[31:16] (runs/eco-1.rst).
- Release 1.2's own open items stay with its commit (`4fa4a3f`): its whole build never ran in one `make signoff` on a fresh clone, and its ECO left 307 clock-tree nets with TAPER flags that a later route would read to the default rule (runs/eco-2.rst).

RTL freeze: the RTL was frozen at commit `2eb96c6`. The die outline that 56% utilization and sides of 1.5:1 give is 150.336 x 224.640 um (33,771 um²), a locked goal. Any later RTL change needs a reason from a report, a review or a failing test. Release 1.2's change was made as an ECO with `eco/rtl.patch` and `eco/tb.patch`. Release 1.3's changes have failing tests as their reason, so `rtl/` and `tb/` now hold release 1.2's design with them, and the layout is new.

`make views RUN=route-9` wrote the hand-off folder of release 1.3 in the build folder (not kept in the repository): the routed database, the GDS, the LEF, Liberty models at SS, TT and FF, both netlists, the SPEF, the SDC of both modes as written and as read, the views check and the cell-list report of each of the 12 stages with their summary, 30 files (462 MB) with a manifest naming run route-9 and commit `50c7398`. Its views check passed (Liberty arcs within 4.1 ps of flat timing). The integration notes (doc/integration.rst) give route-9's pins, clock figures at SS, TT and FF, port and macro-input slack in both modes, power, scan and every check skipped or waived. Release 1.2's hand-off came from `make views RUN=eco-2` at its commit (runs/release-1.2.rst).

## Use

Tools that the project needs, all installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`) and Python 3 with pytest.

The test command, which CI runs, is:

    make ci

It runs the model's tests and the vector check, the project's own check scripts on their test inputs (cell list and its stage reports, floorplan, clock report, hand-off views), the testbench in Verilator with assertions on, once more on vectors with wrong search counters and on the two bad-input patches of the parity and revision checks (`tests/cases/parity_flipped.patch`, `tests/cases/revision_zero.patch`), each of which must fail, `signoff run signoff/bira.toml --only lock,design,bench,coverage,mutants`, the four-state reset simulation, the flow through global placement with its constraint audits, the floorplan and scan target check, `signoff run --early` on the placed database, and the scan shift simulation of the chains as stitched at global placement. The testbench with assertions stays in CI because sign-off's own bench build leaves the assertions out. The scan shift simulation loads and unloads every flop of every chain and models every clock-gate flavour on the list, and its self-test breaks a chain, ties a scan enable low and gives it a clock gate without a model. The same script traces every scan flop's enable back to `scan_en` through buffers and an even number of inverters, and its self-test ties one high and inverts another.

`make signoff` builds the layout from `rtl/` in `build/flow`, one database a stage (synthesis, floorplan, scan, power grid, global and detailed placement, clock tree, timing repair, global and detailed routing, fill, the ECO stage for the last violations, GDS), each rerun only when its inputs' content changes. It then runs the project's own checks on the final database (floorplan and scan targets, SLVT share, cell list, four-state reset simulation, scan shift through every chain, the clock report at SS, TT and FF and the summary of the cell-list reports of every stage) and `signoff run signoff/bira.toml` on every check. The stages have their own targets: `make synth`, `make place`, `make cts`, `make grt`, `make route`, `make gds`. `make views` writes the hand-off views of the final database, checks them against each other, the plan's pin edges and a flat timing, and collects them with the final database and the cell-list reports of every stage, with a manifest, in `build/handoff/`. `make port-slack` reads the block's worst slack at each group of ports and at the SRAM macros' inputs in `func` and `shift` at SS, TT and FF, and `make pins` lists the abstract's pins by edge, layer and order in runs/pins.txt. Other targets: `make bench`, `make parity-selftest`, `make scan-shift`, `make reset-x`, `make clock-report CLOCK_DB=...`, `make cells-summary CELLS_SUMMARY=...` and `make picture`.

Release 1.2's functional ECO (`eco/`: the RTL and bench patches, the netlist difference, the patch, route, fill and timing stages and two reports on them) is no longer part of the build. Its scripts run at commit `4fa4a3f`, whose `make signoff` builds release 1.1 from its commit and the ECO on it.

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
| `eco/` | Release 1.2's functional ECO, which runs at commit `4fa4a3f` and not in this build |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Plan, interface, design review and integration notes |
| `runs/` | Run table, run records and sign-off figures |
