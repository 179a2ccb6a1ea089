.. ---------------------------------------------------------------------------
.. 2026-12-25-kc_lookup-final.rst : lookup/replay to the final layout and sign-off
.. ---------------------------------------------------------------------------

Lookup/replay partition to the final layout and sign-off
========================================================

The lookup/replay partition was taken from its own floorplan through the
shared clock tree, routing, ECO and final stages to its GDS and hand-off
views, and then through the whole sign-off run. The level's clock tree is a
plain tree on M5 wires with the bank's cells and limits. The partition was
built on the supply grid that the bank's IR-drop fix brought, with core M5
straps at a 1.8 um pitch, and on the bank's present floorplan, whose
result-edge pins stand high on its east edge.

1. Figures
----------

The figures of each stage are listed below. Slack is in ps, on extracted
wires from the route stage on, at the worse of the slow and the fast corner.

==========  ======  ======  =====  ========  ===  =========  =========  =======
Stage       WNS     TNS     Hold   Overflow  DRC  Cells um2  Instances  Density
==========  ======  ======  =====  ========  ===  =========  =========  =======
synthesis   3       --      --     --        --   891.9      5,161      --
floorplan   --      --      --     --        --   1,083.3    5,957      0.490
gplace      -22.0   -107.8  -8.8   --        --   1,108.6    6,173      0.501
place       51.1    0.0     17.1   --        --   1,188.8    7,243      0.538
cts         29.9    0.0     5.8    --        --   1,331.4    8,815      0.602
route       41.3    0.0     10.9   0         0    1,387.8    9,550      0.628
eco         41.3    0.0     10.9   --        0    1,387.8    9,550      0.628
final       41.3    0.0     10.9   --        0    1,387.8    9,550      0.628
==========  ======  ======  =====  ========  ===  =========  =========  =======

Hold repair added 1,469 buffers after the tree and 720 on the global
routes, most of them on the scan paths of 2,307 flip-flops, which take the
density from 0.54 to 0.63. The tree
stage left hold 9 ps short of its 15 ps margin, and the global-route repair
brought it to 10.9 ps. The ECO round found nothing to mend.

2. Sign-off
-----------

The whole run ends as follows:

::

    PASS  slack        30 of 30 items passed, 76 s
    PASS  clocks       10 of 10 items passed, 210 s
    PASS  ir           2 of 2 items passed, 323 s
    PASS  drc          3 of 3 items passed, 429 s
    SIGNOFF FAIL kc_lookup (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, structure, record

Every check of timing, layout and the decks passes: 47.5 ps of setup slack
at SS, 9.7 ps of hold slack at FF, 43.7 ps of clock slew, 11.5 ps of port
skew and 0.13% of IR drop. None of the failures is a fault of the flow. The
structure check fails on ``req_group``, which the partition's RTL never
reads, and the configuration gives no reason for it yet. Three reset tests
of the testbench fail on the RTL and on both netlists alike:

::

    fail run/test=resets_core: BENCH FAIL response with tag 0dc1, whose request was sampled
         403 edges after rst_n fell and 3 after it rose (test resets_core, seed 1, cycle 9543)

The coverage and mutant runs stop at the first of them, and the record
check has no row in ``runs/signoff.csv`` yet. These six items stand in
``signoff/pending``.

3. Not run
----------

The top was not built on these views in this run. The partition's port
budgets were not compared with the top's flat timing.
