place-04: timing repair after detailed placement
================================================

place-02 and place-03 placed the full RTL at 800 MHz with scan flops, clock gates, 5% OCV and 38 ps of setup uncertainty, and missed by far more than the 62 ps (5% of the period) that placement may miss. place-03 runs on the RTL that synth-01 describes. The stock flow only repairs slew, capacitance and fanout at placement and leaves setup to the clock tree stage, so place-04 adds one round of setup repair after detailed placement and takes its result as the placement. The repair took 74 s and resized, buffered and rebuilt cones on the worst paths:

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - WNS (ps)
     - TNS (ps)
     - failing ends
     - placed cells
   * - place-02
     - before the window and input stage edits
     - -250.8
     - -58,090
     -
     - 63,130
   * - place-03
     - synth-01, no setup repair
     - -171.9
     - -44,377
     - 696
     - 64,630
   * - place-04
     - synth-01, setup repair after detailed placement
     - -118.4
     - -23,280
     - 582
     - 64,701

The flow can do little more. The remaining misses all start at fetch inputs (560 ps of the 1250 ps are outside the block) or at the credit counter, and go through adders that count live parcels:

.. list-table::
   :header-rows: 1

   * - endpoint
     - failing ends
     - worst slack (ps)
     - path
   * - ``u_front.u_window.ready_q``
     - 1
     - -118.4
     - ``fetch_start``, ``fetch_blk_valid`` through a count of live parcels (XOR and MAJ chains in ``u_front``) into the window's room compare
   * - ``u_front.u_input.stage_q[*]``
     - 577
     - -75.6
     - ``fetch_blk_valid``, ``fetch_live`` through the same count into the compaction select of the staging buffer
   * - ``u_front.u_window.rest_q[3:5]``
     - 3
     - -45.7
     - window fill into the remainder of a partial append
   * - ``u_back.u_queue.q_room``
     - 1
     - -30.1
     - ``u_back.u_credits.credit_count`` through a chain of full adders into the room compare

The worst path, at the slow corner::

     560.0  560.0 v input external delay
      17.9  577.9 v fetch_start[1] (in)
      24.5  602.4 v input1638/Y (BUFx6f_ASAP7_75t_SL)
     ...
      58.2 1087.9 ^ u_front.u_window._44796_/Y (XOR2x2_ASAP7_75t_SL)
      44.5 1132.4 ^ rebuffer11469/Y (BUFx6f_ASAP7_75t_SL)
     ...
      11.7 1304.1 ^ u_front.u_window._54766_/Y (AOI21xp5_ASAP7_75t_SL)
                 1304.1   data arrival time
                 1185.7   data required time
                 -118.4   slack (VIOLATED)

Inside the block this path has 744 ps of logic for a budget of 652 ps before setup and derate. These four paths go to the RTL authors: the count of live parcels of the incoming transfer should not sit between the fetch pins and the window's ready and the staging select in one cycle, and the credit sum before ``q_room`` needs a shorter form.

Hold at the fast corner is +11.1 ps with ideal clocks (worst on SI pins of the input stage), SLVT is 9.2% of the cells, and the global placer ended at an overflow of 0.0997. The equivalence checker proved the netlist after global placement of place-03 equal to the RTL, and sign-off's early run passed lock, placement (taps), sdc, constrained and exceptions on the DEF of place-03.

place-05 is the same flow after the pin script came to find bus widths and the ring and TAP ports by query, which reordered the west edge. It ended at -123.3 ps and -27,686 ps, 5 ps worse than place-04 from the changed placement alone, with the input stage's worst end at -106.2 ps.

What went unchecked: the clock tree, so all slacks here use ideal clocks. The macros' views are typical only with 10% derate, so slack on paths through them is an estimate.
