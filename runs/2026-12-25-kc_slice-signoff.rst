.. ---------------------------------------------------------------------------
.. 2026-12-25-kc_slice-signoff.rst : first whole sign-off runs of the top
.. ---------------------------------------------------------------------------

Top level, first whole sign-off runs
====================================

The routed top (see the record of its routing) was signed off whole three
times, on 8 threads, with the key bank and the lookup/replay partition as
hardened blocks by their final abstracts, Liberty views and GDS. The first run
showed four faults of the flow and the configuration, which were mended at
their cause. The second run, on a rebuilt layout, failed only where the
partitions' own runs and the sign-off simulation of netlists stand in the
way. The third found the lookup/replay RTL ahead of its views.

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
cells, and the lookup/replay partition's own 4.6 mW, 79.6 mW in all. Setup
passed by 0.9 ps, on ``lkp_req_pn[34]`` to its input register behind five
hold buffers.

2. Second run
-------------

The second run, on the rebuilt layout, also ended SIGNOFF FAIL, with 26
checks passed and gatesim, mutants, levels and record failing. The figures of
both runs are given in the following table.

============================  ==========  ==========
Figure                        First run   Second run
============================  ==========  ==========
setup slack, worst (ps)       +0.9        +46.6
hold slack, worst (ps)        -63.8       +12.5
IR drop VDD / VSS (%)         1.40 / --   1.75 / 1.65
power (mW)                    5.0         84.6
clock latency (ps)            307         322
clock skew / port skew (ps)   26 / 11     16 / 8
clock slew (ps)               41.0        33.3
cell area (um2)               1,243.9     1,228.2
placed cells                  8,950       8,630
router violations, DRC        0, pass     0, pass
failing checks                9           4
============================  ==========  ==========

The excerpt below is from the second run's report.

::

    PASS  slack        45 of 45 items passed, 121 s
    PASS  ir           2 of 2 items passed, 571 s
            note: static, with ideal supplies: VDD at the 90 points of power.sources; VSS at the 108 points of power.sources
    FAIL  gatesim      14 of 20 items passed, 299 s
            fail synth/test=ring: fails from seed1, seed2, seed3, ones: BENCH FAIL ENUM 3f19 c33b came back as 3e19 c33b
    PASS  drc          3 of 3 items passed, 1030 s
            note: the deck ran on 76 of the die's 378 windows; --seed draws others
    FAIL  levels       0 of 2 items passed, 0 s
            fail kc_bank: no run of its own has judged this GDS; see 'signoff help levels'
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL kc_slice (not signed off): 26 passed; failed: mutants, gatesim, levels, record

The drop is worst at u_bank3 (212.4, 37.2) on VDD, 12.3 mV, and at u_bank0
on VSS, 11.6 mV, so the partitions' current through M7 to their M6 pins now
sets it.

3. Gate-level simulation
------------------------

Sign-off's simulation of the synthesized and of the final netlist fails the
tests ring, resets_min and resets_transfer from every start: the ENUM header
3f19 comes back as 3e19, where the node should answer 0019. The layout plays
no part, since the synthesized netlist fails alike. The RTL passes these tests
from three random starts, and the rtl and equiv proofs pass. Evaluated on the
register values of sign-off's own failing simulation, the next-state functions
of sign-off's flattened netlist give 0019. Both netlists, with the kit's cell
models, pass all three tests in the simulator in four states, and the final
netlist passes test ring from a random start too. The fault is therefore
taken to lie in sign-off's simulation of its flattened netlist, and the three
tests stand in signoff/pending as such.

4. Third run
------------

The third run met RTL that had changed again in the working tree: the
lookup/replay partition had lost its ``req_group`` input, which its abstract
and Liberty views still have. macros failed ``model/kc_lookup``, and power, ir
and gatesim could not build their benches. The top cannot be rebuilt until
the partition's views follow its RTL, because its floorplan stops on the
unconnected pin.

5. Open items
-------------

The following rows stand in signoff/pending for the top.

=================================  ============================================
Row                                Cause
=================================  ============================================
gatesim, three tests               sign-off's simulation of its flattened
                                   netlist (section 3)
levels, kc_bank and kc_lookup      no passing run of the partitions' own on
                                   their present GDS
record                             no recorded figures until the partitions
                                   pass
=================================  ============================================

6. Not run
----------

Flat timing across the hierarchy was not run, so the top's slack leaves out
the paths inside the partitions, and a partition's hold may read a few ps
worse there. The DRC deck ran on 76 of the die's 378 windows. The partitions'
Liberty views are not held to their layouts by sign-off.
