#########################
Puku-KC Integration Notes
#########################

========
1. Block
========

Puku-KC is one slice of the key cache, placed eight times in the chip, once
for each 800 Gb/s decrypt pipeline. It is a hard block of 238.464 x 119.34 um,
with a 2:1 outline whose long side runs east to west. Inside it, four copies
of the key bank partition and one lookup/replay partition are placed. The
ports and registers are specified in the Puku-KC Interface, and the
implementation in the Puku-KC Specification.

The slice routes signals on M1 to M7 and uses M8 and M9 for its power grid
alone. The chip routes no signal across the slice.

The figures in these notes are those of the final layouts of release 1.3.
They were measured in the release run of commit e130e05, by the sign-off
run of each level and configuration, and by ``make handoff``, ``make
model-check`` and ``make flat-timing``. A figure that was not measured again
names the release that it comes from.

=================
2. Hand-off Views
=================

``make handoff`` writes the views of each revision to ``build/handoff/base``
and ``build/handoff/eco``, with the logs of every session under
``build/handoff/logs``. The base revision is the frozen design. The ECO
revision holds ECO 1 (group-flag match in the key bank) and ECO 2 (sticky
multiple-hit flag in the top) together, and is written once its layouts are
built. Every view of a revision comes from that revision's final layouts.

The files of one revision are listed in the following table.

==============================  ==============  ===================  =================================================
File                            Level           Corner or mode       Content
==============================  ==============  ===================  =================================================
``gds/kc_slice.gds``            slice           none                 merged layout with the partitions and every cell
``lef/kc_slice.lef``            slice           none                 abstract with signal and supply pins, every layer
                                                                     from M1 to M9 closed over the outline
``lef/kc_bank.lef``,            partitions      none                 abstracts, for flat work on the slice
``lef/kc_lookup.lef``
``lib/kc_slice_CORNER.lib``     slice           slow, typical, fast  timing model, with the clock tree's latency
``lib/kc_bank_CORNER.lib``,     partitions      slow, typical, fast  timing models, as the slice was signed off with
``lib/kc_lookup_CORNER.lib``
``netlist/kc_slice.v``          slice           none                 Verilog after routing and fill, scan stitched,
                                                                     partitions instantiated by module name
``netlist/kc_bank.v``,          partitions      none                 Verilog after routing and fill, scan stitched
``netlist/kc_lookup.v``
``spef/LEVEL_CORNER.spef``      each level      slow, typical, fast  extracted parasitics of the level's own wires
``sdc/kc_slice.func.sdc``       slice           func                 constraints of the functional mode
``sdc/kc_slice.shift.sdc``      slice           shift                constraints of the scan shift mode
``SOURCE``, ``SHA256SUMS``      revision        none                 commit that wrote the views, with any changed
                                                                     files, and a checksum of each file
==============================  ==============  ===================  =================================================

The corners are SS at 0.63 V and 100 C (slow), TT at 0.7 V and 25 C
(typical), and FF at 0.77 V and 0 C (fast). Each timing model is written in
a session with only its own corner loaded, from a copy of the functional
constraints without driving cells, so that the chip's own drivers are not
counted twice. From release 1.2 the clock-to-output and output transition
tables of every model are set to the sign-off timer's timing of the routed
layout at loads from 0 to 184 fF. Every model of release 1.3 agrees with the
layout that it was written from within 0.8 ps at every port, corner, mode
and slew and load point of both revisions, and within 1.5 ps in the
1.3 GHz grade, pessimism aside (Puku-KC Specification, section 9.5).

The slice's timing model holds its clock-to-output delays without the 5%
derate, and its setup and hold requirements with it. The chip must
therefore derate the model's cell delays as the slice's own constraints do,
by 0.95 early and 1.05 late, and must not derate its checks. Without the
derate, ``lkp_ready`` leaves the slow model 20.6 ps earlier at the latest
and 19.1 ps later at the earliest than in the layout, at the 10 fF load of
the slice's constraints.

The models carry no path exception. Every path between a port and a
register is a setup, hold or clock-to-output arc against ``clk`` or
``ring_clk``. The exceptions of the slice's own constraints and what the
model holds in their place are given in the following table.

====================================================  ============================================
Slice constraint                                      Model
====================================================  ============================================
no setup from ``scan_en`` and ``test_mode``           no setup arc at either pin, hold arcs against
                                                      ``clk`` and ``ring_clk``
each reset within 833.3 ps of every synchroniser      setup and hold arcs, of ``rst_n`` against
                                                      ``clk`` and of ``ring_rst_n`` against
                                                      ``ring_clk``
====================================================  ============================================

The reset bounds of the slice ignore clock latency and have no hold check.

The chip must apply the following constraints in its functional mode, where
``u_slice`` stands for the slice's instance:

::

    set_case_analysis 0 [get_pins {u_slice/scan_en u_slice/test_mode}]
    set_max_delay -ignore_clock_latency 623 -to [get_pins u_slice/rst_n]
    set_max_delay -ignore_clock_latency 763 -to [get_pins u_slice/ring_rst_n]
    set_false_path -hold -to [get_pins {u_slice/rst_n u_slice/ring_rst_n}]

With the case analysis, no path between ``clk`` and ``ring_clk`` remains at
the slice's pins, since the hold arcs of ``scan_en`` and ``test_mode`` are
the only arcs of the model against both clocks.

The reset bounds need values of their own. The model times each reset pin
as a synchronous input whose setup requirement counts the slice's clock
latency to the synchroniser as credit, and the timer subtracts that
requirement from a bound that ends at the model's pin. Each bound is
833.3 ps less the difference that the model check reports for the pin
under the slice's own bound at the low point, rounded down: 210.3 ps for
``rst_n`` and 69.9 ps for ``ring_rst_n`` at the slow corner of release 1.3,
the larger of the two revisions, where it is largest. Release 1.2 took
214.7 ps and 62.3 ps, and bounds of 618 and 771 ps, on the same pins and a
top laid out before the install-engine repair. The chip's reset paths then
keep 483 ps to ``rst_n`` and 470 ps to ``ring_rst_n`` at the slow corner,
as in the layout. In release 1.1, without a bound, the model would have
accepted ``rst_n`` up to 177 ps later than the slice allows; that figure
was not measured again. With the bounds lifted on both sides, the model is
5.6 ps pessimistic (``rst_n``) and 0.1 ps optimistic (``ring_rst_n``)
against the layout. The difference grows with the slew at the pins, to
236.9 ps and 97.6 ps at the high point; the bounds hold for a reset that
arrives with an ideal slew. In the 1.3 GHz grade the same derivation gives
769.2 ps less 210.5 ps and 68.8 ps, bounds of 558 ps (``rst_n``) and 700 ps
(``ring_rst_n``).

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same parasitics. For flat timing the three netlists are read and
``kc_slice`` is linked, then the slice's SPEF is read at the top and each
partition's with ``-path`` for every copy (``u_bank0`` to ``u_bank3`` and
``u_lookup``).
Read in that way, the timer keeps only the top's wire for a net that
crosses a partition edge, and a driver in a partition sees no wire at all.
``make flat-timing`` and ``make model-check`` therefore also write every
such net as one network that holds the wire of each level on it, joined at
the partition pin (``scripts/join_spef.py``), and read it last. Coupling
capacitance is grounded at full value, as the timer does for every other
net. All 1,434 nets of the base revision are joined, and their capacitance
matches the sum of the levels' files within 0.1%.

The SDC files are the slice's constraints as the timer holds them in each
sign-off mode, with the case analysis of the mode and the port budgets
counted from one named register of the slice (section 4). That register
was chosen at the slow corner.

The two memory macros of the kit (``fakeram7_128x64`` and
``fakeregfile_128x64``) have no layout, and their cells stay empty in the
GDS. The chip must place the real memories' layout in those cells.

=======
3. Pins
=======

The pins are grouped by edge as in the following table. Positions are
measured from the lower left corner of the outline, along the edge.

======  =====  ===================================================  ==========================================
Edge    Layer  Ports                                                Position
======  =====  ===================================================  ==========================================
west    M4     ``lkp_req_*``, ``lkp_rsp_*``, ``lkp_ready``          149 pins, y = 50.55 to 64.76 um
south   M5     ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``,    38 pins, x = 56.87 to 102.18 um,
               ``ring_in_*``, ``ring_out_*``                        ``clk`` at 74.92 um
north   M5     ``scan_en``, ``test_mode``, ``scan_in``,             56 pins in six groups, x = 2.05 to 2.44,
               ``scan_out``                                         32.10 to 34.12, 101.89 (``test_mode``),
                                                                    118.12 to 118.50, 123.59 to 124.84 and
                                                                    216.13 to 218.24 um
======  =====  ===================================================  ==========================================

Every signal pin is a 0.024 x 0.084 um shape at the outline, on the track
grid of its layer. The supply pins are the M9 straps, 1.6 um wide and
running north to south over the whole height: VDD at x = 5.2 + 8k um (29
straps) and VSS at x = 1.2 + 8k um (30 straps). The grid also marks as
supply pins the ends of its M1, M2 and M8 stripes where they meet the
outline, as slivers at most 0.04 um deep; the chip connects to the M9
straps.

=========
4. Clocks
=========

The clocks are listed in the following table.

==========  ===========  ==============  =======================================================
Clock       Functional   Shift           Notes
==========  ===========  ==============  =======================================================
clk         1.2 GHz      100 MHz         setup uncertainty 25 ps, hold 10 ps
ring_clk    250 MHz      100 MHz         asynchronous to clk, same uncertainties
==========  ===========  ==============  =======================================================

The port budgets are given in the following table. They count from the mean
clock arrival at the slice's registers, which lie on the slice's balanced
tree.

==========================  ========  =========  =========  ==========================
Ports                       Clock     Outside    Inside     Mode
==========================  ========  =========  =========  ==========================
``lkp_req_*`` inputs        clk       540 ps     268.3 ps   func
``lkp_rsp_*``,              clk       540 ps     268.3 ps   func
``lkp_ready`` outputs
``ring_in_*``,              ring_clk  1.6 ns     2.375 ns   func
``ring_out_*``
``scan_in``, ``scan_out``   clk       208.3 ps   600.0 ps   func
(chains 0 to 25)
``scan_en``, ``test_mode``  clk       208.3 ps   600.0 ps   func, held at 0
``scan_in[26]``             ring_clk  1.0 ns     2.975 ns   func
``scan_out[26]``            ring_clk  2.0 ns     1.975 ns   func
``scan_in``, ``scan_out``   both      4.0 ns     5.975 ns   shift
other ports                 both      3.0 ns     6.975 ns   shift
==========================  ========  =========  =========  ==========================

Every port of the slice has a minimum input and output delay of 0 ps in
both modes, counted from the same mean. An input may change right at the
clock edge, and an output may change as soon as the slice's own paths let
it. The customer's interface gives only maximum delays, so these minimums
are the slice's assumption, which chip integration must confirm.

Because the budgets count from that mean, the chip must clock the decrypt
pipeline's interface registers at
the slice's mean insertion delay of ``clk``, and the ring neighbours at that
of ``ring_clk``, or take the difference out of the outside budget. The
arrivals are given in the following table, taken by sign-off midway between
the early and the late arrival with 5% OCV. The typical corner is given for
information.

==================================  ===============  ========  =========  ========
Registers                           Limit            Slow      Typical    Fast
==================================  ===============  ========  =========  ========
slice registers, mean insertion                      262.8 ps  187.9 ps   146.7 ps
delay of clk
every register on a clk port        5% of the        5.7 ps    4.8 ps     4.8 ps
path, largest offset from that      period, 41.7 ps
mean
slice registers, mean insertion                      102.6 ps  73.3 ps    57.1 ps
delay of ring_clk
==================================  ===============  ========  =========  ========

The timing models carry the same trees as clock tree paths from the clock
ports. With the flat timing of all levels, the base revision meets setup
and hold in both modes at the slow and the fast corner, port paths
included. The least margins are 51.5 ps of setup at the slow corner, in
the top's install engine, and 3.7 ps of hold at the fast corner, from
``lkp_req_tag[3]`` to its port register with the input's minimum delay of
0 ps. The ECO revision and ECO 2 alone keep 51.4 ps of setup and 3.9 ps
of hold, on the same paths.

=========
5. Resets
=========

Both resets are asynchronous and active low, and are synchronised inside the
slice. They can be asserted at any time, in any order, and must meet the
minimum lengths in the following table, which are derived in the Puku-KC
Specification, section 6.3. Both clocks must run while either reset is
asserted.

============  ============  ===============  ==================  ===================================
Reset         Minimum       In clk cycles    In ring_clk cycles  Clears
============  ============  ===============  ==================  ===================================
rst_n         16.7 ns       20               4                   lookup datapath, install engine,
                                                                 table (swept after release)
ring_rst_n    12.5 ns       15               3                   ring node and ring registers
============  ============  ===============  ==================  ===================================

At power-up both resets are asserted together for at least the longer
minimum. After a core reset the table is swept for 128 cycles and stays
disabled until software enables it over the ring, so lookups are answered
NOT_READY until then. After power-up software must first write the 28 matrix
rows. A ring reset alone does not stop lookups.

=======
6. Scan
=======

The slice has 27 scan chains, on ``scan_in[26:0]`` and ``scan_out[26:0]`` at
the north edge. Chain 26 is clocked by ``ring_clk`` and the others by
``clk``. No chain mixes clocks and none holds more than 600 flip-flops. The
bank chains hold 311 to 312 flip-flops, the lookup/replay chains 382 to 385
and the top's 288 to 322. In the shift mode ``scan_en`` and ``test_mode``
are 1 and both clocks run at 100 MHz. The scan ports have 4.0 ns outside of
the 10 ns shift period. ``test_mode`` connects the reset ports straight to
the reset nets, so the chip's test controller holds ``rst_n`` and
``ring_rst_n`` high during shift and capture unless it tests the resets. In
the functional mode ``scan_en`` and ``test_mode`` are tied to 0.

========
7. Power
========

The slice has one supply, VDD, and one ground, VSS. Its top grid has straps
on M7, M8 and M9 and is fed from the chip's bumps on M9. The grid of the
slice is designed for the bump array assumed in the following table. If the
chip's bumps are sparser over the slice, the static IR-drop analysis must be
run again.

=====================================  ===================================================
Assumption                             Value
=====================================  ===================================================
bump pad                               about 16 um wide, on M9
pitch on each rail                     at most 50 um
VDD and VSS arrays                     offset by 25 um east to west
pads over the outline                  15 for VDD (5 columns), 12 for VSS (4 columns),
                                       in 3 rows
=====================================  ===================================================

The power of the slice at the worst-case frame rate is given in the
following table. It was measured by sign-off at the typical corner over the
workload run of the testbench, in which a lookup arrives in every cycle.
Two bases are given. On the specified basis every memory macro draws the
specified 2 mW (single-port) or 3 mW (1R1W). On the partition basis, on which
each bank is signed off alone, a macro draws the power that its timing view
states at the workload and the specified figure on top of it.

==================================  ===============  ===============
Part                                Specified basis  Partition basis
==================================  ===============  ===============
slice in all                        83.3 mW          215.8 mW
four key banks                      74.2 mW          206.7 mW
lookup/replay partition             4.4 mW           4.4 mW
top cells and clock tree            4.6 mW           4.6 mW
==================================  ===============  ===============

A bank draws 2.6 mW in its cells on both bases, 16.0 mW in its six macros on
the specified basis, and 33.1 mW more on the partition basis. The slice's
own sign-off counts each bank at 18.6 mW and the lookup/replay partition at
4.6 mW, so the slice is signed off on the specified basis. Those are the
figures of the partitions' release 1.1 runs, 0.3 mW more in all than those
of release 1.3, so the slice's sign-off states 83.6 mW. Only the top's
cells are simulated at the slice, and without cell delays, so glitch power
is left out.

The static IR drop of the slice is held within 3% of the supply, 0.5% inside
each partition and 2.5% in the top grid. The drop of each level, and the
basis that its sign-off used, are given in the following table.

==============================  ===============  =========  ====================  =======
Level                           Sign-off basis   Drop       Drop, specified       Share
                                                            basis
==============================  ===============  =========  ====================  =======
top grid of the slice           specified        1.89%      1.89%                 2.5%
key bank                        partition        0.26%      at most 0.26%         0.5%
lookup/replay partition         no macros        0.11%      0.11%                 0.5%
==============================  ===============  =========  ====================  =======

A bank's drop on the specified basis is at most the 0.26% of its sign-off,
because every load current of the specified basis is at most that of the
partition basis, and the drop at each node of the grid grows with every
load current. A bank's drop and the top grid's add to at most 2.15%. The
chip's drop down to the bumps comes on top of this. The ECO revision drops
the same as the base to the figures given, and draws 0.1 mW more on either
basis, in the cells that ECO 1 adds to the banks.

============
8. Estimates
============

The kit's memory macros have only a typical timing view. At the slow and
fast corners they are timed with that view and a 10% derate, so the
following rest on it and are estimates:

* The slice's internal slack, and every timing figure of the partitions.
  No path from a slice port reaches a macro without a register in between,
  so the port arcs of the slice's timing model do not pass through a macro.
* The key bank's timing models, whose write-back inputs (``wb_*``) end at
  macro pins.

The power and the IR drop rest on the specified macro power of 2 mW for each
single-port and 3 mW for each 1R1W macro, and on a bank's partition basis
also on the power that the macros' views state, and are estimates too.

================
9. 1.3 GHz Grade
================

The base revision is also built as a 1.3 GHz grade from release 1.1 on
(Puku-KC Specification, section 14), with the same RTL, outline, pins,
power grid, partitions and macros, so that the chip top can take either
grade without a change to its floorplan. It holds neither late change. ``make handoff``
writes its views to ``build/g1300/handoff/g1300``, the same files as for
the base revision, from the grade's own final layouts. Its timing models
state the grade's arcs and must not be mixed with the release's.

The figures of the grade that differ from sections 4 to 7 are given in the
following table. They come from the grade's sign-off runs and own checks in
the same release run as the release's (section 1), at the slow corner
unless a corner is named.

=============================================  ===============  ===============
Figure                                         Release          1.3 GHz grade
=============================================  ===============  ===============
``clk``, functional mode                       1.2 GHz          1.3 GHz
``lkp_req_*`` and ``lkp_rsp_*``, outside       540 ps           500 ps
``lkp_req_*`` and ``lkp_rsp_*``, inside        268.3 ps         244.2 ps
``scan_*`` and ``scan_en``, functional,        208.3 ps         192.3 ps
outside (chains 0 to 25)
slice registers, mean insertion delay of       262.8 ps         266.4 ps
``clk``, slow / typical / fast                 187.9 ps         192.0 ps
                                               146.7 ps         151.0 ps
every register on a ``clk`` port path,         5.7 ps of        7.4 ps of
largest offset from that mean, slow            41.7 ps          38.4 ps
``rst_n`` minimum in ``clk`` cycles            20               21
``ring_rst_n`` minimum in ``clk`` cycles       15               16
flat timing, least setup / hold margin         51.5 / 3.7 ps    34.5 / 3.3 ps
timing model optimism, worst                   0.8 ps           1.5 ps
static drop, bank / lookup/replay / top        0.26% / 0.11% /  0.29% / 0.12% /
grid, partition basis                          1.89%            1.90%
=============================================  ===============  ===============

The ring, the scan shift, the reset bounds of one ``clk`` period and the
power assumptions are otherwise those of the release, with the bounds at
769.2 ps. The grade's top takes a bank at 18.7 mW and the lookup/replay
partition at 4.9 mW, as their own runs at 1.3 GHz measured them in release
1.1. In release 1.3 those runs measure 18.7 mW and 4.7 mW.
