#################
Puku-KC Interface
#################

===========
1. Function
===========

Puku-KC answers one key lookup per ``clk`` cycle for the decrypt pipeline on
its west edge. Each lookup names a transmitter address, a key ID and a packet
number, and gets a hit flag, a drop reason and an 11-bit key-store address 12
cycles later. Software manages the table over a 16-bit register ring on the
south edge, clocked by ``ring_clk``. It writes the hash matrices, enables the
table, inserts, rekeys and deletes entries, and reads the status of each
command. This document gives everything that is seen at the ports and
registers. The implementation is described in the Puku-KC Specification.
The 1.3 GHz grade of the base revision has the same ports, registers and
cycle counts, at its own clock (Puku-KC Specification, section 14).

========
2. Ports
========

The ports are listed in the following table. Inputs are sampled and outputs
driven at the rising edge of the clock named.

================  ===  =====  ========  =====  ===========================================
Port              Dir  Width  Clock     Edge   Description
================  ===  =====  ========  =====  ===========================================
clk               in   1                south  core clock, 1.2 GHz, or 1.3 GHz in the
                                               1.3 GHz grade
ring_clk          in   1                south  ring clock, 250 MHz, asynchronous to clk
rst_n             in   1      async     south  core reset, active low
ring_rst_n        in   1      async     south  ring reset, active low
lkp_req_valid     in   1      clk       west   a request is on the ports
lkp_req_addr      in   48     clk       west   transmitter address
lkp_req_key_id    in   2      clk       west   key ID
lkp_req_pn        in   48     clk       west   packet number
lkp_req_group     in   1      clk       west   1 for a group-addressed frame, compared with
                                               the slot flag in the ECO 1 revision
lkp_req_tag       in   16     clk       west   returned with the response
lkp_rsp_valid     out  1      clk       west   a response is on the ports
lkp_rsp_hit       out  1      clk       west   a slot was found (ACCEPT or REPLAY)
lkp_rsp_drop      out  3      clk       west   drop reason (section 4)
lkp_rsp_key_addr  out  11     clk       west   key-store address, 0 unless hit
lkp_rsp_tag       out  16     clk       west   the request's tag
lkp_ready         out  1      clk       west   requests are looked up (section 3)
ring_in_valid     in   1      ring_clk  south  a word is on ring_in_data
ring_in_data      in   16     ring_clk  south  ring word
ring_out_valid    out  1      ring_clk  south  a word is on ring_out_data
ring_out_data     out  16     ring_clk  south  ring word
scan_en           in   1      static    north  1 in the shift mode
test_mode         in   1      static    north  1 in test, bypasses the reset synchronisers
scan_in           in   27     shift     north  chain inputs
scan_out          out  27     shift     north  chain outputs
================  ===  =====  ========  =====  ===========================================

The assignment of the scan chains to ``scan_in`` and ``scan_out`` bits is
given in the Puku-KC Specification, section 11. In the functional mode
``scan_en`` and ``test_mode`` are 0.

==================
3. Lookup Protocol
==================

A request is a cycle in which ``lkp_req_valid`` is 1. The fields are sampled
only then. There is no back-pressure, and a request can arrive in each cycle.

A request is accepted if the core is out of reset at the edge that samples it
(section 10). Each accepted request gets one response, and no other request
gets one. If the request is on the ports in cycle 0, its response is on the
ports in cycle 12, so responses keep the order of the requests.
``lkp_rsp_tag`` returns ``lkp_req_tag`` unchanged.

In a cycle without a response ``lkp_rsp_valid``, ``lkp_rsp_hit`` and
``lkp_rsp_drop`` are 0, and ``lkp_rsp_key_addr`` and ``lkp_rsp_tag`` have no
defined value.

A request is looked up if ``lkp_ready`` is 1 in the cycle in which it is on
the ports. Otherwise it is answered with NOT_READY, reads no memory and
changes nothing. ``lkp_ready`` is 1 while the table is enabled, no bank is
sweeping and the core is out of reset. It rises when an ENABLE command takes
effect and falls when a DISABLE command takes effect or the core is reset.

==========
4. Results
==========

The drop reasons are listed in the following table.

====  =============  ===  ================  =============================================
Code  Name           Hit  Key-store addr.   Meaning
====  =============  ===  ================  =============================================
0     ACCEPT         1    slot used         slot found, packet number above its counter
1     MISS           0    0                 no readable entry holds the address
2     NO_KEY         0    0                 the entry has no live slot with the key ID
3     REPLAY         1    slot used         packet number at or below the slot counter
4     ECC            0    0                 an uncorrectable word decided the result
5     NOT_READY      0    0                 table disabled, sweeping or in reset
6     FLAG_MISMATCH  0    0                 the slot's flag differs from the group bit
                                            (ECO 1 revision only)
7     spare          0    0                 reserved for a later change
====  =============  ===  ================  =============================================

A request that is looked up gets its result by the following rules, applied
in order.

1. An entry is found if a way of any bank holds the request's address in a
   correctable tag word with a valid entry state. A found entry decides the
   result, whatever the other banks and ways hold. More than one way can hold
   the address only after an undetected error, and which of them is used is
   then not specified.
2. In the found entry, the slot is the live slot whose key ID equals
   ``lkp_req_key_id``. If no live slot has it, the result is NO_KEY. Both
   slots can have it only after an undetected error, and which is used is
   then not specified.
3. ECO 1 revision only: if the slot's flag (1 for a group key) differs from
   ``lkp_req_group``, the result is FLAG_MISMATCH. The counter is neither
   used nor changed, and no promotion is requested.
4. The slot's counter is the value written by the newest accepted frame or
   install on that slot that came before the request, and otherwise the value
   in memory. If the value in memory is used and its word is uncorrectable,
   the result is ECC.
5. If the packet number is above the counter, compared as unsigned 48-bit
   numbers, the result is ACCEPT and the counter becomes the packet number.
   Otherwise the result is REPLAY and the counter is unchanged.
6. If no entry is found and a tag word read for the request in any bank or way
   is uncorrectable, the result is ECC.
7. Otherwise the result is MISS.

Each later request sees the counter updates of the requests before it, at
any spacing, including the next cycle. The initial counter of a slot is set
by the INSERT command, so a frame is accepted only if its packet number
exceeds that value. In the base design ``lkp_req_group`` and the slot flags
are stored but not compared, and code 6 is never given. In the ECO 1
revision the flag is compared after a single-bit error in the tag word has
been corrected, and only for lookups, so an INSERT finds its entry whatever
the flag of the command. An ACCEPT on a slot in state NEW raises a promotion
request (section 6.3).

=============================
5. Hash and Key-Store Address
=============================

Each bank b hashes the 48-bit address with a 7 x 48 matrix over GF(2).
Bit i of the bucket is the parity of row i ANDed with the address, for i from
0 to 6. Row i of bank b is written by a MATRIX command. The address uses the
same bit numbering in ``lkp_req_addr`` and in the ARG_ADDR registers.

The key-store address names one slot. Its fields are given in the following
table.

=====  ======  ==========================================
Bits   Field   Value
=====  ======  ==========================================
10:9   bank    0 to 3
8:2    bucket  hash of the address in that bank
1      way     way within the bucket
0      slot    slot within the entry
=====  ======  ==========================================

With ``WAYS`` at 1 the way bit is 0. With ``WAYS`` at 3 the address has 12
bits, with the way in bits 2:1.

====================
6. Entries and Slots
====================

6.1 Entry State
---------------

An entry is stored in a tag word as laid out in the Puku-KC Specification,
section 4. Its 3-bit state holds the current slot in bit 2 and the state of
the other slot in bits 1:0. The codes are given in the following table.

====  ============  ==========  =======================
Code  Current slot  Other slot  Entry
====  ============  ==========  =======================
000                             invalid
001   0             EMPTY       valid
010   0             NEW         valid
011   0             OLD         valid
100                             unused, read as invalid
101   1             EMPTY       valid
110   1             NEW         valid
111   1             OLD         valid
====  ============  ==========  =======================

A slot is live if it is current, NEW or OLD. An EMPTY slot and the slots of
an invalid entry are not live, and an invalid entry never matches an
address. No entry holds one key ID in two live slots.

6.2 Insert, Rekey and Delete
----------------------------

An INSERT first looks for the address in all four banks.

If the address is not found, a new entry is made in the bank with the fewest
valid ways in its bucket, the lowest bank on a tie. Uncorrectable ways count
as free. The entry goes into the lowest free way (invalid or uncorrectable),
with state 001, slot 0 holding the key ID and flag, and the slot 1 fields 0.
The counter of slot 0 is set to the ARG_PN value, and KEY_ADDR names slot 0.
If all ways of the four buckets hold valid, correctable entries, the status
is TABLE_FULL.

If the address is found, the command is a rekey of that entry. The slot s is
the live slot that holds the key ID, and otherwise the slot that is not
current.

* If s is the current slot, its key ID and flag are written again. If the
  other slot is NEW, it becomes OLD, so that the key installed last stays
  current even when a promotion of the other slot is still pending.
  Otherwise the state is unchanged.
* Otherwise s takes the key ID and flag and is marked NEW. This holds also
  when s already held the same key ID as an OLD or NEW slot.

In both cases the counter of slot s is set to the ARG_PN value, and KEY_ADDR
names slot s.

A DELETE writes the state of the found entry to invalid and leaves the
counters alone. The other fields of an invalid entry are not specified.

6.3 Promotion
-------------

A frame accepted on a slot in state NEW raises a promotion request for that
address, key ID, bank, way and slot. Frames on a current or OLD slot never
raise one. The install engine queues up to four requests, and a request
leaves the queue when its probe is issued. A request that finds the queue full
is dropped, and the next frame accepted on the slot raises it again. Requests
raised while the table is disabled are discarded, and DISABLE empties the
queue.

The engine issues a request's probe only when no command is active or waiting.
A command that arrives while a promotion's probe is in flight waits for that
promotion to end, and a command goes before a promotion whose probe has not
been issued. The engine looks the address up again, and if the entry is still
in the same bank and way and the slot is still NEW with the same key ID, it
makes that slot current and marks the former current slot OLD. The counters
are not changed, and no status is reported. Otherwise the request is
discarded.

6.4 Example
-----------

The following table shows one entry through a sequence of rekeys. K0, K1 and
K2 are keys with key IDs 0, 1 and 2.

========================================  ==================  ====================
Event                                     State after         Slot 0, slot 1 after
========================================  ==================  ====================
INSERT with key ID 0                      001 (cur 0, EMPTY)  K0, none
INSERT with key ID 1 (rekey)              010 (cur 0, NEW)    K0, K1
frame accepted on K1, promotion done      111 (cur 1, OLD)    K0, K1
INSERT with key ID 0 (rekey, new key)     110 (cur 1, NEW)    new K0, K1
frame accepted on new K0, promotion done  011 (cur 0, OLD)    new K0, K1
INSERT with key ID 2 (rekey)              010 (cur 0, NEW)    new K0, K2
INSERT with key ID 0 (rekey, current)     011 (cur 0, OLD)    newer K0, K2
DELETE                                    000                 none
========================================  ==================  ====================

=======
7. Ring
=======

The ring carries 16-bit words. Each word that arrives with ``ring_in_valid``
is sent on ``ring_out_data`` with ``ring_out_valid`` one ``ring_clk`` cycle
later, changed only as described below. One cycle after a cycle without an
arriving word, ``ring_out_valid`` is 0.

Words come in frames of exactly two words, a header and then a data word.
``ring_in_valid`` may drop between frames and between the two words of a
frame. A word counter, cleared by the ring reset, tells a header from a data
word. The header fields are given in the following table.

=======  ================  ==============================================
Bits     Field             Values
=======  ================  ==============================================
15:14    type              0 ENUM, 1 WRITE, 2 READ, 3 READ_REPLY
13:8     node address      0 to 63
7:0      register address  section 8
=======  ================  ==============================================

The node acts on each frame as given in the following table.

===========  ===================  ======================================================
Type         Node address         Action
===========  ===================  ======================================================
ENUM         any                  take the header's node address as this node's address,
                                  become enumerated, forward the header with the address
                                  plus one (modulo 64) and the data word unchanged
WRITE        this node            write the data word to the register, forward the frame
                                  unchanged
READ         this node            forward the header with the type READ_REPLY and the
                                  register's value in place of the data word
READ_REPLY   any                  forward unchanged
WRITE, READ  another node, or     forward unchanged
             node not enumerated
===========  ===================  ======================================================

A node answers no address until the first ENUM after a ring reset. A later
ENUM gives it a new address. A READ returns the register's value as it was
before the edge that takes the data word.

============
8. Registers
============

The registers are 16 bits wide and are listed in the following table.
Unlisted addresses read as zero, and writes to them or to read-only registers
are ignored.

=========  ============  ======  ===============================================
Address    Name          Access  Content
=========  ============  ======  ===============================================
0x00       ID            R       0x4B43
0x01       ARG_ADDR0     RW      command address bits 15:0 (MATRIX: row data)
0x02       ARG_ADDR1     RW      command address bits 31:16
0x03       ARG_ADDR2     RW      command address bits 47:32
0x04       ARG_PN0       RW      initial counter bits 15:0
0x05       ARG_PN1       RW      initial counter bits 31:16
0x06       ARG_PN2       RW      initial counter bits 47:32
0x07       CMD           RW      command, a write starts it (section 9)
0x08       STATUS        R       status of the last command and state flags
0x09       KEY_ADDR      R       key-store address of the last command, bits
                                 10:0
0x0A       ERRORS        R       sticky error flags
0x0B       NODE          R       node address and enumeration
0x0C       spare         R       zero, MULTI_HIT in the ECO 2 revision (8.1)
0x0D       spare         R       zero
=========  ============  ======  ===============================================

The ring reset clears ARG_ADDR0 to ARG_PN2, CMD, KEY_ADDR and NODE, and
STATUS bits 15, 12, 10 and 9:0. STATUS bits 11, 13 and 14 follow the core.
The CMD fields are given in the following table.

=======  ==============================================================
Bits     Field
=======  ==============================================================
3:0      opcode
5:4      key ID (INSERT)
6        flag, 1 for a group key (INSERT)
8:7      bank (MATRIX)
11:9     matrix row, 0 to 6 (MATRIX)
13:12    unused
15:14    sequence tag, returned in STATUS
=======  ==============================================================

A read of CMD returns the last value written to it. The STATUS bits are given
in the following table.

=======  ==============================================================
Bits     Field
=======  ==============================================================
3:0      status code of the last command (section 9)
7:4      opcode of that command
9:8      sequence tag of that command
10       ring side busy, a command is outstanding
11       core in reset
12       refused, the last CMD write was refused
13       table enabled
14       table ready, as ``lkp_ready``
15       new status not yet read
=======  ==============================================================

Bits 11, 13 and 14 are core-domain levels seen through a synchroniser, so
they lag the core by up to three ``ring_clk`` cycles. A read of STATUS clears
bits 15 and 12 after it returns them. A status that arrives in the cycle of
that read is kept as a new status, with bit 15 set.

The ERRORS bits are given in the following table. They are set in the core
domain, read through a synchroniser, and cleared by the CLEAR_ERRORS command
and by the core reset. An error in the same cycle as the clear leaves its bit
set.

=======  ==============================================================
Bit      Set when
=======  ==============================================================
0        a lookup or probe read an uncorrectable tag word
1        a lookup got ECC because of its counter
2        a lookup or probe read a tag word with a single-bit error (any bank
         and way), or a lookup that found its entry read a counter word of
         either slot of that entry with a single-bit error
15:3     zero
=======  ==============================================================

NODE holds the node address in bits 5:0 and the enumerated flag in bit 15.
The other bits are zero.

KEY_ADDR is written with each new status. It holds the slot named in
section 6.2 after an INSERT with status OK, the entry's slot 0 after a DELETE
with status OK, and zero after any other status.

8.1 MULTI_HIT, ECO 2 Revision
-----------------------------

In the ECO 2 revision address 0x0C holds MULTI_HIT, a sticky flag that
records a lookup or probe for which two or more banks found the address.
That happens only when an address is stored twice, for example after an
undetected error in a tag word. The base design reads 0x0C as zero. The
fields are given in the following table.

=====  =====  ======  =====================================================
Bits   Name   Access  Content
=====  =====  ======  =====================================================
0      FLAG   R       a multiple hit was seen while MASK was 0
1      MASK   RW      1 stops multiple hits from setting FLAG
15:2          R       zero
=====  =====  ======  =====================================================

FLAG follows the rules below.

1. A bank finds the address when its result is neither MISS nor ECC, so an
   entry without a live slot of the key ID counts, and in a revision with
   ECO 1 so does one with the other flag. FLAG is set by a lookup that is
   looked up (``lkp_ready`` 1) and by the probe of an INSERT, a DELETE or a
   promotion, when two or more banks find the address. NOT_READY requests
   read no bank. Two ways of one bank that hold the address are not seen,
   because a bank returns one way.
2. MASK stops new multiple hits from setting FLAG, and does not clear it.
3. CLEAR_ERRORS clears FLAG with the ERRORS bits, and a core reset clears
   it. A multiple hit in the cycle of the clear leaves FLAG set.
4. A write changes MASK alone, and bit 0 of its data word is ignored.
5. FLAG is a core-domain bit read through a synchroniser, so a read shows a
   change up to three ``ring_clk`` cycles late. A MASK write takes effect in
   the core up to three ``clk`` cycles after the edge that takes its data
   word, and a multiple hit in that time may or may not set FLAG.

The reset values are given in the following table.

=====  ===========  ================  ====
Field  rst_n alone  ring_rst_n alone  both
=====  ===========  ================  ====
FLAG   0            kept              0
MASK   kept         0                 0
=====  ===========  ================  ====

FLAG reads 0 from two ``clk`` and three ``ring_clk`` cycles after ``rst_n``
falls (13.7 ns), which lies within the minimum length of ``rst_n``. A READ
whose data word is taken in the first ``ring_clk`` cycle after the core reset
therefore returns FLAG at 0 and MASK as it was. After a ring reset the node
needs an ENUM, and the first READ of MULTI_HIT behind it returns MASK at 0
and FLAG as it was.

===========
9. Commands
===========

A command is started by a write to CMD. It uses the argument registers as
they are at that write, and a later argument write changes only the next
command. The commands are listed in the following table.

=======  ============  ==========================  =====================================
Code     Name          Arguments                   Statuses
=======  ============  ==========================  =====================================
0        NOP                                       refused
1        INSERT        ARG_ADDR, ARG_PN, key ID,   OK, TABLE_FULL, NOT_READY, CORE_RESET
                       flag
2        DELETE        ARG_ADDR                    OK, NOT_FOUND, NOT_READY, CORE_RESET
3        MATRIX        bank, row, ARG_ADDR as row  SWEPT, NOT_READY, BAD_OPCODE (row 7),
                                                   CORE_RESET
4        ENABLE                                    OK, CORE_RESET
5        DISABLE                                   OK, CORE_RESET
6        CLEAR_ERRORS                              OK, CORE_RESET
7 to 15                                            BAD_OPCODE
=======  ============  ==========================  =====================================

The status codes are listed in the following table.

====  ==========  =================================================================
Code  Name        Meaning
====  ==========  =================================================================
0     NONE        no status since the ring reset
1     OK          done
2     TABLE_FULL  INSERT found no free way in the four buckets of the address
3     NOT_FOUND   DELETE found no entry with the address
4     NOT_READY   INSERT or DELETE while disabled, MATRIX while enabled
5     CORE_RESET  the core was in reset, or was reset before the command ended
6     BAD_OPCODE  opcode 7 to 15, or MATRIX row 7 while disabled
7     SWEPT       matrix row written and that bank's tag array cleared
====  ==========  =================================================================

The commands behave as follows.

* INSERT and DELETE follow section 6.2. Each waits for an idle lookup cycle
  for its probe and, if it writes, one more for its write, so it does not
  complete while requests arrive in each cycle.
* MATRIX writes one row of one bank's matrix and clears that bank's tag array
  (128 cycles). If that bank is still sweeping, it first waits for the sweep
  to end.
* ENABLE waits until no bank is sweeping, then enables the table. It is also
  OK when the table is already enabled.
* DISABLE disables the table at once, then waits 16 cycles until the
  requests looked up before it have finished and written their counters.
* CLEAR_ERRORS clears the ERRORS bits.

After power-up all 28 matrix rows must be written before ENABLE. They are kept
through a core reset.

9.1 Acceptance and Refusal
--------------------------

A write to CMD is handled by the first rule that applies, in this order.

1. It is refused if a command is outstanding (STATUS bit 10), if STATUS bit
   15 is set, if the core is still busy with an earlier command or still
   offers its status, or in the first cycles after a ring reset (section 10).
   A refusal sets STATUS bit 12 and starts nothing.
2. It is refused if the opcode is NOP.
3. It ends at once with CORE_RESET if the ring side sees the core in reset.
4. Otherwise the command is outstanding until its status arrives. The core
   answers opcodes 7 to 15 with BAD_OPCODE. It answers a MATRIX command with
   NOT_READY while the table is enabled, and with BAD_OPCODE for row 7.

A command that is not refused ends with one status, unless a ring reset
intervenes. When the status arrives, STATUS bits 3:0, 7:4 and 9:8 take the
status code, opcode and sequence tag, bit 15 is set, and KEY_ADDR is
written. Software must therefore read STATUS before it writes the next
command. That read acknowledges the status to the core, which holds the
status and stays busy until then. The core leaves busy only once it has seen
the read, so a CMD write whose data word comes less than four ``ring_clk``
cycles after the data word of the STATUS read can still be refused.

9.2 Commands and Resets
-----------------------

A core reset ends an outstanding command with CORE_RESET, with its opcode and
sequence tag, whatever stage it had reached, unless its status had already
arrived at the ring side, in which case that status stands and is read as
usual. A command written as the core reset begins ends with CORE_RESET and
is never carried out as well, because after its reset the core takes a
command only once it has seen the command request low. The table contents
after CORE_RESET are those of any core reset (all entries cleared), and a
MATRIX row may or may not have been written. The core-busy level is cleared,
so the next command is not refused on its account.

A ring reset clears the ring side, so STATUS reads NONE and no command is
outstanding. A command that the core had not yet taken is lost without a
status. A command that the core had taken goes on to completion. The core
holds its status until software has read it in STATUS, so a status that was
not read before the ring reset is offered again after it, and appears once as
a new status with its opcode and sequence tag. Until it is read the core is
busy and CMD writes are refused. A CORE_RESET status that the ring side made
itself and software had not read is lost. Software learns that a command was
lost when its next CMD write is accepted, because a write is accepted only
while the core is idle, so no older status can arrive after it.

When both resets are asserted, an outstanding command is lost, and STATUS
reads NONE after the release.

=======================
10. Resets at the Ports
=======================

The minimum lengths of the resets are derived in the Puku-KC Specification,
section 6.3. P and Q below are the release edges defined there.

After ``rst_n`` falls, at most one more response appears, in the cycle that
begins at the first ``clk`` edge. No request sampled from that edge to P+2 is
accepted, and the requests accepted before ``rst_n`` fell and not yet
answered are lost. ``lkp_ready`` is 0 from the second edge. The first request
accepted is the one sampled at P+3, and it is answered with NOT_READY, as is
every request until an ENABLE command takes effect. On the ring a core reset
changes only STATUS bits 11, 13 and 14 and the ERRORS register, and ends
commands as section 9.2 says.

After ``ring_rst_n`` falls, ``ring_out_valid`` is 0 from the first
``ring_clk`` edge, and the words that arrive until Q+1 are dropped. The word
taken at Q+2 is a header. A CMD write whose data word is taken before Q+5 is
refused, while the ring side waits for its copies of the core's levels to
settle. The node is not enumerated until the next ENUM.
Lookups go on through a ring reset.

With ``test_mode`` at 1 each reset synchroniser passes its port straight
through, and P and Q are the first ``clk`` and ``ring_clk`` edges after the
port rises. The first request accepted is then the one sampled at P+1, and
the ring node takes its first word at Q, as a header, and a CMD write whose
data word is taken before Q+3 is refused. ``test_mode`` is changed only while
both resets are asserted, and the minimum lengths are those of the functional
mode.

======================
11. Requests That Meet
======================

The outcome of each case in which requests meet on one address, slot, bucket
or memory port is given in the following table. An install operation uses an
idle cycle that the ports do not show, so a frame within a command's window
can see the table before or after the command. Which of the two it sees is
free, but it sees one or the other whole, and once a frame has seen the
change all later frames see it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two frames on one slot, k cycles apart, k from 1 up
     - The later frame compares with the counter as the earlier one left it.
       After an ACCEPT it needs a packet number above the earlier one.
   * - Frames on different slots of one entry, or on different entries of one
       bucket
     - Independent.
   * - A FLAG_MISMATCH frame and frames on its slot, at any spacing (ECO 1
       revision)
     - The FLAG_MISMATCH frame changes nothing. The frames behind it compare
       with the counter as the frames before it left it.
   * - A frame and an INSERT, rekey, DELETE or promotion on its entry
     - The frame sees the entry before or after the change (order free).
       A frame that sees the old entry and is accepted on the slot that the
       command initialises writes its counter first, so the slot ends with
       the ARG_PN value. A frame that sees the new entry compares with the
       ARG_PN value or a later update.
   * - A DELETE and frames on its entry
     - Frames that see the deletion get MISS, or the result of another way
       that holds the address. Earlier frames finish normally.
   * - A rekey and a promotion of the same entry whose probe has not been
       issued
     - The promotion is checked against the entry as the rekey left it. If
       the rekey gave the NEW slot another key ID, the promotion is
       discarded. If the rekey rewrote the current slot, the NEW slot became
       OLD, and the promotion is discarded. Otherwise the NEW slot is
       promoted. Where the rekey wrote the same key ID into that slot, the key
       promoted is the new one, and both keys stay live.
   * - A DELETE or an INSERT of another address and a pending promotion
     - The promotion finds no NEW slot with its key ID in the same bank and
       way, and is discarded.
   * - Several promotion requests for one slot
     - The first promotes, the others find the slot current and are
       discarded.
   * - A promotion and a command
     - One at a time. A command written while a promotion's probe is in
       flight waits for that promotion, and a command goes before a promotion
       whose probe has not been issued.
   * - A MATRIX command and requests
     - MATRIX runs only while the table is disabled, so requests get
       NOT_READY and read nothing.
   * - A sweep and requests or commands
     - Sweeps run only while the table is disabled. Requests get NOT_READY.
       INSERT and DELETE get NOT_READY. ENABLE waits for all sweeps, and
       MATRIX for a sweep of its bank.
   * - ENABLE or DISABLE and requests
     - A request is looked up if ``lkp_ready`` is 1 in its cycle. Requests
       looked up before a DISABLE complete normally, and their counter writes
       land before the DISABLE status.
   * - An INSERT and an uncorrectable tag word in the address's buckets
     - The uncorrectable way counts as free and can be overwritten.
   * - Two tag or counter accesses on one memory port
     - Not visible. Each cycle has one user of a tag port, and a counter read
       in the cycle of its write is covered by the bypass.
   * - An error and CLEAR_ERRORS in the same cycle
     - The error bit stays set.
   * - A status arrival and a STATUS read in the same cycle
     - The read returns the old value, and the new status stays unread.
   * - A command and a core reset, at any stage
     - CORE_RESET, unless the status had reached the ring side (section 9.2).
   * - A command and a ring reset, at any stage
     - If the core had taken the command, it completes and its status appears
       after the reset unless software had read it before. Otherwise it is
       lost without a status (section 9.2).
   * - A command and both resets
     - The command is lost, and STATUS reads NONE.
   * - A request in the first cycle after the core reset
     - Accepted at P+3 and answered with NOT_READY.
   * - A ring word in the first cycle after the ring reset
     - Taken at Q+2 as a header.
   * - A multiple hit and CLEAR_ERRORS in the same cycle (ECO 2 revision)
     - FLAG stays set (section 8.1).
   * - A multiple hit and a write that changes MASK (ECO 2 revision)
     - A hit within three ``clk`` cycles of the edge that takes the data
       word meets either value of MASK (order free). Later hits meet the new
       value.
   * - A multiple hit and a read of MULTI_HIT (ECO 2 revision)
     - A hit up to three ``ring_clk`` cycles before the edge that takes the
       data word may or may not show in the value read.
