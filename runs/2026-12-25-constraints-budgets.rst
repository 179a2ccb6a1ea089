.. ---------------------------------------------------------------------------
.. 2026-12-25-constraints-budgets.rst : partition port budgets and lookup outputs
.. ---------------------------------------------------------------------------

Partition port budgets and the lookup output budget
===================================================

The partition ports are budgeted from the stage table of the plan. Every
budget counts from the mean clock arrival at the registers of the level that
owns the SDC (``at_mean_arrival``), so clock insertion delay is not part of
any share. The outside share of each interface is given below as a part of
the 833.3 ps period; the inside share is what is left less 25 ps of
uncertainty.

1. Budgets
----------

The budgets follow from where the registers stand on each side.

====================  =========  =======  ===================================================
Ports                 Direction  Outside  Reason
====================  =========  =======  ===================================================
bank ``req_*``        in         25%      stage-2 copy beside the bank, registered at edge 3
bank ``rst_n``        in         25%      reset register in the same fan-out
bank ``wb_*``         in         50%      lookup stage-10 register straight to the macro pins
bank ``res_*``        out        50%      stage-7 register to stage-8 register across 12 um
bank ``sweeping``     out        60%      carried to the install engine in the top
lookup ``bank_res_*`` in         50%      the same crossing, seen from the other side
lookup ``wb_*``       out        50%      the same crossing, seen from the other side
scan ports            in / out   25/50%   quasi-static enable, short shift paths
shift mode            all        30%      of 10 ns
====================  =========  =======  ===================================================

The bank keeps most of the cycle only on its request inputs, which it
registers at once. The write-back is the one partition input that reaches a
macro without a register, so neither side gets more than half: the bank's
share (392 ps) must hold the sweep multiplexer, hold buffers before the
write pins and 55 ps of derated macro setup.

2. Lookup responses and clock latency
-------------------------------------

The lookup responses leave with 540 ps outside, so 268 ps remain after
uncertainty. These need not hold the clock insertion delay to the response
registers, because the output delay counts from the mean clock arrival at the
top's registers, not from the clock port. Sign-off holds every register on a
port path close to that mean (5% of the period or 30 ps on this kit), so the
part of the latency that the budget carries is the register's own skew, not
the depth of the tree. An early branch for the west column is therefore not used: it
would break that skew limit. The west-column registers stay on a branch
balanced to the top's mean, and the stage-11 response register beside the
lookup/replay partition absorbs the skew between the partition's leaves and
the top's. The integration notes must state that the chip balances the
decrypt pipeline's clock to the slice's mean insertion delay.

3. Checks
---------

Early sign-off of the bank on its placed DEF passes ``sdc``, ``constrained``
and ``exceptions`` in both modes with these budgets. The top's functional
budgets for ``lkp_*`` and the ring ports pass the same checks on the top's
synthesized netlist, with the bank and the lookup/replay partition as black
boxes. That run had no configuration of its own for the top: its scan ports
and the shift mode lacked ``[[timing.port]]`` entries and failed ``sdc``, and
paths into the black boxes were not judged, since they have no Liberty yet.
