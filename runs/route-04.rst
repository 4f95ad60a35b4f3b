route-04: a macro grid for the register files
==============================================

route-03 missed the static drop limit at the east record macro. Its inputs were built again, and ``signoff run --only power,ir`` read the drop with each macro at its Liberty power alone, as the limits now ask:

.. code-block:: text

    fail drop/VDD: 4.4066 % (at most 2.4), 30.8 mV at u_back.u_records.u_odd.u_macro (174.35, 71.184)
    fail drop/VSS: 3.7156 % (at most 2.4), 26 mV at u_back.u_records.u_odd.u_macro (174.35, 70.416)
    figures: power_mw=66.016

Every macro draws more than the specification's figure in the workload window (``power/instances.tsv`` of that run), so the check is conservative at every macro:

.. list-table::
   :header-rows: 1

   * - macro
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
     - specification (mW)
   * - queue banks 0 to 7
     - 4.307
     - 0.028 to 0.065
     - 0.129
     - 4.464 to 4.501
     - 1.5
   * - record macros, even and odd
     - 4.320
     - 0.005 to 0.007
     - 0.129
     - 4.454 to 4.456
     - 0.8

Where the drop builds up
------------------------

The voltage files give a figure for each instance pin only, so the drop was split by layer with the layout tool's grid analysis (``analyze_power_grid``) on the same routed database, with sign-off's instance power, the kit's sheet and via resistances and the feed points of signoff/ifq_bumps.toml. Each row makes the named layers and their vias ideal, on top of the rows above it, and the worst drop that remains is read. That analysis reads the whole drop about 20% higher than sign-off (37.2 mV against 30.8 on VDD), so the shares count, not the millivolts.

.. list-table::
   :header-rows: 1

   * - made ideal
     - VDD worst (mV)
     - VDD share
     - VSS worst (mV)
     - VSS share
   * - nothing
     - 37.2
     -
     - 29.8
     -
   * - bump pads, M9
     - 34.8
     - 6%
     - 19.5
     - 35%
   * - M8 and its vias
     - 33.7
     - 3%
     - 18.6
     - 3%
   * - M7
     - 32.4
     - 3%
     - 16.9
     - 6%
   * - M6
     - 14.4
     - 48%
     - 14.2
     - 9%
   * - M5
     - 7.5
     - 19%
     - 7.2
     - 23%
   * - M4 (the macros' bars)
     - 5.1
     - 7%
     - 5.1
     - 7%
   * - M1 to M3 (cell rails)
     - 0
     - 14%
     - 0
     - 17%

Most of the VDD drop sits in M5 and M6 over the record macro. The macro is 6.08 um wide and draws 6.4 mA through eleven M4 bars of each rail, but the core's M5 straps come every 5.4 um, so one 0.12 um strap of each rail crosses it and takes the whole current, fed by M6 straps 5.4 um apart. On VSS the mesh share is larger, because the record macro at the east edge is 50 um from the nearest VSS bump, against about 4 um for VDD.

The grid
--------

The grid was redesigned against those shares (Rosasite-IFQ plan, Power and IR drop). Each register file gets a macro grid of its own, with an M5 strap of each rail every 1.08 um (five or six over a record macro, seven or eight over a bank), M6 every 2.16 um and M7 every 2.69 um, with vias at every crossing down to the M4 bars. The M8 and M9 straps of each rail come every 6 um instead of every 10, at the same 1.6 um width. The core grid on M5 to M7, which the signal routes share, is unchanged. The rest of the flow is that of route-03.

Global routing left 108 gcell edges 111 tracks over their adjusted capacity, all with free tracks, against 83 edges and 83 tracks in route-03's rebuild, and detailed routing ended with no violation. ``signoff run --only power,ir,slack`` on the routed layout:

.. code-block:: text

    PASS  slack        96 of 96 items passed, 1295 s
    PASS  power        5 of 5 items passed, 1443 s
    PASS  ir           2 of 2 items passed, 1696 s
            pass drop/VDD: 1.729 % (at most 2.4), 12.1 mV at u_back.u_records.u_even.u_macro (5.2, 71.184)
            pass drop/VSS: 1.517 % (at most 2.4), 10.6 mV at clkbuf_macro9833 (68.796, 58.32)
    figures: power_mw=65.99 period_ns=1.25 setup_slack_ns=0.023619 hold_slack_ns=0.014232

.. list-table::
   :header-rows: 1

   * - figure
     - route-03 rebuilt
     - route-04
   * - static drop, VDD / VSS
     - 4.41% / 3.72%
     - 1.73% / 1.52%
   * - setup slack, slow corner (ps)
     - +36.7
     - +23.6
   * - hold slack, fast corner (ps)
     - +13.0
     - +14.2
   * - global route, edges over adjusted capacity
     - 83
     - 108
   * - router violations
     - 0
     - 0
   * - standard-cell area (um2)
     - 7,843.9
     - 7,841.6
   * - placed cells
     - 61,074
     - 60,747

The same analysis as above reads 12.0 mV on route-04, of which M9 now holds 5 mV, the largest share, and M5 and M6 over the macros about 1 mV together. Setup lost 13 ps on the same kind of path as before, ``fetch_start[5]`` into the staging buffer's dead counts at the fetch port's budget. What in the placement moved it was not traced. It stays positive in every mode, and the worst hold path is now ``window_q[453]`` into the loop's head register.

route-04 ran the three checks above only. The whole sign-off of this grid follows in route-05.
