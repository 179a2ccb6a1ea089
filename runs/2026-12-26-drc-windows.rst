.. ---------------------------------------------------------------------------
.. 2026-12-26-drc-windows.rst : sign-off DRC windows of both revisions
.. ---------------------------------------------------------------------------

DRC windows of both revisions
=============================

Sign-off's DRC runs the kit's deck on windows of about 10 um that it draws
from the die. A key bank has 45 windows, of which each run draws 36, the
lookup/replay partition has 30, all drawn in every run, and the slice has
288, of which each run draws 58. Sign-off's DRC was run again as it is,
with ``--only drc``, another ``--seed`` and an ``--out`` of its own for each
run, on the final GDS of every level of both revisions. The runs were made
on the build of the release 1.0.1 layouts, whose final DEF and netlists
equal those of the release sign-off run, byte for byte, and the seed 0 runs
are those of that sign-off run (run record Release 1.0.1 sign-off).

1. Windows drawn
----------------

``scripts/drc_windows.py`` reads the window cuts that each run writes and
places each cut on the die's grid of windows. The windows to cover are
every window of a partition, and the 248 windows of the slice that hold a
signal wire of the top or a partition edge. The remaining 40 windows of the
slice hold neither, and 32 of them lie inside a partition. The windows
drawn are given in the following table.

==================  ==============================  ===============  ==============
GDS                 Seeds, complete runs            Windows drawn    Judged markers
==================  ==============================  ===============  ==============
kc_bank             0 to 9, 11                      45 of 45         0
kc_bank (ECO 1)     0 to 3, 8, 9, 11                45 of 45         0
kc_lookup           0                               30 of 30         0
kc_slice            0 to 10, 23, 25, 27, 36, 37,    248 of 248       0
                    41, 45, 47, 49, 55, 57, 62,
                    64, 78, 84, 85, 89, 93, 96,
                    105, 106, 117
kc_slice (eco12)    the same 33 seeds as kc_slice   248 of 248       0
kc_slice (eco2)     0                               57 of 248        0
==================  ==============================  ===============  ==============

The key bank and its ECO 1 edit share the die, as do the two slice tops,
and a seed draws nearly the same windows on both. On the slice tops, 7 of
the 33 seeds drew one window on one top in place of another on the other.
Every run passed the drc check with no marker beyond the rules that stock
blocks break too, which sign-off counts and does not judge: 23,405 to 23,877 in a bank's runs and 111,118 to 117,881 in
a slice top's. Each run read the same DEF, LEF and design files as the
release sign-off run, by sign-off's own input hashes; its GDS files hash
differently only in the date fields of the stream's library and structure
records, and are equal byte for byte once those are set to zero.
ECO 2 alone on the base top (``kc_slice-eco2``) is not part of either
revision's hand-off and was run at seed 0 only.

2. Choice of seeds
------------------

A run draws its windows by its seed, and not evenly. The windows of the
top's channel between the north and south banks (rows 5 and 6) came up in
most runs, 13 of them in all 22 runs of the slice up to seed 10, so that
each new seed added fewer windows than the one before (23 new windows at
seed 1, 7 at seed 9 on the ECO revision's top). Seeds 1 to 10 were run in
turn on the slice tops, and 1 to 9 on the key bank. Further seeds were then
tried by starting a run with ``-j 1`` on the base slice, reading its window
cuts, which are written before the deck starts, and stopping it: seeds 10
to 12 on the key bank and 20 to 120 on the slice. Seed 11 was then run for
the last window of the key bank (column 0, row 1), and seeds 8, 9 and 11 for
the ECO 1 bank. On the slice tops, each next run took the tried seed whose
cuts held the most windows that neither the complete runs nor the runs under
way had drawn on that top, until no tried seed held one. Only complete runs
are counted above, and the coverage in the table is that of
``scripts/drc_windows.py`` over them, in the order of the seeds. In that
order, seed 117 drew the last two windows of both tops (column 4, row 7 and
column 6, row 10).

3. Repeating the runs
---------------------

``make drc-windows`` repeats these runs after ``make signoff``: for each
level of both revisions it runs sign-off's drc at the seeds of the table
that have no current run (a report whose drc passed and whose inputs'
hashes equal the files now there), then fails unless
``scripts/drc_windows.py`` finds every window to cover drawn. Run on the development build of the
release layouts, where every seed's run above was current, it ran no seed
again and passed in 22 minutes: 45 of 45, 45 of 45, 30 of 30, 248 of 248
and 248 of 248 windows. That build's seed 0 runs of the ECO 1 bank and the
ECO revision's top were made for it, with drc passing in both.

Given the key bank's seed 0 run alone, the script reports 36 of 45
windows, lists the 9 missing ones and fails; given a run folder with no
report, or one whose inputs changed since, the currency test fails.

4. Run time
-----------

In the last round, a run of a slice top took 14 to 18 minutes with
``-j 4``: about three minutes on one core before the deck, and the 58
windows after. That round's 36 runs, 18 on each slice top, took about three
and a half hours, two to four runs at a time.
