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

==================  ============================  ===============  ==================
GDS                 Seeds, complete runs          Windows drawn    Judged markers
==================  ============================  ===============  ==================
kc_bank             0 to 9, 11                    45 of 45         0
kc_bank (ECO 1)     0 to 3, 8, 9, 11              45 of 45         0
kc_lookup           0                             30 of 30         0
kc_slice            0 to 10, 23, 25, 36, 41       196 of 248       0
kc_slice (eco12)    0 to 10, 25, 36, 37, 41       195 of 248       0
kc_slice (eco2)     0                             57 of 248        0
==================  ============================  ===============  ==================

The key bank and its ECO 1 edit share the die, as do the two slice tops,
and a seed draws nearly the same windows on both. On the slice tops one or
two windows of a run differ. Every run passed the drc check with no marker
beyond the rules that stock blocks break too, which sign-off counts and
does not judge (about 23,500 in a bank's windows).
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
tried by starting a run with ``-j 1``, reading its window cuts, which are
written before the deck starts, and stopping it: seeds 10 to 12 on the key
bank and 20 to 45 on the slice. The seeds whose cuts held the most windows
not yet drawn were then run whole: seed 11 for the last window of the key
bank (column 0, row 1), seeds 8, 9 and 11 for the ECO 1 bank, and 23, 25, 36, 37 and 41
for the slice tops. Only complete runs are counted above.

3. Not drawn
------------

The windows of the slice that no complete run drew are listed below by
column and row, counted from the south-west corner, where each window is
9.936 um wide and 9.945 um tall.

The base slice misses 52 windows:

::

    0,2 0,11 1,2 1,3 1,7 2,0 2,3 2,7 2,8 2,9 3,4 4,2 4,4 4,7 4,8 4,9
    5,2 5,7 5,8 5,9 6,2 6,3 6,4 6,7 6,10 7,2 7,4 8,2 8,3 8,9 9,3 9,4
    9,8 9,9 13,7 14,7 14,11 15,2 15,4 15,11 16,6 16,11 17,11 19,0 19,4
    20,2 20,9 21,0 21,9 22,9 23,6 23,10

The ECO revision's slice misses 53 windows:

::

    0,2 0,11 1,2 1,3 1,7 2,0 2,3 2,7 2,8 2,9 3,4 4,2 4,4 4,7 4,8 4,9
    5,2 5,7 5,9 6,0 6,2 6,3 6,4 6,7 6,10 7,2 7,3 7,4 8,2 8,3 8,9 9,3
    9,4 9,8 9,9 15,2 15,4 15,11 16,6 16,11 17,11 19,0 19,4 19,8 20,2
    20,3 20,9 21,0 21,7 21,9 22,9 23,6 23,10

A run of the slice takes about 25 minutes on three cores and adds fewer
than ten windows at this stage, so the rest was left open for this
release.
