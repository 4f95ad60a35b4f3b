release-05: release run of ifq_900
==================================

``signoff run signoff/ifq_900.toml --release``, which allows nothing open, ran on route-10's build of commit 3a2df06, in the same checkout, with its own output folder and nothing beside it. It took 64 minutes, and its largest process peaked at 10.4 GB.

.. code-block:: text

    PASS  slack        96 of 96 items passed, 785 s
    FAIL  mutants      1 of 2 items passed, 1605 s
    PASS  ir           2 of 2 items passed, 1662 s
    PASS  clocks       44 of 44 items passed, 3574 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 208 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL ifq_900 (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, levels

The run fails on the mutant bar alone, as the pending row leads one to expect, since a release run allows nothing open: 25 of 30 caught against 26, with the same five survivors as every other level. Every other check passes or has nothing to judge. ``record`` is among those that pass: it compares the run's figures with the 20 that route-10 recorded for the grade in the same checkout, which are the rows committed with route-10. The command at version 1.6d still stops each survivor's proof at 20 s of CPU, so the ``tool:`` row stands. The release runs of the other levels were not repeated: their figures in route-10 equal, to the last digit, those on which release-03 (the base and the ECO) and release-04 (the derivative) ran.
