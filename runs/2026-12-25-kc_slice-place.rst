.. ---------------------------------------------------------------------------
.. 2026-12-25-kc_slice-place.rst : first top-level runs to placement
.. ---------------------------------------------------------------------------

Top level, first runs to detailed placement
===========================================

The top level was synthesized with the key bank and the lookup/replay
partition as black boxes, floorplanned around the partitions' abstracts,
scan-swapped, globally placed, stitched and placed. The partitions are timed
by views written from their placed databases, one corner a session, so every
figure here rests on ideal clocks and placement estimates.

1. Outline
----------

The outline follows from the partition sizes. The bank is 104.004 x 48.33 um
(179 rows, the height that the 2:1 outline needs) and the lookup/replay
partition 21.708 x 108.54 um (two banks and the middle channel high, 50%
density wide). The channels are listed in the following table.

=================================  ========  ======================================
Channel                            Width um  Set by
=================================  ========  ======================================
west column                        11.880    44 rows, the most under 12 um
north and south strips             11.880    44 rows
middle channel                     11.880    lookup height less two banks
channel west of the lookup         11.880    220 sites
channel east of the lookup         10.908    the rest of the 2:1 outline
=================================  ========  ======================================

The die is 264.384 x 132.3 um, so half its width is 0.108 um short of its
height, within a row. The channel east of the lookup was moved by whole sites
until the mirrored banks east of it keep their M5 pins on the top's tracks.
Of the 800 bank result and write-back pins, every one stands on the same die
track as its lookup pin, and all 324 bank M5 pins and 15 lookup M5 pins lie on
the top's M5 tracks (M4 from y 0.006 um, M5 from x 0.036 um).

2. Placement
------------

The first placement put most of the top's logic into the channel between
banks 0 and 2 and the lookup, where the 400 bank wires of that side must
cross straight on M4, and placed the lookup port registers in the middle
channel, up to 60 um from their pins:

::

    lkp_rsp_tag[2]: out_tag_q[2] -> BUFx3 (max_length) -> INV -> BUF -> BUFx3   201.4 ps of 268.3

The floorplan now keeps global placement out of both channels beside the
lookup with soft blockages (a partial blockage is written as soft and partial
at once, which no DEF reader accepts), fences the 150 port registers of edges
1 and 12 into the west column, and puts the 149 lookup-interface pins in the
middle 48 um of the west edge. The figures before and after are given in the
following table.

=================================  ===========  ===========
Figure                             First run    Now
=================================  ===========  ===========
WNS at placement (ps)              66.9         71.9
worst lkp_rsp_* output (ps)        66.9         107.4
lkp_ready output (ps)              79.3         118.7
lkp_req_* to edge-1 registers      120.3        176.5
edge 1 to far fan-out register     87.9         112.6
top cells west of the lookup       2,987        842
top cells in the west column       130          268
=================================  ===========  ===========

The pictures kc_slice-place-first.png and kc_slice-place.png show the two
placements, with the metal layers hidden.

The worst path is now in the install engine (``work_promote_q`` to
``op_slot_q``, 71.9 ps), whose registers spread from the middle channel to
the south strip. The middle channel west of the lookup holds 4,212 of the
top's 7,582 placed cells (taps aside), at 51% of its area: the install
engine, the handshake core side and the lookup fan-out copy all sit beside
the lookup's middle-channel pins. The plan put the install engine in the
south strip, but its probe and promotion inputs leave the lookup facing the
middle channel. Whether the middle channel also routes its 273 partition
signals is open until the top is routed.

3. Grid, taps and scan
----------------------

The top has M1 and M2 rails in its channels, M7 straps of 0.544 um every
5.4 um across the partitions (joined to their M6 supply pins), and M8 and M9
straps of 1.6 um every 4 um, with via cuts on V6 spaced 78 nm and on V8
114 nm. The tap inserter puts an end cap at both ends of every row piece in
the channels, so no piece needed a tap of its own. The 1,574 top scan flip-flops
form chains 22 to 25 on ``clk`` (322, 322, 322, 320) and chain 26 on
``ring_clk`` (288). The 22 synchroniser flip-flops stay off the chains, so
that each first stage drives its second stage alone.

4. Checks
---------

Early sign-off on ``place.def`` ends SIGNOFF PARTIAL, with lock, placement
(taps), constrained, exceptions and sdc passed in both modes. The crossing
check on the placed netlist passes its eight items, with the synchronisers,
the two held bundles and both resets as listed in the configuration. The
first runs of the top's early sign-off failed sdc, because the locked limits
give no budgets for the scan ports in the functional mode and for the shift
mode; the configuration now gives them. On a checkout without the
partitions' builds, the same early run on the synthesized netlist passes with
``-D partitions=boxes``, which names the partitions without their views.

5. Not run
----------

No clock tree, routing, hold repair, power grid drop or extraction was run.
The partitions' views come from their placed databases, so the top's paths
into and out of them and the port budgets they meet are estimates until the
views are written from the final layouts. ``make check`` does not yet read
the partitions' abstracts for the top and stops there.
