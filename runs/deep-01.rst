deep-01: first synthesis, floorplan and layout of ifq_deep
==========================================================

The derivative's sources (1.2's patched RTL with ``eco/deep_rtl.patch``) were synthesized with the base's settings, and the layout ran with ``make LEVEL=deep THREADS=8`` to global route, was judged there, and then went on to detailed routing.

Synthesis and outline
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - plan's estimate
     - first synthesis
   * - cells
     - about 57,000
     - 55,875
   * - registers
     - about 6,900
     - 6,907
   * - cells with scan flops
     - about 8,200 um2
     - 7,884.7 um2
   * - macros
     - 2,715 um2
     - 2,715.3 um2

With the 48 spare clusters (97 um2) the core at 46% and 3:2 is 186.786 x 124.47 um and the die 191.106 x 128.79 um (24,612.5 um2), which ``flow/config_deep.mk`` fixes. The floorplan check passed at the floorplan (45.65%, width over height 1.501) and after placement, with the bank row's bottom 30.24 um above the core's (32.40 um in the die) and 16 chains of 426 and 427 flops.

Bands and global route
----------------------

The floorplan check's band densities, against the base layout of 1.1 built in masters-01:

.. list-table::
   :header-rows: 1

   * - figure
     - base (1.1)
     - ifq_deep
   * - north band at global placement
     - 45.6% of 9,823 um2
     - 43.2% of 10,559 um2
   * - south band at global placement
     - 45.1% of 5,110 um2
     - 42.6% of 5,447 um2
   * - gcell edges over capacity, first route / after repair
     - 150 / 92
     - 248 / 91
   * - setup and hold at global route, slow and fast corner
     -
     - +8.0 ps / +20.0 ps

The north band is lighter than the base's, as the review expected (Rosasite-IFQ design review, E1), and the south band is no fuller, because the block table, which doubled, sits at the east end of the row (2,214 of its 7,141 cells) and in the south-east rather than in the channels. After repair the overflow lay in the centre channels 1 and 2 beside the banks' pin edges, in channel 0, and in the south band under channel 1's mouth (12 tracks at x 80 to 90 um, y 20 to 30 um), as on the base and ``ifq_wide``.

.. code-block:: text

    91 gcell edges over capacity, 93 tracks (91 horizontal, 2 vertical)
        y     0   10   20   30   40   50   60   70   80   90  100  110  120  130
      110     .    .    .    .    .    .    .    1    6    3    .    2    1    .
       50     .    .    .    .    .    5    .    .    2    .    4    .    .    .
       40     .    .    .    .    .    2    .    .    8    .    5    .    .    5
       30     .    .    .    .    .    3    .    1    8    .   14    .    .    4
       20     .    .    .    .    .    .    .    .   12    1    .    .    .    .

Detailed routing
----------------

Timing was met at global route and the overflow after repair equalled the base's, which the router finished without a violation, so detailed routing was started. It did not close: 370 violations were left after five rounds, 365 of them on M4.

.. code-block:: text

    [WARNING DRT-9910] 370 violations are left after 5 rounds; this layout does not close.
    Metal Spacing 153, Lef58SpacingEndOfLine 109, Short 66, Lef58EolKeepOut 38, Cut Spacing 4

Every M4 violation lies 0.048 to 0.081 um inside the west edge of bank 1 (x 56.92 um) or bank 7 (x 149.08 um), at the height of a pin, where the kit's view leaves a gap between the pins (0 to 0.024 um) and the M4 blockage (from 0.1 um). Banks 3 and 5 face west into their channels in the same way and had none. With 14 um channels the pairs are 30.72 um wide, which is not a multiple of the M3 track pitch (0.036 um), so the four west-facing banks meet the M3 tracks at three phases: the pins of banks 1 and 7 have an M3 track 5 nm in from the macro's edge, bank 5's 17 nm in, and bank 3's none. The base's bank 1 has the same phase, but its 64-row bank has its pins at a pitch of 0.096 um, two M4 tracks, where the 128-row bank has 0.144 um, three tracks, and leaves the router room to reach a pin through the gap. The fix and its runs are in runs/deep-02.rst.
