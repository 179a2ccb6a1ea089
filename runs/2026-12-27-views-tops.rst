.. ---------------------------------------------------------------------------
.. 2026-12-27-views-tops.rst : timing views and the release 1.2 tops
.. ---------------------------------------------------------------------------

Timing views and the release 1.2 tops
=====================================

The model check at three slew and load points (commit 4697a93) failed on
the models of release 1.1 and on those of the recovered layouts: the
maximum clock to output of every model was optimistic at the middle and
high load points, by up to 7.3 ps against the 2 ps tolerance. This record
gives the cause, the change to the views that mends it (commit 1b29473),
and the tops that were built again on the changed views, on the development
build of 1b29473. The partitions' layouts are those of run 6 of the run
record Hold recovery, runs to the final layout; only their views changed.

1. Cause
--------

The first reading was that the model puts the load at its pin while the
layout has the pin's wire resistance in front of it. That was not so. The
key bank's ``sweeping`` is driven by a BUFx6f beside its pin, through
98.7 ohm, nearly all of it vias, and 0.15 fF of wire. At 184.32 fF, SS, no
derates and clock slew 0, the path from its register to the pin was timed
three ways:

=========================================  ==========  ==========  ==========
Timer                                      Buffer      Wire to     Arrival
                                           (ps)        pin (ps)    (ps)
=========================================  ==========  ==========  ==========
the router's own timer                     227.7       18.1        528.0
the open timer (sta 3.1.0)                 235.0       18.1        535.1
the sign-off timer                         235.0       18.1        535.1
=========================================  ==========  ==========  ==========

The router's view holds 528.3 ps for that arc at its 184.32 fF index, as
its own timer times the layout, so the view is right by its writer's timer.
Both timers use the same delay calculation (``dmp_ceff_elmore``, the only
one that the router offers), and they differ in the buffer's delay into the
resistive load. The model check times the layout as sign-off does. The
difference grows with the load and reaches 7 ps at 184 fF; it is nil at
the loads that the top puts on the banks' pins. The excerpt is kept in the
tools' notes.

2. Change
---------

``flow/views/output_timing.tcl`` times each routed level with the open
timer, from the view's own copy of the constraints, without derates and
with clock slew 0, at load 0 and at every load that an output table
indexes past its first column (nine loads from 0 to 184.32 fF), on the
latest and earliest path of each output. ``flow/views/output_tables.py``
then moves each column of the view's clock-to-output and output
transition tables by the difference at the column's load less the pin's
own capacitance, which the timer adds at a model pin. The tables keep
their indexes and their rise with the clock slew; input arcs are left as
written. The partitions' views (with the ECO 1 bank's) and the hand-off
views of the slice take the change. A bank's three corners take about
30 s more, the lookup/replay partition's about 3 minutes.

The first hand-off run stopped on the timer's note that the top's two
clocks have no common period, which the step's log check does not know;
the note was added to the known ones (it comes with every search across
``clk`` and ``ring_clk``), and the hand-off then passed.

3. Model check
--------------

``make model-check`` (both revisions, 30 models, corners and modes) and
``make GRADE=g1300 model-check`` (18) passed, with their bad cases failing
as they should. The worst optimism of each model is given in the Puku-KC
Specification, section 9.5: 1.0 ps in both revisions (setup at
``scan_in[20]`` of the slice) and 1.7 ps in the grade (setup at
``scan_in[17]`` of the slice), against 7.3 ps and 5.3 ps before. The
maximum clock to output is now at most +0.6 ps optimistic in any model.

4. The tops on the changed views
--------------------------------

Every top reads the partitions' views, so the base top, the two ECO tops
and the grade's top were laid out again from their floorplans. No setting
changed. The figures of the base top's sign-off (``signoff run`` of
``kc_slice``, every check but ``record`` passed, whose figures were then
those of the previous top) are given beside those of the top that the
previous views gave, in the following table.

=================================  ==============  ==============
Figure                             Previous views  Views of
                                                   1b29473
=================================  ==============  ==============
setup slack, SS                    +84.4 ps        +69.7 ps
hold slack, FF                     +3.5 ps         +5.3 ps
hold buffers                       291             292
wire length                        114,802 um      120,260 um
cell area                          1,196.3 um2     1,212.3 um2
power at the workload, TT          83.76 mW        83.82 mW
=================================  ==============  ==============

The top's power is 0.02 mW above release 1.1's 83.80 mW. Its cells draw
4.82 mW against 4.80 mW in release 1.1: the clock tree has 85 buffers
against 78 (1.007 against 0.938 mW), while the hold buffers draw 0.117
against 0.152 mW. The miss is listed in ``signoff/pending``
(``kc_slice_workload_power``); no attempt to mend it was made in this run.

The ECO tops took their ECOs on the new routed top by their scripts,
unchanged: 44 cells added and none removed, moved or resized against
11,088 placed instances (at most 110), with their equivalence, bad cases
and scan shift passing. ``kc_slice-eco12`` and ``kc_slice-eco2`` passed
every check but ``record`` (setup +69.6 ps and hold +5.3 ps in both, 83.82
and 83.84 mW).

The grade's top gave SIGNOFF PASS with the figures recorded for the
previous top, every figure being within the record's tolerance: setup
+49.9 ps (release 1.1 +32.0 ps), hold +4.6 ps, 379 hold buffers against
338 on the previous views and 568 in release 1.1, and 84.92 mW against
84.93 mW on the previous views and 84.90 mW in release 1.1. Its cells draw
5.217 mW against 5.202 mW in release 1.1: the flip-flops 2.649 against
2.596 mW and the other buffers and inverters 1.267 against 1.256 mW, while
the clock tree draws 1.108 against 1.121 mW and the hold buffers 0.158
against 0.193 mW. That miss of 0.02 mW stays in ``signoff/pending``
(``kc_slice_g1300_workload_power``).

``make flat-timing`` and ``make GRADE=g1300 flat-timing`` on the new tops
passed in both modes: +60.8 ps of setup at SS and +5.1 ps of hold at FF in
the release, +34.5 ps and +5.1 ps in the grade, with their bad cases
failing.

The figures of the four tops were then written into ``runs/signoff.csv``,
so that one ``make signoff`` of the release commit finds them.
