route-06: spare cells, and the removal check that they exposed
===============================================================

route-06 is the first layout with spare cells: 44 clusters of 14 spares and two tie cells each, added after global placement by ``flow/spares.tcl`` (Rosasite-IFQ plan, Spare cells). Everything else was route-05's. The layout was built with ``make final`` at 8 threads in about 3.5 minutes and judged by the sign-off command in the working tree, first with ``--only slack,clocks,electrical`` and then whole.

First pass
----------

Every own floorplan check passed, the spare checks included, and equivalence of the placed netlist with the RTL held with the spares in. Sign-off failed one slack item:

.. code-block:: text

    FAIL  slack        95 of 96 items passed, 516 s
            fail removal/shift/FF: -0.001643 ns (at least 0), rst_n to u_core_rst.stage2$_DFF_PN0_/RESETN; 2 of 61 endpoints miss, by 0.00309 ns in all

In shift, the tester drives ``rst_n`` past the reset synchronizer as a port of ``clk``, counted from the register nearest the clock's mean arrival, so the two synchronizer flops have a removal check against it. The flow's constraints gave ``rst_n`` only the func bound, a crossing of one period with no hold check, so repair never saw that check and its margin was left to placement. In route-05 it was +17.3 ps, with the reference register clocked at 136 ps and the synchronizer at 158 ps. With the spares, the tree put the synchronizer on a later branch (182 ps) and the reference came out at 155 ps:

.. code-block:: text

                              0.0000    0.1552 ^ input external delay
     1    4.7392    0.0174    0.0070    0.1622 ^ rst_n (in)
     ...
                    0.0228    0.0040    0.2143 ^ u_core_rst.stage2$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R)
                    0.0230    0.0016    0.1823 ^ u_core_rst.stage2$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_R)
                              0.0080    0.1903   clock uncertainty
                              0.0256    0.2160   library removal time
                                       -0.0016   slack (VIOLATED)

Fix
---

Once the tree is built, the flow constraints now give ``rst_n`` the minimum input delay that shift gives it (``constraints/ports.tcl``), and keep the func bound for its setup side (``constraints/crossings.tcl``). Synthesis and placement read the constraints before the tree and see no change, so the synthesized netlist stayed byte for byte the same. A first try that set the delay at every stage changed the synthesized netlist by 228 cells, and was dropped. The maximum delay was left out on purpose: with it, every path from ``rst_n`` would start at the reference register's clock arrival, about 300 ps of pessimism that the func mode does not have.

Result
------

The whole sign-off run on the fixed layout gave SIGNOFF OPEN, with 30 checks passed and only the mutant bar open, the committed spare list equal to the rebuilt one, and every slack item met.

.. list-table::
   :header-rows: 1

   * - figure
     - route-05
     - route-06
   * - setup, slow corner, func, capture and bist
     - +23.6 ps
     - +32.6 ps
   * - setup, shift
     - +1499 ps
     - +1405 ps
   * - hold, fast corner
     - +14.2 ps
     - +12.7 ps
   * - removal of ``rst_n`` at the synchronizer, shift, fast corner
     - +17.3 ps
     - met (first pass -1.6 ps)
   * - placed cells, of them spare and tie cells
     - 60,747
     - 62,074, 704
   * - cell area
     - 7,841.6 um2
     - 7,987.2 um2
   * - SLVT share
     - 6.1%
     - 8.3%
   * - global route, edges over adjusted capacity
     - 108
     - 150
   * - static drop, VDD and VSS
     - 1.73% and 1.52%
     - 1.73% and 1.51%
   * - power at the workload
     - 66.0 mW
     - 66.3 mW

The spares changed placement by a fraction of a micron here and there, and timing repair settled differently, as it does for any small change (runs/grid-01.rst). Repair used more SLVT cells this time, 5,166 against about 3,700, still far inside the 35% limit. The shift setup figure is an output budget on ``fetch_ready``, which met with 1.4 ns to spare in both runs.
