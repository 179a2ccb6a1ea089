.. ---------------------------------------------------------------------------
.. 2026-12-26-release-1.1.rst : sign-off and hand-off of release 1.1
.. ---------------------------------------------------------------------------

Release 1.1, one sign-off and hand-off of commit 46d6541
========================================================

One ``make THREADS=10 signoff`` and then one ``make THREADS=10 handoff``
ran from a clean checkout of commit 46d6541 with an empty build folder and
the locked limits beside the checkout, so that sign-off's lock check ran.
The sign-off run started at 22:04 on 2026-12-26 and ended at 00:37, the
hand-off run ended at 00:56, both with exit status 0. Beside them, at the
lowest scheduling priority, ran the further DRC seeds of the grade on the
development build (run record DRC windows of the 1.3 GHz grade).

Commit 46d6541 differs from commit 42061b4, whose sign-off is recorded in
the run record Release 1.1 sign-off runs, in two places: the grade's top
settings no longer read the build folder (62d8e4c), and the grade's top
reads the release's top pins from a list written from the release's top
floorplan database, in place of parsing its DEF text (46d6541). Before the
run, the floorplan stage of both tops was run again from 46d6541 on the
development build: both floorplan databases and DEF files came out
byte-identical to those of the 42061b4 build (rows ``floorplan_46d6541_*``
of ``runs/runs.csv``).

1. Verdicts
-----------

The verdicts are given in the following table. Excerpts of each sign-off
run are in the files ``signoff-NAME.txt``.

================  ====================  ======================================
Configuration     Verdict               Figures
================  ====================  ======================================
kc_bank           PASS, 29 checks       setup +56.2 ps, hold +13.1 ps
kc_lookup         PASS, 28 checks       setup +49.7 ps, hold +11.5 ps
kc_slice          PASS, 30 checks       setup +66.5 ps, hold +13.0 ps
kc_bank-eco1      PASS, 30 checks       setup +56.2 ps, hold +13.1 ps
kc_slice-eco12    PASS, 31 checks       setup +66.3 ps, hold +12.0 ps
kc_slice-eco2     PASS, 31 checks       setup +66.3 ps, hold +12.0 ps
kc_bank-g1300     PASS, 29 checks       setup +30.1 ps, hold +8.1 ps
kc_lookup-g1300   PASS, 28 checks       setup +35.6 ps, hold +12.3 ps
kc_slice-g1300    PASS, 30 checks       setup +32.0 ps, hold +14.3 ps
own checks of     pass                  flat timing, scan shift of every
the release                             configuration, four-state reset
                                        check, model check, targets
own checks of     pass                  flat timing, scan shift, four-state
the grade                               reset check, model check, targets
hand-off          pass                  29 files of each revision and of
                                        the grade, every model check
================  ====================  ======================================

Every figure and check line of the nine sign-off runs equals that of the
run of 42061b4; only the checks' run times differ. The rows of
``runs/signoff.csv`` were written again from this run's reports by
``scripts/record_figures.py`` and kept every value.

2. Same files as before
-----------------------

The final DEF, netlist and GDS of every level of both revisions and of the
grade hash the same as in the run of 42061b4. The final DEF and netlist of
``kc_bank``, ``kc_lookup``, ``kc_slice``, ``kc_bank_eco1``,
``kc_slice_eco12`` and ``kc_slice_eco2`` equal those of release 1.0.1 byte
for byte, and their GDS files equal release 1.0.1's once the date fields of
the latter's library and structure records are set to zero. The flat timing
summaries of both the release and the grade, the targets log of both and
the model check tables of both equal those of the runs of 42061b4 and
62d8e4c; the model tables differ only in the line that names the commit.

3. Checks run on this build after the release commit
----------------------------------------------------

Two later commits change checks only, and were run on this build without
rebuilding anything:

* ``make check`` and ``make GRADE=g1300 check`` (commit 48b01e8, which also
  reads the top) passed at all three levels of the release and of the grade,
  and the seven bad cases failed. The densities are 46.0% and 50.0% in the
  release and 46.4% and 50.3% in the grade, against the plan's 46% and 50%;
  the top's 243 signal ports stand on their edges, its 1,573 scan
  flip-flops lie on 5 chains, its 22 synchroniser flip-flops stay off them
  by plan, and its widest channel is 11.88 um. Commit cfaec9b later gave
  two of the bad cases one shared pin edit; ``make check`` on the
  development build then gave the same verdicts and FAIL lines.
* ``make GRADE=g1300 drc-windows`` (commit 65598da, which lists the grade's
  own seeds) found every seed run current and passed: 45 of 45 windows of
  the bank, 30 of 30 of the lookup/replay partition and 241 of 241 of the
  top. The seed runs were made on the development build, whose grade
  layouts hash the same as this build's, and were linked into this build's
  sign-off folder before the target ran; it ran none of them again.

4. Not done
-----------

``make drc-windows`` of the release's own configurations was not run on
this build; its windows were drawn on the layouts of release 1.0.1, which
this build reproduces byte for byte but for the GDS date fields (run record
DRC windows of both revisions). CI was not part of this run; it ran on a
clean checkout of the final commit.

The floorplan check holds the top's lookup interface to the west edge, but
not to the middle 48 um of that edge that the floorplan script asks for;
no own check reads that span. The integration notes give the pins at
y = 50.55 to 64.76 um, inside it, as read from the top's DEF.
