mend-02: make signoff of the mended sources, all four levels
===========================================================

``make -j2 signoff BUILD=build THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit 3533846 with an empty ``build/``. It built the four layouts from the patched sources (1.2's change and the mends of the pack-width bound, the ring capture in a core reset and BIST_STATUS after a core reset) in about 6 minutes, two at a time, and then signed them off. A first attempt ran the four sign-off runs two at a time. The kernel ended all four for lack of memory within half an hour, each with exit 137, because a run times every mode and corner at once in sessions of about 2.3 GB, and the base's hand-off views were being written in the working copy beside them. The run below is the second, with ``SIGNOFF_JOBS=1`` on the same build, and commit 367e85b makes one run at a time the default.

.. code-block:: text

    SIGNOFF PASS ifq: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS ifq_900: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS ifq_wide: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS ifq_deep: 30 passed; not applicable: frozen, antenna, levels, record

The four runs took 23, 25, 26 and 27 minutes. The locked limits were compared in each (``lock`` passed). ``record`` wrote 20 figures of each level into ``runs/signoff.csv``, which is committed with this record, and compared none. The final DEFs:

.. code-block:: text

    ca18bcafd269fae6a8c1fe3e352a0b039e4a746a674fb3d8a640bdd4c8dc19af  base, 6_final.def
    981872df95a80efbb4814efefbdaea727ce5faf2077e7fe26efcf0713d92be9d  900, 6_final.def
    f820979fc2077e5daf652bb34b74b33872f8a7d0fe5318428470d0f92413a9bd  wide, 6_final.def
    42b5598e0c3b8850a818e64d651fd5a5e91c24e3979a99af3caf2418d6b35741  deep, 6_final.def

The same DEFs, byte for byte, were built in the working copy at the same threads, so the layouts repeat.

The mutant bar
--------------

The mended sources give a new draw, the same at every level but for numbering on ``ifq_deep``: 26 of 30 caught and 18 of 20 in control, with four more proved equivalent by the command, so the bar is met and the mutant rows leave ``signoff/pending``, as the command asked. 27 and 33 of 1.2's draw are not drawn again. The six survivors:

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - why no test catches it
   * - 23
     - ``scan_en`` stuck at 0 in the output stage's clock-gate test enable
     - as in 1.2's draw: proved harmless with ``scan_en`` held at 0, as sign-off holds it (runs/mutants-02.rst)
   * - 24
     - ``bist_active`` stuck at 0 in the records' read enable
     - as in 1.2's draw: differs only when neither a redirect nor a core reset follows a BIST run, which the interface does not allow
   * - 25
     - ``rst_n`` stuck at 1 in the input stage's accept
     - as in 1.2's draw: undecided by the proofs
   * - 28 (29 on ``ifq_deep``)
     - ``fifth_through[2]`` stuck at 0 in the pair check of a unit that starts at parcel 1
     - argued unreachable: parcels 0 to 2 of the window lie in at most three blocks, so parcel 2 is at most two blocks on and never completes a fifth
   * - 93 and 106 (92 and 105)
     - ``flush`` stuck at 0 in the write enable of banks 7 and 3
     - argued harmless at the ports: the write lands in a row that the queue, restarted at row 0 by the redirect, writes again before it reads it; the pair flags have their own enable

The arguments for 28, 93 and 106 were not proved, and no test was added for them.

The own checks
--------------

The own checks ran last, on the same layouts. All passed or were open on utilization alone, except one:

.. code-block:: text

    FAIL  scan_chains: 16 chains of 419 491 492 flops, spread 73 {chain 5 does not reach scan_out[5]} {chain 5 does not begin and end on ring_clk flops}
    FAIL  scan_coverage: 7791 of 7864 scan flops on the chains
    FAILED: deep:check-final

Chain 5 of ``ifq_deep`` leaves ``u_back.u_dequeue.head[7]`` on a net that repair split through ``rebuffer2846``, a CKINVDCx14, and the floorplan check's tracer followed only BUF, HB and INV cells. The shift simulation of the same layout, whose tracer follows CKINV, passed through all 16 chains. Commit 20f6aff lets the floorplan check follow CKINV cells too. On the same final DEF it then gives ``16 chains of 491 492 flops, spread 1`` and ``7864 of 7864 scan flops on the chains``, and on the base's final DEF with chain 7 cut by ``tests/cases/scan_broken_chain.sed`` it still fails both items. The same commit makes ``check-floorplan`` run its check after placement even when the check at the floorplan fails, since in this run the utilization failure at the floorplan had stopped it before the check after placement, on every level.

With commit 20f6aff, the own checks of all four levels ran again (``make signoff SIGNOFF_CONFIGS=`` in the working copy, on the identical DEFs): every one passed, and the four floorplan checks were open with utilization as their only failure.

.. list-table:: Figures of the four levels
   :header-rows: 1

   * - figure
     - base
     - ifq_wide
     - ifq_900
     - ifq_deep
   * - period
     - 1,250 ps
     - 1,250 ps
     - 1,111 ps
     - 1,250 ps
   * - setup, slow corner, func, capture and bist
     - +26.1 ps
     - +28.6 ps
     - +11.8 ps
     - +21.2 ps
   * - hold, fast corner, all modes
     - +13.8 ps
     - +13.0 ps
     - +9.95 ps
     - +17.8 ps
   * - shift setup, slow corner
     - +1359.1 ps
     - +1380.3 ps
     - +1617.2 ps
     - +1299.5 ps
   * - clock insertion and skew, func, slow corner (own check)
     - 266.4 and 24.9 ps
     - 272.5 and 30.3 ps
     - 307.0 and 63.1 ps
     - 293.5 and 38.4 ps
   * - static drop, VDD and VSS
     - 1.75% and 1.45%
     - 1.83% and 1.88%
     - 1.95% and 1.52%
     - 1.37% and 1.42%
   * - power at the workload
     - 66.8 mW
     - 67.0 mW
     - 75.5 mW
     - 69.4 mW
   * - utilization at the floorplan (own check)
     - 48.49%
     - 57.58%
     - 48.37%
     - 49.87%
   * - cells synthesized and placed
     - 55,782 and 65,105
     - 55,782 and 65,819
     - 54,901 and 65,351
     - 61,907 and 72,702
   * - standard-cell area
     - 8,440.1 um2
     - 8,456.5 um2
     - 8,610.7 um2
     - 9,543.9 um2
   * - SLVT share (own check)
     - 3.7%
     - 4.9%
     - 14.0%
     - 3.9%
   * - gcell edges over capacity at global route, and after repair
     - 127 and 122
     - 501 and 474
     - 184 and 117
     - 198 and 166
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

Against the layouts of 1.4 and ``ifq_deep``'s deep-05, setup slack fell by 6.5 ps on the base and 6.0 ps on ``ifq_deep`` fell by 1.9 ps on the speed grade and rose by 8.6 ps on ``ifq_wide``. The gcell overflow left to the detailed router grew on every level, most on ``ifq_wide`` (474 edges after repair against 172), and the router still ended with no violation. The base's hand-off views were written from the identical layout in the working copy (``make handoff``); none of the levels' views was read back.
