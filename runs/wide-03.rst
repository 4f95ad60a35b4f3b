wide-03: four changes aimed at the overflow left at the channel mouths
=======================================================================

wide-02 left 172 gcell edges over capacity after repair, in the mouths of channels 1 and 2 beside banks 3, 4 and 5 and in the south band below them (runs/wide-02.rst). Each run below changes one thing of wide-02's floorplan that could have caused it, and was judged at global route. The first three ran side by side and the fourth later, each in a build folder of its own, with ``make LEVEL=wide global-route`` and the setting given on make's command line.

.. list-table::
   :header-rows: 1

   * - run
     - change from wide-02, and why
     - gcell edges over, first route / after repair
     - setup at global route, before / after repair (ps)
   * - wide-02
     - (row bottom 23.76 um above the core's, density 0.706)
     - 315 / 172
     - -11.6 / +14.0
   * - wide-03a
     - row bottom 28.08 um, a south band 27 um tall like the base's, for more horizontal tracks under the row
     - 260 / 193
     - -9.1 / +16.4
   * - wide-03b
     - placement density 0.668 in place of 0.706 (``PLACE_DENSITY_LB_ADDON`` 0.10), so that the bank logic crowds the pins less
     - 280 / 171
     - +0.2 / +14.4
   * - wide-03c
     - the macro grid's M6 straps every 4.32 um in place of 2.16 um, which frees M6, the only horizontal layer over the banks
     - 295 / 177
     - -27.2 / +13.6
   * - wide-03d
     - channels of 18.36 um in place of 14 um (``BANK_CHANNEL_UM``), for more room at the banks' pin edges
     - 376 / 254
     - -68.7 / +14.7

None of them removed the overflow. wide-03a moved part of it into the north band (23 tracks at x 130 to 140, y 80 to 90) and left the channel mouths as they were. wide-03b and wide-03c left both within a few edges of wide-02. The router's M6 capacity grew by 2% only. wide-03d made it worse, with the row grown to 140.3 um and 44 tracks of overflow in one 10 um tile of the south band under the centre banks.

The overflow therefore does not follow from the band heights, the density or the grid over the macros. It sits where the banks' data leave and enter their channels. The kit's register file has its 64 read-data pins in the bottom 6 um of its pin edge and its write data and mask just above, so each channel's mouth carries the read data of two banks out to the read crossbar and their write data and masks in from the write crossbar, which the placer puts south of the row as well. The two centre channels also carry the most crossbar traffic east and west. The base die shows the same pattern at the same place (its tightest area is (95.8, 28.5) um, under the centre pair), with 92 edges left after repair.

Decision
--------

wide-02's floorplan stays, and none of the four settings was kept. Its detailed routing, started with the 172 edges left, ended with no violation (runs/wide-02.rst). The overflow before detailed routing is listed as a weakness of the level in the release notes (Rosasite-IFQ release notes, Version 1.3).
