#####################
Puku-KC Specification
#####################

=========
1. Design
=========

Puku-KC is one slice of the wireless client key cache in a WLAN controller
switch. It serves one 800 Gb/s decrypt pipeline, which sends at worst 1.19
billion 64-byte frames per second. The slice answers one key lookup per cycle
at 1.2 GHz. At the worst-case frame rate about one cycle in 120 is idle,
which is 10 million idle cycles per second.

A lookup carries a 48-bit transmitter address, a key ID, a 48-bit packet
number, a group bit and a 16-bit tag. The slice returns hit, a drop reason and
an 11-bit key-store address after a fixed 12 cycles. The decrypt pipeline
holds each frame in a fixed delay line of at most 14 cycles, which leaves the
latency a margin of two cycles.

The table holds 1,024 entries in four key banks that form a d-left hash. Each
bank hashes the address with a different GF(2) matrix into 128 buckets of
two ways. An entry holds two key slots, so that the old and the new key both
stay live through a rekey, and each slot has a 48-bit replay counter. The
lookup/replay unit merges the four bank results, picks the slot by key ID,
compares the packet number with the slot's counter through a bypass of the
updates still in flight, and writes the counter back when it accepts the
frame. A frame accepted on a newly installed slot asks for that slot to be
promoted to current.

An install engine takes commands from a 16-bit register ring at 250 MHz. It
inserts, rekeys and deletes entries, writes the hash matrices and promotes
slots, and it uses only the idle cycles of the lookup stream. An insert needs
two idle cycles (a probe and a write), so the slice can install about five
million keys per second even at the worst-case frame rate. At lower frame
rates the ring sets the pace, since one insert takes eight ring frames (six
argument writes, the command and the status read).

The ports, result codes, entry encoding, ring registers and commands are
specified in the Puku-KC Interface. This document covers the implementation.

===========================
2. Levels, Clocks and Modes
===========================

The design is hardened in three levels. The key bank is hardened once and
placed four times, and the lookup/replay unit is hardened once. The top level
holds the ring node, the install engine, the lookup interface registers and
the bank fan-out registers. The levels are listed in the following table,
with the customer's estimate of placed instances beside the measured count.

=============  ==========  ==================  ===========  ==========  ==============  ========
Level          Module      Instances           Estimate     Measured    Density target  Measured
=============  ==========  ==================  ===========  ==========  ==============  ========
Top            kc_slice    1                   10,000       10,735      channels        0.095
Key bank       kc_bank     u_bank0 to u_bank3  20,000 each  7,139 each  46%             0.279
Lookup/replay  kc_lookup   u_lookup            21,000       9,550       50%             0.501
Total                                          111,000      48,841      24 macros
=============  ==========  ==================  ===========  ==========  ==============  ========

Placed instances include taps, buffers, clock tree cells and macros and
exclude fill and decap cells. The partitions are counted at their final
layouts and the top after detailed placement, before its clock tree, less
the five partition instances that its own count includes (section 10 gives
the run records). Placement density is the standard-cell area of the scan
netlist, taps included, over the core area less the macro area, measured
at the floorplan, where the sizes come from (section 7.2). The utilisation
figure of sign-off counts macros and taps over the whole core instead, and
for a bank at 46% density it reads about 70%. The floorplan check reports the
density defined here.

The design is far smaller than the estimate, because the specified function
needs fewer cells (section 10).

The two clocks are listed in the following table.

==========  =========  ========  ==================================================
Clock       Frequency  Period    Use
==========  =========  ========  ==================================================
clk         1.2 GHz    833.3 ps  all levels, the lookup and install datapath
ring_clk    250 MHz    4.0 ns    ring node and ring side of the command handshake
==========  =========  ========  ==================================================

The clocks are asynchronous to each other. Each has an asynchronous
active-low reset port, ``rst_n`` for ``clk`` and ``ring_rst_n`` for
``ring_clk``.

The sign-off modes are listed in the following table.

======  ========================  ===================  ================================
Mode    Static inputs             Clocks               Timed
======  ========================  ===================  ================================
func    scan_en 0, test_mode 0    clk 1.2 GHz,         setup and hold of all paths,
                                  ring_clk 250 MHz     capture
shift   scan_en 1, test_mode 1    both 100 MHz         scan shift through all chains
======  ========================  ===================  ================================

Timing is checked at the corners in the following table.

=======  ==================  ===========  ===============================================
Corner   Process and supply  Checks       Margins
=======  ==================  ===========  ===============================================
slow     SS, 0.63 V, 100 C   setup, hold  5% OCV, 25 ps setup and 10 ps hold uncertainty,
                                          10% derate on the macros
fast     FF, 0.77 V, 0 C     hold         5% OCV, 10 ps hold uncertainty
typical  TT, 0.7 V, 25 C     power, IR    none
=======  ==================  ===========  ===============================================

The partitions route on M1 to M6. The top routes signals on M1 to M7 and uses
M8 and M9 for power alone. At most 32% of the cells are SLVT.

===========
3. Pipeline
===========

A lookup request and an install-engine operation travel through one pipeline
of fixed latency. The request is on the ports during cycle 0. Edge Ek is the
rising edge of ``clk`` that begins cycle k, the registers of stage k are loaded
at Ek, and the logic of cycle k follows them. The stages are listed in the
following table.

=====  ======  =============================================  ==============================================
Edge   Level   Loaded at the edge                             Logic in the following cycle
=====  ======  =============================================  ==============================================
E1     top     west-edge input registers                      install merge, NOT_READY marking
E2     top     fan-out registers, one copy beside each bank   flight to the partitions
               and one for the lookup/replay unit
E3     bank    input registers                                hash, macro address and enables, tag word
                                                              encode
E4     bank    tag and counter macros read, or tag written    macro clock to output, syndromes
E5     bank    read words and syndromes                       correction, address compare per way, key ID
                                                              match per slot
E6     bank    compare results                                counter select by way, result code
E7     bank    result registers at the bank outputs           flight across the channel
E8     lookup  input registers of the four bank results       merge, slot pick, key-store address,
                                                              update-table match
E9     lookup  stage-9 registers                              bypass select, 48-bit compare, accept
E10    lookup  response, write-back, promotion and probe      flight
               registers, update-table entry
E11    bank    counter macro written from the lookup's E10
               registers, with no bank register in between
E11    top     response register beside the lookup/replay     flight to the west column
               partition
E12    top     response registers at the west edge            ``lkp_rsp_*`` on the ports during cycle 12
=====  ======  =============================================  ==============================================

The lookup/replay unit takes the request fields from its fan-out copy at E2
and delays them internally to meet the bank results at E8. The response path
spends cycle 11 in a register beside the lookup/replay partition, which gives
the flight to the west column a cycle to itself (section 9).

3.1 Install Operations
----------------------

The install engine offers one operation at a time to the interface unit, which
merges it into a cycle in which no request arrived (an empty E1 slot). An
operation therefore takes the place of the missing request in each stage.
The operation codes are OP_LOOKUP (0), OP_PROBE (1), OP_WRITE (2), OP_MATRIX
(3) and OP_NONE (7), and only lookup slots produce a response.

* A probe reads the tag word of each bank at the bucket of its address. The
  lookup/replay unit returns the occupancy of each bucket and the matching
  entry, if any, at E10.
* A write stores a tag word in one bank and way at E4. It can also carry an
  initial counter value in its packet-number field, which the lookup/replay
  unit writes like a write-back (E10 into the update table, E11 into the
  macro).
* A matrix operation stores one 48-bit row of one bank's matrix and starts
  that bank's sweep. The engine issues it only once a sweep of that bank has
  ended, whether the reset sweep or that of an earlier matrix write.

Tag words are written only at E4 of an install operation's slot, so the
requests behind it read the new word and the requests ahead have read the old
one. Because the engine runs one operation at a time, it can probe in one idle
slot and write in a later one with no other tag writer in between. The reset
sweep and the matrix sweep are the only other writers of the macros. They run
only while the table is disabled, when requests do not read the macros, and
the engine writes no tag word while a sweep runs.

A promotion gives way to a command. The engine issues a promotion's probe
only when no command is waiting, and a command that arrives while a
promotion's probe is in flight waits until that promotion has written its tag
word or been discarded. An INSERT posts its OK status when its write is
issued, before the write lands, which is safe because operations land in
order and DISABLE drains the pipeline.

3.2 Counter Bypass
------------------

The counter bypass is the one loop that must close in a single cycle. A
request k cycles behind an accepted frame reads the counter macro at its E4,
which is the writer's E(4+k). The writer writes at its E11, and a read and a
write of one word at the same edge return the old word, so the reader misses
the write for k up to 7. Each update therefore stays in the update table from
its writer's E10 until the writer leaves cycle 16, which takes seven entries
(writers in cycles 10 to 16). An entry holds a valid bit, the 11-bit
key-store address and the 48-bit value, 420 flip-flops in all.

In cycle 8 a request matches its key-store address against the table, which
then holds the writers 2 to 8 cycles ahead, and selects the nearest match
one-hot. The selected value is registered at E9. Cycle 9 holds only the
comparison with the writer one cycle ahead, a 2:1 select of 48 bits and the
48-bit compare. The nearest writer wins rather than the largest value, because
an install can lower a counter. Counter initial values enter the table like
write-backs, so a request behind an install never reads a stale counter, and
the write-back of a request ahead of the install lands first.

=====================
4. Memories and Words
=====================

Each bank contains six macros, 24 in all, each behind a wrapper. The macros
are listed in the following table.

====================  ============  ========  ===============  =======  ============================
Macro                 Size (um)     Per bank  Wrapper          Address  Content
====================  ============  ========  ===============  =======  ============================
fakeram7_128x64       16.72 x 21.6  2         kc_tag_ram       bucket   tag word of one way
(single port)
fakeregfile_128x64    8.36 x 33.6   4         kc_counter_ram   bucket   replay counter of one way
(1R1W)                                                                  and slot
====================  ============  ========  ===============  =======  ============================

Both macros have only a typical timing view, and they are timed with a 10%
derate. The timing figures that depend on them are therefore estimates. The
simulation models are written by the project with the macro's module and pin
names, because the kit's models are missing or have other ports. A read and a
write of one word in the same cycle return the old word, in the 1R1W macro and
in its model. The write mask of the 1R1W macro is tied high.

The tag word is laid out as in the following table.

=======  ====================================================
Bits     Field
=======  ====================================================
47:0     transmitter address
50:48    entry state
52:51    slot 0 key ID
53       slot 0 flag (1 group key, 0 pairwise key)
55:54    slot 1 key ID
56       slot 1 flag
63:57    check bits over bits 56:0
=======  ====================================================

The counter word is laid out as in the following table.

=======  ====================================================
Bits     Field
=======  ====================================================
47:0     replay counter
54:48    check bits over bits 47:0
63:55    written as zero and not checked
=======  ====================================================

The code is an extended Hamming code, with six Hamming bits and an overall
parity bit, over 57 or 48 data bits. The assignment of the check bits belongs
to the encoder module and is not visible at the ports. The all-zero word is a
valid codeword in both formats (an invalid entry and a counter of zero), and
the sweeps write it. Syndromes are formed in cycle 4 and the correction is
made in cycle 5.

A single-bit error is corrected in the read path and is never written back. A
tag word keeps it until the entry is written again, and a counter until its
next write-back. A double-bit error makes a tag word unreadable, and it makes a
counter unusable only if the bypass selects the macro value. The entry state
codes and the slot rules are given in the Puku-KC Interface, section 6.

========
5. Units
========

The RTL has one module per file. The units are listed in the following table.

==================  ======  =================================================================
Module              Level   Function
==================  ======  =================================================================
kc_bank             bank    matrix registers, hash, macro wrappers, SEC-DED, tag compare,
                            key ID match, counter select by way, counter write, sweep
kc_lookup           lookup  bank merge, slot pick, update table, counter bypass and compare,
                            write-back, promotion requests, probe results
kc_iface            top     west-edge input and response registers, install merge, fan-out
                            registers and reset distribution
kc_install          top     insert, rekey, delete, matrix write, enable, promotion queue,
                            least-loaded choice
kc_ring_node        top     word forwarding, enumeration, ring-side registers
kc_ring_sync        top     command and status handshake between ring_clk and clk
kc_slice            top     instances and wiring
==================  ======  =================================================================

Kit cells, macros and shared code are reached only through the wrappers and
the package in the following table.

==================  =======================================================================
Module              Function
==================  =======================================================================
kc_pkg              shared widths and codes
kc_tag_ram          wrapper of fakeram7_128x64
kc_counter_ram      wrapper of fakeregfile_128x64
kc_clock_gate       wrapper of ICGx1_ASAP7_75t_R, test enable on scan_en
kc_sync             two-stage synchroniser of plain flip-flops, one per bit
kc_reset_sync       two DFFASRHQNx1_ASAP7_75t_R flip-flops, bypassed by test_mode
kc_secded_enc       check-bit encoder
kc_secded_dec       syndrome, correction and error flags
==================  =======================================================================

A hardened bank holds no bank index, and one layout serves all four
positions. Its matrix rows are registers written by the install engine.

===========================
6. Clocking, Reset and Test
===========================

6.1 Clocks and Gating
---------------------

``clk`` enters at the south edge beside the ring ports. One tree is balanced
across the top and the five partition copies. Each partition's clock pin is
a sink with the insertion delay of its timing view, so the top's flip-flops,
the west-edge port registers among them, line up with those inside the
partitions (section 9.2). ``ring_clk`` clocks only the ring node and the ring
side of the handshake.

Clock gates are used for the matrix registers, the update table and the idle
pipeline stages. Valid bits are not behind a gate, and a gate whose
registers have a reset is enabled while the reset is asserted, so that a
synchronous reset takes effect at its first edge.

All flip-flops in ``clk`` and ``ring_clk`` use a synchronous reset or none,
because the ASAP7 scan flip-flops have no asynchronous reset. Pipeline data
registers, the matrix rows and the synchroniser stages have no reset. Valid
bits, state machines, counters and control registers have one.

6.2 Crossings
-------------

The command handshake uses levels, with a four-phase request and acknowledge
in each direction. The ring side copies an accepted command into its command
register and raises the command request. The core takes the command,
acknowledges it and raises core-busy. When the command is done, the core
raises the status request with the status fields. The ring side copies the
status into its registers and acknowledges it when software reads STATUS, so
the core holds its status and core-busy until that read. The crossings are
listed in the following table.

=================================  ==============  ===============================================
Signal                             Direction       Method
=================================  ==============  ===============================================
rst_n                              port to clk     kc_reset_sync
ring_rst_n                         port to ring    kc_reset_sync
command request                    ring to clk     kc_sync
command acknowledge                clk to ring     kc_sync
command fields                     ring to clk     bus held until the core has taken it
status request                     clk to ring     kc_sync, held until acknowledged
status acknowledge                 ring to clk     kc_sync
status fields                      clk to ring     bus held while the status request is high
core-in-reset, core-busy, enable,  clk to ring     kc_sync, one per bit, levels
ready, error bits
=================================  ==============  ===============================================

Each path from a launching register to the first synchroniser stage, or to
the register that captures a held bus, has a maximum delay of one ``clk``
period (833 ps), without clock latency, and no hold check. The command fields
are loaded when the command starts and have no reset. They stay unchanged,
also through a ring reset, until the next command, which cannot start before
the core has acknowledged this one. The core takes them within three ``clk``
cycles (2.5 ns) of the request.

The synchronisers in this table and the core's status fields are plain
flip-flops without reset. The synchronisers keep sampling through a reset of
either domain, and a side that leaves reset sees the other side's present
state. The status fields stay whole through a core reset while the status
request may still be sampled.

The handshake follows the rules below, which the message model checks.

1. The ring side refuses a CMD write while a command is outstanding, while it
   sees core-busy or the status request, and while STATUS holds an unread
   status.
2. When the ring side sees the core in reset, it withdraws its command
   request. It returns CORE_RESET, with the command's opcode and sequence
   tag, only if it had taken no status for that command.
3. After a core reset the core takes a command only once it has seen the
   synchronised command request low.
4. The ring side takes no status while it sees the core in reset. On a STATUS
   read it acknowledges the held status only if it still sees the status
   request and does not see the core in reset.
5. After a ring reset the ring side takes no command and no status for three
   ``ring_clk`` cycles after its release, until its copies of the core's
   levels have settled. A status from the core is then offered again. A
   CORE_RESET status that the ring side made itself and software had not read
   is lost.

Every ring-side level lasts at least one ``ring_clk`` cycle, and the core
samples each one because ``clk`` is faster. A ring reset therefore never
clears an acknowledge that the core has not seen, which would deliver a
status twice.

6.3 Resets
----------

Each reset port goes through ``kc_reset_sync`` in its clock domain, which
asserts at once and releases at the second rising edge after the port rises.
The synchronised core reset then passes one register stage in the top, with a
copy for each partition and one for the core logic of the top, and reaches
the core registers as a synchronous reset. The synchronised ring reset is
used directly by the ring node and the ring side of the handshake. Both clocks
must run while either reset is asserted.

The effect of each reset is given in the following table.

===============================  =======================  =======================  ===================
State                            rst_n alone              ring_rst_n alone         both
===============================  =======================  =======================  ===================
lookup port                      no request accepted,     unaffected               as rst_n alone
                                 requests in flight lost
pipeline, update table,          cleared                  unaffected               cleared
install engine, promotion queue
table enable                     cleared                  unaffected               cleared
tag and counter arrays           swept after release      unaffected               swept after release
matrix rows                      kept                     kept                     kept
error bits                       cleared                  kept                     cleared
ring node and ring registers     running, report the      cleared, arriving        cleared
                                 core in reset            words dropped
command in progress              status CORE_RESET,       completes if the core    lost, status NONE
                                 unless the ring side     had taken it, status
                                 had taken its status     offered after release
===============================  =======================  =======================  ===================

The matrix rows have no reset and survive a core reset. The rules that follow
for software are given in the Puku-KC Interface, section 9.

Let P be the first ``clk`` edge at which the synchroniser's first stage
samples ``rst_n`` high. The synchronised reset is released after P+1, the
distributed copies after P+2, and the first request accepted is the one
sampled at P+3, because the input valid register at E1 is qualified with the
top's distributed copy. Let Q be the first ``ring_clk`` edge at which the
first stage samples ``ring_rst_n`` high. The ring node takes its first word at
Q+2. In a simulation without delays, P and Q are the first edges after the
port rises. In hardware a metastable first stage can move them one edge later.

The minimum length of ``rst_n`` is derived in the following table. Time
counts from the falling edge of ``rst_n``.

=========================  ==================================================  ==============
Step                       Requirement                                         Time
=========================  ==================================================  ==============
synchroniser               asserts without a clock edge and holds its output   none
                           until two edges after rst_n rises
distribution               every core register is reset by the second clk      covered by the
                           edge, whatever the port's length                    synchroniser
pipeline and update table  all valid bits are reset at one edge, so the 12     none
                           stages and the 16-cycle life of an update do not
                           lengthen the reset (they set the drain of DISABLE)
handshake, ring side       core-in-reset reaches the ring side after one       3 ring_clk
                           ring_clk of alignment and two synchroniser stages,  (12 ns)
                           and the ring side withdraws its request and
                           records CORE_RESET at the next edge
handshake, core side       the dropped request passes the core's synchroniser  covered by the
                           before the core's handshake logic leaves reset at   release
                           P+3, and the core takes no request that it has not
                           seen low after the reset
margin                     skew between the clocks and a slow first stage      1 ring_clk
                                                                               (4 ns)
sweep                      restarts after release and takes 128 cycles, which  after release
                           delays ENABLE, not the reset
=========================  ==================================================  ==============

``rst_n`` must therefore stay low for at least 16 ns, which is 4 ``ring_clk``
cycles and rounds up to 20 ``clk`` cycles (16.7 ns).

The minimum length of ``ring_rst_n`` is derived in the following table.

===================  ==================================================  ==============
Step                 Requirement                                         Time
===================  ==================================================  ==============
synchroniser         asserts without a clock edge, the ring node is      covered by the
                     cleared at the first ring_clk edge                  synchroniser
command outstanding  a request that has risen stands for at least one    none
                     ring_clk cycle (4.8 clk cycles), longer than the
                     three clk cycles that the core needs to take it,
                     so it is taken, and a command whose request had
                     not risen is lost
core's copies        the core's synchronisers see the cleared request    3 clk
                     and acknowledge within three clk cycles of the      (2.5 ns)
                     first ring_clk edge, as the message model assumes
core-busy            rises within 3 clk cycles of a request that rose    covered by the
                     before the reset and reaches the ring side within   settle count
                     3 ring_clk cycles more, 14.5 ns after the request,
                     while the ring side takes no command before Q+5,
                     at least 16 ns after ring_rst_n falls
margin               skew between the clocks and a slow first stage      1 ring_clk
                                                                         (4 ns)
===================  ==================================================  ==============

The steps need 6.5 ns. ``ring_rst_n`` must stay low for at least 3
``ring_clk`` cycles (12 ns), which keeps the minimum that the testbench
applies and rounds up to 15 ``clk`` cycles (12.5 ns).

When both resets are asserted, each must meet its minimum, and they can be
released in either order. At power-up both are asserted with both clocks
running for at least 20 ``clk`` and 4 ``ring_clk`` cycles, which also fills
the plain synchronisers with known values. After a core reset the banks sweep
for 128 cycles from P+3 (P+1 in test mode), and ENABLE cannot complete before
P+131 (P+129 in test mode).

6.4 Test
--------

In the shift mode ``scan_en`` and ``test_mode`` are held at 1 and both clocks
run at 100 MHz. ``test_mode`` switches each reset synchroniser's output to its
port, so that the resets are controlled directly during test. The clock gates
take ``scan_en`` as their test enable. The asynchronous flip-flops of the
reset synchronisers are not on a chain. Capture is timed in the functional
mode with ``scan_en`` at 0. The chains are given in section 11.

============
7. Floorplan
============

7.1 Outline
-----------

The top outline is a 2:1 rectangle with its long side east to west, and no
channel is wider than 12 um. Over a partition the top can route only
vertically on M7, so the east-west signals of the top run in the channels. The
floorplan is drawn below, with die coordinates in um.

::

   119.34  +------+----------------------------------------------------------+
           |      | north strip: request trunk, fan-out of banks 0 and 1     |
   107.46  |      +----------------+----+----------+----+--------------------+
           |      | bank 0   R0    |    |          |    | bank 1   MY        |
           |west  | command north  |    | lookup   |    | command north      |
           |column| macros south   |    | replay   |    | macros south       |
    65.61  |      +----------------+    |          |    +--------------------+
           |      | middle channel | ch |   R0     | ch | middle channel     |
    53.73  |      +----------------+    |          |    +--------------------+
           |      | macros north   |    |          |    | macros north       |
           |      | command south  |    |          |    | command south      |
           |      | bank 2   MX    |    |          |    | bank 3   R180      |
    11.88  |      +----------------+----+----------+----+--------------------+
           |      | south strip: fan-out of banks 2 and 3, clock, ring ports |
     0.00  +------+----------------------------------------------------------+
           0    11.88          101.36    113.24   137.21    148.99        238.46

The west column holds the lookup interface registers and the install merge,
and the 150 port registers of E1 and E12 are fenced into it. The request runs
east in the north and south strips to fan-out registers beside the outer edge
of each bank. Each bank faces the lookup/replay partition across a vertical
channel, where its result and write-back pins line up with the lookup pins and
the bank signals cross the channel straight. Global placement keeps the top's
cells out of these channels beside the banks. The middle channel carries the
request fields, the responses, probe results and promotion requests between
the lookup/replay partition and the west column. The install engine, the core
side of the handshake and the lookup fan-out copy are placed in the middle
channel west of the lookup/replay partition, beside its probe and promotion
pins.

7.2 Derived Sizes
-----------------

All sizes are whole numbers of rows (0.27 um) and sites (0.054 um), and every
partition has a core margin of 0.54 um. A channel of 12 um would be 44.4 rows,
so the west column, the strips, the middle channel and the channel west of
the lookup/replay partition are 44 rows or 220 sites, 11.88 um.

The outline has three unknowns, the bank width Wb and height Hb and the
lookup/replay width Wl, all die sizes. The lookup/replay partition is two
banks and the middle channel high, and the outline is 2:1 with every channel
at 11.88 um when::

  11.88 + 2 Wb + 2 x 11.88 + Wl = 2 (3 x 11.88 + 2 Hb)

The plan's placement density is the area of the standard cells with their
taps over the core area that the macros leave, measured at the floorplan
(section 2). With the cell areas measured at the floorplan of the
facing-pair row (808.0 um2 for a bank with its taps, beside 1,845.9 um2 of
macros, and 1,081.5 um2 for the lookup/replay partition), the densities of
46% and 50% give::

  (Wb - 1.08) (Hb - 1.08) = 1,845.9 + 808.0 / 0.46 = 3,602.5 um2
  (Wl - 1.08) (2 Hb + 11.88 - 1.08) = 1,081.5 / 0.50 = 2,163.0 um2

The three equations solve to Wb = 89.3 um, Hb = 41.9 um and Wl = 23.9 um.
The bank core is snapped to 151 rows (40.77 um) and then to the 1,637 sites
(88.398 um) that put its density nearest to 46%, so the bank is
89.478 x 41.85 um. The lookup/replay partition is 95.58 um high, and its
width follows from its own cells at 50%, 424 sites of core or 23.976 um.
The channel east of the lookup/replay partition takes up the rest of the 2:1
outline, 11.988 um, less four sites so that the mirrored banks east of it
keep their M5 pins on the top's tracks (section 7.4), so it is 11.772 um.
The outline is 238.464 x 119.34 um, and half its width is 0.108 um short of
its height, less than a row.

The first sizing took 837.0 um2 for the bank's cells, measured with the taps
of the former one-row floorplan, and gave a bank of 152 rows and 1,653 sites
(90.342 x 42.12 um). The facing pairs need fewer end caps, and that bank
measured 0.445, outside the floorplan check's tolerance of 0.015 (run record
Floorplan at the specified outline).

The resulting sizes are given in the following table, with the densities at
the floorplan.

======================  ====================  ==================  ==============================
Block                   Size (um)             Rows x sites        Placement density
======================  ====================  ==================  ==============================
key bank                89.478 x 41.85        151 x 1,637         0.460 (target 0.46)
lookup/replay           23.976 x 95.58        350 x 424           0.500 (target 0.50)
die                     238.464 x 119.34      442 x 4,416
channels                11.88                 44 rows, 220 sites
channel east of lookup  11.772                218 sites
======================  ====================  ==================  ==============================

The die areas are 3,745 um2 for a bank, 2,292 um2 for the lookup/replay
partition and 28,458 um2 for the slice, against the goals of 3,850, 2,320
and 29,100 um2.

The partitions are placed at the positions in the following table.

=========  ===========  ========================  ====================================
Instance   Orientation  Lower-left corner (um)    Command pins / result pins face
=========  ===========  ========================  ====================================
u_bank0    R0           11.880, 65.610            north strip / lookup (east)
u_bank1    MY           148.986, 65.610           north strip / lookup (west)
u_bank2    MX           11.880, 11.880            south strip / lookup (east)
u_bank3    R180         148.986, 11.880           south strip / lookup (west)
u_lookup   R0           113.238, 11.880           banks on both sides
=========  ===========  ========================  ====================================

7.3 Bank Interior
-----------------

In a bank drawn in R0 the command pins are on the north edge and the result
and write-back pins on the east edge. The macro row stands along the south
edge, which is the edge away from the command pins. The macro rows of all
four copies then face the middle channel. From west to east the row holds the
two tag macros and then the counter macros of way 0 and of way 1. The counter
macros are nearest to the lookup/replay partition, because their write pins
are driven from its E10 registers with no bank register in between.

The macros stand in facing pairs. In each pair the west macro is mirrored
(MY), so that both pin edges face one gap between them, and the pairs stand
back to back a site apart. The macros take 66.88 um of the 88.398 um core,
so each of the three gaps is 131 sites, 7.074 um, or 3.5 um for each pin
edge. The macros stand 0.036 um above the core edge, so that their M4 pins
lie on the bank's M4 tracks. The pins and nets that each gap serves are given in the following
table. Every pin is on M4.

===========  ==========  ===========  =========  ==========  =====================
Gap          Pin edges   Edge length  Inputs     Outputs     Nets leaving the gap
===========  ==========  ===========  =========  ==========  =====================
tags         2 x 138     21.6 um      2 x 74     2 x 64      about 270
counters w0  2 x 210     33.6 um      2 x 146    2 x 64      about 290
counters w1  2 x 210     33.6 um      2 x 146    2 x 64      about 290
===========  ==========  ===========  =========  ==========  =====================

A counter macro's 64 write-mask pins share one net. A gap's nets leave it
vertically on M3 (205 tracks of 0.036 um) and M5 (154 tracks of 0.048 um,
less the closures over the two pin columns and the core straps), or
horizontally on M6 over the macros. The macro inputs need hold delay against
the macros' 50 ps hold time at every corner, and that delay is added by the
repair after the clock tree, in the gaps and beside the drivers. The macros
cut every row beside them into up to four segments, and each segment gets an
end cap at both ends. M5 is closed over each macro's pin column, so that the
router reaches the pins along M4. A via dropped onto a pin from M5 breaks
spacing to the macro's own M4 supply stripes, which end 0.024 um from the
pins.

7.4 Pins and Tracks
-------------------

Partition pins are on M4 on the east and west edges and on M5 on the north and
south edges. A bank has 191 pins on the edge that faces the lookup/replay
partition (126 result, 65 write-back) and 81 on its command edge. The
result-edge pins stand two M4 tracks apart, as high on the edge as they fit,
from about 21.9 to 41.1 um above the south edge of a bank in R0, so that
most of them stand above the macro row. The lookup/replay partition has 382
bank pins on each side, and 272 ports for the middle channel on every second
free track of its west edge, from 35.0 to 61.0 um. The four banks put about 1,100 signals across the top channels.

A bank's own M4 and M5 tracks start 0.012 um from its origin. The top's M4
tracks follow the result pins of bank 0 and its M5 tracks the command pins of
bank 0, from y 0.006 um and from x 0.036 um. The middle
channel is 495 half pitches of 0.024 um, an odd number, so the mirrored banks
below it land on the same M4 tracks. The channel east of the lookup/replay
partition is set in whole sites so that the mirrored banks east of it keep
their M5 pins on the top's tracks. The lookup/replay partition starts its M4
tracks at 0.030 um, so that the pins of the upright and the mirrored banks
both land on them. Every bank result and write-back pin then stands on the
same die track as its lookup pin, and every bank M5 pin lies on a top M5 track
(run record Top level, first runs to detailed placement).

=============
8. Power Grid
=============

Each partition has M1 and M2 rails on the rows, M5 and M6 straps, and power
pins on M6. The core M5 straps stand every 1.8 um, and each macro has M5
straps of its own every 1.08 um over its M4 supply pins, joined to the M6
straps. The top has M1 and M2 rails in its channels and straps on M7, M8 and
M9, with M8 and M9 for power alone. The M7 straps cross the partitions and
land on their M6 pins.

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. The shares are given in the following table, at the typical
corner's 0.7 V.

==========  ======  ========
Level       Share   Drop
==========  ======  ========
partition   0.5%    3.5 mV
top grid    2.5%    17.5 mV
total       3.0%    21.0 mV
==========  ======  ========

Macro power for the drop is 2 mW for each single-port macro and 3 mW for each
1R1W macro. That is 16 mW for a bank and 64 mW for the slice, or 1.83 W/mm2
over the die before any logic, and 91 mA at 0.7 V. The logic power comes from
the workload run of the testbench at the typical corner.

Sign-off counts the power of a level on one of two bases, because a
partition is signed off alone and the top sees each partition as one
figure. On the specified basis every macro draws its specified figure and
the cells draw their power at the workload. At a partition, sign-off reads
the workload power that each macro's own timing view states and adds the
specified figure of the partition's limits to every macro, so a bank is
signed off at the sum of both (the partition basis). The top's
configuration gives each bank 18.6 mW, which is the specified 16 mW of its
macros and the 2.6 mW of its cells from the bank's own run, and the
lookup/replay partition its own run's 4.6 mW, so the top is signed off on
the specified basis. The top's configuration keeps release 1.0.1's
partition figures, which exceed release 1.3's (2.56 mW of bank cells and
4.43 mW in the lookup/replay partition) by 0.3 mW in all. The figures of
the sign-off run of release 1.3 are given in the following table.

==================  =================  ==========  ===========  ================
Level               Sign-off basis     Power       Drop         Drop, specified
                                                                basis
==================  =================  ==========  ===========  ================
kc_bank             partition          51.7 mW     0.26%        at most 0.26%
kc_lookup           cells only         4.4 mW      0.11%        0.11%
kc_slice top grid   specified          83.6 mW     1.89%        1.89%
==================  =================  ==========  ===========  ================

A bank's 51.7 mW holds 2.6 mW of cells, 33.1 mW that the macros' views
state and 16.0 mW of specified macro power. Its drop on the specified basis
is at most its sign-off drop, because the grid is a resistive network fed
at fixed voltages, in which the drop at every node grows with every load
current, and no current on the specified basis exceeds its current on the
partition basis. The lookup/replay partition has no macro, so both bases
are the same there. The slice draws 83.6 mW on the specified basis and
215.8 mW with every bank on the partition basis (4 x 51.7 mW, 4.4 mW and
4.6 mW of top cells). The drops of a bank and of the top grid add to at most
2.15% against the 3% limit, each within its share. Release 1.0.1 gave
0.37% in a bank, 0.12% in the lookup/replay partition and 2.26% in all.

The top grid is fed from source points on M9 that stand for the chip's bump
array. Each point lies under a bump pad about 16 um wide, and the points of
each rail are at most 50 um apart. Over the outline each rail has five
columns of pads 50 um apart (x = 25 um upwards for VDD, 50 um upwards for
VSS) and three rows (y = 16.15, 66.15 and 116.15 um), 15 pads per rail, which
is about 6 mA per pad from the macros alone. The integration notes state this
pitch as an assumption.

=================
9. Timing Budgets
=================

9.1 Port Budgets
----------------

The port budgets are given in the following table. They count from the mean
clock arrival at the port registers, as sign-off measures them.

==============================  ========  ============  =====================
Ports                           Clock     Outside       Left inside (setup)
==============================  ========  ============  =====================
lkp_req_* to E1 registers       clk       540 ps (65%)  268.3 ps
E12 registers to lkp_rsp_*,     clk       540 ps (65%)  268.3 ps
lkp_ready
ring_in_* to ring registers     ring_clk  1.6 ns        2.375 ns
ring registers to ring_out_*    ring_clk  1.6 ns        2.375 ns
scan_in, scan_out (shift)       both      4.0 ns        5.975 ns
==============================  ========  ============  =====================

The inside figure is the period less the outside delay and 25 ps of setup
uncertainty. The input and output registers of the lookup interface are
fenced into the west column, beside the lookup pins in the middle 48 um of the
west edge. The scan budget is set by the project at 40% of the shift period.

9.2 Clock Latency in the Output Budget
--------------------------------------

The 268 ps behind an output must cover the launching register's clock to
output delay, the port buffer and the wire, and the offset of that register's
clock from the reference of the budget. The budgets count from the mean clock
arrival at the slice's port registers, so the insertion delay of the tree
drops out and only each register's offset from that mean counts. Sign-off
holds every register on a port path within 5% of the period (41.7 ps) of the
mean. The port registers (E1, E12 and ``lkp_ready``) therefore stay on the
balanced tree with the rest of the top, because a short early branch would
set them far from the mean and break that limit.

The decrypt pipeline is clocked by the chip. The chip must therefore clock the
pipeline's interface registers at the slice's mean insertion delay to its port
registers (Puku-KC Integration Notes, section 4). That delay is a hand-off
figure (to be measured after the top's clock tree).

Cycle 11 absorbs the skew between the leaves of the lookup/replay partition
and those of the top. The E11 register beside the partition is a top
register, and the path from it to the E12 registers in the west column has a
cycle of its own. After placement, with ideal clocks, the worst ``lkp_rsp_*``
output has 107.4 ps of slack, ``lkp_ready`` 118.7 ps and the ``lkp_req_*``
inputs 176.5 ps (run record Top level, first runs to detailed placement).

9.3 Internal Budgets
--------------------

The internal paths that bind are listed in the following table.

==================================  =====================================================
Path                                Budget
==================================  =====================================================
E1 to E2 fan-out registers          one cycle, about 270 um from the middle of the west
                                    column to the fan-out of bank 1 or bank 3 (112.6 ps
                                    of slack after placement)
E2 to bank E3                       one cycle over a short distance beside the bank
macro clock to output               218 ps, 240 ps with derate, leaving about 550 ps in
                                    cycle 4 for syndromes and wire after setup
macro setup                         50 ps, 55 ps with derate
E7 to lookup E8                     one cycle across a channel of 11.88 or 10.908 um
counter bypass (cycle 9)            one cycle, 2:1 select and compare of 48 bits
lookup E10 to counter macro at E11  one cycle through two partition boundaries and the
                                    channel, into the macro's write pins
E10 to E11 to E12 response          one cycle each, see section 9.2
==================================  =====================================================

9.4 Partition Budgets
---------------------

The partition port budgets follow from where the registers stand on each
side. Every budget counts from the mean clock arrival at the registers of the
partition, so no share carries clock insertion delay. The outside share is the
part of the 833.3 ps period that the other level takes, and the inside figure
is what is left less 25 ps of setup uncertainty. In the shift mode every
partition port has 30% of the 10 ns period outside.

The key bank budgets are given in the following table.

==================================  =========  ==========  ===========  ===========
Ports                               Direction  Other end   Outside      Inside (ps)
==================================  =========  ==========  ===========  ===========
req_* from the fan-out copy         input      top E2      25% (208.3)  600.0
rst_n                               input      top         25% (208.3)  600.0
wb_* write-back to the macro pins   input      lookup E10  50% (416.7)  391.7
res_* result registers              output     lookup E8   50% (416.7)  391.7
sweeping                            output     top         60% (500.0)  308.3
scan_en, scan_in                    input      top         25% (208.3)  600.0
scan_out                            output     top         50% (416.7)  391.7
==================================  =========  ==========  ===========  ===========

The write-back is the one partition input that reaches a macro without a
register, so its share inside the bank must hold the sweep multiplexer, the
hold buffers before the write pins and 55 ps of derated macro setup. Results
and write-back cross a channel of at most 12 um, so the cycle is split evenly,
and the lookup/replay partition takes the same figures from the other side.

The lookup/replay budgets are given in the following table.

==================================  =========  ==========  ===========  ===========
Ports                               Direction  Other end   Outside      Inside (ps)
==================================  =========  ==========  ===========  ===========
req_* from the fan-out copy         input      top E2      50% (416.7)  391.7
rst_n                               input      top         25% (208.3)  600.0
bank_res_* bank results             input      bank E7     50% (416.7)  391.7
wb_* write-back, one copy per bank  output     bank E11    50% (416.7)  391.7
rsp_*, prb_*, pro_*, err_*          output     top         60% (500.0)  308.3
scan_en, scan_in                    input      top         25% (208.3)  600.0
scan_out                            output     top         50% (416.7)  391.7
==================================  =========  ==========  ===========  ===========

Both partitions meet their budgets at sign-off on their final layouts. The
bank has 36.4 ps of setup slack at SS, 13.8 ps of hold slack at FF and a port
skew of 9.3 ps, and its tree has 129 to 142 ps of latency at the slow corner,
macros included, by the tree builder's estimate (run record Key bank to the
final layout and sign-off). The lookup/replay partition has 47.5 ps, 9.7 ps
and 11.5 ps (run record Lookup/replay partition to the final layout and
sign-off), and its latency is to be measured. The budgets have not yet been
compared with the top's flat timing.

9.5 Timing Models
-----------------

The chip times the slice by its timing model alone, so every model of the
hand-off is compared with the layout that it was written from
(``make model-check``). Each model is compared at the slow, typical and fast
corners, in the functional and the scan shift mode, and at three slew and
load points of its tables. The layout is the level's hand-off netlist with
its SPEF. The slice is timed flat with the partitions' netlists and SPEF,
and every net that crosses a partition edge is joined at the partition pin
into one parasitic network. The model is timed as one instance in a wrapper
whose ports carry the names of its pins. The layout and the model of each
corner and mode are timed in sessions of their own.

Both sides are timed with the level's constraints of the mode without
driving cells, as the models were written, and with propagated clocks. The
functional mode reads ``LEVEL.func.sdc`` and the shift mode
``LEVEL.shift.sdc``. The 1.3 GHz grade reads its own functional constraints
and, for the top, its own shift constraints (``kc_slice.g1300.shift.sdc``).
The constraints are read before the clocks are propagated, so that the port
delays count from the clock port on both sides and not from a register of
the level, which the wrapper does not have. In the shift mode the timer
passes no clock through a clock gate whose test enable is held at 1, so the
layout's gates have SE held at 0, as in the flat timing, and their
registers are timed. Both sides then carry the same port delays, derates,
uncertainties, input slews and output loads, and at every port the model's
slack less the layout's slack is the model's own error. It is taken on the
worst path of each figure in the following table.

==========================  =======  =========================
Figure                      Ports    Worst path
==========================  =======  =========================
setup requirement           inputs   from the port, late
hold requirement            inputs   from the port, early
clock to output, maximum    outputs  to the port, late
clock to output, minimum    outputs  to the port, early
==========================  =======  =========================

The three points are read from the model's own Liberty file at each corner.
Every index of every table belongs to one port. The data slew index of a
setup or hold table belongs to the constrained pin, and the clock slew
index to the related clock pin. The slew index of a clock-to-output or
clock latency table belongs to its clock pin, and the load index to the
output. A port's low and high points are the lower and upper ends that all
of its indices share, and its middle point is the mean of the two. At each
point the input slew is set at every input and clock port
(``set_input_transition``) and the load at every output port
(``set_load``), on both sides alike, and the constraints' own 10 fF load is
replaced. The load set is the index point less the pin's own capacitance,
because the timer adds that capacitance to the load at the model pin. The
low point is therefore an ideal slew and no load beyond the pin. A 2-D table
is exercised at the three points of its diagonal, with both indices low,
middle or high together. The points of release 1.1 at the slow corner are
given in the following table, with the spread over the data ports.

=========  =====================================  ====================  =====================
Model      Clock slew (ps)                        Input slew (ps)       Output load (fF)
=========  =====================================  ====================  =====================
kc_bank    ``clk`` 0, 159.4, 318.8                0, 157-160, 314-320   0, 42-92, 84-184
kc_lookup  ``clk`` 0, 153.9, 307.9                0, 160, 320           0, 46, 92
kc_slice   ``clk`` 0, 157.0, 314.0,               0, 159-160, 318-320   0, 46-92, 92-184
           ``ring_clk`` 0, 154.6, 309.2
=========  =====================================  ====================  =====================

A model may be pessimistic at any port. It may be optimistic by at most
2 ps, which is 0.24% of the clock period. The worst difference of each
figure over the three corners, both modes and the three points is given in
the following table. The figures were measured by ``make model-check`` on
the build of release 1.1 (hand-off of commit 46d6541) and by
``make GRADE=g1300 model-check`` on its grade.

========  =========  =====  =====  ==============  ==============
Revision  Model      Setup  Hold   Clock to        Clock to
                     (ps)   (ps)   output, max     output, min
                                   (ps)            (ps)
========  =========  =====  =====  ==============  ==============
base      kc_bank    +0.1   +0.4   +7.3            +0.9
base      kc_lookup  +0.2   +0.3   +3.6            +0.2
base      kc_slice   +0.8   +0.2   +7.2            +0.9
eco       kc_bank    +0.2   +0.4   +7.3            +0.9
eco       kc_slice   +0.9   +0.2   +7.2            +0.9
g1300     kc_bank    +0.2   +0.4   +4.3            +0.8
g1300     kc_lookup  +0.2   +0.3   +4.0            +0.2
g1300     kc_slice   +1.5   +0.3   +5.3            +1.4
========  =========  =====  =====  ==============  ==============

The setup, hold and minimum clock-to-output figures of every model stay
within the tolerance at every corner, mode and point. The largest of them
are the setup requirement of ``scan_in[21]`` in the ECO revision's slice
model (+0.9 ps, low point) and of ``scan_in[19]`` in the grade's (+1.5 ps,
low point, typical corner). The maximum clock to output fails at the middle
and high points of every model, so the check fails on release 1.1 and on
its grade. The worst case of each model is given in the following table.
Both modes give it alike.

========  =========  ==================  ======  ======  ==============
Revision  Model      Port                ps      Point   Corner
========  =========  ==================  ======  ======  ==============
base      kc_bank    ``sweeping``        +7.3    high    typical
base      kc_lookup  ``pro_addr[11]``    +3.6    high    typical, fast
base      kc_slice   ``lkp_rsp_tag[8]``  +7.2    high    typical
eco       kc_bank    ``sweeping``        +7.3    high    typical
eco       kc_slice   ``lkp_rsp_tag[8]``  +7.2    high    typical
g1300     kc_bank    ``scan_out[2]``     +4.3    high    typical, fast
g1300     kc_lookup  ``wb_word[215]``    +4.0    high    typical, fast
g1300     kc_slice   ``scan_out[23]``    +5.3    high    all three
========  =========  ==================  ======  ======  ==============

At the low point no figure is more than 0.9 ps optimistic in the release
and 1.5 ps in the grade. The error of the maximum clock to output grows
with the load, to 3.5 ps at the middle point and 7.3 ps at the high point
in the release, and to 2.5 ps and 5.3 ps in the grade. The two modes give
the same difference within 0.02 ps at every port that both of them time,
because the models are written with scan enable and test mode free and
cover the paths of both modes.

The error comes from the timer that writes the models. The router writes
each view from its own timing of the routed level, and its timer computes
an output buffer's delay into the resistance in front of the load, the via
stack from the buffer up to the pin, otherwise than the sign-off timer,
although both use the same delay calculation. The buffer of ``sweeping``
in the key bank stands 98.7 ohm and 0.15 fF of wire from its pin; at
184 fF and SS it takes 227.7 ps in the router's timer and 235.0 ps in the
sign-off timer, and the path to the pin 528.0 ps against 535.1 ps. The
model check times the layout as sign-off does, so the views are early by a
figure that grows with the load, on the latest path and the earliest path
alike; only the latest path's error is optimistic.

From release 1.2 each view's clock-to-output tables are therefore set to
the sign-off timer's figures (``flow/views/output_timing.tcl`` and
``flow/views/output_tables.py``). After the router writes a view, the
sign-off timer times the level's routed netlist and SPEF with the same
constraints, without derates and with no slew at the clock ports, at load
0 and at every load that an output table indexes past its first column,
on the latest and the earliest path of every output. At each of those
loads the difference between the layout's arrival and slew and the first
row of the table (clock slew 0) is taken. Each column of a delay or
transition table is moved by that difference, read between the loads at
the column's load less the pin's own capacitance, so the tables keep their
indexes and their rise with the clock slew. The setup and hold tables of
the inputs stay as the router wrote them. A view written without extracted
wires (``VIEW_STAGE=place``) keeps the router's tables.

The worst differences of the release 1.3 models, set in this way, are given
in the following table, measured by ``make model-check`` and
``make GRADE=g1300 model-check`` in the release run of commit e130e05.
Every figure of every model
stays within the 2 ps tolerance at every corner, mode and point, and the
check passes for both revisions and the grade.

========  =========  =====  =====  ==============  ==============
Revision  Model      Setup  Hold   Clock to        Clock to
                     (ps)   (ps)   output, max     output, min
                                   (ps)            (ps)
========  =========  =====  =====  ==============  ==============
base      kc_bank    +0.2   +0.3   +0.5            +0.8
base      kc_lookup  +0.2   +0.3   +0.2            +0.0
base      kc_slice   +0.7   +0.3   +0.5            +0.4
eco       kc_bank    +0.2   +0.3   +0.5            +0.8
eco       kc_slice   +0.7   +0.3   +0.5            +0.4
g1300     kc_bank    +0.2   +0.4   +0.6            +0.7
g1300     kc_lookup  +0.2   +0.3   +0.3            +0.1
g1300     kc_slice   +1.5   +0.3   +0.3            +1.4
========  =========  =====  =====  ==============  ==============

The largest figures are the early clock-to-output of ``res_counter[77]``
in the bank model (+0.8 ps, high point, fast corner), the setup requirement
of ``scan_in[20]`` in the slice model of both revisions (+0.7 ps, high
point, slow corner) and of ``scan_in[16]`` in the grade's (+1.5 ps, low
point, slow corner). The setup requirements are input arcs that the
router's tables hold as it wrote them.

The slice's reset pins are compared with the slice's own bound lifted on
both sides. Under that bound the model's setup slack at the slow corner
exceeded the layout's in release 1.1 by 202.1 ps (``rst_n``) and 58.1 ps
(``ring_rst_n``) at the low point, 222.9 ps and 77.2 ps at the middle
point, and 232.1 ps and 85.8 ps at the high point; the grade's figures
were 224.9 ps and 66.9 ps at the low point and 254.3 ps and 95.2 ps at the
high point. In release 1.3 they are 210.3 ps and 69.9 ps at the low point,
228.1 ps and 88.8 ps at the middle point and 236.9 ps and 97.6 ps at the
high point (the larger of the two revisions), and 210.5 ps and 68.8 ps at
the low point and 237.9 ps and 97.5 ps at the high point in the grade. The reset
bounds of the Puku-KC Integration Notes, section 2, are derived from the
figures at an ideal slew, which is the low point.

Each class of port is treated as given in the following table.

==========================================  ================================================
Ports                                       Treatment
==========================================  ================================================
``clk``, ``ring_clk``                       clock sources, not compared. Their slew is set
                                            at each point and their latency is part of
                                            every other figure.
scan ports and ``test_mode``                compared as data ports in both modes, because
                                            the models are written with scan enable and
                                            test mode free
``scan_en`` and ``test_mode`` in the shift  held constant by the mode, no timed path on
mode                                        either side, listed
``rst_n`` and ``ring_rst_n`` of the slice   compared with the slice's reset bound lifted on
                                            both sides
setup at ``scan_en`` and ``test_mode`` of   removed by the slice's own false path on both
the slice in the functional mode            sides, and left out of the model
a port without a timed path on either side  listed (``req_group`` of the base key bank,
                                            unread until ECO 1)
a timed path on one side only               failure
==========================================  ================================================

The check fails on any input that it cannot read in full. A Liberty line
that it does not parse, a timing group without a table, a table whose
values do not fill its index, an index that belongs to no port and a port
whose indices share no range are failures. So are a port that is set at a
point on one side and not on the other, a line of a figure file that is not
parsed, a point without figures, a missing or unparsed result of a model,
corner and mode, and a session that stops without its verdict. Every bad
case damages the base key bank's slow model, names the port check that it
damages and must fail at that check. The case that lowers the last row and
column of the setup tables of ``req_valid`` by 20 ps fails at the high point
alone (+20.0 ps), and is within 0.1 ps at the low and middle points.

The models carry no path exception, and the constraints that the chip must
apply in their place are given in the Puku-KC Integration Notes, section 2.
A whole ``make model-check`` of both revisions (30 models, corners and
modes and four bad cases, three sessions side by side with four threads
each) took 20.4 minutes, and one of the grade took 14.4 minutes, while a
sign-off of another build ran on the same machine.

9.6 Hold Budgets
----------------

Hold is checked at FF with 10 ps of uncertainty, and at SS, in both modes.
Every hold figure below is at FF unless SS is named. The flow pads hold to
0 ps on estimated wires, after the tree and at global routing, and to a
margin of 5 ps on the extracted wires after detailed routing. Estimated
wires read the port and partition paths faster than extraction does, and a
margin taken on them left buffers with 30 to 50 ps of hold slack on the
final layout (run record Hold buffers of release 1.1). The 5 ps margin is
kept for a level's hold reading worse in the flat timing of the slice than
alone. No per-path comparison of the two has been made, and the flat timing,
which fails below 0 ps, is the check.

Each partition edge between two levels' registers shares its hold budget as
the setup budgets of section 9.4 are shared. The driving side guarantees a
minimum output time G after its own mean clock arrival, by a minimum output
delay of -G on the port, which its flow and sign-off check as an output hold
requirement. The receiving side counts an input that changes no sooner than
G less S after its own mean clock arrival, where S is the most by which the
top's tree may clock the receiving level's registers later than the driving
level's. The figures are given in the following table.

======  =========  ===========================================================
Figure  Value      Basis
======  =========  ===========================================================
G       40 ps      a register's clock to output, port buffer and wire. In
                   release 1.1 the earliest output left 65.5 ps after the mean
                   at FF (``wb_word[118]`` of the lookup/replay partition) and
                   69.5 ps in the bank (``res_counter[3]``), and 134.7 ps and
                   145.0 ps at SS.
S       25 ps      the most by which a bank's mean register arrival may lie
                   from the lookup/replay partition's, at either corner and
                   in either mode, which the flat timing checks. The levels'
                   means lay 22.2 ps apart at FF in release 1.1 and 11.9 ps
                   in its 1.3 GHz grade. In release 1.3 they lie 24.9 ps
                   apart at SS and 20.6 ps at FF (24.7 ps and 20.5 ps in the
                   ECO revision, 4.6 ps and 6.0 ps in the grade).
G - S   15 ps      the minimum input delay of every partition input from
                   another level's register
======  =========  ===========================================================

One pair of figures serves both corners, because the driver is held to G
at both and the flat timing holds S at both. The levels' trees of release
1.1 would not pass that rule at SS, where they lay 43.0 ps apart. Its
crossing paths met hold there all the same, since the earliest output left
134.7 ps after its mean.

The edges and their budgets are given in the following table.

=====================================  ===================  ============  =============
Edge                                   Driving side         Guarantee     Counted at
                                                                          the receiver
=====================================  ===================  ============  =============
bank ``res_*`` to lookup               bank E7              40 ps         15 ps
``bank_res_*``
lookup ``wb_*`` to bank ``wb_*``       lookup E10           40 ps         15 ps
(counter macro write pins)
top E2 copy to bank and lookup         top E2, reset        by the top's  15 ps
``req_*``, ``rst_n``                   registers            hold check
lookup events to the top               lookup E10           none          by the top's
(``rsp_*``, ``prb_*``, ``pro_*``,                                         hold check
``err_*``)
``scan_in``, ``scan_en``               top ports            none          0 ps
``lkp_req_*`` into E1 (top)            decrypt pipeline     0 ps          0 ps
E12 to ``lkp_rsp_*``, ``lkp_ready``    top E12              0 ps          --
``ring_in_*``, ``ring_out_*``          ring neighbours      0 ps          0 ps
``scan_out``                           partitions, top      0 ps          --
=====================================  ===================  ============  =============

The top times its own registers against the partitions' timing models,
whose hold requirement at each input pin comes from the partition's own
paths with the 15 ps counted. Where a top path into a partition pin is
shorter than that, the top's own hold repair pads it in the channel, so the
top's guarantee to the partitions is held by the top's sign-off and by the
flat timing, and needs no figure of its own. The same holds for the events
that the lookup/replay partition sends to the top, and for ``scan_in``,
which a partition counts at 0 ps after its own mean although the top's port
counts 0 ps after the top's. The customer gives only maximum delays for the
slice's ports, so every port of the slice keeps a minimum input or output
delay of 0 ps. That is the slice's assumption, which chip integration must
confirm (Puku-KC Integration Notes, section 4).

In the scan shift mode the budgets are the same figures. Hold does not
depend on the period, so the 100 MHz shift clock changes no figure. Every
scan flip-flop takes its scan input in shift, so the functional register
paths are not timed there, but the port paths into the counter macros' write
pins and every chain link are. No chain crosses from one partition into
another. Each runs from a top scan port into one partition and back out to a
top scan port (section 11), so a chain meets a partition edge only at
``scan_in`` and ``scan_out``, at 0 ps. Inside a level the flip-flops are cut
into bands by x, each band is one chain with its own ports, and each chain is
stitched from south to north, so that each link joins two neighbouring
flip-flops. A link's hold rests on the skew between
their leaves, and it is padded on the extracted wires to the 5 ps margin like
any other path.

The key bank's macros have their clock pins taken off the tree while it is
built and hung on it afterwards, each on a buffer of its own. With the
leaf's cell, driven from the leaf's input, the macros were clocked 22 ps
after the flip-flops' mean at FF, and the 50 ps hold requirement of the
counter macros' write pins then took 257 of a bank's 881 hold buffers. The
buffer is the tree's root cell, and the router may not change it. A
counter macro's buffer is driven from the net one level above its leaf,
which on the development build of commit ebca6a0 clocks the counter macros 11 to 15 ps ahead of the
flip-flops' mean of 77.0 ps at FF. The earlier clock gives their read paths
that much more setup time and takes it from the paths into their pins. The
tag macros take their inputs from the bank's own registers and stay on
their leaf's input, 2 to 4 ps after the mean. Clocked ahead too, they set
the bank model's earliest clock path 15 ps earlier, and the top's tree grew
by 26 buffers to balance it (run record Hold recovery, runs to the final
layout, run 4).

The top's port registers in the west column stay on the balanced tree with
the rest of the top (section 9.2). A lead of 25 ps on the lookup input
registers was tried and dropped. It halved the hold buffers on the
``lkp_*`` inputs but moved the same need onto the paths and chain links
that leave those registers, and the tree that built it was 40 to 55 ps
longer by the tree builder's report (run record Hold recovery, runs to the
final layout, run 1).

The flip-flops that ECO 1 and ECO 2 add join existing leaves, so their clock
arrives with their neighbours'. Their load delays every sink of that leaf by
a little, so the ECO scripts repair hold over the whole level on the routed
database, to the same 5 ps margin, and each ECO configuration is signed off
over the whole level. The ECO revision and ECO 2 alone are also timed flat,
as the base is, in both modes at both corners, so that the skew between the
levels and the joined-wire hold of each partition edge are checked with the
new flip-flops in place. The 1.3 GHz grade keeps every figure of this
section, because hold does not depend on the period. In release 1.1 its levels' means lay 11.9 ps
apart at FF.

=================
10. Size and Ways
=================

The ways per bucket set the size. ``WAYS`` is planned at 2 and accepted from 1
to 3, with 512 entries per way. The consequences of each value are given in
the following table.

======  =======  ======  ===============  ==========  ===========================
WAYS    Entries  Macros  Key-store bits   Macro row   Floorplan
======  =======  ======  ===============  ==========  ===========================
1       512      12      11 (way bit 0)   51.44 um    bank narrows, redrawn
2       1,024    24      11               102.88 um   as section 7
3       1,536    36      12               154.32 um   bank and outline redrawn
======  =======  ======  ===============  ==========  ===========================

At 1 the way field stays one bit wide and is tied to 0, and the key-store
address keeps its 11 bits. At 3 the bank widens by 51.44 um, and the bank and
the outline are derived again.

``WAYS`` is set to the value whose relative errors against 111,000 placed
instances and 24 macros add up to the least, with N placed instances and M
macros::

  error = abs(N - 111,000) / 111,000 + abs(M - 24) / 24

Because 1 and 3 start 0.5 behind on macros, 2 is kept unless its instance
error exceeds that of another value by more than 0.5.

The design was built at ``WAYS`` of 2, and its counts are given per level in
the following table. Synthesis cells exclude the partitions at the top.
Placed instances are counted at the stage named, and the top's count leaves
out the five partition instances that its own figure (10,740) includes.

=========  ======  ==========  ================  =========================================================
Level      Copies  Synthesis   Placed            Run record
                   cells       instances
=========  ======  ==========  ================  =========================================================
kc_bank    4       3,954       7,139 (final)     Key bank to the final layout and sign-off
kc_lookup  1       5,161       9,550 (final)     Lookup/replay partition to the final layout and sign-off
kc_slice   1       4,860       10,735 (placed)   Top level, first runs to detailed placement
total              25,837      48,841
=========  ======  ==========  ================  =========================================================

The table was the planned size, 48,841 placed instances. It held the hold
buffers of its builds, 6,214 of them at the specified outline in release
1.1. The recovery of section 9.6 removed 5,356 of these, which no function
needs, so the planned size is 43,485 placed instances, against which the
target check holds the measured count within 10%. No logic was added or
removed. At the specified outline
of section 7 release 1.1 counted 6,411 for a bank, 9,512 for the
lookup/replay partition and 11,205 for the top, 46,361 in all (run record
Sign-off of both revisions). The development build of commit ebca6a0
counts 5,546, 7,827 and 10,847, 40,858 in all, 6.0% below the planned size
(run record Hold recovery, runs to the final layout).

The values 1 and 3 were not built, and their counts are estimates. Of the
bank's 1,247 flip-flops, 291 belong to each way (its read words, syndromes
and compare results), which is 23.3%. The bank's cells and placed instances
are scaled by that share for each way added or removed, which is 923 cells
and 1,666 placed instances per bank, and the lookup/replay partition and the
top are taken as unchanged. The counts and errors are given in the following
table.

======  ========  ===============  ================  ==============  ===========
WAYS    Basis     Synthesis cells  Placed instances  Instance error  Total error
======  ========  ===============  ================  ==============  ===========
1       estimate  about 22,100     about 42,200      0.62            1.12
2       measured  25,837           48,841            0.56            0.56
3       estimate  about 29,500     about 55,500      0.50            1.00
======  ========  ===============  ================  ==============  ===========

``WAYS`` is 2. It has the least total error, because a third way would lower
the instance error by only 0.06 while it adds 0.5 on macros, and it would
need a macro row of 154.32 um and a new floorplan. The slice stays 56% below
the customer's estimate of placed instances, because the specified function
needs far fewer cells than estimated, and no logic is added to reach a size.
This miss is listed as open with its figure and cause.

========
11. Scan
========

Each partition has separate chains and scan ports, declared in its RTL and
stitched in the layout. No chain mixes clock domains, and no chain holds more
than 600 flip-flops. The chains are listed in the following table, with the
flip-flops and chain lengths of the stitched layouts.

=============  ======  ========  ===================  =========  ==========  =============
Level          Chains  Clock     Top ports            Capacity   Flip-flops  Chain lengths
=============  ======  ========  ===================  =========  ==========  =============
u_bank0        4       clk       scan_in[3:0]         2,400      1,247       311 to 312
u_bank1        4       clk       scan_in[7:4]         2,400      1,247       311 to 312
u_bank2        4       clk       scan_in[11:8]        2,400      1,247       311 to 312
u_bank3        4       clk       scan_in[15:12]       2,400      1,247       311 to 312
u_lookup       6       clk       scan_in[21:16]       3,600      2,307       to be measured
top            4       clk       scan_in[25:22]       2,400      1,286       320 to 322
top            1       ring_clk  scan_in[26]          600        288         288
=============  ======  ========  ===================  =========  ==========  =============

The bank figures come from the run record Key bank, first run to detailed
placement, and the top's from the run record Top level, first runs to
detailed placement. The lookup/replay figure is the flip-flop count of its
synthesized netlist (run record Lookup/replay partition, first runs to
detailed placement), and its chain lengths are to be measured. The
asynchronous flip-flops of the reset synchronisers are on no chain
(section 6.4), and the 22 flip-flops of the clock-domain synchronisers are
kept off the chains, so that each first stage drives only its second stage.
``scan_out`` uses the same bit numbers as ``scan_in``, 27 chains in all.

================
12. Late Changes
================

Both late changes are prepared in the base design. ECO 1 adds the group-flag
match in the bank between tag compare and counter select, so the request's
group bit is a bank input from the start and the lookup/replay unit passes the
spare result codes 6 and 7 through as drop reasons. ECO 2 adds a sticky
multiple-hit flag and its mask in the top, read over the ring at the spare
address 0x0C. The four bank results are therefore visible in the top at
cycle 7, and the ring read path has a spare input that reads zero.

Each late change is a revision of its own. The base RTL, bench and flow
scripts stay as they are, so the base design is rebuilt and delivered
unchanged. A revision's RTL and bench changes are patches that make applies
to a copy of ``rtl/`` and ``tb/`` in the build folder, and its layout is an
edit of the base level's routed database by a script of its own. The
revision has its own sign-off configuration with the base level's limits.

12.1 ECO 1, Group-Flag Match
----------------------------

In the ECO 1 revision a lookup whose address and key ID find a live slot
takes drop reason FLAG_MISMATCH (code 6) when the slot's flag differs from
``lkp_req_group`` (Puku-KC Interface, section 4). The revision awaits the
customer's security approval, so the base design, without the match, stays
the one delivered until then. The change lies in the bank alone. The
lookup/replay unit already passes code 6 through as a drop reason and treats
it like NO_KEY, so such a frame writes no counter, enters no update-table
entry and raises no promotion.

The request's group bit travels with the request from the bank's input
registers to cycle 5. There each way compares the corrected flag of the slot
that matches the key ID with it, and the result is registered at E6 with the
other compare results. In cycle 6 a lookup whose found way has the flag
missed takes code 6 before the ACCEPT and NO_KEY decision. Probes are not
judged, because an INSERT that rekeys a slot with the other flag must still
find its entry, or it would store the address a second time. The registers
that the change adds are listed in the following table. Each joins the clock
leaf of the registers of its stage, and the scan chain link nearest to it.

==================  =======  ================================  ==========================
Register            Loaded   Content                           Clock leaf of
==================  =======  ================================  ==========================
s3_group            E3       ``req_group``                     ``s3_key_id``, ungated
s4_group            E4       ``s3_group``                      ``s4_key_id``, ungated
s5_group            E5       ``s4_group``                      ``s5_key_id``, ungated
s6_flag_miss[1:0]   E6       key ID matched in the way, flag   ``s6_slot_match``, behind
                             differs from the group bit        the stage-6 tag gate
==================  =======  ================================  ==========================

The revision is built by ``make kc_bank-eco1``. The patched bank is
synthesized with the base's script and settings, and the edit reads the
base's final database and writes its own final database, DEF, netlist, GDS
and parasitics, and the bank's abstract and timing views at each corner. The
edit finds every object by name. It takes the names of the new registers
from the revision's synthesized netlist, joins each to the clock net and scan
enable of a register of its stage, writes the 14 gates of the match, places
each new cell at the mean of its neighbours and legalises only the new cells,
with the others locked. It then breaks the chain link nearest to each new
flip-flop, mends the new ends that fall under the level's hold margin with
buffers, stops on a setup miss or on a failing end outside the new logic,
and routes again only the nets whose pins changed. The edited netlist is
proved equivalent to the patched RTL by the equivalence checker, and the
revision's bench adds the run ``flag`` to the base's runs. The targets of the
revision are given in the following table.

=======================  ==============================================================
Target                   Result
=======================  ==============================================================
kc_bank-eco1-synth       patched bank synthesized with the base's script and settings
kc_bank-eco1-final       edited layout, netlist, GDS and parasitics
kc_bank-eco1-views       abstract and timing views of the edited bank
kc_bank-eco1-equiv       edited netlist against the patched RTL
kc_bank-eco1-count       cells added, removed, moved and resized, at most 1% of the
                         base level's placed instances
kc_bank-eco1-scan        shift through every chain of the edited netlist, every
                         new scan flip-flop checked at its place, and the bad cases
eco1-bench               every run of the revision's bench on the patched RTL
kc_bank-eco1             all of the above but the bench
=======================  ==============================================================

The edit's figures in the sign-off run of both revisions are given in the
following table. Slack is that of sign-off on the extracted final layout.

=================================  ==============================
Figure                             ECO 1 bank
=================================  ==============================
base placed instances              6,411
cells added                        24
cells removed, moved, resized      0, 0, 0
share of placed instances          0.37%, against 1%
nets routed again                  55
router violations                  0
setup slack, SS                    56.2 ps, as the base
hold slack, FF                     13.1 ps, as the base
scan chains (flip-flops)           312, 315, 314, 311
equivalence with the patched RTL   equivalent
=================================  ==============================

The 24 cells are the five flip-flops, the 14 gates and five hold buffers,
four on the group bit's way from its port to s3_group and one on the scan
input of a new flip-flop. The port's minimum input delay of 0 ps left that
register 30 to 41 ps short of hold on the global routes. The revision's
bench passes all 11 runs, covers every line and branch of the RTL and
catches 28 of 30 mutants and 20 of 20 in control logic.

The revision's whole sign-off passes, its frozen check included, in which
ports, pins, pin order, outline, placement and clock tree are unchanged but
for the five listed flip-flops on existing clock leaves.

12.2 ECO 2, Multiple-Hit Flag
-----------------------------

In the ECO 2 revision the top records a lookup or probe for which two or
more banks found the address, in the sticky flag of the ring register
MULTI_HIT at 0x0C, with a mask written over the ring (Puku-KC Interface,
section 8.1). The change lies in the top alone, in the install engine, the
ring node, the handshake unit and their wiring. The partitions, the top's
ports and its clock tree stay as they are.

The install engine taps the four bank results, which the banks register at
E7 on their way to the lookup/replay partition. A bank counts when its
result is valid and its code is neither MISS nor ECC, which is code bit 1 or
equal bits 2 and 0, so the FLAG_MISMATCH code of ECO 1 counts too. Two or
more banks set the flag register at E8, three edges before the ERRORS bits
of the same operation are set at E11. CLEAR_ERRORS clears the flag in the
cycle that clears the ERRORS bits, and a hit in that cycle keeps it set, as
an error keeps its bit. The core reset clears it through the top's copy of
the distributed reset. The mask register stands among the ring node's
command registers and is cleared by the ring reset. The registers that the
change adds are listed in the following table.

===================================  ========  ========  ==================================
Register                             Clock     Reset     Clock leaf and chain of
===================================  ========  ========  ==================================
u_install.multi_hit_q                clk       core      u_install.errors_q[0]
u_ring_node.multi_hit_mask_q         ring_clk  ring      u_ring_node.frame_reg_q[2]
u_ring_sync.u_sync_multi_hit         ring_clk  none      the core-level synchroniser, no
(two stages)                                             chain
u_ring_sync.u_sync_multi_hit_mask    clk       none      the command-request synchroniser,
(two stages)                                             no chain
===================================  ========  ========  ==================================

The flag and the mask each cross as a level through ``kc_sync``, the scheme of
the core levels and the handshake requests (section 6.2), with the same
bound of one ``clk`` period into the first stage. The flag register drives
its first stage directly and needs no copy beside it, because nothing else
reads it across the domains. The clear needs no crossing of its own, because
CLEAR_ERRORS reaches the core through the command handshake. The customer's
estimate of three flip-flops leaves the crossings out. The flag is set in
``clk`` and read in ``ring_clk``, and the mask is written in ``ring_clk``
and used in ``clk``, so each takes the two stages that every level of the
base takes, and the change has six flip-flops and 38 gates. The core reset
clears the flag by the second ``clk`` edge after ``rst_n`` falls, and the
ring side sees it within three ``ring_clk`` cycles more, 13.7 ns in all,
which the 16 ns minimum of ``rst_n`` covers (section 6.3).

The revision is built by ``make kc_slice-eco2``, and with the ECO 1 banks by
``make kc_slice-eco12``, which applies the patches of both revisions in
order. The patched top is synthesized with the base's script and settings,
and the edit reads the base top's final database and writes its own final
database, DEF, netlist, GDS and parasitics. The edit finds every object by
name: registers by their synthesized names, the bank results by the
partitions' pins and the ring inputs by their port buffers. It takes the
names of the new registers from the revision's synthesized netlist and stops
if that netlist adds any other. The 38 gates are written out in the script.
Each new cell is placed beside a named register or pin, fill is taken out
only around it, and only the new cells are legalised, with the others
locked. Each new flip-flop takes the clock leaf of the register beside it.
The two scan flip-flops enter that register's chain just ahead of it, and
the synchroniser stages stay plain flip-flops off the chains, as in the
base. The flag takes the core reset after the buffer that follows the top's
reset register where there is one, because that register's output lies on
the slowest reset paths. Repair may change only new cells and nets, and the
edit stops on a router violation or a setup or hold miss at the new
registers. The edited netlist is proved equivalent to the patched RTL by the
equivalence checker, which needs both clocks named for the top. The
revision's bench adds the run ``multi_hit`` to the base's runs, and
``eco12`` runs those of both revisions. The ``eco12`` edit is the same, with
the timing views and GDS of the ECO 1 banks. The targets are given in the
following table, and each has its ``eco12`` twin.

=======================  ==============================================================
Target                   Result
=======================  ==============================================================
kc_slice-eco2-synth      patched top synthesized with the base's script and settings
kc_slice-eco2-final      edited layout, netlist, GDS and parasitics
kc_slice-eco2-equiv      edited netlist against the patched RTL
kc_slice-eco2-count      cells added, removed, moved and resized, at most 1% of the
                         base top's placed instances
kc_slice-eco2-scan       shift through every chain of the edited netlist and the
                         revision's partition netlists, every new scan flip-flop
                         checked at its place, and the bad cases
eco2-bench               every run of the revision's bench on the patched RTL
kc_slice-eco2            the equivalence, count and scan targets
=======================  ==============================================================

The scan shift of a revision runs its own netlists, the edited level and
the partitions that the revision takes, so the ECO revision's top shifts
its chains through the four ECO 1 banks. Every flip-flop that a change adds
is found against the base netlists. Each new scan flip-flop must hold a
``scan_in`` bit that differs from its neighbours at exactly its place in
the chain, and pass it to ``scan_out`` after the rest of the chain, and
each new synchroniser stage must be a plain flip-flop off the chains. The
places of the new scan flip-flops are given in the following table, where a
bank register stands in chains 1, 5, 9 and 13 or 2, 6, 10 and 14 of the
slice, one for each bank.

==================================  ======  ==========  ======================================
Register                            Chain   Place       Between
==================================  ======  ==========  ======================================
``s3_group``                        bank 1  256 of 315  ``u_hash.g_row[0].row_bits[26]``,
                                                        ``u_hash.g_row[2].row_bits[44]``
``s4_group``                        bank 1  270 of 315  ``u_hash.g_row[6].row_bits[44]``,
                                                        ``u_hash.g_row[5].row_bits[44]``
``s5_group``                        bank 1  236 of 315  ``s3_addr[30]``,
                                                        ``u_hash.g_row[0].row_bits[45]``
``s6_flag_miss[0]``                 bank 2  164 of 314  ``s5_key_id[1]``, ``s6_counter[38]``
``s6_flag_miss[1]``                 bank 2  132 of 314  ``s6_entry[3]``, ``s5_tag_data[111]``
``u_install.multi_hit_q``           24      183 of 323  ``u_install.queue_addr_q[147]``,
                                                        ``u_install.errors_q[0]``
``u_ring_node.multi_hit_mask_q``    26      27 of 289   ``u_ring_node.frame_write_q``,
                                                        ``u_ring_node.frame_reg_q[2]``
==================================  ======  ==========  ======================================

Each check of a revision has bad cases that must fail: a new flip-flop
taken off its chain or with its scan enable held low, and for the
equivalence a new gate inverted or a new register's input tied low, which
end as not equivalent.

The edit's figures in the sign-off run of both revisions are given in the
following table. Slack is that of sign-off on the extracted final layout,
and the ``eco2`` edit gives the same figures as ``eco12``.

=================================  ==============================
Figure                             ECO revision top (eco12)
=================================  ==============================
base placed instances              11,210
cells added                        46
cells removed, moved, resized      0, 0, 0
share of placed instances          0.41%, against 1%
nets routed again                  111
router violations                  0
setup slack, SS                    66.3 ps, base 66.5 ps
hold slack, FF                     12.0 ps, base 13.0 ps
scan chains changed (flip-flops)   323 on clk, 289 on ring_clk
equivalence with the patched RTL   equivalent
=================================  ==============================

The 46 cells are the six flip-flops, the 38 gates and two cells of the
edit's repair. The sign-off timer reads the top's hold slack at 12.0 ps on
the scan link into ``u_install.op_code_q[2]``, an existing path of the base,
against 13.0 ps of hold in the base top. The revision's bench passes all 11
runs, and ``eco12`` passes all 12. In the ``eco12`` sign-off the bench
covers 99.4% of the lines and 98.1% of the branches and catches 30 of 30
mutants and 18 of 20 in control logic, both survivors in base logic.

The whole sign-off of each revision passes, its frozen, levels and crossing
checks included (run record Sign-off of both revisions).

==============
13. RTL Freeze
==============

The RTL was frozen at commit d6dcf3d, after the first whole sign-off runs of
every level and the protocol models' changes to the ring handshake. A later
change to ``rtl/`` needs a reason from a report, a review or a failing test,
and the late changes are patches in ``eco/`` that the build applies to a copy.

=================
14. 1.3 GHz Grade
=================

The 1.3 GHz grade (g1300) is the base revision of release 1.0.1 built for a
``clk`` period of 769.2 ps. It keeps the RTL, the three-level hierarchy with
its four bank instances, the 24 macros, the outlines and floorplans of
section 7, the layers, the mode and clock names and the SLVT share, and it
holds neither late change. Every signal pin of the top stands at the
release's place, on the same layer and with the same size, so that the chip
routes to either grade alike. The partitions' pins inside the slice are
placed for the grade's own netlists. The die-area goals, the IR-drop shares
and the bench goals, which count cycles, are the release's, and so are the
specified macro powers of 2 mW and 3 mW. Its limits equal those of the
release but for the ``clk`` period and the lookup interface budget. Every
other budget that is a share of the period follows the period in the
constraints and in the partitions' sign-off configurations (section 14.2),
and so do the bounds of one ``clk`` period and the port register skew. The
shift-mode constraints are those of the release, but for the top's crossing
bound of one ``clk`` period. The release's 1.2 GHz build, its constraints
and its sign-off configurations stay as they are.

The grade's timing figures in this section are estimates. They are the
release's own reports read again at 769.2 ps, not the results of a run of
the grade.

14.1 Clocks and Top Ports
-------------------------

The clocks of the grade are given in the following table, beside those of
the release.

==========  =====  ==================  ==================
Clock       Mode   Release 1.0.1       1.3 GHz grade
==========  =====  ==================  ==================
clk         func   833.3 ps, 1.2 GHz   769.2 ps, 1.3 GHz
ring_clk    func   4.0 ns, 250 MHz     4.0 ns, 250 MHz
both        shift  10 ns, 100 MHz      10 ns, 100 MHz
==========  =====  ==================  ==================

The corners and margins of section 2 stay as they are. Setup is timed at SS,
0.63 V and 100 C with 5% OCV and 25 ps of uncertainty, and hold also at FF
with 10 ps.

The top-level port budgets are given in the following table, counted as in
section 9.1. The inside figure is the period less the outside delay and
25 ps of setup uncertainty.

=====================================  ========  ===============  =============  ============
Ports                                  Clock     Release outside  Grade outside  Grade inside
=====================================  ========  ===============  =============  ============
lkp_req_* to E1 registers              clk       540 ps           500 ps         244.2 ps
E12 registers to lkp_rsp_*, lkp_ready  clk       540 ps           500 ps         244.2 ps
ring_in_* to ring registers            ring_clk  1.6 ns           1.6 ns         2.375 ns
ring registers to ring_out_*           ring_clk  1.6 ns           1.6 ns         2.375 ns
scan_in, scan_out (shift)              both      4.0 ns           4.0 ns         5.975 ns
=====================================  ========  ===============  =============  ============

The lookup interface keeps 65% of the period outside, because the decrypt
pipeline closes its header extract and key-RAM addressing at the same clock.
That is 499.98 ps at 769.2 ps. The limits and the top's constraints write
500 ps as a figure, not as a share, so the constraint is never below the
limit.

14.2 Partition Budgets
----------------------

The partition budgets of section 9.4 are shares of the period, and the grade
keeps every share. The grade's figures are given in the following table in
ns, to four decimals as the sign-off configurations write them. Each figure
is cut rather than rounded, so that the constraint's own value is never
below it (0.6 x 0.7692 = 0.46152 is written 0.4615, as 0.49998 was written
0.4999). The inside figure is the period less the outside share and 25 ps of
setup uncertainty. A bound is a maximum delay from the port or between the
clocks, without clock latency.

=========  ================================  =====  ===========  =======  =======  ======
Level      Ports                             Dir    Share        Release  Grade    Inside
=========  ================================  =====  ===========  =======  =======  ======
kc_bank    req_*                             in     25%          0.2083   0.1923   0.5519
kc_bank    rst_n                             in     25%          0.2083   0.1923   0.5519
kc_bank    wb_*                              in     50%          0.4166   0.3846   0.3596
kc_bank    res_*                             out    50%          0.4166   0.3846   0.3596
kc_bank    sweeping                          out    60%          0.4999   0.4615   0.2827
kc_bank    scan_en, scan_in*                 in     25%          0.2083   0.1923   0.5519
kc_bank    scan_out*                         out    50%          0.4166   0.3846   0.3596
kc_lookup  req_*                             in     50%          0.4166   0.3846   0.3596
kc_lookup  bank_res_*                        in     50%          0.4166   0.3846   0.3596
kc_lookup  rst_n                             in     25%          0.2083   0.1923   0.5519
kc_lookup  wb_*                              out    50%          0.4166   0.3846   0.3596
kc_lookup  rsp_*, prb_*, pro_*, err_*        out    60%          0.4999   0.4615   0.2827
kc_lookup  scan_en, scan_in*                 in     25%          0.2083   0.1923   0.5519
kc_lookup  scan_out*                         out    50%          0.4166   0.3846   0.3596
kc_slice   lkp_*                             both   65%          0.540    0.500    0.2442
kc_slice   scan_en, test_mode,               in     25%          0.2083   0.1923   0.5519
           scan_in[25:0]
kc_slice   scan_out[25:0]                    out    25%          0.2083   0.1923   0.5519
kc_slice   scan_in[26], ring_clk             in     25% of 4 ns  1.0      1.0      2.975
kc_slice   scan_out[26], ring_clk            out    50% of 4 ns  2.0      2.0      1.975
kc_slice   rst_n, ring_rst_n                 bound  one period   0.8333   0.7692
kc_slice   clk to ring_clk, ring_clk to clk  bound  one period   0.8333   0.7692
=========  ================================  =====  ===========  =======  =======  ======

The figures of chain 26 are those of the top's constraints, as shares of the
ring period. In the shift mode every partition port keeps 3.0 ns (30%) and
each scan port of the top 4.0 ns (40%) outside, as in the release.
``scan_en`` and ``test_mode`` are held at 0 in the functional mode, so their
budgets bind nothing there. The budgets across each partition edge add up as
follows.

* The top's fan-out copy beside a bank's command edge keeps 0.1923 ns for
  its clock to output and the short wire to ``req_*`` and ``rst_n``, and the
  bank keeps 0.5519 ns and the 25 ps of uncertainty, which make 0.7692 ns.
* The top keeps 0.3846 ns for the flight of the request fields along the
  middle channel to the lookup/replay partition, which keeps 0.3596 ns and
  the uncertainty, and the reset to that partition splits as a bank's does,
  so both add up to 0.7692 ns.
* A bank's results and the lookup/replay partition's inputs each keep
  0.3596 ns, which with one uncertainty leaves 0.7692 - 0.025 - 2 x 0.3596
  = 0.0250 ns for the flight across the channel, the same 25 ps as at
  1.2 GHz, because the even split leaves one uncertainty to the channel at
  any period.
* The write-back splits in the same way and leaves the channel the same
  25 ps, and the bank's 0.3596 ns must still hold the sweep multiplexer, the
  hold buffers and 55 ps of derated macro setup.
* The lookup/replay partition keeps 0.2827 ns and the uncertainty for its
  responses, probe results, promotion requests and errors, and the top
  keeps 0.4615 ns for their flight along the middle channel to its own
  registers, 0.7692 ns in all.
* A bank's ``sweeping`` output to the install engine splits in the same way,
  0.2827 ns and the uncertainty in the bank and 0.4615 ns in the top.
* A partition's last scan flip-flop keeps 0.3596 ns and the uncertainty, the
  top's flight to ``scan_out`` 0.1923 ns and the outside 0.1923 ns, which
  make 0.7692 ns.
* On the way in, the outside takes 0.1923 ns at the top's ``scan_in`` port
  and the partition counts on 0.1923 ns outside its own pin, so no share is
  left for the top's wire from the north edge to the pin. This edge does
  not add up at either period. It is met because a partition's own path
  from the pin to its first scan flip-flop is far shorter than its budget,
  with 158.9 ps of slack at the top in the release (``scan_in[10]`` into
  bank 2).

The shift mode's edges do not add up either. A partition counts on 3.0 ns
outside each scan port and the top gives its own scan ports 4.0 ns, so the
two sides and the top's wire take more than the 10 ns cycle. These edges are
judged whole by the top's sign-off, which times the partition's arcs from
its timing view, and by the flat timing, and the release's shift paths in a
partition are about 0.35 ns long against their budget of 6.975 ns.

The specified macro powers stay at 2 mW and 3 mW, and the cells' power
rises with the clock, by 1.3 / 1.2 at the same activity in each cycle.
Taken on the whole power of each level, that scales the release's worst
static drop from 0.37% to 0.40% in a bank, from 0.12% to 0.13% in the
lookup/replay partition and from 1.89% to 2.05% at the top, within the
shares of 0.5% and 2.5%. These are estimates, and the grade's sign-off
measures the drop at its own workload.

The other figures that are shares of the period are given in the following
table, with the section that derives each.

==================================================  ================  ================
Figure                                              Release           Grade
==================================================  ================  ================
port register skew, 5% of the period (9.2)          41.7 ps           38.4 ps
crossing and reset bound, one clk period (6.2)      833.3 ps          769.2 ps
command fields taken within 3 clk cycles (6.2)      2.5 ns            2.31 ns
minimum rst_n of 16 ns in clk cycles (6.3)          20 (16.7 ns)      21 (16.15 ns)
minimum ring_rst_n of 12 ns in clk cycles (6.3)     15 (12.5 ns)      16 (12.31 ns)
one ring_clk cycle in clk cycles (6.3)              4.8               5.2
core-busy at the ring side after a request (6.3)    14.5 ns           14.31 ns
steps of the ring_rst_n minimum (6.3)               6.5 ns            6.31 ns
cycle 4 left after macro read and setup (9.3)       about 550 ps      about 486 ps
model optimism tolerance of 2 ps (9.5)              0.24% of period   0.26% of period
==================================================  ================  ================

The release measured 5.3 to 11.2 ps of port register skew (release 1.0.1
sign-off), well within 38.4 ps. Figures that bound from above are cut, as
the budgets are. The minimum lengths of both resets stay as
section 6.3 derives them in ``ring_clk`` cycles, and only their counts in
``clk`` cycles rise. Core-busy still reaches the ring side before Q+5. The
top's shift-mode constraints bound the crossings between the clocks to one
``clk`` period as the functional mode does, 769.2 ps, and no other shift
figure changes.

14.3 Release Paths at 769.2 ps
------------------------------

The release's worst paths are read again at 769.2 ps in the following table.
Slack is that of the release 1.0.1 sign-off of each level at SS in the
functional mode, or of the release 1.0.1 flat timing where the level is
flat. The period is 64.1 ps shorter. A path between registers, or under a
bound of one period, loses all of it. A port path whose outside delay is a
share of the period loses only the rest, which is 32.05 ps at 50%, 25.64 ps
at 60% and 48.08 ps at 25%. The lookup interface keeps 500 ps outside
instead of 540 ps, so its paths lose 24.1 ps. The ring and the shift mode
keep their periods, and their paths lose nothing but those under the bound
of one ``clk`` period, which lose the whole 64.1 ps in both modes. The top times a crossing from register
to register through the partitions' timing views, so there a crossing loses
the whole 64.1 ps, while each partition sees its own end of it as a port
path. The estimates are taken from the reports' unrounded slack.

===========  =========  ==================================  =======  =====  =======
Class        Level      Worst path                          Release  Loss   Grade
                                                            (ps)     (ps)   (ps)
===========  =========  ==================================  =======  =====  =======
bypass       kc_lookup  u_update_table.key_addr[31] to      49.7     64.1   -14.4
                        s9_value[31]
bypass       kc_lookup  s9_pn[5] to rsp_drop[1] register    63.9     64.1   -0.2
bypass       flat       u_lookup/s8_res_bucket[19] to       42.0     64.1   -22.1
                        u_lookup/s9_value[31]
compare      kc_bank    s5_tag_syndrome[8] to s6_hit[1]     133.7    64.1   69.6
compare      kc_bank    s6_hit[0] to res_corrected          193.7    64.1   129.6
                        register
macro read   kc_bank    g_tag[0] macro rd_out[36] to        56.2     64.1   -7.9
                        s5_tag_syndrome[6]
crossing     kc_slice   u_lookup/prb_valid to               130.5    64.1   66.4
                        u_install.probe_entry_q[7]
crossing     kc_slice   u_lookup/wb_word[51] to             153.3    64.1   89.2
                        u_bank0/wb_word[51]
crossing     kc_bank    wb_bucket[6] to counter macro       56.7     32.05  24.6
                        waddr_in[6]
crossing     kc_bank    sweeping register to sweeping       68.8     25.64  43.1
crossing     kc_lookup  req_op[0] to pipe_init[3]           82.7     32.05  50.7
crossing     kc_lookup  pro_valid register to pro_valid     75.4     25.64  49.8
interface    kc_slice   lkp_req_addr[40] to                 66.5     24.1   42.4
                        u_iface.in_addr_q[40]
interface    kc_slice   u_iface.ready_q to lkp_ready        91.2     24.1   67.1
ring         kc_slice   ring_in_data[0] to                  1,476.1  0      1,476.1
                        u_ring_sync.ring_cmd_row_q[2]
ring         kc_slice   u_ring_node.out_valid_q to          2,187.6  0      2,187.6
                        ring_out_valid
ring         kc_slice   u_ring_sync.ring_cmd_pn_q[21] to    529.0    64.1   464.9
                        u_ring_sync.core_cmd_pn_q[21]
reset        kc_slice   rst_n to u_iface.bank_rst_n_q[0]    163.6    64.1   99.5
scan         kc_slice   scan_in[10] to u_bank2/scan_in[2]   158.9    48.08  110.8
scan         kc_slice   u_bank3/scan_out[3] to              178.5    48.08  130.4
                        scan_out[15]
install      kc_slice   u_install.probe_occupied_q[2] to    79.2     64.1   15.1
                        u_install.write_key_addr_q[8]
===========  =========  ==================================  =======  =====  =======

The classes are the counter bypass of cycles 8 and 9 (bypass), the tag
compare of cycle 5 and the counter select of cycle 6 in a bank (compare),
the crossings between levels through the top channels (crossing), the
lookup interface ports (interface), and the ring, the command crossing
between the clocks, the reset bound and the scan ports in the functional
mode. Two rows fall in none of these classes. They are the bank's tag read
in cycle 4, which is the bank's worst path, and the top's install engine,
which becomes the top's worst path at the grade.

Read this way, the release's layouts miss the grade in a bank and in the
lookup/replay partition. The bank's tag read (macro clock to output and
syndrome) misses by 7.9 ps and is the bank's only endpoint below zero,
while its counter read and its tag macro address keep 5.8 ps. In the
lookup/replay partition the update-table match of cycle 8 misses by up to
14.4 ps on 21 bits of ``s9_value``, and the compare of cycle 9 into
``rsp_drop[1]`` by 0.2 ps, which makes 22 endpoints below zero. Flat timing
puts the same match 22.1 ps short, and it lists only its five worst paths,
all in this class. At the top the release's worst path is a lookup
interface input, whose outside delay falls by 40 ps with the period, so it
keeps 42.4 ps rather than the 2.4 ps that a plain subtraction gives. The
top's worst path at the grade is then in the install engine, with 15.1 ps,
and no top path falls below zero.

The top's sign-off also checks the minimum period that each partition's
timing view states at its clock pin. The view is written by the router's
timer, and states the period less the partition's worst slack in that
timer's own reading of the final layout, not the sign-off figure. The
release's views state 782.9 ps for a bank (50.4 ps of slack in the router's
reading, 56.2 ps at sign-off) and 795.3 ps for the lookup/replay partition
(38.0 ps against 49.7 ps). Both are over the grade's period, by 13.7 ps and
26.1 ps, so the top's sign-off would fail its minimum period check on the
release's views, and a partition closed by its sign-off figure alone could
still fail it. The partitions of the grade are therefore closed until the
router's own reading is positive as well.

Hold is checked at the same clock edge at both registers, so it does not
depend on the period. The release's hold slack at FF (13.1 ps in a bank,
11.5 ps in the lookup/replay partition, 13.0 ps at the top and 12.0 ps in
flat timing) therefore stands for the same layouts at 769.2 ps, and the
crossings between the clocks have no hold check at either period. The ring
keeps its 4 ns and the shift mode its 10 ns, so the release's shift slack
(6.63 ns in a bank and 6.51 ns in the lookup/replay partition) is
unchanged. The top's 0.53 ns is on the command crossing under the bound of
one ``clk`` period, so it falls by 64.1 ps to about 0.46 ns.
