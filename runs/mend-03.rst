mend-03: the ring's capture after a ring reset, and make signoff of all four levels
===================================================================================

A ring capture in the first ``ring_clk`` cycle after a one-cycle ring reset, made while the core was held in reset, read the snapshot from before the core reset instead of zero status bits (Rosasite-IFQ interface, Resets). It happened whenever the core's acknowledge toggle was odd at the ring reset, that is after an odd number of answered captures since the ring's previous reset, at every ``clk`` rate tried from 500 to 900 MHz and on every level.

Cause and fix
-------------

The ring reset clears the request toggle and the pending bit, but not the acknowledge synchronizer. At the second ring edge after the reset the synchronizer shows the acknowledge sampled at the reset edge, before the core could see the ring's reset level and clear its toggle. The capture in the first cycle had toggled the request to 1, so request and acknowledge matched, the ring took the match as the core's answer and loaded the held snapshot. With the core running, the core had usually written a fresh snapshot by then, which hid the fault at 250 MHz and above.

``eco/ring_rtl.patch`` leaves the acknowledge out of the ring's comparison for the three ``ring_clk`` cycles after a reset, with a three-flop shift register set by the reset. The core clears its toggle three ``clk`` edges after the reset level reaches it, about 15 ns at 200 MHz, inside the two ring cycles (20 ns) that the window allows. A real answer to a capture in the first cycle after the reset is compared no earlier than the fourth cycle, so no answer is delayed. The interface's lowest ``clk`` rate is now 200 MHz.

The check
---------

``eco/ring_bench.patch`` ends ``reset_ring`` with the case: a status read leaves the toggle odd, the block drains, ``rst_n`` falls, ``ring_rst_n`` is low at one edge, and a capture follows at the next. The status bits must read zero. The run then releases the core and checks a normal status read.

.. code-block:: text

    make ring-bench-fails        (every patch but eco/ring_rtl.patch, base)
    reset_ring  FAIL
    ERROR at 7134.328 ns, cycle 5707: a capture after a one-cycle ring reset in a core reset reads
      insts 4657 pairs 179 credit_stalls 0 window_stalls 460 sticky 0000, the snapshot read before
      the reset, expected clear status bits

``make deep-ring-bench-fails`` gives the same single error on ``ifq_deep``. On the mended sources ``reset_ring`` passes at ``clk`` periods of 1.111, 1.25, 1.6 and 2.0 ns with seeds 1 to 3 on the base, and at 1.25 ns with seeds 1 to 3 and 2.0 ns with seed 1 on ``ifq_deep``; without the mend it fails at each of them with the one error. ``make slow-clock-bench`` ran all twelve runs at 5 ns with seeds 1 and 2, and all passed. ``make fix-bench-fails`` now builds its bench from the patches of 1.2 and of the first three mends alone and gives the result it gave before.

The layouts were first built in the working copy with the new RTL patch and the old bench (``make -j2 signoff-layouts`` with the bench patch left out of the sources' list, which leaves the netlists unchanged), to see that the flow settles as before. Three flops more moved placement, and with it every spare within its cluster, so the four spare lists in ``doc/`` were written again from those layouts (commit 20b5a86). In that first build ``ifq_deep`` was laid out from its old sources, because make compares dates and the derivative's copy of the sources was newer than the added patch. Its layout was built again once the copy was removed. A clean checkout, as sign-off uses, is not affected, but a working copy that gains a patch file older than its copies needs them removed.

Sign-off
--------

``make -j2 signoff-layouts`` and then ``make signoff BUILD=build THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit d4a33f9 with an empty ``build/``. The layouts took 5 minutes, the four sign-off runs 30, 28, 24 and 26 minutes one after another, and the own checks about 2 minutes, 110 minutes in all.

.. code-block:: text

    SIGNOFF PASS ifq: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS ifq_900: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS ifq_wide: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS ifq_deep: 30 passed; not applicable: frozen, antenna, levels, record

``rebuilt`` found the committed spare lists equal to the rebuilt ones, ``bench`` passed every run of each level's description, ``reset_ring`` with its new check among them, and ``crossings`` passed with the new reason of the snapshot crossing. ``record`` wrote each level's figures into ``runs/signoff.csv`` and compared none. The final DEFs equal, byte for byte, those built in the working copy:

.. code-block:: text

    41bff57f54a50fa22d862abe5e12b141113d23b0d9fc9116d7fa15ab38de49b7  base, 6_final.def
    afbf6858c4e5839eea64ca93a46abb5e4554b3ea66bfecfaf958498b1717e0cc  900, 6_final.def
    4c61b5e76d9c2f5589c5c30e0f7683b11017e82346ef437428f87658df4d818d  wide, 6_final.def
    20a94c4be6eb4596a57347cd2323ce39beb9536efe478c94626c920b1f9bac77  deep, 6_final.def

The mutant draw is the same as mend-02's, with the same six survivors (23, 24, 25, 28, 93 and 106, and their numbers on ``ifq_deep``): 26 of 30 and 18 of 20 at every level. Every own check passed, or was open on utilization alone as ``signoff/pending`` lists it:

.. code-block:: text

    open: check-floorplan (only utilization fails)
    FAIL  utilization: 48.55% of a 175.23 x 116.91 um core, target 46% +- 1
    FAIL  utilization: 57.65% of a 185.76 x 92.88 um core, target 55% +- 1
    FAIL  utilization: 48.29% of a 175.23 x 116.91 um core, target 46% +- 1
    FAIL  utilization: 49.72% of a 186.79 x 124.47 um core, target 46% +- 1

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ifq_wide
     - ifq_900
     - ifq_deep
   * - setup slack, slow corner (mend-02)
     - +17.1 ps (+26.1)
     - +22.6 ps (+28.6)
     - +14.7 ps at 900 MHz (+11.8)
     - +14.7 ps (+21.2)
   * - hold slack, fast corner (mend-02)
     - +15.7 ps (+13.8)
     - +14.2 ps (+13.0)
     - +14.8 ps (+9.95)
     - +15.8 ps (+17.8)
   * - clock insertion and skew, slow corner (own check)
     - 273.7 and 25.1 ps
     - 281.7 and 36.7 ps
     - 292.7 and 47.2 ps
     - 286.6 and 34.9 ps
   * - static drop, VDD and VSS
     - 1.72% and 1.36%
     - 1.67% and 1.50%
     - 1.99% and 1.65%
     - 1.12% and 1.21%
   * - power at the workload
     - 66.8 mW
     - 67.3 mW
     - 75.4 mW
     - 68.6 mW
   * - utilization at the floorplan (own check)
     - 48.55%
     - 57.65%
     - 48.29%
     - 49.72%
   * - cells synthesized and placed
     - 56,125 and 65,584
     - 56,125 and 66,818
     - 54,931 and 65,659
     - 61,794 and 71,834
   * - standard-cell area
     - 8,466.1 um2
     - 8,519.6 um2
     - 8,633.7 um2
     - 9,459.6 um2
   * - SLVT share (own check)
     - 3.5%
     - 7.3%
     - 12.2%
     - 3.2%
   * - gcell edges over capacity at global route, and after repair (mend-02)
     - 99 and 68 (127 and 122)
     - 685 and 447 (501 and 474)
     - 171 and 128 (184 and 117)
     - 119 and 101 (198 and 166)
   * - detailed routing violations
     - 0
     - 0
     - 0
     - 0
   * - straight-line and branchy rate, fetch to decode
     - 8.092, 7.962, 7 cycles
     - 8.092, 7.962, 7 cycles
     - 8.083, 7.959, 7 cycles
     - 8.092, 7.962, 7 cycles

Setup slack fell by 9.0 ps on the base, 6.0 ps on ``ifq_wide`` and 6.5 ps on ``ifq_deep`` and rose by 2.9 ps on the speed grade, within the spread that placement noise gives between otherwise equal layouts (runs/grid-01.rst). The base's worst setup path runs from ``fetch_data[65]`` to the input stage's ``kind_q[8]``, far from the ring, whose three new flops are on ``ring_clk``. The hand-off views were not written from these layouts.
