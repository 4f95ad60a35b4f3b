route-09: make signoff of version 1.3, all three levels
=======================================================

``make signoff BUILD=build THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit 619af10 with an empty ``build/`` and an empty ``HOME``. It built 1.1's layout from the RTL, the ECO's patched sources, their synthesis, the ECO's layout on 1.1's database and the derivative ``ifq_wide`` from the same synthesis, then ran the sign-off command on the three configurations one after another, and every own check on each layout. It took 2 hours 46 minutes and exited 0. CI ran beside it for its first 20 minutes, and one global-route run of the derivative (wide-03d) during the ECO's sign-off. Its largest process peaked at 11 GB.

.. code-block:: text

    SIGNOFF OPEN ifq (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF OPEN ifq_eco (not signed off): 30 passed; open: mutants; not applicable: antenna, levels, record
    PASS  slack        96 of 96 items passed, 777 s
    PASS  ir           2 of 2 items passed, 1417 s
    PASS  goals        5 of 5 items passed, 0 s
    OPEN  mutants      1 of 2 items passed, 1180 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ifq_wide (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, record

The three layouts are the ones already signed off: the final DEFs of the base and the ECO are byte for byte route-08's, and the derivative's is byte for byte wide-02's, so the figures are theirs. ``record`` wrote 20 figures for ``ifq_wide`` into ``runs/signoff.csv``. The rows of the other two levels did not change. The generated bump file and spare list came out equal to the committed ones. The mutant bar is open at every level with the same five survivors, and the survivors' proofs still run under a CPU limit of 20 s in the command's own scripts.

Every own check passed on each layout, and each bad-input variant failed as it must: the floorplan and spare checks (and, for the derivative, the floorplan held to the base's targets), clock insertion and skew, the SLVT share, the shift simulation through all sixteen chains with a cut chain and two exchanged flops, the four-state runs, and on the ECO's layout the spare check with the ECO's use list swapped.

.. list-table:: Figures of the three levels
   :header-rows: 1

   * - figure
     - 1.1 layout
     - ECO layout (1.2)
     - ifq_wide
   * - setup, slow corner, func, capture and bist
     - +32.6 ps
     - +32.6 ps
     - +20.0 ps
   * - hold, fast corner, all modes
     - +12.7 ps
     - +11.8 ps
     - +14.6 ps
   * - shift setup, slow corner
     - +1405.3 ps
     - +1405.2 ps
     - +1487.2 ps
   * - clock insertion and skew, func and capture, slow corner (own check)
     - 289.2 and 34.1 ps
     - 289.2 and 34.1 ps
     - 282.2 and 26.0 ps
   * - static drop, VDD and VSS
     - 1.73% and 1.51%
     - 1.73% and 1.51%
     - 1.64% and 1.68%
   * - SLVT share (own check)
     - 8.3%
     - 8.3%
     - 7.7%
   * - utilization at the floorplan (own check)
     - 46.08%
     - 46.08%
     - 54.56%
   * - band densities north and south of the row, final layout
     - 46.6% and 45.7%
     - 46.6% and 45.7%
     - 55.1% and 53.4%
   * - die area
     - 21,767 um2
     - 21,767 um2
     - 18,476 um2
   * - placed cells
     - 62,074
     - 62,074
     - 62,840
   * - power at the workload
     - 66.3 mW
     - 66.3 mW
     - 66.3 mW
