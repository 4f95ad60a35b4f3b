grade-02: the grade's synthesis target
======================================

grade-01 lost about 250 ps between the synthesis estimate and the routed fetch paths, and its repair could not win it back. The synthesis estimate times ideal clocks and wires by fan-out, and it cannot see the 42 ps that the tree's derates and the mean-arrival reference take from every fetch path. Three changes to synthesis were laid out to global route with grade-01's layout settings, each from the same patched sources.

.. list-table::
   :header-rows: 1

   * - run
     - synthesis
     - cells
     - cells with scan flops (um2)
     - after the tree (ps)
     - global route, the flow's repair (ps)
     - overflow (edges)
   * - grade-01
     - 1,111 ps, high effort
     - 51,796
     - 7,268.5
     - -70.5
     - -76.6
     - 107
   * - grade-02a
     - 1,111 ps, maximum effort
     - 51,494
     - 7,243.3
     - -80.9
     - -93.2
     - 160
   * - grade-02b
     - 1,000 ps, high effort
     - 50,960
     - 7,251.0
     - -33.8
     - -30.9
     - 129
   * - grade-02c
     - 900 ps, high effort
     - 50,652
     - 7,245.8
     - -42.4
     - -42.8
     - 171

Maximum effort searches longer on the sized cells, and here it came out worse after layout. A target 10% under the period (grade-02b) took 46 ps off the worst path at global route, for no more area and 836 fewer cells. At the port budgets that target gives the fetch paths 402 ps in place of 513 while internal paths lose only 10%, so synthesis works hardest on the cone that misses most. A target 19% under the period (grade-02c) over-shot: the estimate then misses by 320 ps, and the layout came out 12 ps behind grade-02b.

grade-02b's worst paths at global route, by cone:

.. code-block:: text

    fetch_* -> u_front.u_input           -31.4    294 ends
    fetch_* -> u_front.u_window          -19.1      7
    u_front.u_input -> u_front.u_window  -11.0   1081
    u_back.u_dequeue -> u_back.u_credits  -2.9      2
    u_front.u_window -> u_front.u_window  -2.3    131  (head-pointer loop)
    u_front.u_loop -> u_front.u_merge     +1.6     53

The grade synthesizes against 1,000 ps from then on (constraints/ifq_900_synth.sdc). Its netlist is the same, byte for byte, as grade-02b's. The layout and sign-off keep the grade's period of 1,111 ps.
