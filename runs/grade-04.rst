grade-04: late capture of the fetch cone, to GDS
================================================

After grade-03b only the fetch ports' paths missed, by 10.7 ps into seven room registers of the window (``rest_q``, ``ready_q``) and by about 1 ps into the staging buffer's dead counts (``dead_q``). Those paths count from the mean clock arrival, which the constraints resolve to a register at 295.9 ps with the late derate, while ``rest_q[4]`` is clocked at 255.2 ps with the early one. What these registers launch has slack to spare at global route: 112 ps from ``rest_q[4]``, 211 ps from ``ready_q`` to ``fetch_ready``, and 70.6 ps from any ``dead_q`` bit into the window. So they are clocked later on purpose. After the tree is built, their clock pins on each leaf net are moved behind one more buffer (``CLOCK_DELAY`` in flow/config_900.mk, applied in flow/cts_finish.tcl), ahead of timing repair and hold repair.

Trials from grade-03b's placement
---------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - registers clocked later
     - global route, the flow's repair (ps)
     - clock check, func, slow corner
   * - grade-03b
     - none
     - -10.5
     -
   * - grade-04a
     - ``rest_q``, ``ready_q`` behind BUFx2 (RVT)
     - -1.8
     -
   * - grade-04b
     - as grade-04a, and ``dead_q`` behind BUFx2 (RVT)
     - +1.0
     - insertion 358.9 ps, skew 116.8 ps: both fail
   * - grade-04
     - as grade-04a, and ``dead_q`` behind BUFx12f (LVT), the tree's leaf buffer
     - +4.1
     - insertion 291.3 ps, skew 49.3 ps: both pass

The dead counts stand up to 43 on a leaf net. By the kit's tables a BUFx2 driving 43 clock pins takes about 80 ps with a slow edge, and grade-04b, run to its final layout, broke both clock limits with it. The tree's own leaf buffer takes about 33 ps on such a net. grade-04b is a full run from synthesis with the grade's settings, and grade-04 repeats it from the tree on, so their placement differs from grade-03b's.

grade-04 to GDS
---------------

``make LEVEL=900 final`` built it from the netlist of constraints/ifq_900_synth.sdc. At the floorplan the cells with scan flops take 7,251.0 um2 (45.53%). Repair met setup at placement (+10.1 ps with ideal clocks), after the tree (+0.8 ps) and at global route (+4.1 ps, and +3.7 ps by the report below), and kept its 20 ps of hold margin, for 2,219 hold buffers after the tree and 644 after global routing. Worst paths by cone at global route:

.. code-block:: text

    fetch_* -> u_front.u_input             3.7    154 ends under 60 ps
    fetch_* -> u_front.u_window            5.7      7
    u_front.u_window -> u_front.u_window  32.6     11   (head-pointer loop)
    u_front.u_input -> u_front.u_window   36.8     41   (compaction)
    u_back.u_dequeue -> u_back.u_dequeue  53.6      1

The global router's last pass left 106 gcell edges over capacity, and the repair steps left 59 (62 tracks, 58 of them horizontal), against 107 in grade-01, and 150 and 92 on the base and 315 and 172 on the derivative. They lie in and below the bank row's channels, beside the banks' pin edges (the row spans y = 32.4 to 60.4 um, with channels at x = 36.4, 67.2, 97.9 and 128.6 um), as on the base:

.. code-block:: text

    59 gcell edges over capacity, 62 tracks (58 horizontal, 4 vertical)
    tracks over capacity in tiles of 10 um; rows from y, columns from x
        y     0   10   20   30   40   50   60   70   80   90  100  110  120
      100     .    .    .    .    .    .    .    1    .    .    .    .    .
       50     .    .    .    .    .    .    .    .    .    .    .    .    2
       40     .    .    .    .    .    5    .    .    4    2    .    .    5
       30     .    .    .    .    .    4    .    .    3   13    .    .    9
       20     .    .    .    .    .    .    .    .    3    .    .    3    1
        0     .    .    .    .    .    .    .    .    7    .    .    .    .

This is the channel-mouth overflow of the derivative (runs/wide-03.rst) in the base's floorplan, where the channels are as wide and the bands taller. It was already below the base's after repair, so no change was aimed at it, and detailed routing was started with these 59 edges left to it.

The detailed router ended with 0 violations, and antenna repair found nothing. The final layout has 60,702 cells, 704 of them spares and their ties, 14.1% of them SLVT.

Own checks on the final layout
------------------------------

.. code-block:: text

    pass  utilization: 45.76% of a 175.23 x 116.91 um core, target 46% +- 1
    pass  outline: width over height 1.499, target 1.5
    note  band_density: north 45.3% of 9823 um2, south 42.8% of 5110 um2
    pass  insertion_func_slow: 291.3 ps at u_front.u_window.rest_q[4]$_SDFF_PP0_/CLK, limit 350 (5814 register and 20 macro clock pins)
    pass  skew_func_slow: 49.3 ps, from 241.9 at u_back.u_blocks.g_bank[2].table_word[1][1]$_DFFE_PP_/CLK to 291.3, limit 80
    note  insertion_func_fast: 168.6 ps, skew_func_fast: 31.0 ps
    pass  slvt_share: 14.1% of 60702 cells (8540 SLVT, 36024 RVT, 16138 LVT), limit 35%
    scan shift: 16 chains, 5968 flops, 4103 cycles, 10 loads checked, no mismatch
    four-state check: no control output unknown after reset

Capture mode gives the same clock figures as func. The floorplan check passes at the floorplan, after placement and on the final DEF, with the spare and chain checks.
