.. ---------------------------------------------------------------------------
.. 2026-12-26-g1300-trial.rst : 1.3 GHz grade, trial and closure
.. ---------------------------------------------------------------------------

1.3 GHz Grade, Trial and Closure
================================

Every level of the grade was synthesized at 769.2 ps and placed on the
release's floorplans, with scan flip-flops, clock gates, 5% OCV and 25 ps
of setup uncertainty (``make GRADE=g1300 LEVEL-place``, the top with its
partitions' views of the placed layouts). The grade's settings files in
``flow/g1300`` were empty for this run, so the flow was the release's with
the grade's constraints. Each level was then taken to its final layout and
signed off at the grade's limits.

1. Trial at placement
---------------------

The figures of each stage are given in the following table, beside those of
the release 1.0.1 build. The placement figures are timed with ideal clocks.

==========  ==========  ======  =======  ======  =======  =====  =========
Level       Stage       WNS ps  Hold ps  Cells   Inst.    WNS    Inst.
                        grade   grade    um2     grade    rel.   release
==========  ==========  ======  =======  ======  =======  =====  =========
kc_bank     synthesis   --      --       700.2   4,010    --     3,954
kc_bank     place       100.0   13.8     862.5   5,546    100.9  5,453
kc_bank     final       27.8    13.0     930.3   6,296    50.4   6,411
kc_lookup   synthesis   --      --       899.5   5,218    --     5,174
kc_lookup   place       77.5    14.1     1190.4  7,212    46.1   7,182
kc_lookup   final       26.4    13.4     1418.9  9,764    38.0   9,512
kc_slice    synthesis   --      --       734.8   4,779    --     4,773
kc_slice    place       74.1    -21.0    1206.1  9,855    71.6   9,865
kc_slice    final       42.9    10.7     1273.4  11,083   64.8   11,210
==========  ==========  ======  =======  ======  =======  =====  =========

Synthesis at the grade's clock added 56 cells in a bank and 44 in the
lookup/replay partition, mostly LVT (217 against 127 in a bank). The SLVT
share of the synthesized netlists was 3.8% in a bank, 9.8% in the
lookup/replay partition and 1.6% at the top (4.1%, 9.8% and 1.3% in the
release). The top's hold at placement is
repaired after the clock tree, as in the release.

The worst setup slack of each path class at placement (``make GRADE=g1300
LEVEL-classes``, ideal clocks, slow corner) is given in the following
table, with the same classes read from the final layouts by the router's
timer at both corners.

===================================  ==========  ======  =====
Class                                Level       Place   Final
===================================  ==========  ======  =====
macro read to syndrome (cycle 4)     kc_bank     112.0   30.0
tag compare to counter select        kc_bank     137.0   65.7
write-back to counter macros         kc_bank     134.1   27.8
results out                          kc_bank     100.0   66.8
counter bypass (cycles 8 and 9)      kc_lookup   114.2   26.4
bank results in                      kc_lookup   206.4   150.6
write-back out                       kc_lookup   77.5    42.7
request in                           kc_lookup   168.5   50.8
lookup interface in                  kc_slice    133.0   42.9
lookup interface out                 kc_slice    54.4    54.0
ring                                 kc_slice    162.9   143.0
scan ports                           kc_slice    136.6   141.0
into partitions                      kc_slice    195.5   133.5
out of partitions                    kc_slice    81.9    98.6
install engine and other top paths   kc_slice    71.9    88.7
===================================  ==========  ======  =====

No class missed at placement, and none in the router's reading of the
final layouts. The estimate of section 14.3 of the Puku-KC Specification,
the release's layouts read again at 769.2 ps, put the bank's tag read
7.9 ps and the counter bypass 14.4 ps short. Synthesis at the grade's clock
and the flow's own repair closed both without a change of the flow. The
global routes had no overflow. The bank's 14 congested gcells (10 over
capacity at worst) lie at its east pin edge where the result and
write-back pins meet, as the release's 13 did, and the top's 45 gcells
(2 at worst, against 105 and 3 in the release) lie along the middle channel.
The layout picture (``runs/g1300-kc_slice-final.png``) shows the release's
floorplan with its channels unchanged.

2. Hold buffers
---------------

Where the grade's hold repair placed its buffers, and the setup slack of
the paths through them at the slow corner, is given in the following table
(``make GRADE=g1300 LEVEL-hold-buffers`` on the final layouts, and the same
script on the release's).

==========  ==============  ==============  ===============================  ==============
Level       Hold buffers    Setup slack     Worst path through them          Buffers' delay
            grade (rel.)    below 50 ps                                      on that path
==========  ==============  ==============  ===============================  ==============
kc_bank     687 (881)       230             ``wb_way[0]`` to a counter        160.3 ps (5)
                                            macro's write enable, 32.6 ps
kc_lookup   2,317 (2,220)   0               ``req_op[0]`` to                  104.8 ps (3)
                                            ``pipe_init[3]``, 56.7 ps
kc_slice    568 (470)       341             ``lkp_req_pn[14]`` to             121.5 ps (3)
                                            ``u_iface.in_pn_q[14]``,
                                            33.3 ps
==========  ==============  ==============  ===============================  ==============

In a bank the buffers stand on the write-back pins in front of the counter
macros, whose write pins take the lookup/replay partition's registers with
no register of their own (Puku-KC Specification, section 9.4), and at the
top on the lookup inputs in front of the west-column registers. Both are
paths with a minimum input delay of zero into a late clock. No path through
a hold buffer misses setup, and the worst of them keeps 32.6 ps, so no
buffer stands on a path to be fixed and none was moved. The top's figures
are those of its build with the release's pins (section 4), in which 341
of the buffers stand on lookup inputs with less than 50 ps of setup slack
in that timing. The release's top has 470 buffers, and the least
setup slack through them is 68.3 ps.

3. Sign-off by class
--------------------

Each level was then signed off on the same build at the grade's limits
(``signoff run`` of ``kc_bank-g1300``, ``kc_lookup-g1300`` and
``kc_slice-g1300``). Every check passed but two: ``record``, because
``runs/signoff.csv`` had no rows for the grade yet, and at the top
``levels``, because the partitions' reports said FAIL for that reason. The
rows were added from these runs. The top's figures are those of its
second build, with the release's pins (section 4), whose run failed only
``levels``. The worst setup slack of each class at SS
and hold at FF (``scripts/class_slack.py`` on the sign-off runs) is given
in the following table, beside the estimate of section 14.3 of the Puku-KC
Specification.

===================================  ==========  ========  =======  =========
Class                                Level       Estimate  Setup    Hold
                                                 (ps)      (ps)     (ps)
===================================  ==========  ========  =======  =========
macro read to syndrome (cycle 4)     kc_bank     -7.9      30.1     164.6
tag compare to counter select        kc_bank     69.6      74.5     16.1
write-back to counter macros         kc_bank     24.6      37.9     14.4
results out                          kc_bank     43.1      81.5     16.4
other bank paths                     kc_bank     --        45.7     8.1
counter bypass (cycles 8 and 9)      kc_lookup   -14.4     35.6     13.4
write-back out                       kc_lookup   --        53.8     13.5
request in                           kc_lookup   50.7      57.5     15.2
lookup interface in                  kc_slice    42.4      32.0     20.5
lookup interface out                 kc_slice    67.1      73.2     51.1
ring and command crossing            kc_slice    464.9     117.6    14.7
scan ports (functional mode)         kc_slice    110.8     171.2    22.8
into partitions                      kc_slice    89.2      130.4    62.0
out of partitions                    kc_slice    66.4      128.2    52.3
install engine and other top paths   kc_slice    15.1      94.7     14.3
===================================  ==========  ========  =======  =========

The worst setup slack is 30.1 ps in a bank, on a counter macro's read data
into its syndrome register, 35.6 ps in the lookup/replay partition, on the
update table's key address into the bypassed counter value, and 32.0 ps at
the top, on a lookup interface input. The worst hold slack is 8.1 ps in a
bank, on a tag macro's address, 12.3 ps in the lookup/replay partition and
14.3 ps at the top. The ring row of the estimate is the command crossing
under the bound of one period. The grade's own worst ring path is a
register path inside the ring synchroniser, timed at the core clock.

The flat timing of the three levels (``make GRADE=g1300 flat-timing``)
passed in both modes. On the first build of the top it read 30.2 ps of
setup at the slow corner and 10.7 ps of hold at the fast corner in the
functional mode, with the nets across partition edges joined, and on the
build with the release's pins 30.1 ps and 13.4 ps. Its five bad cases
failed. The timing views state
minimum periods of 740.9 ps (bank) and 743.0 ps (lookup/replay), under the
grade's 769.2 ps.

4. Changes after the trial
--------------------------

No class missed, so no timing fix was made. Two changes followed.

The top's drop estimate takes the partitions' power at 1.3 GHz (18.7 mW a
bank with its specified macro power, 4.9 mW the lookup/replay partition),
in the grade's settings and its sign-off configuration. The layouts were
built again after that change and after a comment in the partitions'
settings files, and every final DEF, netlist, LEF and Liberty file came out
the same.

The pin placer had put the top's signal pins on other tracks of the same
edges (the first pins that differed had moved by 0.48 to 0.96 um), so the
chip would have had to route to each grade apart. The grade's top floorplan now places each signal
pin at the release's place, layer and size, read from the release's top
floorplan, and its final DEF has every pin where the release's has it. The
partitions, their views and the release's top are unchanged. The top was
then built and signed off again, and section 3 gives that run. The lookup
inputs, whose pins now stand where the release's port registers want them
and not where the grade's do, lost 14 ps in the router's reading of the
final layout (28.9 against 42.9 ps).

==========  ======  =======  =========  =======================================
Top         WNS ps  Hold ps  Instances  Worst path in the router's reading
==========  ======  =======  =========  =======================================
first run   42.9    10.7     11,083     ``lkp_req_addr[27]``, lookup input
release's   28.9    13.9     11,015     ``lkp_req_pn[14]``, lookup input
pins
==========  ======  =======  =========  =======================================
