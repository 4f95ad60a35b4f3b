route-08: make signoff of version 1.2
=====================================

``make signoff BUILD=build SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit 92858a2 with an empty ``build/``. It built 1.1's layout from the RTL, the ECO's patched sources, their synthesis and the ECO's layout on 1.1's database, then ran the sign-off command on both configurations and every own check on both layouts. It took 98 minutes, with CI, the hand-off of the same build and the mutant proofs running beside it, and exited 0.

.. code-block:: text

    OPEN  mutants      1 of 2 items passed, 1518 s
    SIGNOFF OPEN ifq (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record
    OPEN  mutants      1 of 2 items passed, 1137 s
    SIGNOFF OPEN ifq_eco (not signed off): 30 passed; open: mutants; not applicable: antenna, levels, record
    PASS  frozen       15 of 15 items passed, 346 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  goals        9 of 9 items passed, 0 s

``record`` only wrote the runs' figures into ``runs/signoff.csv``, as it does on a recording run. The base layout's figures equal route-07's, so its rows did not change; the ECO's rows are new. ``rebuilt`` and ``frozen`` have nothing to judge in ``signoff/ifq.toml``, since the handed-over spare list is now the ECO's. The mutant bar is open in both, with the same five survivors (runs/mutants-02.rst).

Every own check passed on both layouts, and each bad-input variant failed as it must: the floorplan and spare checks, clock insertion and skew, the SLVT share, the shift simulation through all sixteen chains and the four-state runs, and on the ECO's layout the spare check with the ECO's use list swapped.

.. list-table:: Figures of both layouts
   :header-rows: 1

   * - figure
     - 1.1 layout
     - ECO layout (1.2)
   * - setup, slow corner, func, capture and bist
     - +32.6 ps
     - +32.6 ps
   * - hold, fast corner, all modes
     - +12.7 ps
     - +11.8 ps
   * - shift setup, slow corner
     - +1405.3 ps
     - +1405.2 ps
   * - clock insertion and skew, func and capture, slow corner (own check)
     - 289.2 and 34.1 ps, 5,813 register clock pins
     - 289.2 and 34.1 ps, 5,814 register clock pins
   * - static drop, VDD and VSS
     - 1.73% and 1.51%
     - 1.73% and 1.51%
   * - power at the workload
     - 66.29 mW
     - 66.29 mW
   * - SLVT share (own check)
     - 8.3% of 62,074 cells
     - 8.3% of 62,074 cells
   * - synthesized cells
     - 52,383
     - 52,227
   * - cells added, removed, moved, resized; nets rerouted
     -
     - 0, 0, 0, 0; 11 (goal 11 at most)
   * - spare cells taken
     - none of 616
     - 3 of 616
   * - DRC, LVS
     - clean
     - clean

The two syntheses differ by 156 cells because the patched RTL is synthesized afresh; the ECO's layout keeps 1.1's cells, and sign-off proves it equal to the new netlist. The 0.9 ps of hold is the port-budget reference moved by the new clock sink (runs/eco-01.rst).
