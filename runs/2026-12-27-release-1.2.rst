.. ---------------------------------------------------------------------------
.. 2026-12-27-release-1.2.rst : sign-off and hand-off of release 1.2
.. ---------------------------------------------------------------------------

Release 1.2, one sign-off and hand-off of commit b939721
========================================================

One ``make THREADS=10 signoff`` and then one ``make THREADS=10 handoff``
ran from a clean checkout of commit b939721 with an empty build folder and
the locked limits beside the checkout, so that sign-off's lock check ran.
The sign-off run started at 09:26 on 2026-12-27 and ended at 12:19
(10,364 s), the hand-off run ended at 13:02 (2,545 s), both with exit
status 0. Beside them ran, on the development build, the DRC seeds of the
partitions and the pictures of the top. The flat timing of this run is that
of ``make flat-timing`` and ``make GRADE=g1300 flat-timing``, which time the
base revision and the grade; the ECO revision was not timed flat in release
1.2.

1. Verdicts
-----------

The verdicts are given in the following table. Excerpts of each sign-off
run are in the files ``release-1.2-signoff-NAME.txt``.

================  ====================  ======================================
Configuration     Verdict               Figures
================  ====================  ======================================
kc_bank           PASS, 29 checks       setup +87.6 ps, hold +2.7 ps
kc_lookup         PASS, 28 checks       setup +68.9 ps, hold +4.0 ps
kc_slice          PASS, 30 checks       setup +69.7 ps, hold +5.3 ps
kc_bank-eco1      PASS, 30 checks       setup +84.7 ps, hold +3.4 ps
kc_slice-eco12    PASS, 31 checks       setup +69.6 ps, hold +5.3 ps
kc_slice-eco2     PASS, 31 checks       setup +69.6 ps, hold +5.3 ps
kc_bank-g1300     PASS, 29 checks       setup +35.5 ps, hold +3.0 ps
kc_lookup-g1300   PASS, 28 checks       setup +58.2 ps, hold +4.2 ps
kc_slice-g1300    PASS, 30 checks       setup +49.9 ps, hold +4.6 ps
own checks of     pass                  flat timing (+60.8 ps setup, +5.1 ps
the release                             hold), scan shift of every
                                        configuration, four-state reset
                                        check, model check (worst +1.0 ps),
                                        targets (41,094 placed instances)
own checks of     pass                  flat timing (+34.5 ps setup, +5.1 ps
the grade                               hold), scan shift, four-state reset
                                        check, model check (worst +1.7 ps),
                                        targets (41,772 placed instances)
hand-off          pass                  29 files of each revision and of
                                        the grade, every model check, with
                                        its bad cases failing
================  ====================  ======================================

The hold slack at FF is the level's worst, in its own sign-off; the
partitions count their inputs at the budgets of the Puku-KC Specification,
section 9.6, and the flat timing, which joins the levels, keeps +5.1 ps in
the base revision and in the grade.

2. Same files as the development build
--------------------------------------

The final DEF, netlist, GDS and timing views of every level of the run
were compared with those of the development build of commit 1b29473, from
which the figures in ``runs/signoff.csv`` had been recorded (run record
Timing views and the release 1.2 tops). All 90 files of the base and ECO revisions
compared (final DEF, netlist and GDS of the six configurations, every
partition view, and every hand-off file but ``SOURCE`` and
``SHA256SUMS``) and the grade's final DEF, GDS and views are byte-identical,
and every figure of the six base configurations written again into
``runs/signoff.csv`` from this run's reports by
``scripts/record_figures.py`` kept its value; only the rows' run labels
changed.

3. Hold buffers and power
-------------------------

The hold buffers of the final layouts (``make LEVEL-hold-buffers``) and
the power at the workload are given beside release 1.1's in the following
table.

================  ============  ============  ============  ============
Configuration     Hold          Hold          Power (mW),   Power (mW),
                  buffers,      buffers,      release 1.1   release 1.2
                  release 1.1   release 1.2
================  ============  ============  ============  ============
kc_bank           881           16            51.72         51.67
kc_lookup         2,220         503           4.58          4.43
kc_slice          470           292           83.80         83.82
kc_bank-g1300     687           11            54.55         54.47
kc_lookup-g1300   2,317         812           4.93          4.76
kc_slice-g1300    568           379           84.90         84.92
================  ============  ============  ============  ============

The base revision holds 859 hold buffers, four banks counted, against
6,214, and the grade 1,235 against 5,633, both under half of release 1.1's.
Both tops draw 0.02 mW more than in release 1.1, which stays in
``signoff/pending`` with its cause.

4. DRC windows
--------------

Sign-off's DRC was run again at the recorded seeds on the development
build, whose GDS files equal those of this run (``make drc-windows`` for
each partition configuration, and seeds 12 to 14 of the base bank by
``signoff run --only drc --seed``). The windows drawn are given in the
following table. No run found a marker that sign-off judges.

=================  ===============  ===========  ================================
Configuration      Runs (seeds)     Windows      Missing
=================  ===============  ===========  ================================
kc_bank            0 to 9, 11 to    44 of 45     (6,2)
                   14
kc_bank-eco1       0 to 3, 8, 9,    44 of 45     (6,2)
                   11
kc_lookup          0                30 of 30     none
kc_bank-g1300      0 to 7, 10, 11   45 of 45     none
kc_lookup-g1300    0                30 of 30     none
kc_slice           0                57 of 250    193, further seeds not run
kc_slice-eco12     0                57 of 253    196, further seeds not run
kc_slice-eco2      0                57 of 253    196, further seeds not run
kc_slice-g1300     0                54 of 259    205, further seeds not run
=================  ===============  ===========  ================================

Window (6,2) of the 1.2 GHz bank (x 60 to 70 um, y 17 to 25 um) was placed
in none of 21 runs on two GDS files, where each run draws 36 of the 45
windows. Either no sample draws it, or ``scripts/drc_windows.py``, which
places each cut by the spread of its small shapes, puts that cut in a
neighbouring window. Which of the two holds was not found. The tops need
about 32 further seeds each at about a quarter of an hour on four cores;
they were not run with this record, and the DRC of the release 1.2 tops
rests on the windows of their sign-off runs.

The further seeds were run afterwards in this run's build folder (run
record DRC windows of release 1.2). Window (6,2) had not been drawn by any
of the seeds above, and seed 18 draws it; the base top has every window
drawn.
