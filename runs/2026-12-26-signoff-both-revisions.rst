.. ---------------------------------------------------------------------------
.. 2026-12-26-signoff-both-revisions.rst : sign-off of both revisions
.. ---------------------------------------------------------------------------

Sign-off of both revisions
==========================

The whole design was rebuilt and signed off by one ``make THREADS=12
signoff`` from a clean checkout of commit 5b1adb6, with an empty build
folder and the locked limits beside the checkout, so that sign-off's lock
check ran. The run rebuilt the three levels to GDS, ran sign-off at every
level, ran the project's own checks, built the three late-change
configurations with their equivalence proofs, instance counts and scan
shifts, and ran sign-off on each of them. The base levels' flows gave the
same figures as the stage-by-stage build that preceded it, to the last
digit of every stage summary, and each level's record check compared the
sign-off figures with ``runs/signoff.csv`` and passed.

1. Verdicts
-----------

The verdicts are given in the following table. Excerpts of each run are in
the files ``signoff-NAME.txt``.

==============  ============================  =================================================
Configuration   make signoff of 5b1adb6       Repeated after commit a575e4a
==============  ============================  =================================================
kc_bank         PASS, 29 checks               --
kc_lookup       PASS, 28 checks               --
kc_slice        PASS, 30 checks               --
own checks      pass                          --
kc_bank-eco1    PASS, 30 checks               --
kc_slice-eco12  FAIL: ir, record              PASS, 31 checks
kc_slice-eco2   FAIL: ir, record              PASS, 31 checks
==============  ============================  =================================================

The two ECO tops' configurations still held the bump source points of the
former outline, and sign-off's drop check stopped on them:

::

    ERROR ir           0 of 2 items passed, 292 s
            error drop/VDD: power.sources: ['M9', 22.0, 122.15] lies on no wire of VDD
            error drop/VSS: power.sources: ['M9', 242.0, 10.15] lies on no wire of VSS
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for kc_slice-eco12: run once with --record, and commit it

The base top's list had been moved to the new outline by
``scripts/power_sources.py``, and the same script now writes the ECO tops'
lists from their final layouts. Their record rows were taken from this run.
With both in commit a575e4a, the whole sign-off of each ECO top was run
again on the same build, with nothing rebuilt, and each passed with every
check. Every other check of those configurations had passed in the first
run too. The single ``make signoff`` run therefore did not by itself give
SIGNOFF PASS for the two ECO tops.

2. Worst paths of the base levels
---------------------------------

The ten worst setup endpoints at the slow corner and hold endpoints at the
fast corner of each level were listed from the sign-off timer's facts by
``scripts/worst_paths.py``. Slack is in ps.

==========  =====  ==========  ==================================================================
Level       Check  Slack       What limits it
==========  =====  ==========  ==================================================================
kc_bank     setup  56.2-60.0   the tag macro's read (typical-only view with a 10% derate) into
                               the syndrome registers, then the write-back ports into the
                               counter macros' write pins, whose port budget takes half the cycle
kc_bank     hold   13.1-14.2   scan links between neighbouring flip-flops and the request ports'
                               input registers, all held near the repair's hold margin
kc_lookup   setup  49.7-59.2   the update table's address compare into the bypass select of the
                               counter value (``s9_value``), the 48-bit compare and select of
                               the plan
kc_lookup   hold   11.5-13.0   scan links, near the repair's hold margin
kc_slice    setup  66.5-69.4   the lookup request ports into the west column's input
                               registers, at their port budget
kc_slice    hold   13.0-15.4   a ring input port into the ring node, then scan links
==========  =====  ==========  ==================================================================

No class of path is short of its limit. The thinnest hold, 11.5 ps in the
lookup/replay partition, was 3.7 ps on the former floorplan. Flat timing of
all levels reads 42.0 ps of setup at the slow corner and 12.0 ps of hold at
the fast corner, both on lookup/replay paths, with every register clocked and
every endpoint constrained in both modes.

3. Late changes
---------------

The edits of the routed databases gave the figures in the following table.

===============================  ============  ==============  ==============
Figure                           kc_bank-eco1  kc_slice-eco12  kc_slice-eco2
===============================  ============  ==============  ==============
base placed instances            6,411         11,210          11,210
cells added, removed, moved,     24, 0, 0, 0   46, 0, 0, 0     46, 0, 0, 0
resized
share, against 1%                0.37%         0.41%           0.41%
nets routed again (sign-off)     55            111             111
setup slack SS, sign-off         56.2 ps       66.3 ps         66.3 ps
hold slack FF, sign-off          13.1 ps       12.0 ps         12.0 ps
equivalence                      equivalent    equivalent      equivalent
scan shift                       4 chains      27 chains       27 chains
static IR drop                   0.37%         1.89%           1.89%
===============================  ============  ==============  ==============

The counts come from ``scripts/eco_count.tcl`` against the base's final
layout and agree with sign-off's frozen check. Each count check was also
run on its bad case of 100 moved flip-flops and failed, as it must.

The two edit scripts were later changed to share their reroute and count
procedures. The three edits were run again on the same build and wrote the
same final DEF, netlist and change counts, byte for byte, and GDS of the
same geometry (compared by KLayout's layout diff; only the files' time
stamps differ), so the sign-off runs above stand for them.

4. Not run or open
------------------

DRC ran on the windows that sign-off samples. Macro timing rests on
typical-only views with a 10% derate. In the ECO revision the scan shift
of the top runs the base bank netlists inside the edited top, and the ECO 1
bank's own chains were shifted in the bank's own check.
