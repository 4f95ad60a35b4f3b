release-01: the release run of version 1.0
==========================================

release-01 is ``signoff run signoff/ifq.toml --release`` on route-05's build of commit 994b385, started once route-05's ``make signoff`` had ended. The release bars allow nothing open, so a pending row counts as a failure. The run took 46 minutes.

.. code-block:: text

    FAIL  mutants      1 of 2 items passed, 1321 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
    PASS  ir           2 of 2 items passed, 1554 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 85 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL ifq (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels

Every check but the mutant bar passed, with the figures of route-05, and the record check found each figure equal to the one route-05 wrote to runs/signoff.csv. The one failure is the open row of ``signoff/pending``: 25 of 30 mutants caught against 26, with the five survivors argued invisible at the ports. Version 1.0 is therefore released with that item open and is not signed off.
