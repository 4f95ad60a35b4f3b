Rosasite-IFQ integration notes
==============================

Rosasite-IFQ is handed to core integration as a hard block with the views below. The core places twelve copies of the core, so everything here holds for each copy. The behaviour at the ports is in Rosasite-IFQ interface, the budgets in Rosasite-IFQ timing budgets.

Views
-----

``make handoff`` writes the views from the final layout into ``build/handoff/``. None of them is committed, because each is rebuilt from the committed sources.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - layout
     - ``ifq.gds``
     - the routed block with fill; the two SRAM macros are empty cells named ``fakeregfile_64x64`` and ``fakeregfile_32x46``, to be replaced by the memory views at chip assembly
   * - abstract
     - ``ifq.lef``
     - pins on M4 (west) and M5 (north and south), obstructions on M1 to M7, supply pins on the M8 and M9 mesh
   * - timing models
     - ``ifq_slow.lib``, ``ifq_fast.lib``
     - one per corner, each written in a session of its own and from constraints without driving cells, so that the fast view carries the fast clock-to-output
   * - netlist
     - ``ifq.v``
     - the final netlist, scan chains included
   * - parasitics
     - ``ifq.spef``
     - extracted from the final layout
   * - constraints
     - ``ifq_func.sdc`` and the other modes, with the files they source
     - the block's own SDC, in ps and fF
   * - scan chains
     - ``scan_chains.tsv``
     - see below

The macros have a typical-only Liberty view, derated by 10% in every analysis, so every figure that rests on them is an estimate.

Clocks and resets
-----------------

``clk`` must reach the block's clock pin with the core's other blocks; the block's own tree adds up to 350 ps of insertion delay (282 ps measured in the first routed layout) with at most 80 ps of skew. The port budgets count from the mean arrival at the block's registers, not from the clock pin, so the core's tree must be balanced against that arrival, which the timing models state. ``ring_clk`` (100 MHz) and ``tap_tck`` (25 MHz) are asynchronous to ``clk`` and to each other in every mode except scan shift, where the tester drives ``clk`` and ``ring_clk`` together at 100 MHz.

``rst_n`` may assert at any time; its release is synchronized inside. ``ring_rst_n`` is sampled on ``ring_clk`` like the other ring ports. ``tap_trst_n`` is asynchronous and must be asserted at power-up, with or without ``tap_tck`` running.

Scan chains
-----------

The block has sixteen chains, ``scan_in[i]`` to ``scan_out[i]``, with lengths within two flops of each other. Every core and ring flop is on a chain, except the two flops of the core reset synchronizer; the TAP's flops are left out because the TAP controls test. Each chain begins and ends on a ``ring_clk`` flop beside the west edge, so the scan ports are timed against ``ring_clk`` (4 ns of the 10 ns period outside the block) in every mode. A lockup latch sits wherever a chain passes from one clock to the other. The ASAP7 scan flop has only an inverted output, so a chain inverts data at each flop whose output feeds the next scan input through that pin.

``scan_chains.tsv`` lists each chain position in shift order, one row a flop or latch:

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - ``chain``
     - 0 to 15
   * - ``position``
     - 0 is the element nearest ``scan_in``
   * - ``cell``
     - ``flop`` or ``lockup``
   * - ``instance``
     - instance name in the final netlist
   * - ``clock``
     - ``clk`` or ``ring_clk``
   * - ``inversion``
     - 1 when the value captured in this element appears inverted at ``scan_out`` after shifting out

A comment line after each chain gives its ports, length, latch count and the inversion from ``scan_in`` to ``scan_out``. In shift mode ``scan_mode`` and ``scan_en`` are high, and the core reset is taken straight from ``rst_n``; in capture mode ``scan_en`` is low. Setting bit 0 of the TAP's SCAN_CFG register opens every clock gate while ``scan_mode`` is high, and bit 1 holds the macros' enables low, which keeps the queue's contents through capture.

BIST
----

The ten macros are tested through the TAP (IEEE 1149.1, 4-bit instruction register). The sequence for a run of all ten macros is:

1. Reset the TAP (``tap_trst_n`` low, or five TCK cycles with TMS high) and keep the core idle.
2. Load instruction ``1000`` (BIST_CTRL) and shift in ``11'h7FF`` (run bit and all ten select bits), then Update-DR. The run starts on the rising edge of the run bit.
3. After at least 644 ``clk`` cycles, load ``1001`` (BIST_STATUS) and capture: bit 0 (done) is 1, bit 1 (busy) is 0, and bits 11 to 2 hold the fail bits of macros 0 to 9.
4. Shift BIST_CTRL back to zero before the next run, and redirect or reset the core before traffic, since the queue's contents are lost.

Macros 0 to 7 are the queue banks (entry e lies in bank e mod 8), macro 8 holds the records of even tags and macro 9 those of odd tags. The instance of macro i is ``u_back.u_queue.g_bank[i].u_ram.u_macro`` for the banks and ``u_back.u_records.u_even.u_macro`` and ``u_back.u_records.u_odd.u_macro`` for the records.

Power
-----

The block has one supply pair, VDD and VSS, on an M8 and M9 mesh that the core's bumps feed directly. The static drop limit is shared between the levels: the block's own share is 2.4% of 0.7 V at the workload's power, measured with the bumps of the core's plan (50 um pitch, alternating VDD and VSS, the first 25 um in from the block's lower left corner). A different bump placement at the core must be checked again.
