place-01: unconstrained scan enables
====================================

The first run of the full RTL through the layout stopped in the checks after global placement. Scan replacement puts ``scan_en`` on the SE pin of every scan flop, and the flow SDC bounds ``scan_en`` and ``scan_mode`` with ``set_max_delay 6000`` but gives them no input delay, so no path starts at either port and every SE pin is an endpoint without a timed path::

    Warning: There are 5596 unconstrained endpoints.
      flush$_SDFF_PP0_/SE
      u_back.u_blocks.done_tag[0]$_SDFF_PP0_/SE
      ...
    FAULT: unconstrained endpoints, listed in .../3_3_unconstrained.txt

The comment in the flow SDC says the two ports stay free so that repair sees the shift paths, and the limits give every ``scan_*`` port a 4 ns budget on the ring clock. That needs an input delay as well as the bound. With these two lines added after ``test_controls`` in a copy of the SDC, the check is clean and the bound takes over the paths into the core::

    set_input_delay {*}$ring_clock -max 4000 $test_controls
    set_input_delay {*}$ring_clock -min 0 $test_controls

.. list-table::
   :header-rows: 1

   * - flow SDC
     - unconstrained endpoints after global placement
   * - as it stood then
     - 5,596 (all SE pins)
   * - with the input delays above
     - 0

place-02 to place-05 ran on that copy. The flow SDC has since taken the same input delays, with the bound raised to the full 10 ns shift period, and the CI flow passes this check on it.

What went unchecked: the four sign-off modes hold both ports by case analysis, so sign-off's early run passes either way and does not show this.
