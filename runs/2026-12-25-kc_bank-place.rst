.. ---------------------------------------------------------------------------
.. 2026-12-25-kc_bank-place.rst : first key bank run to detailed placement
.. ---------------------------------------------------------------------------

Key bank, first run to detailed placement
=========================================

The key bank was synthesized at SS with LVT, RVT and SLVT cells, floorplanned,
scan-swapped, globally placed, stitched, repaired and placed at 46% placement
density. The top level was synthesized with the bank and the lookup/replay
partition as black boxes. Setup is met at the slow corner with ideal clocks,
OCV derates and 25 ps of uncertainty.

1. Figures
----------

The figures of each stage are listed below. Density is the plan's: standard
cells with taps over core area less macro area.

==========  ======  =======  =======  ===========  =========  =======
Stage       WNS ps  TNS ps   Hold ps  Cells um2    Instances  Density
==========  ======  =======  =======  ===========  =========  =======
synthesis   16.8    0.0      --       694.7        3,970      --
floorplan   --      --       --       828.5        5,440      0.462
gplace      -6.7    -11.3    -8.8     842.8        5,563      0.470
place       62.5    0.0      16.6     878.1        6,090      0.489
==========  ======  =======  =======  ===========  =========  =======

The synthesized netlist holds 1,247 flip-flops, 11 clock gates and 6 macros,
with 3.8% LVT and 3.8% SLVT cells. After placement 1 of 6,084 standard
cells is SLVT, since repair swaps towards LVT.
The core is 102.9 x 35.6 um, which a row of six macros with a 6 um pin gap
each fills almost completely: the macros take 1,846 um2 of the 3,640 um2
core. The top level synthesizes to 4,828 cells around its five black boxes.

2. Density
----------

The first floorplan sized the core from the scan netlist alone and read 0.477
after the taps were placed:

::

    kc_bank floorplan ... cells 828.7 macros 1845.9 instances 5448 density 0.477

The macros cut every row beside them into up to seven segments, each with two
end caps, so the taps took 43 um2 rather than the 11 um2 that one tap per
25 um of row gives. The floorplan script now counts the segments that the
macro row and its halos leave, with the height taken from the result in a few
rounds and rounded to the nearest row. The density after the floorplan is
0.462 and 0.470 after global placement, where timing-driven placement adds
14 um2 of buffers.

3. Worst paths
--------------

Two kinds of path lead the setup report, both with ideal clocks:

::

    s3_addr[25] -> g_tag[0].u_ram.u_macro/addr_in[5]            62.5 (MET)
    g_counter_way[0].g_counter_slot[1].u_ram.u_macro
                -> s5_counter_syndrome[12]/D                    70.9 (MET)

The first is the cycle-3 path from the request registers through the GF(2)
hash (a 48-bit AND and parity per bucket bit) and the sweep multiplexer to
the address pins of all six macros, 696 ps of the 758 ps left after the
macro's setup. The second is the cycle-4 read of a counter macro (240 ps with
its 10% derate) through the 48-bit syndrome into the stage-5 register. Both
parity trees are built partly from full-adder cells (FAx1, up to 126 ps a
stage), which cost more delay than XOR gates would.

Neither path is a fault of the RTL at this stage. The first will lose the
difference between the macros' clock arrival and that of the request
registers once the tree is built, because the six macros sit in one row up to
100 um from the hash logic. If it misses after the clock tree, the stage table
should move the sweep multiplexer off the address path, for example by
registering the bucket at edge 3 from a hash computed in the top's cycle 2.
This needs the matrices in the top, so it is a change of the plan.

4. Checks
---------

The equivalence check proved the netlist after global placement, with the
scan chains stitched, equal to the RTL with the scan enable held at 0 and the
scan outputs removed (127 outputs and 732 macro pins compared, taps dropped).
A copy of that netlist with one XOR gate turned into an XNOR was found not
equivalent, so the check can fail.
``make check`` passes on the layout after global placement: four chains of
311 and 312 flip-flops on ``clk``, pins on M5 north and M4 east, all macros in
MY along the south edge with 6.0 um pin gaps, supply pins on M6. Its three bad
cases (a macro turned, a result pin moved to the command edge, a chain cut)
fail as they must. Early sign-off on ``place.def`` ends SIGNOFF PARTIAL with
lock, placement (taps), constrained, exceptions and sdc passed in both modes.

5. Not run
----------

No clock tree, routing, hold repair at FF, power grid drop or extraction was
run, so the figures above rest on ideal clocks and placement estimates. All
macro timing rests on the typical-only views with their 10% derate and is an
estimate. The power grid leaves 28 vias between the first tag macro's M4
supply pins and an M5 strap that straddles its pin edge, reported by the grid
generator; the grid check finds every shape of both nets connected.
