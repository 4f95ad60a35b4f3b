release-02: the release run of version 1.1
==========================================

release-02 is ``signoff run signoff/ifq.toml --release`` on route-07's build of commit 1dbd4bc, started once route-07's ``make signoff`` had ended, with its own output folder. The release bars allow nothing open, so a pending row counts as a failure. The run took 36 minutes, while the hand-off read-back and CI ran beside it.

.. code-block:: text

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  slack        96 of 96 items passed, 518 s
    FAIL  mutants      1 of 2 items passed, 1330 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent); ... [open: tool: 25 of 30 drawn mutants caught (bar 26), ...]
    PASS  ir           2 of 2 items passed, 1464 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 67 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL ifq (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, levels

Every check but the mutant bar passed, with the figures of route-07, and the record check found each figure equal to the one route-07 wrote to runs/signoff.csv. The committed spare list equalled the rebuilt one. The one failure is the open row of ``signoff/pending``, whose reason starts with ``tool:``: 25 of 30 mutants caught against 26, with the command's proofs stopped at their CPU limit before they decided (runs/mutants-01.rst). Version 1.1 is therefore released with that item open and is not signed off.
