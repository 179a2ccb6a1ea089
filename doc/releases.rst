################
Puku-KC Releases
################

===============
1. Release List
===============

Each release of Puku-KC holds the base revision and the ECO revision
(Puku-KC Specification, section 12), and from release 1.1 also the 1.3 GHz
grade of the base revision (section 14). The releases are listed in the
following table with the commit of each release, the run that signs it
off and the run records that give its figures.

=======  ========  ====================  ==========================================
Release  Commit    Sign-off run          Run records
=======  ========  ====================  ==========================================
1.0      97860cd   ``make signoff`` of   Sign-off of both revisions
                   5b1adb6, two ECO
                   tops repeated after
                   a575e4a
1.0.1    f7a70d5   ``make signoff`` and  Release 1.0.1 sign-off, DRC windows
                   ``make handoff`` of   of both revisions
                   f7a70d5
1.1      46d6541   ``make signoff`` and  Release 1.1, one sign-off and
                   ``make handoff`` of   hand-off of commit 46d6541; 1.3 GHz
                   46d6541               grade, trial and closure; Release
                                         1.1 sign-off runs; DRC windows of
                                         the 1.3 GHz grade
1.2      b939721   ``make signoff`` and  Release 1.2, one sign-off and
                   ``make handoff`` of   hand-off of commit b939721; Hold
                   b939721               buffers of release 1.1; Hold
                                         recovery, runs to the final layout;
                                         Timing views and the release 1.2
                                         tops
1.3      e130e05   ``make signoff`` and  Release 1.3, the install engine
                   ``make handoff`` of   repair and the flat timing of the
                   e130e05               ECO revision
=======  ========  ====================  ==========================================

==============
2. Release 1.0
==============

Release 1.0 is the first hand-off of the design at the specified outline:
the key bank at 89.478 x 41.85 um, the lookup/replay partition at
23.976 x 95.58 um and the slice at 238.464 x 119.34 um, with ECO 1 in the
key bank and ECO 2 at the top as scripted edits of the routed databases,
and ECO 2 alone on the base top as a third configuration.

One ``make THREADS=12 signoff`` from a clean checkout of commit 5b1adb6
gave SIGNOFF PASS at ``kc_bank`` (29 checks), ``kc_lookup`` (28),
``kc_slice`` (30) and ``kc_bank-eco1`` (30), and the project's own checks
passed. The two ECO tops failed the drop check, on bump source points of the
former outline, and the record check, which had no rows for them. Commit
a575e4a mended both, and the whole sign-off of each ECO top, repeated on the
same build, gave SIGNOFF PASS (31 checks). The release commit 97860cd
added the records and documents of that run.

The following stayed open at release 1.0:

* The single ``make signoff`` run did not give SIGNOFF PASS for the two ECO
  tops by itself.
* The timing models were not compared against the layouts.
* The flat timing timed nets across a partition edge with part of their
  wire.
* In the ECO revision the top's scan shift ran the base bank netlists.
* The hand-made bad cases of the ECO 2 equivalence proof were not kept.
* DRC ran on the windows that one sign-off run draws.
* The power figures of the levels were given without their bases.
* Macro timing rests on typical-only views with a 10% derate.
* ECO 1 awaits the customer's security approval.

After the release, commits d2f2dc6, 1c85af7 and c9844b7 joined the
preambles of the hand-off scripts and the reroute and count steps of the
two ECO edits. Both wrote the same files as before, byte for byte.

================
3. Release 1.0.1
================

Release 1.0.1 is a patch release. The RTL, the patches in ``eco/`` and the
base and ECO layouts are those of release 1.0, and the checks below found no
fault in them. It adds the following:

* ``make model-check`` holds every timing model of both revisions to the
  layout that it was written from, at the slow, typical and fast corners.
  It is run by ``make own-checks`` and ``make handoff``.
* The flat timing joins the wire of both levels on every net that crosses
  a partition edge, and records the worst change of slack that this makes.
* The scan shift of each ECO configuration runs its own netlists and checks
  every new scan flip-flop at its place in its chain.
* Both ECO equivalence proofs run kept bad cases.
* The power and drop of each level are given with their basis.
* Sign-off's DRC was run again with other seeds on the GDS of every level of
  both revisions.

One ``make THREADS=12 signoff`` and one ``make THREADS=12 handoff`` from a
clean checkout of commit f7a70d5, with an empty build folder and the
locked limits beside the checkout, gave SIGNOFF PASS at ``kc_bank`` (29
checks), ``kc_lookup`` (28), ``kc_slice`` (30), ``kc_bank-eco1`` (30),
``kc_slice-eco12`` (31) and ``kc_slice-eco2`` (31) in the one run, and the
project's own checks and the hand-off's model check passed. Every final DEF
and netlist equals that of release 1.0. The worst optimism of a timing model
is 0.9 ps, against 2 ps. Joining the nets across partition edges moved no
worst slack of the flat timing by more than 0.05 ps. The commits after
f7a70d5 add the records of these runs and of the DRC seeds, and give the
flat timing and the model check one shared file for reading the joined
parasitics. A whole ``make flat-timing`` and ``make model-check`` after that
change, on a build of the same layouts, gave flat timing summaries equal byte
for byte to those of the release run, and the same table of model
differences; the table's only changed lines name the commit at which the
hand-off that it read was written (run record Flat timing and model check
after the shared parasitics file).

Sign-off's DRC was run again with other seeds on the layouts of this
release until every window of each partition's GDS and every window of
each slice top's GDS that holds a top-level wire or a partition edge had
been drawn: 248 of 248 on each slice top with 33 seeds, and no marker that
sign-off judges (run record DRC windows of both revisions). The runs read
the release's DEF and LEF files, and GDS files that differ from the
release run's only in their date fields.

The following stays open at release 1.0.1:

* ECO 2 alone on the base top, which is part of neither revision's
  hand-off, was checked by DRC only on the windows of its sign-off run.
* The timing models were compared at one slew and load point of each
  table, in the functional mode only.
* Macro timing rests on typical-only views with a 10% derate, and power and
  drop on the specified macro power and the views' power.
* ECO 1 awaits the customer's security approval.

================
4. Release 1.1
================

Release 1.1 adds a 1.3 GHz grade of the base revision (Puku-KC
Specification, section 14), built from the same RTL on the same outlines,
floorplans and top pins, so that the chip top can take either grade
without a change to its floorplan. The release's 1.2 GHz revisions are
unchanged. It adds the following:

* ``make GRADE=g1300`` builds the grade in ``build/g1300`` from its own
  constraints and settings, and ``make signoff``, ``make handoff``,
  ``make ci`` and ``make drc-windows`` run it after the release.
* Three sign-off configurations, ``kc_bank-g1300``, ``kc_lookup-g1300`` and
  ``kc_slice-g1300``, with the grade's locked limits.
* The grade's own checks: flat timing, scan shift, the four-state check,
  the model check and the targets, at the grade's constraints.
* The grade's top takes every signal pin from the release's top floorplan,
  through a list written from that floorplan's database.
* The GDS is written without time stamps, so that a rebuild writes the same
  file.

One ``make THREADS=10 signoff`` and one ``make THREADS=10 handoff`` from a
clean checkout of commit 46d6541, with an empty build folder and the
locked limits beside the checkout, gave SIGNOFF PASS at ``kc_bank`` (29
checks), ``kc_lookup`` (28), ``kc_slice`` (30), ``kc_bank-eco1`` (30),
``kc_slice-eco12`` (31), ``kc_slice-eco2`` (31), ``kc_bank-g1300`` (29),
``kc_lookup-g1300`` (28) and ``kc_slice-g1300`` (30) in the one run, and
the project's own checks of the release and of the grade and the hand-off's
model checks passed (run record Release 1.1, one sign-off and hand-off of
commit 46d6541). Every final DEF and netlist of the release's
configurations equals that of release 1.0.1, and their GDS files equal
those of release 1.0.1 once the date fields of the latter are cleared. The
grade's worst slacks are +30.1 ps setup and +8.1 ps hold in the bank,
+35.6 and +12.3 ps in the lookup/replay partition, +32.0 and +14.3 ps at
the top, and +30.1 and +13.4 ps in the flat timing; the worst optimism of
its timing models is 1.5 ps, against 2 ps.

An earlier ``make signoff`` of commit 42061b4 gave the same nine verdicts
and figures, but its grade's hand-off views stopped on a settings line,
and the ``make handoff`` that passed after the fix ran from another commit,
62d8e4c (run record Release 1.1 sign-off runs).

The commits after 46d6541 change checks and records only. Commit 48b01e8
lets the floorplan check read the top and makes it one of the own checks,
and 65598da lists the grade's own DRC seeds. On the build of the release
run, ``make check`` and ``make GRADE=g1300 check`` passed at every level,
and ``make GRADE=g1300 drc-windows`` found 45 of 45 windows of the bank,
30 of 30 of the lookup/replay partition and 241 of 241 of the top drawn,
with no marker that sign-off judges (run record DRC windows of the 1.3 GHz
grade).

The following stays open at release 1.1:

* ECO 2 alone on the base top, which is part of neither revision's
  hand-off, was checked by DRC only on the windows of its sign-off run.
* The timing models were compared at one slew and load point of each
  table, in the functional mode only.
* Macro timing rests on typical-only views with a 10% derate, and power and
  drop on the specified macro power and the views' power.
* ECO 1 awaits the customer's security approval.

================
5. Release 1.2
================

Release 1.2 recovers the hold buffers of release 1.1 at their causes, in
both revisions and in the 1.3 GHz grade, with the RTL, ECO patches,
testbench, limits, outlines, macros, partition pins and top pins of
release 1.1 (run records Hold buffers of release 1.1, Hold recovery, runs
to the final layout, and Timing views and the release 1.2 tops). It
changes the following:

* Hold budgets at every partition edge (Puku-KC Specification, section
  9.6). The driving side guarantees 40 ps with ``set_output_delay -min``,
  and the receiving side counts 15 ps, which leaves 25 ps for the skew
  between the two levels' clocks. The top's ports, the lookup interface
  and the scan ports keep 0 ps.
* The clock tree: the key bank's counter macros are clocked from one level
  above their leaf, through a clock buffer of their own, and its tag
  macros from the input of their leaf buffer, ahead of the bank's
  flip-flops.
* Hold repair pads only the endpoints that miss, to 0 ps on estimated
  wires and to 5 ps on extracted wires, where release 1.1 padded every
  endpoint to 15 ps on estimated wires.
* The timing views take their clock-to-output tables from the sign-off
  timer (section 9.5), and the chip's reset bounds are derived again from
  the new top (Puku-KC Integration Notes, section 2).
* Checks: the hold census of each level, the bank-to-lookup clock skew of
  the flat timing, the lookup interface pins in the middle 48 um of the
  top's west edge, and the model check at three slew and load points in
  both modes.

The scan chains and their order are those of release 1.1, since after the
other changes only 5 chain-link buffers were left in a bank, 39 in the
lookup/replay partition and 23 at the top. The base revision holds 859
hold buffers against 6,214 in release 1.1, four banks counted, and the
grade 1,235 against 5,633. The planned size becomes 43,485 placed
instances (Puku-KC Specification, section 10).

One ``make THREADS=10 signoff`` and one ``make THREADS=10 handoff`` from a
clean checkout of commit b939721, with an empty build folder and the
locked limits beside the checkout, gave SIGNOFF PASS at ``kc_bank`` (29
checks), ``kc_lookup`` (28), ``kc_slice`` (30), ``kc_bank-eco1`` (30),
``kc_slice-eco12`` (31), ``kc_slice-eco2`` (31), ``kc_bank-g1300`` (29),
``kc_lookup-g1300`` (28) and ``kc_slice-g1300`` (30) in the one run, and
the project's own checks of the release and of the grade and the hand-off's
model checks passed (run record Release 1.2, one sign-off and hand-off of
commit b939721). The worst setup slacks are +87.6, +68.9 and +69.7 ps in
the bank, the lookup/replay partition and the top, and +60.8 ps in the
flat timing (release 1.1: +56.2, +49.7, +66.5 and +42.0 ps); the grade's
are +35.5, +58.2, +49.9 and +34.5 ps (release 1.1: +30.1, +35.6, +32.0 and
+30.1 ps). Hold keeps at least +2.7 ps at every level and +5.1 ps in the
flat timing, which timed the base revision and the grade only; the ECO
revision was not timed flat in release 1.2. The worst optimism of a timing model is 1.0 ps in both
revisions and 1.7 ps in the grade, against 2 ps, at three slew and load
points in both modes.

The DRC windows of the new GDS were drawn in part at the release run, and
further seeds were run afterwards on the release build's GDS files (run
record DRC windows of release 1.2). Every window of each partition's GDS
(the key bank at 1.2 GHz, in ECO 1 and in the grade, and the lookup/replay
partition at both grades) and of the base top (250 of 250) is drawn, with
no marker that sign-off judges. The ECO revision's top has 185 of 253 windows
drawn, and the grade's top 54 of 259, from its sign-off run.

The following stays open at release 1.2:

* The tops draw 0.02 mW more at the workload than in release 1.1 (83.82
  against 83.80 mW, and 84.92 against 84.90 mW in the grade), in their own
  cells; both misses are listed in ``signoff/pending``.
* The further DRC seeds of the ECO revision's top and of the grade's top
  were not all run (185 of 253 and 54 of 259 windows drawn).
* ECO 2 alone on the base top, which is part of neither revision's
  hand-off, was checked by DRC only on the windows of its sign-off run.
* Macro timing rests on typical-only views with a 10% derate, and power and
  drop on the specified macro power and the views' power.
* ECO 1 awaits the customer's security approval.

Release 1.1 is built again from its own commit, whose records and
``runs/signoff.csv`` are its own: ``git checkout 46d6541``, then
``make THREADS=10 signoff`` and ``make THREADS=10 handoff`` in an empty
build folder, with the locked limits beside the checkout.

================
6. Release 1.3
================

Release 1.3 repairs the install engine. A promotion that the engine had
taken from its queue waited for an idle lookup cycle for its probe, and no
command could start in that time, so at full lookup rate every command,
DISABLE included, got no status until idle cycles came, and a rekey written
behind the promotion was carried out after it. The release changes the
following:

* The install engine: a request leaves the promotion queue when its probe
  is issued, and a command that arrives before that takes the engine back
  (Puku-KC Interface, sections 6.3, 9 and 11; Puku-KC Specification, section
  3.1). ECO 2's RTL patch is regenerated on the new file.
* The testbench: the rekey run adds a promotion held at full lookup rate,
  commands and DISABLE that must complete past it, and a rekey that must go
  before it. The reference model drains no promotion while a command waits,
  and the ECO bench patches are regenerated.
* The message model: a promotion leaves the queue when its probe is issued,
  and a waiting command takes the engine first.
* The layouts: every top is laid out again from synthesis, the base top and
  the grade's top by their flows, and ECO 2 on the new base top by its
  script, with the base banks and with the ECO 1 banks. The top places
  every signal pin where release 1.2 had it, from a list written from that
  release's top floorplan (``flow/kc_slice/top.pins``). The partitions and
  the ECO 1 bank are built again from the inputs of release 1.2, and their
  sign-off timing figures are those of release 1.2.
* Checks: the flat timing of the ECO revision and of ECO 2 alone, in both
  modes at both corners, with two bad cases each (``make flat-timing-eco``).
* Documents: the idle cycles of INSERT and DELETE, the refusal window of a
  CMD write after a ring reset in test mode, and the sweep and earliest
  ENABLE after a core reset in test mode.

One ``make THREADS=12 signoff`` and one ``make THREADS=12 handoff`` from a
clean checkout of commit e130e05, with an empty build folder and the
locked limits beside the checkout, gave SIGNOFF PASS at ``kc_bank`` (29
checks), ``kc_lookup`` (28), ``kc_slice`` (30), ``kc_bank-eco1`` (30),
``kc_slice-eco12`` (31), ``kc_slice-eco2`` (31), ``kc_bank-g1300`` (29),
``kc_lookup-g1300`` (28) and ``kc_slice-g1300`` (30) in the one run, and
the project's own checks of the release and of the grade, the flat timing
of the ECO revision and of ECO 2 alone among them, and the hand-off's model
checks passed (run record Release 1.3, the install engine repair and the
flat timing of the ECO revision). The worst setup slack of the top is
+51.7 ps (+51.6 ps in the ECO revision) and +51.5 ps in the flat timing
(+51.4 ps in the ECO revision), and the grade's top keeps +64.5 ps and
+34.5 ps in its flat timing. Hold keeps at least +2.6 ps at every level,
+3.7 ps in the flat timing and +3.9 ps in that of the ECO revision. The
worst optimism of a timing model is 0.8 ps in both revisions and 1.5 ps in
the grade. The chip's reset bounds become 623 ps for ``rst_n`` and 763 ps
for ``ring_rst_n``, and 558 ps and 700 ps in the grade (Puku-KC Integration
Notes, section 2), and the slice's mean insertion delay of ``clk``, to
which the chip clocks its interface registers, 262.8 ps at SS (266.4 ps in
the grade).

The following stays open at release 1.3:

* The grade's top draws 84.92 mW at the workload against 84.90 mW in
  release 1.1, by 0.02 mW in its own cells; the miss is listed in
  ``signoff/pending``. The base top now draws less than in release 1.1
  (83.65 against 83.80 mW).
* The DRC windows of the four tops, which were laid out again, are those of
  their sign-off runs only (55 of 246 at the base top, the ECO revision's
  top and ECO 2 alone, and 56 of 246 at the grade's top).
* A command written while a promotion's probe is in flight waits for that
  promotion's write, so at full lookup rate it does not complete, as the
  interface states; the testbench does not drive that case, never fills the
  promotion queue, and does not time DISABLE's drain in its promotion cases.
* The banks' mean clock arrival lies up to 24.9 ps from the lookup/replay
  partition's at SS, within the 25 ps allowed for it by 0.1 ps.
* Macro timing rests on typical-only views with a 10% derate, and power and
  drop on the specified macro power and the views' power.
* ECO 1 awaits the customer's security approval.

Release 1.2 is built again from its own commit, whose records and
``runs/signoff.csv`` are its own: ``git checkout b939721``, then
``make THREADS=10 signoff`` and ``make THREADS=10 handoff`` in an empty
build folder, with the locked limits beside the checkout.
