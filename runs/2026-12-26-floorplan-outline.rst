.. ---------------------------------------------------------------------------
.. 2026-12-26-floorplan-outline.rst : floorplan at the specified outline
.. ---------------------------------------------------------------------------

Floorplan at the specified outline
==================================

The partitions were sized to the plan's starting utilization, 46% for a key
bank and 50% for the lookup/replay partition, inside a 2:1 top with channels
of at most 12 um. The former bank was 104.0 x 48.33 um at a density of
0.279, because its six macros stood in one row with a private 6 um pin gap
each and the 2:1 equation then set its height. The macros now stand in
three facing pairs, so that each gap serves two pin edges. Two sizings were
run, both through routing, and the second was carried to sign-off.

1. Bank row
-----------

In each pair the west macro is mirrored and both pin edges face one gap.
The pairs stand back to back, a site apart. A first placement left them
0.01 um apart, and the router reported three metal spacing violations on M1
to M3 between the macros' obstructions:

::

    violation type: Metal Spacing
      srcs: inst:g_counter_way\[0\].g_counter_slot\[1\].u_ram.u_macro inst:g_counter_way\[1\].g_counter_slot\[0\].u_ram.u_macro
      bbox = (65.5460, 0.5760) - (65.5560, 34.1760) on Layer M1

With a site between the pairs the route is clean. The macros' pins face the
gaps, and the result and write-back pins stand on the east edge from about
21.9 um up, so most of them are above the macro row.

2. Sizings
----------

The first sizing used 837.0 um2 of bank cells, measured with the taps of the
one-row floorplan. The facing pairs cut the rows into fewer pieces, so the
bank measured 808.1 um2 and a density of 0.445 at 152 rows and 1,653 sites,
just outside the floorplan check's tolerance. The second sizing solved the
2:1 equation again with the measured areas and chose 151 rows and 1,637
sites, at 0.460. Figures are in ps, at the worse of the slow and fast corner.

=========  ==========================  =======  ======  =====  ========  ===  =========
Level      Sizing                      Density  WNS     Hold   Overflow  DRC  Instances
=========  ==========================  =======  ======  =====  ========  ===  =========
kc_bank    90.342 x 42.12 (first)      0.445    48.3    13.9   0         0    6,374
kc_bank    89.478 x 41.85 (second)     0.460    50.4    13.6   0         0    6,411
kc_lookup  23.652 x 96.12 (first)      0.504    42.6    11.9   0         0    9,597
kc_lookup  23.976 x 95.58 (second)     0.500    38.0    12.0   0         0    9,512
kc_slice   238.464 x 119.34 (second)   --       64.8    13.8   0         0    11,210
=========  ==========================  =======  ======  =====  ========  ===  =========

The density is at the floorplan, WNS and hold at the final stage for the
second sizing and at routing for the first. The top of the first sizing was
placed only (67.8 ps at detailed placement) before it was replaced.

3. Pin gaps and hold buffers
----------------------------

Hold repair after the tree put 881 buffers in the bank of the second sizing.
By the macros' positions in the final layout, 29 of them stand in the tag
gap, 52 and 106 in the two counter gaps, and 694 outside the gaps. A
counter macro's 64 write-mask pins share one net. The 7.074 um gaps routed
with no overflow, and the detailed router went from 21 violations to none in
its last rounds. The bank has 6,411 placed instances against 7,139 on the
former floorplan.

4. Not checked here
-------------------

Sign-off runs of these layouts are recorded in the sign-off record of the
same date. The first sizing was not signed off. No third floorplan was
needed, since the second meets every die-area goal (3,745, 2,292 and
28,458 um2 against at most 3,850, 2,320 and 29,100).
