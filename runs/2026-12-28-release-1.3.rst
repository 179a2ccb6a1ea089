.. ---------------------------------------------------------------------------
.. 2026-12-28-release-1.3.rst : install engine repair, sign-off and hand-off
.. ---------------------------------------------------------------------------

Release 1.3, the install engine repair and the flat timing of the ECO revision
==============================================================================

1. Fault
--------

The install engine took a promotion out of its queue in any cycle in which
it was idle and no command waited, loaded it into its work registers and
went to PROBE_ISSUE, where it waited for an empty lookup slot. A command
could start only from IDLE. While requests arrived in every cycle, every
command written after that (DISABLE, ENABLE, CLEAR_ERRORS, a bad opcode,
INSERT, DELETE) waited for the promotion's probe slot and then its write
slot, so it got no status for as long as the requests went on. The request
already taken was also beyond the reach of DISABLE, which empties only the
queue, and a rekey written behind it was carried out after the promotion,
against the rule that a pending command goes before a pending promotion
(Puku-KC Interface, sections 6.3 and 11; Puku-KC Specification, section
3.1).

2. Repair
---------

A request now stays at the head of the queue until its probe is taken
(``op_taken`` in PROBE_ISSUE), and PROBE_ISSUE withdraws the offer and
returns to IDLE when a command is waiting and the probe was not taken in
that cycle (commit ff5ee1b). The queue holds four requests besides the one
whose probe has been issued. A command that arrives while a promotion's
probe is in flight still waits for that promotion to end, as the interface
states. ECO 2's RTL patch was regenerated on the new file, whose hunks had
moved by seven lines.

The message model had the same order: its engine took a promotion out of
the queue when idle and then waited for a pipeline slot, during which no
command could be taken. The request now leaves the queue when its probe is
issued, the probe is not issued while a command waits, and a command can be
taken from the probe-issue state of a promotion. ``make model`` passes with
12,950,928 states in 54 to 62 s on four threads (15,707,280 states in 62 s
before, on the same machine), and ``make mutants`` finds all 31 seeded
faults. No check of the model fails when a promotion's probe goes ahead of
a waiting command, because the model checks no fairness; the testbench
checks that order.

3. Testbench
------------

The testbench's reference model drained every queued promotion whenever the
bench left idle slots, even while a command was still waiting for its
status. It now drains nothing while a command waits. The rekey run
(``test=rekey``) ends with two new cases, so the bench keeps its ten runs
(twelve in the ECO revision):

* A promotion of a new slot is raised at full lookup rate (INSERT A with key
  ID 0, then with key ID 1, then an accepted frame of key ID 1 at PN 101).
  ENABLE, CLEAR_ERRORS, opcode 9 and DISABLE are then written while requests
  go on in every cycle. Each must end with its status within 500 ring
  cycles, no idle slot may come, ``lkp_ready`` must be 0 after DISABLE, and
  a rekey after the next ENABLE must find slot 1 still new, which shows that
  DISABLE discarded the promotion.
* In the same state, a rekey with key ID 2 is written at full rate and
  followed by single idle slots 0, 32, 200, 400, 600 and 1,000 cycles later.
  It must name slot 1 in KEY_ADDR and leave key ID 0 current and key ID 2
  new, which lookups of every key ID and a second rekey behind a second
  promotion confirm.

On the install engine of release 1.2 the run fails for seeds 1 to 20, in the
base revision, in both ECO configurations and in the ECO 1 bank's bench::

    BENCH FAIL command 4004 gave no status in 500 ring cycles (test rekey, seed 1, cycle 22192, 18485.937 ns)

With the first case left out, the second fails with ``register 09 reads
0118, expected 0119`` (KEY_ADDR naming slot 0). On the repaired engine the
run passes for 60 seeds and every run for seeds 2 to 9, and the rekey run
takes 0.19 s against 0.16 s. The new cases also showed a race in the bench:
a request picked as an ACCEPT just before a DISABLE write and sampled just
after it was judged as one sent while the table was disabled. The check now
uses the state in which the request was driven. Both ECO bench patches were
regenerated for the moved lines.

4. Layouts
----------

The repair changes the top's RTL, so every top was laid out again by its
flow from synthesis: the base top and the grade's top, and ECO 2, applied
by its script to the new base top, with the base banks (ECO 2 alone) and
with the ECO 1 banks (the ECO revision). The partitions were built again
from the inputs of release 1.2, and ECO 1 applied to the bank again. Their
final layouts equal each other in every file between the development build
and this run, and their sign-off timing figures equal release 1.2's. Their
power at the workload, whose activity comes from the bench with the
repaired engine, moves by at most 0.03 mW (the grade's lookup/replay
partition, 4.73 against 4.76 mW).

The first layout of the new top left its pins to the pin placer, which
places them by the netlist. Its floorplan was compared with that of release
1.2, rebuilt from commit b939721: 193 of the 243 signal pins had moved by a
few tracks (``clk`` from x = 74.916 to 75.492 um, ``lkp_ready`` from y =
61.686 to 61.590 um). The chip routes to those pins, so the top now places
every signal pin from ``flow/kc_slice/top.pins``, written by
``flow/kc_slice/release_pins.tcl`` from that floorplan of release 1.2
(commit 4926c73), as the grade's top already did from the release's. The
floorplan and final DEF of the new top then hold every signal pin where
release 1.2 had it. A whole ``make signoff`` and ``make handoff`` of commit
324497b, whose top had the moved pins, had passed at every configuration;
it is not the release, and its figures are given only beside the release's
below.

The figures of each configuration are given in the following table, from
the sign-off runs of release 1.2, of commit 324497b (pins moved) and of this
run.

================  ===========  ===========  ===========  ===========  ===========  ===========  ==========
Configuration     Setup (ps),  Setup (ps),  Setup (ps),  Hold (ps),   Hold (ps),   Hold (ps),   Power (mW),
                  rel. 1.2     324497b      rel. 1.3     rel. 1.2     324497b      rel. 1.3     rel. 1.3
================  ===========  ===========  ===========  ===========  ===========  ===========  ==========
kc_bank           +87.6        +87.6        +87.6        +2.7         +2.7         +2.7         51.67
kc_lookup         +68.9        +68.9        +68.9        +4.0         +4.0         +4.0         4.43
kc_slice          +69.7        +86.3        +51.7        +5.3         +4.5         +3.1         83.65
kc_bank-eco1      +84.7        +84.7        +84.7        +3.4         +3.4         +3.4         51.69
kc_slice-eco12    +69.6        +86.4        +51.6        +5.3         +4.1         +3.3         83.67
kc_slice-eco2     +69.6        +86.4        +51.6        +5.3         +4.1         +3.3         83.66
kc_bank-g1300     +35.5        +35.5        +35.5        +3.0         +3.0         +3.0         54.46
kc_lookup-g1300   +58.2        +58.2        +58.2        +4.2         +4.2         +4.2         4.73
kc_slice-g1300    +49.9        +44.0        +64.5        +4.6         +5.6         +2.6         84.92
================  ===========  ===========  ===========  ===========  ===========  ===========  ==========

ECO 2 added 44 cells to the new base top of 10,782 instances (0.41%), and
ECO 1 22 to the bank (0.40%). Both edits were proved equal to their patched
RTL, and every new scan flip-flop is on its chain in its place.

5. Flat timing
--------------

``make flat-timing`` read only the base levels, so neither the skew between
the levels nor the joined-wire hold of a partition edge had been checked
with the flip-flops that ECO 1 and ECO 2 add on existing clock leaves.
``FLAT_REVISION`` now takes the edited levels from their own build folders,
and ``make flat-timing-eco``, which ``make own-checks`` runs, times the ECO
revision (the ECO 1 banks under the ECO top) and ECO 2 alone in both modes
at both corners, each with the bad cases of a bank clocked 400 ps late and
of one unjoined partition-edge net. The results of this run are given in
the following table (ps).

================  =========  =========  =========  =========  ==========================
Configuration     Setup,     Hold,      Setup,     Hold,      Bad cases
                  func, SS   func, FF   shift, SS  shift, FF
================  =========  =========  =========  =========  ==========================
kc_slice          +51.5      +3.7       +519.1     +3.7       all six fail
kc_slice-eco12    +51.4      +3.9       +519.1     +3.9       both fail
kc_slice-eco2     +51.4      +3.9       +519.1     +3.9       both fail
kc_slice-g1300    +34.5      +3.3       +479.7     +3.3       all six fail
================  =========  =========  =========  =========  ==========================

The least setup margin of each revision is in the top's install engine
(``u_install.probe_occupied_q[0]`` to ``u_install.write_key_addr_q[4]``),
and the least hold margin at the fast corner is from ``lkp_req_tag[3]`` to
its port register, with the input's minimum delay of 0 ps. In the late
bank case the setup falls to -90.8 ps in the base and -146.3 ps in both ECO
configurations, the hold to about -293 ps, and the level skew check fails
with the bank means 402 ps from the lookup/replay partition's; in the
unjoined case the join check fails on the one net. Every net across a
partition edge is joined (1,434 in each configuration). Each bank's mean
clock arrival stays within 25 ps of the lookup/replay partition's, as the
hold budgets of the partition edges require (Puku-KC Specification, section
9.6), but by a thin margin: 24.9 ps at SS and 20.6 ps at FF in the base
(24.7 and 20.5 ps in the ECO revision), against 13.2 and 7.9 ps with the
moved pins of commit 324497b. The top's tree was built as before; only the
pins and so the placement changed. No run has tried to widen that margin.

With the moved pins of commit 324497b the ECO revision kept +60.8 ps of
setup and +4.7 ps of hold, on a scan link inside an ECO 1 bank, and the
base +60.8 ps and +5.1 ps.

6. Hold buffers and power
-------------------------

The hold buffers of the final layouts (``make LEVEL-hold-buffers`` on the
development build, whose final layouts equal this run's) and the power at
the workload are given in the following table.

================  ============  ============  ============  ============  ============
Configuration     Hold          Hold          Power (mW),   Power (mW),   Power (mW),
                  buffers,      buffers,      release 1.1   release 1.2   release 1.3
                  release 1.2   release 1.3
================  ============  ============  ============  ============  ============
kc_bank           16            16            51.72         51.67         51.67
kc_lookup         503           503           4.58          4.43          4.43
kc_slice          292           275           83.80         83.82         83.65
kc_bank-g1300     11            11            54.55         54.47         54.46
kc_lookup-g1300   812           812           4.93          4.76          4.73
kc_slice-g1300    379           257           84.90         84.92         84.92
================  ============  ============  ============  ============  ============

The base top's own cells draw 4.65 mW, against 4.80 mW in release 1.1, so
its power row in ``signoff/pending`` is removed. The grade's top still
draws 0.02 mW more than in release 1.1, in its own cells (5.223 against
5.202 mW): its flip-flops draw 2.691 against 2.596 mW and its clock tree of
83 cells 1.131 against 1.121 mW, while its hold buffers draw 0.118 against
0.193 mW. That row stays, with the new figures. With the moved pins of
commit 324497b the base top had held 344 hold buffers and drawn 83.88 mW.

7. DRC windows
--------------

The partitions are built from release 1.2's inputs, and ``make
drc-windows`` at their recorded seeds drew every window of each (45 of 45 at
the bank, the ECO 1 bank and the grade's bank, 30 of 30 at the
lookup/replay partition at both grades), with no marker that sign-off
judges. The seeds ran in the build folder of commit 324497b, whose
partition GDS files equal this run's byte for byte, as do the final DEF,
netlist and SPEF of every partition. The four tops were laid out again, and
the seeds chosen for release 1.2's tops draw other windows on them, so the
tops' seed lists are empty and their windows are those of their sign-off
runs: 55 of 246 at the base top, the ECO revision's top and ECO 2 alone,
and 56 of 246 at the grade's top (``runs/release-1.3-drc-windows.txt``).
Release 1.2's base top needed 38 runs to draw every window; no further seed
was run on the new tops, and the misses stay in ``signoff/pending``.

8. Sign-off and hand-off
------------------------

One ``make THREADS=12 signoff`` and then one ``make THREADS=12 handoff``
ran from a clean checkout of commit e130e05 with an empty build folder and
the locked limits beside the checkout, so that sign-off's lock check ran.
The sign-off run started at 04:35 on 2026-12-28 and ended at 06:01
(5,158 s), the hand-off run ended at 06:25 (1,449 s), both with
exit status 0. Excerpts of each sign-off run are in the files
``release-1.3-signoff-NAME.txt``. Beside the run ran the hand-off of the
first run of commit 324497b, the partitions' DRC seeds in that run's build,
the flat timing of the development build and ``.ci/run``.

================  ====================  ======================================
Configuration     Verdict               Figures
================  ====================  ======================================
kc_bank           PASS, 29 checks       setup +87.6 ps, hold +2.7 ps
kc_lookup         PASS, 28 checks       setup +68.9 ps, hold +4.0 ps
kc_slice          PASS, 30 checks       setup +51.7 ps, hold +3.1 ps
kc_bank-eco1      PASS, 30 checks       setup +84.7 ps, hold +3.4 ps
kc_slice-eco12    PASS, 31 checks       setup +51.6 ps, hold +3.3 ps
kc_slice-eco2     PASS, 31 checks       setup +51.6 ps, hold +3.3 ps
kc_bank-g1300     PASS, 29 checks       setup +35.5 ps, hold +3.0 ps
kc_lookup-g1300   PASS, 28 checks       setup +58.2 ps, hold +4.2 ps
kc_slice-g1300    PASS, 30 checks       setup +64.5 ps, hold +2.6 ps
own checks of     pass                  flat timing of the base (+51.5 ps
the release                             setup, +3.7 ps hold), of the ECO
                                        revision and of ECO 2 alone (+51.4
                                        ps, +3.9 ps), scan shift of every
                                        configuration, four-state reset
                                        check, model check (worst +0.8 ps),
                                        targets (40,788 placed instances)
own checks of     pass                  flat timing (+34.5 ps setup, +3.3 ps
the grade                               hold), scan shift, four-state reset
                                        check, model check (worst +1.5 ps),
                                        targets (41,598 placed instances)
hand-off          pass                  29 files of each revision and of
                                        the grade, every model check, with
                                        its bad cases failing
================  ====================  ======================================

The final DEF, GDS, netlist and SPEF of every configuration of the
development build, from which the figures of ``runs/signoff.csv`` had been
recorded, equal this run's byte for byte. ``runs/signoff.csv`` was then
written again from this run's reports by ``scripts/record_figures.py``: the
tops' figures kept their values, every partition took its power at the
workload, which moved by at most 0.03 mW (the grade's lookup/replay
partition, 4.76 to 4.73 mW), and the run labels changed.

The first, superseded run of commit 324497b, with the moved pins, took
6,555 s for ``make THREADS=10 signoff`` and 2,119 s for ``make THREADS=10
handoff`` beside other work, and passed at every configuration.

9. Not checked
--------------

* A command written while a promotion's probe is in flight waits for that
  promotion's write slot (Puku-KC Interface, section 6.3), so at full
  lookup rate it does not complete until an idle cycle comes. A modified
  copy of the new test showed it with ENABLE; the bench does not drive that
  case, and the reference model cannot hold a promotion whose probe was
  issued before a command arrived.
* The bench never fills the promotion queue, so the count of four requests
  besides the one whose probe is issued is not tested.
* The promotion cases check each command's status and ``lkp_ready``, not
  DISABLE's 16-cycle drain or the counter writes before its status.
* No seed beyond the sign-off run's was run on the new tops' GDS files.
* The message model checks no order between a command and a promotion.
