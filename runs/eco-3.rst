eco-3: the timing round's buffer round routed to the end (trial)
================================================================

eco-3 is a trial of the ECO timing round's hold buffers and their route, which eco-2 did not exercise because no hold miss was left. It is not release 1.2's database. It ran ``eco/timing.tcl`` of commit 1a59fc4 in a scratch folder, on copies of eco-2's ``7_fill.odb`` and ``7_fill.spef``, with one line changed by ``sed``: ``set buffer_target 3.0`` in place of ``0.0``, so that buffers go in wherever hold stays below the round's +3 ps target after the swaps, as the round did before eco-2 (``openroad -threads 12``, the environment of the ECO stages).

Lines of the round:

::

   eco timing: after the patch, slow setup 14.5 hold 5.6, typical setup 138.2 hold 6.6, fast setup 200.1 hold 1.9 ps
   eco timing: hold round 1, 2 cells to RVT
   eco timing: hold round 1, 0 registers to RVT kept, 2 taken back
   eco timing: hold round 2, 0 cells to RVT
   [INFO RSZ-0032] Inserted 5 hold buffers.
   eco timing: 5 hold buffers
   eco timing: 10 nets to route
   eco timing: final, slow setup 14.5 hold 5.6, typical setup 138.2 hold 6.6, fast setup 200.1 hold 3.0 ps

The buffers went on four ``fail_mask`` inputs (bits 38, 127, 134 and 151) and one internal net, so the 10 nets routed are the 5 buffers' outputs and the 5 nets they split. The round lifted the clock tree's non-default rule for its route, as the route stage does. Detailed routing, after pin access of the whole design (2 min 34 s):

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers
     - Minutes
   * - 0
     - 29
     - 6.8
   * - 1
     - 1
     - 5.8
   * - 2
     - 1
     - 0.1
   * - 3
     - 0
     - 0.1

Detailed routing took 12.7 min on 12 threads and the whole stage 18.9 min (1,133 s, 31.8 GB peak). Hold at FF rose from +1.9 to +3.0 ps by the round's timer, setup was unchanged. The trial database was not signed off, and release 1.2 keeps eco-2's database, in which the round added nothing. So the buffer round and its incremental route are shown closing on this design, at about 19 minutes for five buffers, most of it the router's two passes over the whole die.
