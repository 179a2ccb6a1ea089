.. ---------------------------------------------------------------------------
.. 2026-12-26-g1300-drc-windows.rst : sign-off DRC windows of the 1.3 GHz grade
.. ---------------------------------------------------------------------------

DRC windows of the 1.3 GHz grade
================================

Sign-off's DRC was run again as it is, with ``--only drc``, another
``--seed`` and an ``--out`` of its own for each run, on the final GDS of the
grade's key bank and top. The runs were made on the development build,
whose grade layouts are the same files, byte for byte, as those of the
sign-off runs of commits 42061b4 and 46d6541 (GDS included, since the GDS
is now written without time stamps). Seed 0 is a sign-off run. The first
seeds were those that covered the release's layouts, taken in the same
order; the rest were chosen by the windows that each draws on the grade's
top (section 2).

1. Windows drawn
----------------

``scripts/drc_windows.py`` places each window cut on the die's grid of
windows. The grade's top has 241 windows to cover, against the release's
248, because its top-level wires lie in other windows. The windows drawn
are given in the following table.

==================  ==============================  ===============  ==============
GDS                 Seeds, complete runs            Windows drawn    Judged markers
==================  ==============================  ===============  ==============
kc_bank-g1300       0 to 7, 10, 11                  45 of 45         0
kc_lookup-g1300     0                               30 of 30         0
kc_slice-g1300      0 to 10, 20, 23, 25, 27, 36,    241 of 241       0
                    37, 41, 45, 47, 57, 64, 78,
                    84, 85, 93, 96, 100, 102, 105,
                    106, 114, 117
==================  ==============================  ===============  ==============

Every run passed the drc check with no marker beyond the rules that stock
blocks break too, which sign-off counts and does not judge: 23,597 to
23,980 in the bank's runs and 110,813 to 117,512 in the top's. Each top run
drew 58 of the die's 288 windows and each bank run 36. On the release's
layouts the same seeds drew nearly the same windows, but about one window
in ten of each seed falls elsewhere on the grade's top, so the release's
seed list does not cover the grade's top by itself.

2. Choice of the further seeds
------------------------------

After the first 18 runs on the top (seeds 0 to 10, 23, 25, 27, 36, 37, 41,
45 and 47), 38 windows of the top were undrawn, and the bank's seeds 0 to 7
had left 3. Each further seed was first started and stopped as soon as its
window files were cut, before any rule ran, and the windows that it cuts
were read from those files. That was done for 37 seeds on the top (20, 34,
40, 49, 55, 57, 61, 62, 64, 65, 69, 70, 78, 84, 85, 89, 93 to 98, 100 to
102, 105, 106, 114, 117 and 121 to 128) and 10 on the bank (8 to 17). The
last two windows of the top, (6, 11) and (18, 3), were cut by 3 and 2 of
those seeds. The seeds that together cut every undrawn window were then run
in full: 14 on the top (20, 57, 64, 78, 84, 85, 93, 96, 100, 102, 105, 106,
114 and 117) and 2 on the bank (10 and 11). Their full runs drew the
windows that the stopped runs had shown. ``scripts/drc_windows.mk`` lists
the grade's seeds apart from the release's.

The runs were made at the lowest scheduling priority on the development
build, beside the sign-off run of the release commit. Its grade layouts are
the same files, byte for byte, as those of that run and of the earlier run
of commit 42061b4: final DEF, netlist and GDS of each level hash the same in
all three builds. ``make GRADE=g1300 drc-windows`` on the development build
found every top seed's run current and reported 241 of 241 windows drawn on
the top; it failed for the bank and the lookup/replay partition because the
development build's own seed-0 runs of those two were older than their GDS,
which was written again without time stamps. The seed runs were therefore
also gathered in the build of the release run (Release 1.1, one sign-off
and hand-off of commit 46d6541).

3. Runs not counted
-------------------

Three runs, seeds 47 and 49 on the top and 6 on the bank, stopped when the
disk filled (``OSError: [Errno 28] No space left on device``). Seeds 47 and
6 were run again in full and are counted; seed 49 was not run again. A run
of seed 8 on the bank was stopped in its course and is not counted.
