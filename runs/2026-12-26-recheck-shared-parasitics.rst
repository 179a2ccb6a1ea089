.. ---------------------------------------------------------------------------
.. 2026-12-26-recheck-shared-parasitics.rst : flat timing and model check
.. after the shared parasitics file
.. ---------------------------------------------------------------------------

Flat timing and model check after the shared parasitics file
============================================================

After the release sign-off, commit 87a9215 moved the reading of the
partitions' parasitics, the join of the nets across partition edges and the
annotation count of the flat timing and the model check into one file,
``scripts/flat_parasitics.tcl``. The model check also fails since then on
any message of the parasitics reader. Both checks were then run whole,
``make flat-timing`` and ``make model-check`` at four threads, on the
development build of the release layouts (final DEF and netlists equal to
those of the release sign-off run), at commit 6f6547e.

==================  ========  ===============================================
Check               Verdict   Against the release sign-off run
==================  ========  ===============================================
flat timing         passed    the four summaries (func and shift, slow and
                              fast) equal byte for byte; worst setup +42.0
                              ps, worst hold +12.0 ps; 1,479 nets joined at
                              2,139 partition pins; the five bad cases fail
model check         passed    15 of 15 models and corners; the table equals
                              the release run's but for the two lines that
                              name the commit at which the hand-off that it
                              read was written (c9844b7 here, f7a70d5
                              there); worst optimism +0.9 ps; the three bad
                              cases fail
==================  ========  ===============================================

The change of the shared file left both checks' figures as they were.
