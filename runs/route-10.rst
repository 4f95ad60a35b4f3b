route-10: make signoff of version 1.4, all four levels
======================================================

``make signoff BUILD=build THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit 3a2df06, the release commit of version 1.4, with an empty ``HOME``. Just before it, ``make -j2 signoff-layouts BUILD=build THREADS=8`` built every layout in the same checkout from an empty ``build/`` in 10 minutes 24 seconds: 1.1's layout from the RTL, the ECO's patched sources, their synthesis, the ECO's layout on 1.1's database, the derivative ``ifq_wide``, and the speed grade ``ifq_900`` from its own synthesis. ``make signoff`` then found every layout up to date, ran the sign-off command on the four configurations one after another, and ran every own check on each layout. It took 3 hours 53 minutes and exited 0. Nothing else ran beside it but CI, for 16 minutes during the speed grade's sign-off run.

.. code-block:: text

    SIGNOFF OPEN ifq (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF OPEN ifq_eco (not signed off): 30 passed; open: mutants; not applicable: antenna, levels, record
    SIGNOFF OPEN ifq_wide (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, record
    SIGNOFF OPEN ifq_900 (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, record

The four runs took 55, 50, 58 and 66 minutes. In each, the clock checks ended last, 2,868 s into the run on the base, 2,774 s on the ECO, 3,257 s on the derivative and 3,728 s on the speed grade, against 4,381 s in grade-05. The locked limits were compared in all four runs (``lock`` passed), and ``signoff lock`` passes in the working copy.

``record`` wrote 20 figures of each level into ``runs/signoff.csv`` and, as it does with ``--record``, compared none. The rows of the base, the ECO and the derivative came out byte for byte as route-09 wrote them, so the file changed only by the 20 new rows of ``ifq_900``, which are committed with this record. The earlier builds were not kept, so the final DEFs could not be compared byte for byte with those that route-09 and grade-05 signed off; every figure below equals theirs to the last digit. The DEFs' SHA-256 digests, for a later rebuild to compare with:

.. code-block:: text

    60b2f9bbb8e0be0e35470147e455268f98db73490115d1d14badcb3e89fbbac6  base, 6_final.def
    915b8488c0aa900ff2ef6c2133483482a6d182c5fb4853f8e145e71e26e8ef8f  eco, 6_final.def
    09755bcbb813e8e80806bee61ad650a94933e164b98d9ccb8d64132873629235  wide, 6_final.def
    88a554a3b69f234db2755fed45a6e4a09543adb8ab9e6c5fe906776124986820  900, 6_final.def

The mutant bar is open at every level with the same five survivors (23, 24, 25, 27 and 33). The command at version 1.6d still runs each survivor's proof under a CPU limit of 20 s whatever the patience, so the rows in ``signoff/pending`` keep their ``tool:`` reason.

The own checks took the last 7 minutes. Every one passed on each layout, and each bad-input variant failed as it must: the floorplan and spare checks (for the derivative also the floorplan held to the base's targets, and for the speed grade the floorplan and final DEF held to its own), clock insertion and skew (289.2 and 34.1 ps on the base and the ECO, 282.2 and 26.0 ps on the derivative, 291.3 and 49.3 ps on the speed grade, func and capture at the slow corner), the SLVT share (8.3%, 8.3%, 7.7% and 14.1%), the shift simulation through all sixteen chains with a cut chain and two exchanged flops, the four-state runs, and on the ECO's layout the spare check with the ECO's use list swapped.

.. list-table:: Figures of the four levels
   :header-rows: 1

   * - figure
     - 1.1 layout
     - ECO layout (1.2)
     - ifq_wide
     - ifq_900
   * - period
     - 1,250 ps
     - 1,250 ps
     - 1,250 ps
     - 1,111 ps
   * - setup, slow corner, func, capture and bist
     - +32.6 ps
     - +32.6 ps
     - +20.0 ps
     - +13.7 ps
   * - hold, fast corner, all modes
     - +12.7 ps
     - +11.8 ps
     - +14.6 ps
     - +13.3 ps
   * - shift setup, slow corner
     - +1405.3 ps
     - +1405.2 ps
     - +1487.2 ps
     - +1571.9 ps
   * - static drop, worst rail
     - 1.73%
     - 1.73%
     - 1.68%
     - 2.00%
   * - power at the workload
     - 66.3 mW
     - 66.3 mW
     - 66.3 mW
     - 74.4 mW
   * - die area
     - 21,767 um2
     - 21,767 um2
     - 18,476 um2
     - 21,767 um2
   * - placed cells
     - 62,074
     - 62,074
     - 62,840
     - 60,702
   * - straight-line and branchy rate, fetch to decode
     - 8.092, 7.962, 7 cycles
     - 8.092, 7.962, 7 cycles
     - 8.092, 7.962, 7 cycles
     - 8.083, 7.959, 7 cycles
   * - mutants caught, all and control
     - 25 of 30 (open), 18 of 20
     - 25 of 30 (open), 18 of 20
     - 25 of 30 (open), 18 of 20
     - 25 of 30 (open), 18 of 20
   * - DRC and router violations
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - 0 and 0
