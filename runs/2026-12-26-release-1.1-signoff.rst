.. ---------------------------------------------------------------------------
.. 2026-12-26-release-1.1-signoff.rst : sign-off runs of release 1.1
.. ---------------------------------------------------------------------------

Release 1.1 sign-off runs
=========================

One ``make THREADS=10 signoff`` ran from a clean checkout of commit
42061b4 with an empty build folder and the locked limits beside the
checkout, so that sign-off's lock check ran. It rebuilt the three levels of
the release to GDS, ran sign-off at each, built and signed off the three
late-change configurations, wrote the hand-off views of both revisions and
ran the project's own checks. It then built the three levels of the
1.3 GHz grade, signed them off at the grade's limits and ran the grade's
own checks. The grade's hand-off views stopped, so its model check failed
and the make ended in failure. After the fix in commit 62d8e4c, one ``make
THREADS=12 handoff`` from that commit on the same build wrote the views of
both revisions and of the grade and ran both model checks.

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
own checks        pass, but the         flat timing, scan shift of every
                  grade's model check   configuration, four-state reset
                                        check, model check, targets, of the
                                        release and of the grade
hand-off of       pass                  29 files of each revision and of
62d8e4c                                 the grade, both model checks
================  ====================  ======================================

The final DEF and netlist of ``kc_bank``, ``kc_lookup``, ``kc_slice``,
``kc_bank_eco1``, ``kc_slice_eco12`` and ``kc_slice_eco2`` equal those of
the release 1.0.1 sign-off run byte for byte, so the release's figures are
those of release 1.0.1. The GDS of each release level hashes the same as
release 1.0.1's once the date fields of the latter's library and structure
records are set to zero, which this release no longer writes.

2. The grade's hand-off views
-----------------------------

The grade's top settings computed the path of the release's floorplan, from
which the top takes its pins, from the build folder that only the layout
stages pass. The hand-off sessions read the same settings without it:

::

    The error arose in flow/g1300/kc_slice.tcl, line 6.
    Error: views.tcl, 10 can't read "::env(BUILD_DIR)": no such element in array
    make[2]: *** [Makefile:418: handoff-g1300] Error 1
    Error: model_check.tcl, 159 model_check: build/g1300/handoff/g1300/netlist/kc_bank.v is missing
    signoff g1300: failed: handoff-views.g1300 own-checks.g1300

Commit 62d8e4c leaves in the settings only the request for the release's
pins, and the top's floorplan script finds the file. The top's floorplan
script is an input of every stage of both tops, so ``make handoff`` rebuilt
both from their floorplans. Their final DEF, netlist and GDS came out the
same as in the sign-off run, byte for byte, so the sign-off reports, which
hash their inputs, still stand for them.

3. The grade's own checks
-------------------------

The grade's flat timing joined the nets across partition edges and passed
in both modes, and its five bad cases failed. Its figures are given in the
following table, in ps, beside the release's of the same run.

==============  ===============  ===============  ===============  ===============
Run             Setup, release   Hold, release    Setup, grade     Hold, grade
==============  ===============  ===============  ===============  ===============
func slow       42.0             33.0             30.1             34.5
func fast       168.2            12.0             139.4            13.4
shift slow      526.6            33.0             475.5            34.5
shift fast      687.9            12.0             629.5            13.4
==============  ===============  ===============  ===============  ===============

The grade's worst flat setup path is a bank's counter macro read into its
syndrome register, 30.1 ps, as in the bank's own sign-off. The scan shift
of the grade's netlists shifted every chain of every level, the four-state
check passed at every level, and the targets check passed: SLVT at 1.0%,
0.7% and 4.8% of the cells, the densities and outline of the release, the
widest channel 11.88 um and the west-column registers 11.6 ps apart in the
flat timing, against 38.4 ps. The grade's top pins stand as the release's,
by a comparison of the two final DEF files.

4. Power
--------

The grade's power at the workload at 1.3 GHz is given in the following
table, on the two bases of the release (Puku-KC Integration Notes, section
7).

==================================  ==========  ==========  ==========
Basis                               kc_bank     kc_lookup   kc_slice
==================================  ==========  ==========  ==========
views' macro power and specified    54.5 mW     4.9 mW      228.3 mW
specified macro power               18.7 mW     4.9 mW      84.9 mW
==================================  ==========  ==========  ==========

The slice's figure on the first basis counts each bank at 54.5 mW in place
of the 18.7 mW that its sign-off takes. The static drop is 0.28% in a bank,
0.12% in the lookup/replay partition and 1.90% at the top, against shares of
0.5%, 0.5% and 2.5%.

5. Timing models
----------------

``make handoff`` of 62d8e4c compared every timing model of both revisions
and of the grade with the layout that it was written from. The release's
table equals that of release 1.0.1 line for line. The grade's worst
difference of each model at each corner, in ps, is given in the following
table as the model check wrote it (``build/g1300/checks/model_check/report.txt``).

========  =========  =======  ==========================  ==========================  ======================  =====================
Revision  Model      Corner   Input setup                 Input hold                  Clock to output, max    Clock to output, min
========  =========  =======  ==========================  ==========================  ======================  =====================
g1300     kc_bank    slow     +0.1 scan_en                +0.2 wb_word[31]            -0.1 res_counter[54]    +0.0 res_counter[39]
g1300     kc_bank    typical  +0.0 scan_en                +0.3 wb_word[32]            +0.1 res_counter[45]    +0.0 res_counter_ecc[0]
g1300     kc_bank    fast     +0.1 wb_word[50]            +0.2 wb_word[9]             +0.1 res_counter[45]    +0.0 res_counter[83]
g1300     kc_lookup  slow     +0.2 bank_res_counter[198]  +0.1 rst_n                  -0.1 wb_word[51]        +0.1 pro_addr[2]
g1300     kc_lookup  typical  +0.1 scan_in[3]             +0.2 rst_n                  -0.1 rsp_drop[1]        +0.1 wb_word[218]
g1300     kc_lookup  fast     +0.0 scan_in[3]             +0.1 bank_res_counter[149]  +0.0 wb_bucket[7]       +0.0 pro_addr[0]
g1300     kc_slice   slow     +1.4 scan_in[20]            +0.1 lkp_req_addr[18]       +0.0 ring_out_data[6]   +1.2 scan_out[19]
g1300     kc_slice   typical  +1.5 scan_in[19]            +0.1 lkp_req_addr[20]       +0.2 ring_out_data[6]   +1.3 scan_out[17]
g1300     kc_slice   fast     +1.2 scan_in[19]            +0.1 scan_in[11]            +0.2 ring_out_data[13]  +1.1 scan_out[19]
========  =========  =======  ==========================  ==========================  ======================  =====================

The worst optimism is 1.5 ps, at the slice's scan ports, against 2 ps. The
three bad cases failed on the grade's bank model as on the release's.

6. Not done
-----------

The sign-off run and the hand-off run are of two commits, 42061b4 and
62d8e4c, which differ only in where the grade's top finds the release's
floorplan, and every layout that 62d8e4c rebuilt came out the same. One
run of both from a clean checkout of one commit was not made, for lack of
time here; it was made later for commit 46d6541 (run record Release 1.1,
one sign-off and hand-off of commit 46d6541). The first ``make handoff`` of 42061b4
started by the sign-off command line ran at the same time as the one of
62d8e4c on the same build, and its log is not counted.
