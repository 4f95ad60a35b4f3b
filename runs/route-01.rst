route-01: first clock tree and GDS
==================================

route-01 took the placement of place-06 (the RTL of the front and back commits, before scan stitching) through the clock tree, routing, fill and GDS, to find the traps of the later stages. Every stage after placement ran in a few minutes at 8 threads.

The first tree hung each macro's ``wclk`` and ``rclk`` straight on the nearest leaf net of the register tree. The macros then came out latest of all sinks, because a fakeregfile clock pin is 25 fF, as much as 60 register clock pins, and two of them doubled the load of a leaf that already drove 32 flops:

.. code-block:: text

    34   69.9  125.5   57.4 1510.8 ^ clkbuf_leaf_79_clk/Y (BUFx8_ASAP7_75t_L)
                120.6   32.8 1543.6 ^ u_back.u_queue.g_bank[6].u_ram.u_macro/wclk (fakeregfile_64x64)

The slow edge also delayed the flops on those leaves, and hold repair after the tree added 1,878 buffers, most of them on the record macros' write data (``u_back.u_records.u_odd.u_macro/wdata_in[36]`` was the worst end at -35 ps).

We now give each macro a BUFx12f of its own beside its pins, fed from the net that drives the nearest leaf buffer, so the macro sits at the level of the leaf buffers. Both figures below are from the flow's own report after the tree, on wires estimated from the placement.

.. list-table::
   :header-rows: 1

   * - after the tree
     - macro pins on a leaf
     - macro buffers
   * - latest macro clock pin, late arrival (ps)
     - 339.4 (bank 6 ``rclk``)
     - 302.8 (bank 4 ``rclk``)
   * - slew at bank 6 clock pins (ps)
     - 120.6
     - 47.1
   * - hold buffers added
     - 1,878
     - 925
   * - setup WNS (ps)
     - -25.5
     - -19.3

The routed layout of the second tree measured 281.6 ps of insertion and 25.0 ps of skew at the slow corner in func and capture modes (``make check-clock``), with the macros still the latest sinks. At the end the slow corner's setup WNS was -16.1 ps (TNS -75.3 ps, all on ``u_front.u_window.ready_q`` from ``fetch_start``, the path of place-06) and hold at the fast corner was +15.2 ps, both with the func constraints on the extracted wires. The global router left 67 gcell edges over their adjusted capacity, all with free tracks, and the detailed router ended with no violation. SLVT was 6.6% of 59,015 cells.

What went unchecked: sign-off was not run on this layout, whose netlist was already behind the RTL.
