.. ---------------------------------------------------------------------------
.. 2026-12-25-kc_slice-route.rst : top clock tree, routing and fill
.. ---------------------------------------------------------------------------

Top level, clock tree to GDS
============================

The top was taken from its placement to a filled, routed layout and a merged
GDS, with the key bank and the lookup/replay partition as hardened blocks. The
partitions enter by their final abstracts, their GDS and a Liberty view per
corner, each written in a session of its own. Every stage ran on 8 threads.

1. Clock tree
-------------

Each partition's clock pin is a sink with the insertion delay of its timing
view (165 ps to a bank's registers and about 150 ps to the lookup/replay
partition's at SS), so the tree reaches the partitions about 120 ps after the
port and the top's 1,296 registers of ``clk`` about 330 ps after it. The
registers inside and outside the partitions then meet within the tree's
skew:

::

    Latency 147.8 - 329.8 ps, skew 182.1 ps, largest slew at a register 59.3 ps
    Clock clk   337.0 source latency u_iface.bank_addr_q[117]/CLK
               -121.3 target latency u_bank2/clk   (pin, without its own 165 ps)

The constraints are read again behind the tree, and setup and hold are
repaired at SS and FF together.

2. Global route
---------------

The first global route of the top stopped with overflow:

::

    Overflow: 450 tracks on 274 gcell edges, 104 edges short of tracks.
    Tightest area (10.3, 63.8) (12.5, 66.1) um: 118% of what detailed routing can fill
    [ERROR GRT-0116] Global routing finished with congestion.

Every overfull edge lay on the east side of the west column (x 11.4 to
12.0 um), where it meets the middle channel, on M2, M4 and M6, and the nets
crossing it were the lookup ports (``lkp_req_addr[0]``, ``lkp_req_pn[14]``,
``lkp_rsp_tag[15]``). The port registers are fenced into the west column, but
the port buffers that the placement stage adds are not, so they were
legalised just east of it (x 12.4 to 14.3 um). Each of the 149 port nets
therefore crossed the column's edge twice. The placement stage of the top now
adds every lookup port buffer to the fence as soon as it is made, and the
route has no overflow. The figures before and after are given in the
following table.

========================  =============  ============
Figure                    Port buffers   Port buffers
                          outside        fenced
========================  =============  ============
global route overflow     450 tracks     0
tightest area             118%           105%
setup WNS, global route   --             +48.7 ps
detailed route markers    --             0
========================  =============  ============

Over the partitions only M7 is open to the top, vertically. It carries 6.3%
of its tracks, M4 19.8% and M2 12.9%.

3. Fill
-------

The first final stage stopped with 193.3 um of rows left unfilled. The rows of
the top stop at every partition's halo, so several row pieces share one
height, and the fill check kept only the last piece of each height. The gap
of the halo in front of the east banks then counted as row. The top's final
stage checks each row piece on its own, and 360,158 fillers fill all 1,262
pieces. Given the routed layout without fill, the check stops with 38,704.8
um of rows unfilled.

4. Power grid
-------------

The M8 and M9 straps get the extraction rules' resistance (8.4e-3 and
8.9e-3) before the final stage estimates the drop with sources under the
bumps, 16 um pads every 50 um on each rail, and the partitions at the power
that the sign-off configuration gives them. The estimate is 0.80% on VDD and
0.93% on VSS for 86.6 mW at SS. Sign-off reads its own resistances and
reports the figure that counts.

5. Figures
----------

The top was built three times to GDS while the RTL and the partitions moved.
The figures of the last build, from the RTL of 21:27 and the lookup/replay
views of 21:28, are given in the following table. Instances count taps and
the five partitions, not fillers.

==========  ======  ======  =======  ========  ====  =========  =========
Stage       WNS ps  TNS ps  Hold ps  Overflow  DRC   Cells um2  Instances
==========  ======  ======  =======  ========  ====  =========  =========
synthesis   --      --      --       --        --    735.0      4,773
place       93.3    0.0     -21.0    --        --    1,220.1    10,454
cts         34.6    0.0     15.0     --        --    1,277.8    11,030
route       37.7    0.0     13.0     0         0     1,371.2    12,409
final       37.7    0.0     13.0     0         0     1,371.2    12,409
==========  ======  ======  =======  ========  ====  =========  =========

Placement figures are at SS with ideal clocks, later ones at SS and FF behind
the tree, and route and final on extracted wires. The build before it, from
the RTL of 20:21, reached +52.9 ps and +13.4 ps with 11,788 instances. Of the
1,045 hold buffers, most stand in front of the 112 lookup input registers,
which the tree clocks about 25 ps after the mean arrival that the port budget
counts from at FF.

6. Not run
----------

Flat timing across the hierarchy was not run, so the top's slack leaves out
the paths inside the partitions.
