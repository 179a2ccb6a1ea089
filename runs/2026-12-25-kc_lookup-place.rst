.. ---------------------------------------------------------------------------
.. 2026-12-25-kc_lookup-place.rst : first lookup/replay runs to placement
.. ---------------------------------------------------------------------------

Lookup/replay partition, first runs to detailed placement
=========================================================

The lookup/replay partition was synthesized at SS with LVT, RVT and SLVT
cells, floorplanned from the key bank's floorplan, scan-swapped, globally
placed, stitched into six chains, repaired and placed. Setup is met at the
slow corner with ideal clocks, OCV derates and 25 ps of uncertainty.

1. Figures
----------

The figures of the last run, with the bank at its settled 104.004 x 48.33 um,
are listed below. Density is the plan's: standard cells with taps over the
core area.

==========  ======  ======  =======  ==========  =========  =======
Stage       WNS ps  TNS ps  Hold ps  Cells um2   Instances  Density
==========  ======  ======  =======  ==========  =========  =======
synthesis   3       --      --       894.5       5,197      --
floorplan   --      --      --       1,085.9     5,993      0.490
gplace      -14.7   -37.5   -11.0    1,111.7     6,271      0.502
place       46.5    0.0     18.2     1,195.5     7,329      0.539
==========  ======  ======  =======  ==========  =========  =======

The synthesized netlist holds 2,307 flip-flops and 9 clock gates, with 12.5%
LVT and 9.2% SLVT cells. The synthesis figure is its own layout estimate.
The partition is a quarter of the plan's 21,000 instances, so its outline
is far smaller than the planned 41 x 124 um.

2. Outline and pins
-------------------

The floorplan reads the bank's floorplan for its size and for the place of
each of its 200 result and write-back pins. The height is two banks and the
11.88 um middle channel, 108.54 um. The width, 21.708 um, gives the plan's
density. The first runs were drawn against the bank's first outline of
104.004 x 36.45 um, with which the 2:1 top would have needed a lookup width
of -26.7 um; the bank was then set to 179 rows, the most that keeps the
channel east of the lookup within 12 um.

Each of the 800 bank pins stands on the die track of the bank pin it meets:
banks 0 and 1 above the middle channel in R0 and MY, banks 2 and 3 below it
in MX and R180, whose pin order is upside down. M4 tracks start at 0.030 um,
so that both the upright and the mirrored banks land on them. The 273
request, response, probe, promotion and error ports stand in order on every
second free track of the west edge, as close to the middle channel as the
bank pins allow (41.2 to 67.3 um). A first version spread them over the whole
gap between the two banks' pins (21.2 to 87.3 um once the bank pins moved),
which would have sent them 30 um along the channel before the middle
channel. Clock and reset are on the south edge and the scan ports on the
north edge, on M5.

3. Density
----------

The first run sized the core for 50% at the floorplan and read 0.517 after
global placement, which the floorplan check fails (within 0.015 of 0.50):

::

    kc_lookup  floorplan  ... cells 1061.4 ... density 0.502
    kc_lookup  gplace     ... cells 1112.5 ... density 0.517

Timing-driven global placement added 2 to 5% of buffers. The floorplan now
sizes the core for the scan netlist and its taps with 3% more, and reads
0.490 at the floorplan and 0.502 after global placement.

4. Worst paths
--------------

Five paths lead the placed setup report, all with ideal clocks:

::

    u_update_table.key_addr[10] -> s9_value[12]           46.5 (MET)
    s9_pn[2]  -> rsp_drop[0]                              53.6 (MET)
    s9_pn[9]  -> wb_code[...] (counter codeword)          64.1 (MET)
    s9_pn[2]  -> wb_valid[...]                            68.1 (MET)
    s9_pn[2]  -> u_update_table.valid[0]                  71.9 (MET)

The first is cycle 8: the 11-bit compare of the slot's key-store address with
the seven update-table entries (about 230 ps), the newest-match priority, and
the 48-bit select into the stage-9 value register, whose select lines fan out
to 48 multiplexers through two buffers (135 ps). The others are the counter
bypass of cycle 9. The packet number is compared with the newest table entry
and with the stage-9 value in parallel, each a chain of about 22 AO/OA gates
(about 570 ps), and the late select, accept, drop reason, table enable and
write-back valid follow within 60 to 100 ps. The bypass closes in one cycle
with 54 to 72 ps to spare at every endpoint that it reaches. The codeword
path is the SEC-DED encoder of the accepted packet number, built from
full-adder cells. None of these paths is a fault of the RTL at this stage.

5. Checks and open points
-------------------------

Early sign-off on ``place.def`` ends SIGNOFF PARTIAL, with lock, placement
(taps), constrained, exceptions and sdc passed in both modes. The first early
run failed sdc because the partition's limits give no port budgets; the
configuration now gives them. ``make check`` passes. The equivalence check
proved the netlist after global placement, with its six chains stitched,
equal to the RTL with the scan enable held at 0.

No clock tree, routing, hold repair at FF or extraction was run. The views
for the top are written from this placed database, one corner a session,
without the ports' driving cell.
