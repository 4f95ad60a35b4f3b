deep-04: sign-off of ifq_deep on a clean checkout
=================================================

``make deep-layout BUILD=build THREADS=8`` built the derivative on a clean checkout of commit 7beebaf, from the patched sources through synthesis to GDS, bumps and spare list, in about 7 minutes. The final DEF equals, byte for byte, the one built earlier at eight threads in a scratch folder (deep-03). ``signoff run signoff/ifq_deep.toml --record`` then ran on that build. A first attempt was ended by the kernel for lack of memory, while deep-03, CI and the derivative's hand-off ran beside it. The second ran with only the hand-off, the own checks and the rebuild of masters-01 beside it, took 52 minutes, and its largest process peaked at 11.2 GB.

.. code-block:: text

    PASS  electrical   25 of 25 items passed
    PASS  slack        96 of 96 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       44 of 44 items passed
    PASS  faults       1 of 1 items passed
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ifq_deep: 30 passed; not applicable: frozen, antenna, levels, record

This is the project's first SIGNOFF PASS. The configuration did not yet hold the die-area goal, which deep-05 adds. The own checks ran on the same layout with ``make LEVEL=deep`` and passed, and each bad input failed as it must.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - ifq_deep
   * - setup slack, slow corner, func, capture and bist
     - 0
     - +27.2 ps, ``fetch_start[2]`` to ``u_window.rest_q[3]``
   * - hold slack, fast corner
     - 0
     - +15.1 ps
   * - shift setup, slow corner
     - 0
     - +1430.4 ps
   * - clock insertion and skew, func and capture, slow corner (own check)
     - 350 and 80 ps
     - 288.8 and 27.8 ps (171.3 and 18.2 ps fast), 6,668 register and 20 macro clock pins
   * - static drop, VDD and VSS
     - 2.4%
     - 1.09% and 1.01%, at the record macros
   * - power at the workload, typical corner
     -
     - 67.6 mW, 44.7 mW of it in the macros
   * - SLVT share (own check)
     - 35%
     - 8.0% of 65,940 cells
   * - cells
     - 165,000 (1.5 x the 110,000 planned)
     - 55,480 synthesized, buffers and ties aside
   * - die area
     - 24,613 um2 (from deep-05)
     - 24,612.5 um2
   * - coverage, lines and branches
     - 90%
     - 100% and 99.2%
   * - mutants, all and control
     - 85% and 70%
     - 26 of 30 (86.7%) and 18 of 20 (90%)
   * - rates and latency (bench)
     - 8, 6, 8 cycles
     - 8.09, 7.96, 7 cycles
   * - scan chains (own check)
     - 16 within two flops
     - 16 of 426 or 427 flops, shift simulation passes
   * - DRC, LVS, routing
     - clean
     - 0 violations

The drop is lower than the base's 1.73%, with twelve bumps on the taller die against the base's eight. The worst drop sits at the record macros, which draw a bank's Liberty power. The mutant bar is met here, where the released levels miss it by one: four of 30 survive, against five of 30 on each released level. The planted fault (bit 61 stuck in every 128-row bank) fails the workload run at the first entry of tag 64.

Not checked by this run: the derivative's hand-off views, which handoff-06 reads back, and ``make signoff`` of all five levels, which belongs to the release.
