deep-02: the bank row on the track pitch
========================================

deep-01's detailed routing left 370 violations on M4 inside the pin edges of banks 1 and 7, whose pins meet the M3 tracks 5 nm in from the macro's edge (runs/deep-01.rst). The cause is the phase of each bank against the vertical tracks, which with 14 um channels differs from pair to pair. The macro script now takes a pitch for the pairs and a phase for the row from the level's settings: each pair is made as wide as the next multiple of 0.144 um, the common pitch of the M3 (0.036 um) and M5 (0.048 um) tracks, which gives 30.816 um pairs and 14.096 um channels, and the row starts on that pitch plus the phase. Every bank facing one way then meets both track grids alike. Two phases were tried side by side, each with ``make LEVEL=deep route`` in a build folder of its own at six threads:

.. list-table::
   :header-rows: 1

   * - run
     - west-facing pins against the tracks
     - gcell edges over, first route / after repair
     - detailed routing
     - setup / hold after routing (ps)
   * - deep-01
     - three phases, banks 1 and 7 with an M3 track 5 nm in
     - 248 / 91
     - 370 violations left
     -
   * - deep-02a, phase 0.096 um
     - every bank as bank 3 was (no M3 track on the pin, M5 20 nm in)
     - 115 / 64
     - 0 violations
     - +15.0 / +15.4
   * - deep-02b, phase 0
     - every bank as bank 5 was (M3 17 nm in, M5 20 nm in)
     - 105 / 65
     - 0 violations
     - +21.2 / +17.1

Both closed, and the overflow at global route fell by more than half, because the router's pin access no longer blocks tracks beside the pins of banks 1 and 7. deep-02b was kept for its setup margin and its row on the pitch itself, and the settings ``BANK_TRACK_PITCH_UM`` (0.144) and ``BANK_TRACK_PHASE_UM`` (0) are in ``flow/config_deep.mk``. The released levels do not set them, so their macro placement is unchanged.

The 65 gcell edges left after repair lie where the base's lie, in the channels beside the pin edges and under channel 1's mouth, for the cause that runs/wide-03.rst found (the read data of two banks leave each mouth for the read crossbar south of the row while their write data arrive from the crossbar, and the placer puts both around the mouth). Before the track fix was found, one attempt aimed at that cause was started: the banks turned upside down (R180 and MX), so that the pins stand at the north end of each edge, nearer the merge stage that drives the write data. Its placement stopped at the project's check of the macros' orientations, and it was not run again once deep-02 had closed routing, so its effect is not known. Detailed routing was started with these 65 edges left, fewer than the base's 92, and finished without a violation.
