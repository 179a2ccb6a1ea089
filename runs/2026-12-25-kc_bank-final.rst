.. ---------------------------------------------------------------------------
.. 2026-12-25-kc_bank-final.rst : key bank to the final layout and sign-off
.. ---------------------------------------------------------------------------

Key bank to the final layout and sign-off
=========================================

The key bank was taken from detailed placement through the clock tree,
routing, the ECO round and fill to the final layout, its GDS and its
hand-off views, and then through the whole sign-off run. From the clock tree
on, repair sees the slow and the fast corner, and the constraints are read
with the tree built, so that port budgets count from its mean arrival. Four
faults of the flow were found on the way and mended: the router could not
reach the pins of the east counter macro, the macro clock pins overloaded
tree leaves, and the supply grid dropped twice the partition's share of
IR drop. The fourth was a configuration gap for the request group bit.

1. Figures
----------

The figures of the present build are listed below. Slack is in ps, on
extracted wires from the route stage on, at the worse of the slow and the
fast corner.

==========  ======  ===  =====  ========  ===  ========  =========  =======
Stage       WNS     TNS  Hold   Overflow  DRC  Cells um2  Instances  Density
==========  ======  ===  =====  ========  ===  ========  =========  =======
synthesis   9       --   --     --        --   --        3,954      --
floorplan   --      --   --     --        --   830.7     5,600      0.275
gplace      68.0    0.0  -9.2   --        --   841.9     5,692      0.279
place       76.6    0.0  16.9   --        --   882.5     6,252      0.292
cts         24.2    0.0  15.0   --        --   950.5     7,087      0.315
route       33.0    0.0  13.9   0         0    957.4     7,139      0.317
eco         33.0    0.0  13.9   --        0    957.4     7,139      0.317
final       33.0    0.0  13.9   --        0    957.4     7,139      0.317
==========  ======  ===  =====  ========  ===  ========  =========  =======

The tree holds 1,247 flip-flops and six macros, with 129 to 142 ps of
latency at the slow corner by the tree builder's estimate. Hold repair added
763 buffers after the tree and 52 on the global routes, most of them on scan
paths and at macro inputs. The ECO round found
nothing to mend. Sign-off reads 36.4 ps of setup slack at SS and 13.8 ps of
hold slack at FF, a clock slew of 37.3 ps at TT, a port skew of 9.3 ps,
51.7 mW of power (49.1 mW of it in the macros) and 0.25% of IR drop.

2. Router violations at the east counter macro
----------------------------------------------

The first detailed route left 420 violations, all at the pin edge of the
east counter macro, and the router stopped when the count no longer fell:

::

    [WARNING DRT-9910] 420 violations are left after 10 rounds; this layout does not close.
      27 at ( 97.36 4.37 ) - ( 97.43 5.69 ): pins or wires hemmed in by obstructions or supply wires

The macro's pins lie 0.024 um from the ends of its own M4 supply stripes.
The router reached them with vias dropped from M5 onto the pins, whose M4
enclosure is wider than the pin and broke spacing to those stripes and to
the macro's obstruction. At the other macros it came in along M4. Moving the
200 result-edge pins up the edge, away from that pin gap, left 410
violations. Closing M5 over each macro's pin column brought the count to 0,
and the route now takes 8 s.

3. Clock slew and port skew
---------------------------

The first sign-off failed the clock checks:

::

    fail slew/func/TT: 170.83 ps (at most 60), s5_key_id[0]$_DFF_P_/CLK; 203 of 1247 pins over
    fail port_skew/func/SS/clk: 0.075124 ns (at most 0.041665), s4_valid$_SDFF_PP0_/CLK at 0.2052, mean 0.1301

The macro clock pins had been joined to the nearest leaf nets of the tree.
Each pin loads 25 fF, as much as a whole leaf of flip-flops, so the leaves
that took them slowed to 155 to 173 ps of slew and their registers came late.
Each macro now gets a buffer of the leaf's size beside the nearest leaf
buffer, driven from the same net. The worst clock slew fell to 37.3 ps and
the port skew to 9.3 ps, and the clock tree stage added 835 cells in place
of 1,001.

4. IR drop
----------

The second sign-off failed the partition's IR-drop share:

::

    fail drop/VDD: 1.0156 % (at most 0.5), 7.11 mV at g_counter_way[0].g_counter_slot[0].u_ram.u_macro
    fail drop/VSS: 1.1557 % (at most 0.5), 8.09 mV at g_counter_way[0].g_counter_slot[1].u_ram.u_macro

A macro was reached by one or two M5 straps at a 5.4 um pitch, and drew its
3 mW through them and its thin M4 stripes. The macro grid now has M5 straps
of its own at a 1.08 um pitch, joined to the M6 straps. That left the drop
at cells in the short rows of the pin gaps, where the macro clock buffers
sat on rails reached from one end only. The core M5 straps were set to a
1.8 um pitch, and the macro clock buffers stand beside their leaf buffers
instead of in the gaps. The table gives the drop of the project's own
static estimate (macro power and default activity) and of sign-off.

=======================================  ==========  ==========  ========
Grid                                     VDD est.    VSS est.    Sign-off
=======================================  ==========  ==========  ========
M5 at 5.4 um, macro buffers in the gaps  0.78%       1.48%       1.16%
M5 macro straps at 1.08 um               0.77%       --          --
core M5 at 2.7 um                        0.34%       0.67%       --
core M5 at 1.8 um                        0.25%       0.45%       --
buffers beside their leaves              0.24%       0.25%       0.25%
=======================================  ==========  ==========  ========

5. Sign-off
-----------

The last whole run ends as follows:

::

    PASS  clocks       10 of 10 items passed, 101 s
    PASS  ir           2 of 2 items passed, 306 s
    PASS  drc          3 of 3 items passed, 375 s
    SIGNOFF FAIL kc_bank (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, record

The structure check had failed on ``req_group``, which the bank reads only
from the first late change on. The configuration lists it as an allowed
unread input with that reason. Every check of timing, layout and the decks
passes. The bench, coverage, mutant and gate-level checks fail because the
testbench has no runs yet for six of the tests that the design's
description lists:

::

    fail run/test=reset_core: BENCH FAIL unknown test reset_core (test reset_core, seed 1, cycle 177, 147.857 ns)

The record check fails because ``runs/signoff.csv`` has no row for the
bank yet. These five items stand in ``signoff/pending``. The macro timing
rests on typical-only views with a 10% derate and is an estimate. The
ECO stage has run only with nothing to mend, so its hold mend has not yet
changed a layout.
