grid-01: the setup slack lost between route-03 and route-04
============================================================

Func setup fell from +36.7 ps at route-03 to +23.6 ps at route-04 and route-05, when the macro grid went in over the register files and the M8 and M9 straps went from a 10 um to a 6 um pitch. These runs looked for the cause. Timing was read at the slow corner in the func mode with sign-off's libraries, derates and mean-arrival reference, on parasitics extracted as sign-off extracts them, which reproduced route-05's +23.62 ps. Commit 5d286a6 (route-03) was rebuilt for the comparison, and gave 61,074 cells and +36.70 ps, as route-03 did.

Worst path
----------

In both builds the worst paths run from a fetch port into ``u_front.u_input`` or ``u_front.u_window``, 30 um or more north of the nearest strap of the macro grid. Route-05's worst path, ``fetch_start[5]`` to ``u_front.u_input.dead_q[159]``, reads as follows in the two builds (ps).

.. list-table::
   :header-rows: 1

   * - part of the path
     - route-03
     - route-05
     - change in slack
   * - clock at the reference register of the port budget
     - 280.7
     - 271.5
     - +9.2
   * - cell delays (stages)
     - 555.9 (21)
     - 564.5 (25)
     - -8.6
   * - wire delays, port wire
     - 4.6, 17.5
     - 5.7, 17.3
     - -0.9
   * - capture clock through the input stage's clock gate
     - 237.8
     - 231.2
     - -6.6
   * - library setup time (D slew 17.7 and 25.7 ps)
     - 11.3
     - 17.9
     - -6.6
   * - slack
     - 37.4
     - 23.6
     - -13.7

The wires did not change. Every net on the path is 5.5 um or shorter on M2 to M4, except the input buffer's net, which takes the same 20 um route in both builds, mostly on M6. The cells that the two paths share moved by 0.2 to 1.5 um. The loss is in the logic: timing repair sent the worst arc through another branch of the adder cone, with four more stages, a different last gate and a slower slew at D. The second worst path of route-05 (``fetch_data[465]`` to ``kind_q[59]``) lost 63 ps the same way, with three of its cells LVT where route-03 had them SLVT. At global route both builds reached the repair's own target (14.95 and 15.62 ps).

What the grid changes
---------------------

The macro grid takes 3.7% of the M5 capacity, 1.6% of M6 and 3.2% of M7, and the global route grows by 1.5% (687,779 to 698,272 um of wire). Overflowed gcells in the band of the bank row go from 74 to 94, and north of it, where the worst paths lie, from 31 to 30. Global placement moved cells by a median of 0.17 um. The three top-20 endpoints that lie in or near the bank row band keep their wire delays.

Spread of the slack
-------------------

Each grid was built five times with a neutral change: the placement density add-on at 0.19, 0.20, 0.21 and 0.22, and the M8 and M9 pitch, which carry no signals. Func setup after routing at the slow corner (ps):

.. list-table::
   :header-rows: 1

   * - grid
     - runs
     - final setup slack
     - mean
   * - without the macro grid (route-03)
     - 5
     - 18.3 to 37.7
     - 31.4
   * - with the macro grid (route-05)
     - 5
     - 18.5 to 32.6
     - 25.3
   * - lighter macro grid, M6 every 4.32 um and M7 every 5.376 um
     - 1
     - 26.1
     -

The difference of the means is within the spread (Welch t of about 1.4), and route-05 lies inside the spread of the old grid. So the 13 ps are placement and repair noise, which any small change to the floorplan brings, and not detours around the macro grid. The lighter grid recovered nothing beyond the spread, so the grid stays as it is and its drop was not analysed. The spare cells, which changed placement in the same small way, gave +32.6 ps (route-06).

Not checked: a real loss of up to about 6 ps in the mean cannot be ruled out with five runs a grid. If it exists, the 1.5% of extra wire and its repair are the likelier cause. The variant builds were timed for func setup at the slow corner only, without hold, the other modes or sign-off.
