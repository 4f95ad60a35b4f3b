route-02: first full sign-off
=============================

route-02 is ``make signoff`` from a clean build folder on the RTL of the shorter dequeue loop and the compaction behind the staging register, with the scan chains stitched after global placement. Synthesis gave 52,393 cells, and the layout reached GDS about five minutes later at 8 threads. Sign-off then took an hour, most of it in the timing audits of the four modes, which run on one thread each.

Sign-off failed on three checks, and every own check passed:

.. code-block:: text

    FAIL  mutants      1 of 2 items passed, 1638 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (4 others proved equivalent)
    FAIL  ir           0 of 2 items passed, 1726 s
            fail drop/VDD: 9.5406 % (at most 2.4), 66.8 mV at u_back.u_records.u_even.u_macro (5.2, 71.184)
            fail drop/VSS: 6.013 % (at most 2.4), 42.1 mV at u_back.u_records.u_odd.u_macro (174.35, 70.416)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ifq: run once with --record, and commit it
    SIGNOFF FAIL ifq (not signed off): 26 passed; failed: mutants, ir, record

Timing passed in every mode at every corner. The worst setup slack was +37.0 ps at the slow corner (``fetch_start[2]`` to ``u_front.u_input.dead_q[139]``), and the worst hold slack +4.7 ps at the fast corner (``fetch_data[257]`` to ``u_front.u_input.data_q[257]``). Routing, DRC and LVS were clean, with no router violation left. The goals read 8.09 instructions a cycle on straight code, 7.96 on branchy code and 7 cycles from fetch to decode.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - route-02
   * - clock insertion, func and capture, slow corner
     - 350 ps
     - 273.3 ps (161.6 at the fast corner)
   * - clock skew, func and capture, slow corner
     - 80 ps
     - 28.1 ps (18.5 at the fast corner)
   * - SLVT share
     - 35%
     - 8.0% of 60,582 cells
   * - scan chains
     - 16, lengths within 2
     - 16 of 372 or 373 flops
   * - static drop, VDD and VSS
     - 2.4%
     - 9.54% and 6.01%

Each own check also failed on its bad input from ``tests/cases``, as it must, and the scan shift and four-state simulations passed on the final netlist.

The drop is the one real miss. The macros draw 58 of the workload's 79 mW, because the fakeregfile Liberty has about 4.5 mW of its own for each macro, which sign-off adds to the specification's 1.5 and 0.8 mW. The drop also gathers where each bump meets the grid, at one point of one 1.6 um M9 strap. We reran sign-off's own drop script on the same layout with the macro figures and the feed points changed:

.. list-table::
   :header-rows: 1

   * - macro power
     - bump feed
     - VDD
     - VSS
   * - Liberty and specification (sign-off)
     - one point a bump
     - 9.54%
     - 6.01%
   * - Liberty and specification
     - M9 straps under a 20 um pad
     - 5.17%
     - 4.36%
   * - specification alone
     - one point a bump
     - 3.90%
     - 2.29%
   * - specification alone
     - M9 straps under a 20 um pad
     - 1.64%
     - 1.52%

Both changes lie outside the layout stages: the macro views that sign-off reads and the feed points that ``scripts/bump_sources.py`` writes. They stand in ``signoff/pending`` with these figures until they are made.

Hold at sign-off was +4.7 ps, although repair had aimed for 15 ps at global routing. Our own extraction of the same layout read +6.0 ps, so the loss came with the routed wires and not from sign-off's reading. We rebuilt the layout from the clock tree on with larger hold margins and read the fast corner the same way:

.. list-table::
   :header-rows: 1

   * - ``HOLD_SLACK_MARGIN``
     - hold buffers, tree and global route
     - hold at the fast corner (ps)
     - placed cells
     - cell area (um2)
   * - 15
     - 1,321 and 843
     - +6.0
     - 60,582
     - 7,812.2
   * - 20
     - 2,099 and 667
     - +13.4
     - 61,074
     - 7,843.9
   * - 25
     - 4,696 and 634
     - +18.0
     - 63,748
     - 8,052.9

At 25 ps the repair pads thousands of register paths that meet hold with little to spare, for 3% more area. We took 20 ps, which keeps about 13 ps at the fast corner for 0.4% of area, and setup at the slow corner stayed met at +25.3 ps.

What went unchecked: the mutants figure came from the bench as it stood before its latest change, ``runs/signoff.csv`` was not written, since this run was not on the final layout, and the layouts with the larger hold margins went through our own extraction only, not through sign-off.
