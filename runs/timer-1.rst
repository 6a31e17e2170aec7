timer-1: the ECO timer picked its port reference before the extraction
======================================================================

timer-1 compares two timers on route-8's databases. One loads the design as the flow's ECO stage does (``flow/eco.tcl`` with ``flow/clocked.tcl``). The other runs the sign-off timer scripts of signoff-8, for ``func`` at SS and at FF. Both timed the 6_fill database, which the ECO starts from, and the 6_final database of release 1.1 (commit 640f67a), each with its own extraction. On the paths from the ``fail_*`` inputs to the capture pipeline's input registers, the flow had read hold at FF about 6.4 ps below sign-off (runs/route-8.rst), where release 1.0's records found the two within 0.4 ps.

Cause
-----

Every port budget in ``constraints/bira_ports.sdc`` counts from ``at_mean_arrival clk``, which returns the register whose clock arrives nearest the mean as ``-reference_pin``. That register is picked once, when the SDC is read. ``load_clocked_stage`` reads ``constraints/flow.sdc`` before ``flow/eco.tcl`` reads the SPEF, and at that point no net carries any parasitics:

::

   Found 62613 unannotated drivers.

``set_wire_rc`` has no effect until ``estimate_parasitics`` runs, and the ECO stage never runs it, so the pick is made on a clock tree with pin loads only. There the mean ``clk`` arrival at FF is 128.3 ps (196.8 ps once extracted), and the register picked is ``u_merge.mat_row_cost[10]``. Reading the SPEF afterwards retimes that pin but does not pick again. With the extraction loaded its clock arrives 5.7 ps before the mean at FF (191.1 ps against 196.8 ps, midway between early and late), and its early arrival, which hold uses, is 175.6 ps. Sign-off reads the SDC with its SPEF already loaded, one corner at a time, and at FF it picks ``u_merge.must_rows_q[2]``, whose early arrival is 181.9 ps. So every ``clk`` input path starts 6.3 ps earlier in the flow, and its hold reads 6.3 ps lower.

On the final database at FF, the hold reports of ``fail_pair[10]`` to ``u_capture.b_pair[10]/D`` (``report_checks -path_delay min -fields {slew cap input_pin} -format full_clock_expanded``) differ only in the reference register's line, and every line after it moves by the same amount. The flow, in ``flow/eco.tcl``'s load order:

::

             15.07    1.88  175.62 ^ u_merge.mat_row_cost[10]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                      0.00  175.62 v input external delay
      2.48    9.82    3.95  179.56 v fail_pair[10] (in)
     19.76   61.04   24.64  204.20 v input7828/Y (BUFx2_ASAP7_75t_R)
             86.31   20.65  224.85 v u_capture.b_pair[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
             23.82    6.34  221.25 ^ u_capture.b_pair[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                      8.00  229.25   clock uncertainty
                      0.00  229.25   clock reconvergence pessimism
                     -2.80  226.45   library hold time
                             -1.60   slack (VIOLATED)

Sign-off's timer:

::

             13.59    1.50  181.95 ^ u_merge.must_rows_q[2]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                      0.00  181.95 v input external delay
      2.48    9.82    3.95  185.90 v fail_pair[10] (in)
     19.76   61.04   24.64  210.53 v input7828/Y (BUFx2_ASAP7_75t_R)
             86.31   20.65  231.18 v u_capture.b_pair[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
             23.82    6.34  221.25 ^ u_capture.b_pair[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                      8.00  229.25   clock uncertainty
                      0.00  229.25   clock reconvergence pessimism
                     -2.80  226.45   library hold time
                              4.74   slack (MET)

The other candidates were ruled out on the same reports:

- Parasitics. Sign-off's SS, TT and FF SPEF files are byte for byte the same as each other and as the flow's ``6_final.spef``, apart from the ``*DATE`` line (``cmp`` finds differences only in the first 53 bytes). Every wire delay, slew and capacitance in the two reports matches.
- Input driver and port slew. Both timers take ``set_driving_cell BUFx2_ASAP7_75t_R`` from ``constraints/bira_clocks.sdc``, and the port reads 9.82 ps of slew and 3.95 ps of delay in both.
- Derates, uncertainty and the ``-min`` input delay. Both timers read them from the same ``bira_clocks.sdc`` and ``bira_ports.sdc``. Cell and net delays are the same, uncertainty is 8 ps and the input delay is 0.
- Libraries. The restricted SEQ RVT FF Liberty is the kit's, and sign-off's own copy differs only in the clock gates' ``when`` lines. The library hold time is -2.80 ps and the capture clock arrives at 221.25 ps in both.

Register-to-register paths never differed. The scan input of ``u_capture.b_pair[10]`` reads +1.43 ps in both timers. The flow's worst hold after the ECO, -4.6 ps, is ``fail_mask[38]`` to ``u_capture.b_mask[38]/D``, which sign-off reads at +1.69 ps.

Every ``clk`` port moves, in both directions. For setup at SS the register picked arrives late at 326.2 ps, against 336.6 ps for sign-off's ``u_merge.must_col_q[2][1]``, so the flow read every ``clk`` input path 10.4 ps optimistic. Sign-off's worst setup at SS, 28.5 ps, is the input path from ``fuse_ready`` to ``u_writer.fuse_data[5]``, which the flow read at 38.9 ps on 6_fill, so the flow's worst setup (37.1 ps) lay on another path. Output paths move the other way. On 6_fill the flow read output hold at FF at 94.5 ps against sign-off's 88.1 ps, and output setup at SS at 143.1 ps against 154.5 ps. The size of the offset depends on which register happens to be nearest the mean on a tree without wires, which would fit both route-5's agreement within 0.4 ps and the 10.3 ps setup gap that ``flow/eco.tcl`` records for route-2.

Fix
---

The SDC must follow the extraction. Release 1.2's ECO timing round (``eco/timing.tcl``) reads the libraries and the database, sets the parasitic and clock estimates that its buffer round needs for new nets, reads the SPEF at every corner and only then reads ``constraints/flow.sdc``. We also tried reading the SPEF a second time after the SDC, as sign-off does. The reports came out the same, because ``flow.sdc`` sets its loads before it asks for any arrival, so the round reads the SPEF once.

That load order was run on both databases in a session of two corners (slow and fast), as ``flow/eco.tcl`` holds. On 6_final it gave:

::

   check: slow max 28.41 ps
   check: slow min 5.35 ps
   check: fast max 199.54 ps
   check: fast min 1.43 ps
   check: reference clk,u_merge.must_row_map[245]$_SDFFE_PP0P_/CLK

``flow/eco.tcl`` stays as it was, because release 1.1's build must repeat exactly as the ECO's starting point.

Results
-------

Figures are in ps. "Before" is the flow timer in ``flow/eco.tcl``'s load order and "after" is the same timer with the SDC read after the SPEF. Paths end at registers of ``u_capture``.

.. list-table:: Hold at FF
   :header-rows: 1

   * - Path
     - Database
     - Sign-off
     - Flow, before
     - Flow, after
   * - ``fail_pair[10]`` to ``b_pair[10]/D``
     - 6_fill
     - -0.25
     - -6.68
     - -0.19
   * - ``fail_pair[6]`` to ``b_pair[6]/D``
     - 6_fill
     - +0.44
     - -5.99
     - +0.49
   * - ``fail_mask[38]`` to ``b_mask[38]/D``
     - 6_fill
     - +1.79
     - -4.64
     - +1.84
   * - ``fail_mask[151]`` to ``b_mask[151]/D``
     - 6_fill
     - +1.88
     - -4.55
     - +1.93
   * - ``read_row_q[3]`` to ``b_pair[10]/SI``
     - 6_fill
     - -4.34
     - -4.34
     - -4.34
   * - ``fail_pair[10]`` to ``b_pair[10]/D``
     - 6_final
     - +4.74
     - -1.60
     - +4.89
   * - ``fail_pair[6]`` to ``b_pair[6]/D``
     - 6_final
     - +2.83
     - -3.50
     - +2.98
   * - ``fail_mask[38]`` to ``b_mask[38]/D``
     - 6_final
     - +1.69
     - -4.64
     - +1.84
   * - ``fail_mask[151]`` to ``b_mask[151]/D``
     - 6_final
     - +1.78
     - -4.55
     - +1.93
   * - ``read_row_q[3]`` to ``b_pair[10]/SI``
     - 6_final
     - +1.43
     - +1.43
     - +1.43

.. list-table:: Setup at SS on the same paths
   :header-rows: 1

   * - Path
     - Database
     - Sign-off
     - Flow, before
     - Flow, after
   * - ``fail_pair[10]`` to ``b_pair[10]/D``
     - 6_fill
     - 375.18
     - 386.58
     - 376.10
   * - ``fail_mask[38]`` to ``b_mask[38]/D``
     - 6_fill
     - 353.85
     - 365.26
     - 354.78
   * - ``fail_pair[10]`` to ``b_pair[10]/D``
     - 6_final
     - 355.66
     - 366.08
     - 355.61
   * - ``fail_pair[6]`` to ``b_pair[6]/D``
     - 6_final
     - 360.95
     - 371.37
     - 360.90
   * - ``fail_mask[38]`` to ``b_mask[38]/D``
     - 6_final
     - 354.83
     - 365.26
     - 354.78
   * - ``fail_mask[151]`` to ``b_mask[151]/D``
     - 6_final
     - 367.75
     - 378.17
     - 367.69
   * - ``read_row_q[3]`` to ``b_pair[10]/SI``
     - 6_final
     - 785.04
     - 785.04
     - 785.04

.. list-table:: Worst slack of the whole database (sign-off in ``func``, the flow with ``flow.sdc`` and both corners in one session)
   :header-rows: 1

   * - Figure
     - Database
     - Sign-off
     - Flow, before
     - Flow, after
   * - Setup, SS
     - 6_final
     - 28.47
     - 37.07
     - 28.41
   * - Hold, SS
     - 6_final
     - 5.35
     - 5.35
     - 5.35
   * - Setup, FF
     - 6_final
     - 199.54
     - 204.63
     - 199.54
   * - Hold, FF
     - 6_final
     - 1.43
     - -4.64
     - 1.43
   * - Setup, SS
     - 6_fill
     - -1.37
     - -1.37
     - -1.37
   * - Hold, SS
     - 6_fill
     - 0.53
     - 0.53
     - 0.53
   * - Setup, FF
     - 6_fill
     - 199.64
     - 204.63
     - 199.54
   * - Hold, FF
     - 6_fill
     - -4.34
     - -6.68
     - -4.34

The flow ran in ``openroad -threads 4`` from the checkout, whose ``flow/eco.tcl``, ``flow/clocked.tcl`` and ``constraints/`` are those of commit 640f67a, reading route-8's database folder without writing to it. Sign-off's timer ran from copies of its ``timing/func/SS/sta.tcl`` and ``timing/func/FF/sta.tcl`` that change only the output folder, the checkout root, the closing report (replaced by the same ``report_checks`` calls) and, for 6_fill, the database and SPEF. On 6_final the copies gave signoff-8's figures (hold +1.43 ps at FF and +5.35 ps at SS, setup +28.47 ps at SS and +199.54 ps at FF). On 6_fill they read the ``fail_pair[10]`` path at -0.25 ps, against signoff-8a's -0.245 ps. signoff-8a timed the output of the first ECO pass, which is not kept, but that pass did not touch this path.

Not checked
-----------

TT and the ``shift`` mode were not timed.

A residual is left after the fix, because a session that holds several corners picks one reference register for all of them (``u_merge.must_row_map[245]`` on 6_final), while sign-off picks one at each corner (``u_merge.must_rows_q[2]`` at FF and ``u_merge.must_col_q[2][1]`` at SS on 6_final, ``u_merge.wait_fails_q[2]`` and ``u_capture.entry[3].last[5]`` on 6_fill). The flow now reads port hold at FF 0.05 to 0.15 ps above sign-off, and port setup at SS from 0.05 ps below to 0.92 ps above it, the largest case being the inputs on 6_fill. The timing round's +3 ps hold target covers that.

The trace timed the load order alone. No swap or buffer round ran after it, and ``eco/timing.tcl`` itself, whose session also holds TT, was not run here. The offsets of route-5 and route-2 were not reproduced, since their databases are not kept.

``flow/cts_repair.tcl`` and ``flow/global_route.tcl`` also read the SDC through ``load_clocked_stage`` before they have any parasitics, so their port budgets are picked the same way. That was not measured. ``flow/port_slack.tcl`` already reads the SPEF first.
