place-06: the RTL of the front and back commits
===============================================

place-06 is the flow of place-05 on the RTL as committed with the front and back (51,286 cells after synthesis, against 56,819 in synth-01, most of it from a smaller window), and on the flow SDC as committed, which now carries the input delays that place-01 asked for. The floorplan sized itself to a core of 173.88 x 115.83 um at 46.03%. The run passed the checks after global placement, and the floorplan check passed at the floorplan and after placement.

.. list-table::
   :header-rows: 1

   * - endpoint
     - place-05 (ps)
     - place-06 (ps)
   * - ``u_front.u_window.ready_q``
     - -123.3
     - -174.7
   * - ``u_front.u_input.stage_q[*]``, worst
     - -106.2
     - -110.3
   * - ``u_back.u_queue.q_room``
     - -1.1
     - -105.3, now from ``u_back.u_dequeue.head_tag``
   * - failing ends
     - 618
     - 690, 672 of them in ``u_front.u_input``
   * - placed cells
     - 64,732
     - 58,720

The smaller RTL did not shorten the paths that fail, and the new path into ``q_room`` joins them. The same four families go back to the RTL authors. Hold at the fast corner is +5.8 ps with ideal clocks, SLVT is 8.4% of the cells and the global placer ended at an overflow of 0.0999.

The equivalence checker proved the netlist after global placement equal to the RTL one edit of the input stage later (51,433 cells, 5,901 flops).

What went unchecked: sign-off's early run was not repeated on this netlist, and the clock tree is not built, so all slacks use ideal clocks.
