.. ---------------------------------------------------------------------------
.. 2026-12-27-drc-windows-1.2.rst : sign-off DRC windows of release 1.2
.. ---------------------------------------------------------------------------

DRC windows of release 1.2
==========================

Sign-off's DRC was run again as it is, with ``--only drc``, another
``--seed`` and an ``--out`` of its own for each run, on the GDS files of
release 1.2 (commit b939721). The top runs were made in the build folder of
the release run (run record Release 1.2, one sign-off and hand-off of
commit b939721), whose seed 0 runs are those of its ``make signoff``. The
bank runs of seeds 1 to 14 had been made on the development build, whose
final DEF, GDS and design files are the same files, byte for byte; they
were copied into the release build, where ``scripts/drc_windows.py
--current`` finds every one current by sign-off's own input hashes.

1. Windows drawn
----------------

``scripts/drc_windows.py`` places each window cut on the die's grid of
windows. The windows to cover are those of the run record DRC windows of
both revisions: every window of a partition, and each window of the slice
that holds a signal wire of the top or a partition edge (250 on the base
top, 253 on the ECO revision's and 259 on the grade's). The windows drawn,
by ``make drc-windows-CONFIG`` for each configuration in the release build,
are given in the following table and in ``runs/release-1.2-drc-windows.txt``;
the sign-off summary of the two seed 18 bank runs is in
``runs/release-1.2-drc-seed18.txt``.
That build's checkout is of commit b939721, so the seed lists that
``scripts/drc_windows.mk`` now holds were given on make's command line.

==================  ==============================  ===============  ==============
GDS                 Seeds, complete runs            Windows drawn    Judged markers
==================  ==============================  ===============  ==============
kc_bank             0 to 9, 11, 18                  45 of 45         0
kc_bank-eco1        0 to 3, 8, 9, 11, 18            45 of 45         0
kc_lookup           0                               30 of 30         0
kc_slice            0 to 4, 11 to 16, 19 to 21,     250 of 250       0
                    25, 27, 35 to 37, 41, 47, 51,
                    55, 57, 62, 64, 69, 70, 73,
                    78, 88, 89, 93, 100, 113, 116,
                    118, 126
kc_slice-eco12      0, 4, 36, 47, 69, 95, 102,      185 of 253       0
                    105, 112, 126
kc_slice-eco2       0                               57 of 253        0
kc_bank-g1300       0 to 7, 10, 11                  45 of 45         0
kc_lookup-g1300     0                               30 of 30         0
kc_slice-g1300      0                               54 of 259        0
==================  ==============================  ===============  ==============

Every run passed the drc check with no marker beyond the rules that stock
blocks break too, which sign-off counts and does not judge: 23,485 to 23,926 in the banks' runs and 109,635 to 116,726 in the tops'.
ECO 2 alone on the base top (``kc_slice-eco2``) is part of neither
revision's hand-off and stays on the windows of its sign-off run.

2. Window (6,2) of the key bank
-------------------------------

The release run record left open whether window (6,2) of the 1.2 GHz bank
(x 60 to 70 um, y 17 to 25 um) was never drawn or was drawn and placed in a
neighbouring window by ``scripts/drc_windows.py``. It was never drawn.
The window lies wholly over the two counter memories at x = 56.59 to
73.38 um, as do (6,0), (6,1) and (6,3). Across the 21 earlier runs, each of
the 44 other windows was cut with one and the same set of small shapes in
every run that drew it (for (6,3), 1,174 shapes spread over y = 24.82 to
34.03 um), and no run held a cut that matched no window, so no cut of
(6,2) had been placed elsewhere. Seeds 15 to 40 were then started and
stopped once their cuts were written (section 3): 11 of the 26 drew
(6,2), on both banks alike. Seed 18 was run in full on the base bank and
the ECO 1 bank, and drew it on each; its drc passed on both.

3. Choice of the seeds
----------------------

A run draws its windows by its seed, and not evenly: among the cuts of the
121 seeds read on the base top (below), 14 windows, all in the channel
between the north and south banks (rows 5 and 6), came up in at least nine
seeds of ten, and 39 windows in at least half, while the rest of each
seed's 58 were spread over the other windows. Release 1.1's seeds were
not run again in their own order, since the layouts changed. Each candidate seed was first started with ``-j 1``
and stopped as soon as its 58 window files were cut, before any rule ran,
and the windows that it cuts were read from those files: 121 seeds on the
base top (1 to 4, 11 to 22 and 24 to 128; those of seeds 5 to 10 and 23
were stopped before all their cuts were written and are not counted), 1 to
17 on the grade's top, and 15 to 40 on the key bank. On three seeds (1, 57
and 89) the ECO revision's top was cut in the same windows as the base top, so the
base top's cuts stood for both. Each next full run then took the seed whose
cuts held the most windows that neither the complete runs nor the runs
under way had drawn on that top. Seeds 1 and 2 were run before any cuts
had been read, and 57 and 89 were chosen from the cuts of the first 15
seeds. Each of the 37 full runs on the base top drew the same windows as
its stopped run. On the ECO revision's top, 3 of the 9 full runs (seeds
47, 69 and 112) each drew one window in place of another that the base
top's cuts had shown.

The later seeds added few windows each: in the order in which they were
run, the first 19 runs on the base top left 30 of its windows undrawn, and
each of the 18 runs after them added one to three.

4. Not run
----------

The ECO revision's top has 185 of 253 windows drawn in 10 runs. By the
base top's cuts, about 24 further seeds would draw the other 68 of its
windows; they were not run. The grade's top had seeds 1 to
17 started and stopped for their cuts only, none was run in full, and it
stays at the 54 of 259 windows of its sign-off run. ECO 2 alone on the
base top, part of neither revision's hand-off, stays on its sign-off run's
57 of 253 windows. ``make drc-windows`` therefore fails for
``kc_slice.eco12`` and, with ``GRADE=g1300``, for ``kc_slice.g1300``, and
``signoff/pending`` lists those two tops. ECO 2 alone is in no list of
``make drc-windows`` and has no pending row.

Given the base top's seed 0 run alone, ``scripts/drc_windows.py`` reports
57 of 250 windows, lists the 193 missing and fails, as it did for the
release run record.

5. Run time
-----------

A run of a slice top took 14 to 25 minutes with ``-j 4``, about three
minutes of them on one core before the deck; a bank run took 5 to 11 minutes. A
stopped run took about four and a half minutes on one core for a top and
one minute for a bank. The runs were made three and four at a time, with
three stopped runs beside them, from 13:55 to 18:36.
