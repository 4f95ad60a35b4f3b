grade-01: first synthesis and placement of ifq_900, with the worst paths by cone
================================================================================

grade-01 is the speed grade's first build: version 1.2's patched sources synthesized at 1,111 ps and high effort, laid out with the base's settings in the fixed base outline (``make LEVEL=900 global-route``). It is judged at placement and global route, with the worst setup paths grouped by cone (``make LEVEL=900 timing``, with ``TIMING_STAGE=5_1_grt`` for the global route).

Synthesis and floorplan
-----------------------

.. code-block:: text

    cells 51796   registers 6053   area 8832.802 (macros included)
    worst slack -244.1 ps (ideal clocks, wires by fan-out, before repair): fetch_blk_valid[0] -> u_front/u_input/dead_q[139]
    Floorplan: cells 7268.5 um2 with scan flops, macros 2076.9 um2, core 175.230 x 116.910 um, utilization 45.62%

The cells with scan flops take 7,268.5 um2 against the budget of 7,552 um2 that the base core at 47% leaves (review finding G3), and 44 um2 less than version 1.2 at 800 MHz. The floorplan check passes on the grade at 45.62%, on the base's 3:2 core.

Worst paths by cone
-------------------

.. list-table::
   :header-rows: 1

   * - cone (start -> end)
     - placed (ideal clocks)
     - global route
     - ends under 60 ps at global route
   * - fetch ports -> input stage (``u_front.u_input``)
     - -31.3
     - -76.9
     - 328
   * - fetch ports -> window room (``u_front.u_window``)
     - -32.6
     - -65.4
     - 7
   * - input stage -> window (compaction)
     - +19.6
     - -43.1
     - 1,312
   * - loop -> merge
     - +45.8
     - -22.5
     - 82
   * - window -> window (head-pointer loop)
     - +50.6
     - -12.1
     - 41
   * - credits and dequeue
     - +15.1
     - -6.3
     - 8

The fetch cone sets the clock, as the plan expected, and the head-pointer loop misses too once the tree and wires are in (review finding G2), by 12.1 ps against the fetch cone's 76.9. The compaction behind the staging register, which runs beside the loop, misses by 43.1 ps on over a thousand ends. Global routing left 107 gcell edges over capacity, against 150 on the base at 800 MHz.

Setup went from -32.6 ps at placement to -70.5 ps after the tree. The fetch paths count from the mean clock arrival, which the constraints resolve to a register at 284.0 ps with the late derate, while the window's ``ready_q`` is clocked at 242.1 ps with the early one. Of those 42 ps, about 27 come from the derates on 270 ps of insertion and 15 from ``ready_q`` lying below the mean. Timing repair after the tree was taken back twice, because timed in full it ended worse than it began.

The derivative's slower input paths
-----------------------------------

wide-02 found the derivative's worst setup 12.6 ps below the base's, on an input path. Traced on sign-off's own parasitics, it is not the same paths getting slower. The ECO's worst twenty fetch endpoints are 0.25 ps better on average in the derivative. Its worst path ends at another register (``u_input.follow_q[0]``, from ``fetch_pc[5]``), which had 89.3 ps of slack on the ECO's layout:

.. list-table::
   :header-rows: 1

   * - term (derivative less ECO, ps of slack)
     - ``follow_q[0]``
   * - mean clock arrival (267.5 against 275.6 ps)
     - +8.8
   * - capture clock latency
     - -4.1
   * - port and input buffer
     - +14.2
   * - hold buffers (three, 103.5 ps)
     - -51.3
   * - wires
     - -0.3
   * - logic of the new synthesis
     - -34.5
   * - setup time
     - -2.2
   * - total (89.3 to 20.0 ps)
     - -69.3

So the cause is the fast-corner hold repair, which put three buffers on the shared input net of ``fetch_pc[5]``, and deeper logic in the synthesis of 1.2's sources, which stays even with every cell of the path in SLVT. The clock tree and the pin pitch are not the cause. Whether those hold buffers were all needed at the fast corner was not measured. The grade's hold repair is watched on the fetch paths for the same reason.

Unchecked
---------

The flow's own parasitics read the derivative's slack 6 ps below sign-off's extraction (13.9 against 19.95 ps), and the cause of that gap was not traced.
