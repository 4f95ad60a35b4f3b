release-04: release run of ifq_wide
===================================

``signoff run signoff/ifq_wide.toml --release``, which allows nothing open, ran on route-09's build of commit 619af10, with its own output folder and nothing beside it. It took 58 minutes, and its largest process peaked at 8.6 GB.

.. code-block:: text

    FAIL  mutants      1 of 2 items passed, 1479 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 197 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL ifq_wide (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, levels

The run fails on the mutant bar alone, as the pending row leads one to expect. Every other check passes or has nothing to judge, ``record`` among them, which compares the run's figures with those that route-09 recorded for the derivative. The release runs of the base and the ECO were not repeated, since their layouts and figures are route-08's, on which release-03 ran them.
