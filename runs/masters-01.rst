masters-01: released layouts rebuilt with the macro masters as settings
========================================================================

The macro placement, the hand-off scripts, the floorplan and clock checks, the layout picture, synthesis and the equivalence reference used to name the base's register files (``fakeregfile_64x64`` for the banks, ``fakeregfile_32x46`` for the records). The derivative ``ifq_deep`` takes other masters, on which the macro script would have found two banks and no records and stopped (Rosasite-IFQ design review, E3). Each level's settings now name its masters as ``BANK_MASTER`` and ``RECORD_MASTER`` in ``flow/config.mk``, with the base's as defaults, and the scripts outside the flow get them from make as ``MACRO_MASTERS``.

To show that the released levels did not move, ``make -j2 signoff-layouts BUILD=build THREADS=8`` ran on a clean checkout of commit ad67d94 from an empty ``build/``, at the thread count of route-10. It rebuilt 1.1's layout, the ECO's layout of 1.2, ``ifq_wide`` and ``ifq_900`` in 14 minutes 37 seconds, beside other work. Before that, the base netlist from the changed synthesis script was compared with version 1.4's and was the same byte for byte.

.. code-block:: text

    60b2f9bbb8e0be0e35470147e455268f98db73490115d1d14badcb3e89fbbac6  base, 6_final.def
    915b8488c0aa900ff2ef6c2133483482a6d182c5fb4853f8e145e71e26e8ef8f  eco, 6_final.def
    09755bcbb813e8e80806bee61ad650a94933e164b98d9ccb8d64132873629235  wide, 6_final.def
    88a554a3b69f234db2755fed45a6e4a09543adb8ab9e6c5fe906776124986820  900, 6_final.def

All four final DEFs have the SHA-256 digests that route-10 lists.

The derivative's later changes to the macro and placement scripts (the bank row on the track pitch and the kept port buffers) act only on a level whose settings name them. ``make -j2 signoff-layouts BUILD=build THREADS=8`` ran again on a clean checkout of commit e378a25, which also builds ``ifq_deep``, and built the five layouts from an empty ``build/`` in 12 minutes 57 seconds, beside deep-04's sign-off run. The four released DEFs again have the digests above, and the derivative's has the digest of deep-04's build:

.. code-block:: text

    eed8c17ea40a864c275b6d076b21ca0aef54d3acf9648ffd97238117fbf542a6  deep, 6_final.def

No sign-off run was made on these builds, since the released levels' inputs are those that route-10 signed off.
