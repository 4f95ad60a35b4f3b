eco-01: the metal-only change of 1.2 on 1.1's layout
=====================================================

This run made the ECO of version 1.2 (Rosasite-IFQ integration notes, Metal-only change of version 1.2) on a fresh build of 1.1's layout, and ran sign-off's checks on it in three parts, with ``signoff/ifq_eco.toml`` as in commit 92858a2. The flow is deterministic, so the base layout equals route-07's, cell for cell.

Where the edits go
------------------

The netlist was read around the two changes before any script was written. ``window_stalls`` adds ``go_q & ~fetch_ready`` into bit 0 and the carry into bit 1 from one net, ``u_cfg._0450_``, so one AND with the delayed busy bit covers the counter. Under IDCODE, bit 28 takes its 1 from the C input of an AO221, the term Capture-DR with IDCODE selected, and bit 29's AO32 gives 0 in Capture-DR. Tying that C input low and adding the same term to bit 29 with an AO22 used as an OR makes the IDCODE ``0x21F90001``. The busy bit in true polarity is the net that the TAP's status synchronizer already samples.

The first trial clocked the spare flop from the clk leaf whose buffer was nearest to it, ``clknet_leaf_47_clk``. The layout tool's timer then gave the hold check from ``u_bist.busy_q`` to the spare flop +9.4 ps at FF, with 20 ps of clock pessimism removed and the rest of the skew between leaves 50 and 47 against it. The script now takes the leaf of ``u_bist.busy_q`` itself, ``clknet_leaf_50_clk``, whose buffer stands 12 um from the flop, and sign-off reads that check at +14.8 ps.

.. code-block:: text

    ECO: take spare_12_ao22_0 (AO22x1), 22.4 um from where it is needed
    ECO: take spare_12_dff_0 (DFFHQNx1), 2.0 um from where it is needed
    ECO: clock the delayed busy bit from clknet_leaf_50_clk
    ECO: take spare_01_ao22_0 (AO22x1), 18.2 um from where it is needed
    ECO: 11 nets to route again

Routing
-------

Incremental global routing and the detailed router took 3 s each, with no violation and no antenna fault. A comparison of the two final DEFs found wiring changed on exactly the eleven touched nets, on M1 to M6, with vias up to V5. The routing of every other net and of the special nets is unchanged.

Sign-off
--------

``signoff run signoff/ifq_eco.toml`` ran with ``--only`` on the layout groups, then on ``frozen`` and ``goals``, then on the function group, each with its own output folder. Every check passed, antenna aside, which has no rules in this kit, except the following.

* ``frozen`` stopped at first with an error: the command's OpenROAD could not read the layout tool's database (``incompatible database schema revision 0.139 > 0.129``). The start is now 1.1's final DEF, which holds the same cells, places, fill and wires, and on it the check passed all 15 items, with the clock tree's one allowed change.
* ``goals`` ended with an error in the partial runs only because figures of other checks (the rates, the die area) were not measured there. The ECO's own goals passed: 0 cells added, removed, moved or resized, and 11 nets rerouted against a bound of 11.
* ``mutants`` drew the same thirty mutants as on 1.1 and left the same five survivors, 25 of 30 caught. The pending list has a row for this configuration that refers to the row of 1.1.

.. code-block:: text

    PASS  frozen       15 of 15 items passed, 320 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  slack        96 of 96 items passed, 846 s
    PASS  equiv        6 of 6 items passed, 1230 s
    PASS  rtl          7 of 7 items passed, 1399 s
    PASS  gatesim      24 of 24 items passed, 400 s
    figures: setup_slack_ns=0.032642 hold_slack_ns=0.011794 power_mw=66.293 cell_area_um2=7987.2

``equiv`` paired the spare flop with the register ``u_cfg.busy_seen`` of the patched RTL's netlist without any setting. The own checks passed on the ECO's layout: shift through all sixteen chains, the four-state runs, clock insertion and skew (289.2 and 34.1 ps at SS, 5,814 register clock pins with the spare flop), the SLVT share (8.3%), the floorplan targets, and the spare check, which fails on the ECO's use list with the window-stall gate swapped for the NAND2 beside it.

.. list-table:: 1.1 against the ECO (ps)
   :header-rows: 1

   * - figure
     - route-07
     - eco-01
   * - setup, slow corner
     - +32.6
     - +32.6
   * - hold, fast corner
     - +12.7
     - +11.8
   * - clock insertion and skew, func, slow corner
     - 289.2 and 34.1
     - 289.2 and 34.1
   * - power at the workload
     - 66.3 mW
     - 66.3 mW

Hold lost 0.9 ps on the same path, ``fetch_data[171]`` to ``u_front.u_input.data_q[171]``, without any change on it. The port budgets count from the register nearest the clock's mean arrival, and the new sink moved that register at FF from ``u_back.u_output.g_lane[6].entry[57]`` to ``g_lane[1].entry[0]``, which the clock reaches 0.9 ps earlier.
