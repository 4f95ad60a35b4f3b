grade-03: placement and repair effort
=====================================

In grade-01 and grade-02b the repair after the tree and after global routing stopped early, with the note that room was not short (9,500 um2 free, 121% of the cells) and that further steps gained less than they cost at the tool's default price of area for period. The core is fixed at 46%, so area is cheap here until the floorplan check's 47% (review finding G3). The layout tool was therefore run at high effort, which adds setup repair and places again on new logic, with a price of up to 20% of area for 1% of the period. Both are session settings of the layout tool, set in every step for this level only (tools/README.rst).

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - layout
     - after the tree (ps)
     - global route, the flow's repair (ps)
     - overflow (edges)
   * - grade-01
     - 1,111 ps
     - default
     - -70.5
     - -76.6
     - 107
   * - grade-03a
     - 1,111 ps
     - high effort, price 20, from global placement on
     - -56.0
     - -42.3
     - 112
   * - grade-03b
     - 1,000 ps (grade-02b)
     - high effort, price 20, from global placement on
     - -16.4
     - -10.5
     - 145
   * - grade-03c
     - 1,000 ps
     - as grade-03b, tree skew bound 70 ps in place of 50
     - -16.6
     - -8.9
     - 110
   * - grade-03d
     - 1,000 ps
     - as grade-03b, at the highest effort
     - -14.8
     - -9.6
     - 128

The two changes add up: synthesis took 46 ps and the layout's effort another 20 ps. grade-03b's worst paths at global route:

.. code-block:: text

    fetch_* -> u_front.u_window          -10.7      7 ends
    fetch_* -> u_front.u_input            -1.1    178
    u_back.u_credits -> u_back.u_credits +22.1      2
    u_front.u_input -> u_front.u_window  +27.2     26
    u_front.u_loop -> u_front.u_merge    +29.1      3

The head-pointer loop and the compaction now meet with 27 ps and more, and only the fetch ports' paths miss. Cell area rose 1.6% over grade-02b's (8,072 against 7,948 um2 after repair) and SLVT rose from 8.7% to 12.4% of cells, so the repair took SLVT before size, as the plan asks.

Neither a looser skew bound (grade-03c) nor the highest effort (grade-03d) moved the worst path by more than 2 ps, within what a placement's draw moves. With the bound at 70 ps the tree builder still found nothing to gain by skew on purpose. Both were left out.
