.. ---------------------------------------------------------------------------
.. 2026-12-25-kc_slice-signoff.rst : first whole sign-off runs of the top
.. ---------------------------------------------------------------------------

Top level, first whole sign-off runs
====================================

The routed top (see the record of its routing) was signed off whole four
times, on 8 threads, with the key bank and the lookup/replay partition as
hardened blocks by their final abstracts, Liberty views and GDS. The first run
showed four faults of the flow and the configuration, which were mended at
their cause. The second, on a rebuilt layout, failed only where the
partitions' own runs and the gate-level simulation stood in the way. The
third met the lookup/replay RTL ahead of its views. The fourth, on a top
built again once both partitions had passed their own runs, ended SIGNOFF
OPEN, with gate-level simulation as the only open check, and recorded the
top's figures.

1. First run
------------

The first run ended SIGNOFF FAIL. Its failing items, their causes and the
fixes are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Item
     - Cause
     - Fix
   * - electrical, port_buffers: six ``ring_in_data`` ports on logic
     - Setup repair at placement removed 1,031 buffers, six of them port
       buffers, and hung those ports on logic.
     - Every signal port net is kept untouched once the port buffers are in.
   * - slack, removal/shift/SS -63.8 ps and hold/shift/FF -4.0 ps from
       ``rst_n``
     - The flow repairs the functional mode alone, where the resets have no
       hold check. In the shift mode test mode bypasses the synchronisers,
       and the resets are timed as ports on clk.
     - The flow keeps the resets' hold and removal checks, and only
       sign-off's functional mode drops them.
   * - bench, coverage, mutants, rtl (376 of 1,599 registers differ)
     - The top's RTL changed after the netlist was made.
     - The top was synthesized again.
   * - ir (passed), 1.40% at 5.0 mW
     - Sign-off counted no power inside the partitions, and the worst drop
       sat at a clock buffer 8 um of M1 and M2 rail away from its M7 strap.
     - Each partition copy gets its power under ``[power]``, each net an M7
       strap every 5.4 um, and each bump pad feeds its M9 straps at three
       points.

The partitions' power follows the specified basis for the drop: a bank's six
macros at 2 mW a single-port and 3 mW a 1R1W macro with its own 2.6 mW of
cells, and the lookup/replay partition's own 4.6 mW, 79.0 mW in all. Setup
passed by 0.9 ps, on ``lkp_req_pn[34]`` to its input register behind five
hold buffers.

2. Second and fourth runs
-------------------------

The second run, on the rebuilt layout, ended SIGNOFF FAIL, with 26 checks
passed and gatesim, mutants, levels and record failing. The fourth ran on the
top built again from the RTL of 21:27 and the partitions' signed-off views,
and ended SIGNOFF OPEN. The figures of the three complete runs are given in
the following table.

============================  ==========  ===========  ===========
Figure                        First run   Second run   Fourth run
============================  ==========  ===========  ===========
setup slack, worst (ps)       +0.9        +46.6        +38.2
hold slack, worst (ps)        -63.8       +12.5        +13.7
IR drop VDD / VSS (%)         1.40 / --   1.75 / 1.65  1.75 / 1.65
power (mW)                    5.0         84.6         84.1
clock latency (ps)            307         322          318
clock skew / port skew (ps)   26 / 11     16 / 8       37 / 17
clock slew (ps)               41.0        33.3         32.1
cell area (um2)               1,243.9     1,228.2      1,279.3
placed cells                  8,950       8,630        9,251
router violations, DRC        0, pass     0, pass      0, pass
checks failing or open        9           4            1
============================  ==========  ===========  ===========

The excerpt below is from the fourth run's report.

::

    PASS  slack        45 of 45 items passed, 95 s
    PASS  clocks       16 of 16 items passed, 253 s
    OPEN  gatesim      12 of 20 items passed, 259 s
            fail final/test=ring: fails from seed1, seed2, seed3, ones: BENCH FAIL ENUM 3f19 c33b came back as 3c19 c33b
    PASS  ir           2 of 2 items passed, 428 s
    PASS  drc          3 of 3 items passed, 856 s
            note: the deck ran on 76 of the die's 378 windows; --seed draws others
    PASS  levels       2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN kc_slice (not signed off): 28 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, faults, record

The drop is worst at u_bank3 (212.4, 37.2) on VDD, 12.3 mV, and at u_bank0
on VSS, 11.6 mV, so the partitions' current through M7 to their M6 pins sets
it. The worst setup path runs from the lookup/replay partition's probe result
to the install engine, and the worst hold path from a lookup port to its
input register.

3. Gate-level simulation
------------------------

Sign-off's simulation of the synthesized and of the final netlist fails the
tests ring, resets_min, resets_transfer and resets_ring from every start,
while the RTL passes them. In test ring the ENUM header 3f19 comes back as
3c19, where the node should answer 0019. The layout plays no part, since the
synthesized netlist fails alike, and the rtl and equiv proofs pass. The
netlist's own next-state functions, evaluated on the register values of the
failing simulation, give 0019. Both netlists, with the kit's cell models, pass
all four tests in the four-state simulator from a random start.

A probe of the failing simulation found the cause. At 178 ns the gate
``_08169_``, the NAND of ``ring_in_data[10:8]``, still reads 1 while all three
of its inputs read 1, so the increment loses its carry. The bench writes the
ports from its class through a virtual interface, and the simulator does not
evaluate the gates behind those ports again, whereas the RTL samples the
ports in its registers. The bench now drives every DUT input from
module-level code at the same edges, and gate simulation then passed all runs
on both netlists from all four starts (run with ``--only bench,gatesim``).

4. Third run
------------

The third run met RTL that had changed again in the working tree. The
lookup/replay partition had lost its ``req_group`` input, which its abstract
and Liberty views still had, so macros failed ``model/kc_lookup``, and power,
ir and gatesim could not build their benches. The top's own floorplan stopped
on the unconnected pin as well. The partition's views were written again from
its new layout at 21:28, and the top was built again from synthesis for the
fourth run.

5. Open items
-------------

The fourth run leaves the gate-level runs of the four tests in section 3
open, one row each in signoff/pending. The rows for levels and record, which
the second run needed, were taken out once both partitions passed their own
runs and the top's figures were recorded.

6. Not run
----------

Flat timing across the hierarchy was not run, so the top's slack leaves out
the paths inside the partitions, and a partition's hold may read a few ps
worse there. The DRC deck ran on 76 of the die's 378 windows. The partitions'
Liberty views are not held to their layouts by sign-off.
