route-07: make signoff from a clean checkout, release 1.1
==========================================================

route-07 is ``make signoff BUILD=build THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit 1dbd4bc, which is version 1.1, with the lock's folder beside it. Its build inputs are route-06's: the frozen RTL, the spare cells, and the flow constraints that show repair the removal check of ``rst_n`` in shift. The whole target took 39 minutes at 8 threads, of which sign-off took 34.

.. code-block:: text

    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  slack        96 of 96 items passed, 503 s
    OPEN  mutants      1 of 2 items passed, 1136 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent); ... [open: tool: 25 of 30 drawn mutants caught (bar 26), ...]
    PASS  ir           2 of 2 items passed, 1308 s
    PASS  faults       1 of 1 items passed, 68 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ifq (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, record

Every other check of the command passed, among them timing in the four modes at the slow, typical and fast corners, DRC, LVS, routing, crossings, equivalence of the final netlist with the synthesized one, the RTL comparison, gate-level simulation, power, the die area goal, and the committed spare list against the one rebuilt from the final DEF. The record check wrote the run's figures and so compared nothing; route-06's whole run on the same inputs had passed it against 1.0's figures. The planted stuck bit fails the bench. The one open check is the mutant bar, whose row starts with ``tool:`` (runs/mutants-01.rst).

Every own check passed on the final layout and failed on its bad input:

.. code-block:: text

    pass  spare_cells: 616 spare cells in 44 clusters, 44 planned, 0 clusters off the planned mix
    pass  spare_ties: 0 faults in tied inputs, open outputs and cluster spread
    FAIL  spare_cells: 616 spare cells in 44 clusters, 44 planned, 1 clusters off the planned mix 07   (bad input)
    pass  insertion_func_slow: 289.2 ps at u_back.u_queue.g_bank[7].u_ram.u_macro/wclk, limit 350 (5813 register and 20 macro clock pins)
    pass  skew_func_slow: 34.1 ps, from 255.1 at u_front.u_window.jumps_q[8]$_SDFF_PP0_/CLK to 289.2, limit 80
    note  insertion_func_fast: 179.2 ps, skew_func_fast: 29.5 ps (the same in capture)
    pass  slvt_share: 8.3% of 62074 cells (5166 SLVT, 43214 RVT, 13694 LVT), 704 of them spare cells and their ties, limit 35%
    pass  utilization: 46.08% of a 175.23 x 116.91 um core, target 46% +- 1
    pass  scan_chains: 16 chains of 372 373 flops, spread 1
    scan shift: 16 chains, 5967 flops, 4103 cycles, 10 loads checked, no mismatch
    four-state check: no control output unknown after reset

.. list-table::
   :header-rows: 1

   * - figure
     - route-05 (1.0)
     - route-07 (1.1)
   * - setup slack, slow corner, func (ps)
     - +23.6
     - +32.6
   * - hold slack, fast corner (ps)
     - +14.2
     - +12.7
   * - static drop, VDD / VSS
     - 1.73% / 1.52%
     - 1.73% / 1.51%
   * - clock insertion and skew, func and capture, slow corner (ps)
     - 263.5 / 20.4
     - 289.2 / 34.1
   * - SLVT share
     - 6.1%
     - 8.3%
   * - placed cells, spare and tie cells among them
     - 60,747
     - 62,074, 704
   * - cell area (um2)
     - 7,841.6
     - 7,987.2
   * - utilization of the core after routing
     -
     - 49.6%
   * - power at the workload (mW)
     - 66.0
     - 66.3

Every figure of the command equals route-06's, which ran the same layout inputs in the working tree, so the build repeats exactly. The worst setup path is ``fetch_start[7]`` into ``u_front.u_input.alloc_tag[5]`` and the worst hold path ``fetch_data[171]`` into the staging buffer at the fast corner. The clock tree came out 26 ps longer and 14 ps less tight than route-05's with the same scripts, as the placement around it moved (runs/grid-01.rst). The own clock check reads the flow's extraction, which has more capacitance than sign-off's, and sign-off's own figures for the tree are 275.6 ps of latency and 31.4 ps of skew.

The command's ``--release`` run on the same build is recorded in runs/release-02.rst, and the hand-off views in runs/handoff-02.rst.
