route-03: make signoff from a clean checkout
============================================

route-03 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 5d286a6, whose build inputs are those of the frozen RTL (2a96118), the hold margin of 20 ps and each bump fed over the M9 straps under its 20 um pad. It differs from route-02 in those last two only. Synthesis, layout and GDS took about 20 minutes at 8 threads, sign-off 66 minutes.

.. code-block:: text

    OPEN  mutants      1 of 2 items passed, 2103 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
    OPEN  ir           0 of 2 items passed, 2170 s
            fail drop/VDD: 5.1916 % (at most 2.4), 36.3 mV at u_back.u_records.u_odd.u_macro (174.35, 71.184)
            fail drop/VSS: 4.3769 % (at most 2.4), 30.6 mV at u_back.u_records.u_odd.u_macro (174.35, 70.416)
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/run: nothing fails under the pending row ifq:record:run: remove the row
    SIGNOFF FAIL ifq (not signed off): 27 passed; failed: record; open: mutants, ir

The record itself passed: the run wrote runs/signoff.csv, and the pending row that had stood for it was left behind, which the command counts as a failure. The row is removed, so the same run reads SIGNOFF OPEN with two open checks.

Every own check passed on the final layout and failed on its bad input:

.. code-block:: text

    pass  insertion_func_slow: 274.8 ps at u_back.u_queue.g_bank[4].u_ram.u_macro/wclk, limit 350 (5813 register and 20 macro clock pins)
    pass  skew_func_slow: 28.1 ps, from 246.7 at u_cfg.snapshot_q[103]$_DFFE_PP_/CLK to 274.8, limit 80
    pass  slvt_share: 7.7% of 61074 cells (4713 SLVT, 42930 RVT, 13431 LVT), limit 35%
    pass  utilization: 46.08% of a 175.23 x 116.91 um core, target 46% +- 1
    pass  scan_chains: 16 chains of 372 373 flops, spread 1
    scan shift: 16 chains, 5967 flops, 4103 cycles, 10 loads checked, no mismatch
    four-state check: no control output unknown after reset

.. list-table::
   :header-rows: 1

   * - figure
     - route-02
     - route-03
   * - setup slack, slow corner, func (ps)
     - +37.0
     - +36.7
   * - hold slack, fast corner (ps)
     - +4.7
     - +13.0
   * - static drop, VDD / VSS
     - 9.54% / 6.01%
     - 5.19% / 4.38%
   * - placed cells
     - 60,582
     - 61,074
   * - power at the workload (mW)
     - 78.9
     - 79.6

The worst setup path is still ``fetch_start[2]`` into the staging buffer's dead counts, and the worst hold path a fetch data bit into the staging register, both at the ports' budgets. The pad feed halved the drop, and what is left comes from the macros' power: the fakeregfile Liberty carries about 4.5 mW a macro of its own, which the drop analysis adds to the specification's 1.5 and 0.8 mW. The record macros at the die's east and west edges, furthest from a bump of their rail, show the worst drop. Both misses stand in signoff/pending.

Note that synthesis chose RVT for 70% of the cells and LVT for 22%, although the plan names LVT as the main flavour; SLVT stays at 7.7%. Timing and the drop did not need a change there, so it was left as found.

What went unchecked: the drop with the specification's macro power was measured on route-02's layout only with the macro figures changed in a rerun of the analysis, not by a sign-off run.
