place-07 and place-08: timing fixes in the RTL
==============================================

place-04 and place-06 left four groups of paths that the flow could not mend (runs/place-04.rst): the fetch inputs through the count of live parcels into the staging buffer's compaction select and into the ready flop, the window's remainder after a partial append, and the back's queue-room flag behind the dequeue loop. Each was fixed in the RTL, and each fix was judged by one placement at the default seed, with scan flops, clock gates, 5% OCV and 38 ps of uncertainty, at the slow corner with ideal clocks.

place-07 is the front's fix. The staging register now takes the raw parcels of both blocks with their dead-parcel counts, and the compaction network moved behind it, where it feeds the window's append beside the head-pointer loop. In the accept cycle the ready flop judges room from an upper bound (16 parcels less the start offset of each present block), and the remainder comes from a balanced adder tree. The record write is registered. Latency stayed at seven cycles.

place-08 is the back's fix on top of it. ``q_room`` comes from the occupancy before the edge, the four head-side block entries are held in registers so that the dequeue loop no longer reads the block table, and the next head and credit count are chosen from values formed for every step.

.. list-table::
   :header-rows: 1

   * - run
     - worst endpoint
     - WNS (ps)
     - TNS (ps)
     - placed cells
   * - place-04
     - ``u_front.u_window.ready_q``
     - -118.4
     - -23,280
     - 64,701
   * - place-06
     - ``u_front.u_window.ready_q``, ``u_back.u_queue.q_room`` at -105.3
     - -174.7
     - -40,101
     - 58,720
   * - place-07
     - ``u_front.u_window.ready_q``
     - +64.8
     - 0
     - 57,586
   * - place-08
     - ``u_front.u_input.dead_q[139]``; the worst back path at +121.1
     - +35.0
     - 0
     -

The two runs differ by 30 ps on the same front paths, which is the spread of placement alone; place-05 already moved 5 ps from a changed pin order. Both meet the 62 ps that placement may miss. The rate figures held: 8.09 instructions a cycle on straight-line code and 7.96 on branchy code, against 8.01 before the bounded ready rule.

What went unchecked: both runs placed the design in separate build folders that were not kept, so their figures come from the timing reports of those runs. Equivalence and the early sign-off were not run on them; the CI flow runs both on every landing.
