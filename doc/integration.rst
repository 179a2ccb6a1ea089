#########################
Puku-KC Integration Notes
#########################

========
1. Block
========

Puku-KC is one slice of the key cache, placed eight times in the chip, once
for each 800 Gb/s decrypt pipeline. It is a hard block of 264.384 x 132.3 um,
with a 2:1 outline whose long side runs east to west. Inside it, four copies
of the key bank partition and one lookup/replay partition are placed. The
ports and registers are specified in the Puku-KC Interface, and the
implementation in the Puku-KC Specification.

The slice routes signals on M1 to M7 and uses M8 and M9 for its power grid
alone. The chip routes no signal across the slice.

=================
2. Hand-off Views
=================

The views in the following table are delivered for each revision: the base
design, ECO 1 (group-flag match in the key bank) and ECO 2 (sticky
multiple-hit flag in the top).

=================  ===================  ==================================================
View               Levels               Content
=================  ===================  ==================================================
GDS                slice                merged layout with the partitions and macros
LEF                slice, bank, lookup  abstract with pins, obstructions and supply pins
Liberty            slice, bank, lookup  timing model at the slow, fast and typical corners
netlist            slice, bank, lookup  Verilog after routing, with scan stitched
SPEF               slice, bank, lookup  parasitics at each corner
SDC                slice                constraints of the functional and shift modes
=================  ===================  ==================================================

The macros, the pins and the clock tree are the same in all three revisions.
The corners are SS at 0.63 V and 100 C, FF at 0.77 V and 0 C, and TT at
0.7 V and 25 C. The timing models are written without a driving cell on the
clock ports, so that the chip's clock drivers are not counted twice.

=======
3. Pins
=======

The pins are grouped by edge as in the following table.

======  =====  ===================================================  ==================================
Edge    Layer  Ports                                                Position
======  =====  ===================================================  ==================================
west    M4     ``lkp_req_*``, ``lkp_rsp_*``, ``lkp_ready``          middle 48 um of the west edge,
                                                                    149 pins
south   M5     ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``,    one group, in this order
               ``ring_in_*``, ``ring_out_*``
north   M5     ``scan_en``, ``test_mode``, ``scan_in``,             north strip
               ``scan_out``
======  =====  ===================================================  ==================================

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

The port budgets are 540 ps outside for the lookup interface and 1.6 ns for
the ring, both for inputs and outputs. They count from the mean clock arrival
at the slice's port registers, which lie on the slice's balanced tree. The
chip must therefore balance the decrypt pipeline's interface registers to the
slice's mean insertion delay of ``clk``, and the ring neighbours to that of
``ring_clk``, or take the difference out of the outside budget. The arrivals
are given in the following table.

==================================  ===============  ==============  ==============
Port registers                      Limit            Slow corner     Fast corner
==================================  ===============  ==============  ==============
lookup interface, mean insertion                     to be measured  to be measured
delay of clk
lookup interface, offset of each    5% of the        to be measured  to be measured
register from the mean              period, 41.7 ps
ring, mean insertion delay of                        to be measured  to be measured
ring_clk
==================================  ===============  ==============  ==============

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
bank chains hold 311 to 312 flip-flops and the top's 288 to 322, and the
lengths of the lookup/replay chains are to be measured (Puku-KC
Specification, section 11). In the shift mode ``scan_en`` and ``test_mode``
are 1 and both clocks run at 100 MHz. The scan
ports have 4.0 ns outside of the 10 ns shift period. ``test_mode`` connects
the reset ports straight to the reset nets, so the chip's test controller
holds ``rst_n`` and ``ring_rst_n`` high during shift and capture unless it
tests the resets. In the functional mode ``scan_en`` and ``test_mode`` are
tied to 0.

========
7. Power
========

The slice has one supply, VDD, and one ground, VSS. Its top grid has straps on
M7, M8 and M9 and is fed from the chip's bumps on M9. The grid of the slice is
designed for the bump array assumed in the following table. If the chip's
bumps are sparser over the slice, the static IR-drop analysis must be run
again.

=====================================  ===================================================
Assumption                             Value
=====================================  ===================================================
bump pad                               about 16 um wide, on M9
pitch on each rail                     at most 50 um
VDD and VSS arrays                     offset by 25 um east to west
pads over the outline                  15 per rail (5 columns, 3 rows)
=====================================  ===================================================

The static IR drop of the slice is held within 3% of the supply, 0.5% inside
each partition and 2.5% in the top grid. The chip's drop down to the bumps
comes on top of this. The power of the slice at the worst-case frame
rate is to be measured from the workload run, and the macros alone take
64 mW.

============
8. Estimates
============

The following figures rest on assumptions and are estimates:

* The timing figures that involve the SRAM macros, including the slice's and
  the partitions' timing models. The macros have only a typical timing view,
  and they are timed with a 10% derate at the slow and fast corners.
* The IR drop, which takes 2 mW for each single-port macro and 3 mW for each
  1R1W macro.
