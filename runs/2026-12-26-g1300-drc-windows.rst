.. ---------------------------------------------------------------------------
.. 2026-12-26-g1300-drc-windows.rst : sign-off DRC windows of the 1.3 GHz grade
.. ---------------------------------------------------------------------------

DRC windows of the 1.3 GHz grade
================================

Sign-off's DRC was run again as it is, with ``--only drc``, another
``--seed`` and an ``--out`` of its own for each run, on the final GDS of the
grade's key bank and top. The runs were made on the development build,
whose grade layouts are the same files, byte for byte, as those of the
sign-off run of commit 42061b4 (GDS included, since the GDS is now written
without time stamps). Seed 0 is that sign-off run. The seeds are those that
covered the release's layouts, taken in the same order. They were run at
the lowest scheduling priority beside the sign-off run, so only a part of
them finished in the time of this record.

1. Windows drawn
----------------

``scripts/drc_windows.py`` places each window cut on the die's grid of
windows. The grade's top has 241 windows to cover, against the release's
248, because its top-level wires lie in other windows. The windows drawn
are given in the following table.

==================  ==============================  ===============  ==============
GDS                 Seeds, complete runs            Windows drawn    Judged markers
==================  ==============================  ===============  ==============
kc_bank-g1300       0 to 5                          42 of 45         0
kc_lookup-g1300     0                               30 of 30         0
kc_slice-g1300      0 to 10, 23, 25, 27, 36, 37,    200 of 241       0
                    41, 45
==================  ==============================  ===============  ==============

Every run passed the drc check with no marker beyond the rules that stock
blocks break too, which sign-off counts and does not judge: 23,666 to
23,966 in the bank's runs and 111,699 to 116,438 in the top's. On the
release's layouts the same seeds drew nearly the same windows, but about
one window in ten of each seed falls elsewhere on the grade's top, so the
release's seed list does not cover the grade's top by itself.

Three runs, seeds 47 and 49 on the top and 6 on the bank, stopped when the
disk filled (``OSError: [Errno 28] No space left on device``) and are not
counted. Seed 6 on the bank was run again and drew no new window. The runs
of seeds 7 on the bank and 47 on the top that were under way when the work
stopped are not counted either.

2. Open
-------

The windows still to draw are listed in ``signoff/pending``. The next seeds
should be chosen by the windows that each draws on the grade's top, as was
done for the release, and ``make GRADE=g1300 drc-windows`` then run on the
build of the release commit, where it fails until every window is drawn.
``make GRADE=g1300 drc-windows`` was not run for this record, because it
runs every missing seed in turn, which takes hours; the coverage above was read
by ``scripts/drc_windows.py`` over the complete runs.
