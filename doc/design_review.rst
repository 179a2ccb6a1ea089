#####################
Puku-KC Design Review
#####################

=========
1. Record
=========

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. Findings
R1 to R12 come from that review, and cases C1 to C4 from a second reading of
the plan against the requirements. The plan was changed for each of them, and
the Puku-KC Specification and the Puku-KC Interface state the result. Bench
runs are named in the last column, and the floorplan check is the script in
CI that holds the placed design to the floorplan and scan targets.

The findings and cases are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 30 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - The update table dropped an update once the macro held it, but a
       request up to 7 cycles behind reads the macro before the write. With
       the counter at 999 and a frame with PN 1000 accepted, a copy 5 cycles
       later read 999, found no update and was accepted.
     - serious
     - Each update stays until its writer leaves cycle 16 (seven entries). A
       read and a write of one word in one cycle return the old word, in the
       macro models too.
     - ``bypass`` (second frame at spacings 1 to 9, higher, equal and lower
       PN, and right after an install), pipeline model
   * - R2
     - Every frame on a non-current slot asked for promotion. A late frame on
       the old key promoted it back, and the next rekey overwrote the key in
       use.
     - serious
     - Seven entry states, with the other slot EMPTY, NEW or OLD. Only a NEW
       slot is promoted, and the former current slot becomes OLD.
     - ``rekey``, message model
   * - R3
     - The enable bit lived in the ring domain. A ring reset alone disabled
       all lookups or enabled a half-written matrix, and an ENABLE could
       overtake a matrix write.
     - serious
     - The enable is a core register, reset by ``rst_n`` and written through
       the command handshake behind matrix writes.
     - ``resets`` (ring reset alone in mid-traffic), ``matrix`` (ENABLE
       right behind MATRIX)
   * - R4
     - After a new matrix the bank's entries sat in buckets that the new hash
       never reads. They could not be found or deleted, still counted as
       occupied, and a reinsert made a second copy.
     - serious
     - A matrix write clears that bank's tag array, and its status is SWEPT.
     - ``matrix`` (change a matrix with live entries, then look up, delete
       and reinsert)
   * - R5
     - Counter words were never written before their first install. A frame
       right behind an install read a random, often uncorrectable, counter and
       got ECC before the bypass could apply the install's value.
     - moderate
     - The reset sweep writes zero codewords into every counter. A counter
       error counts only if the bypass selects the macro value.
     - ``bypass`` (insert then lookup 1 to 8 cycles apart) on RTL and on
       netlists from random and all-ones memory
   * - R6
     - A rekey with the current slot's key ID wrote the other slot, so one
       entry held the key ID twice and a frame matched both.
     - moderate
     - A rekey writes the slot that already holds its key ID.
     - ``rekey`` (rekey that keeps key ID 0)
   * - R7
     - The reset sweep wrote tags in every cycle, against the rule that only
       the install engine writes tags, in idle cycles.
     - minor
     - The sweeps own the macro ports while the table is disabled, and
       NOT_READY requests read no macro.
     - ``resets`` (full request rate across a reset and its sweep)
   * - R8
     - Choosing ``WAYS`` by instances alone could pick 3, with a 12-bit
       key-store address, 36 macros and a 154 um macro row that a 114 um bank
       cannot hold. At 1 a zero-width way field broke the 11-bit address.
     - moderate
     - ``WAYS`` is judged on instances and macros together, the consequences
       of 3 are stated, and at 1 the way bit is tied to 0.
     - first synthesis counts in the run records, choice in the
       specification
   * - R9
     - A 2.0% top share of the IR drop, fed at one point per bump,
       extrapolated to about 2.4% from the macros alone (64 mW, 1.4 W/mm2),
       while a partition measured near 0.2%.
     - moderate
     - The limit is shared as 0.5% per partition and 2.5% at the top, and the
       top is fed from points spread under the bump pads.
     - IR run of the first top grid with macro power, sign-off ``ir`` at
       every level
   * - R10
     - With unsnapped partition sizes a 2:1 outline forced the channels to
       13.5 um, over the 12 um limit.
     - moderate
     - The outline is derived from sizes snapped to rows and sites, with
       all channels 11.88 um and the ratio 2:1 to the site.
     - floorplan check (outline ratio, channel widths)
   * - R11
     - A mirrored bank cannot keep pins on both M4 and M6 (or M3 and M5) of
       one edge on the top's tracks, because the offsets conflict.
     - minor
     - One pin layer per edge direction, M4 east and west, M5 north and
       south, with bank sizes and positions that keep all copies on track.
     - floorplan check (pin layers), top global route without pin-access
       failures
   * - R12
     - Sign-off's utilisation counts macros and taps over the core, so a bank
       at 46% reads about 61% there.
     - minor
     - The project's script measures the specified density, and the README
       says which figure is compared.
     - floorplan check (density per partition)
   * - C1
     - A rekey that reused an OLD slot holding the same key ID left it OLD.
       It was never promoted, and the next rekey with a third key ID
       overwrote the key in use.
     - serious
     - A rekey marks the written slot NEW whenever it is not the current
       slot, also when it already held the key ID. A rewritten current slot
       stays current.
     - ``rekey`` (rekey sequence 0, 1, 0, 2 with frames on each new key)
   * - C2
     - The output budget left out clock latency. After 540 ps and 25 ps of
       uncertainty, 268 ps must also cover the latency to the response
       register, about 200 ps on a tree balanced with the partitions,
       leaving 68 ps for the register and the buffer.
     - moderate
     - Port budgets count from the mean arrival at the port registers, and
       the port registers have a short branch with at most 90 ps of latency
       and 30 ps of spread. Cycle 11 absorbs the difference to the partition
       tree.
     - sign-off timing of the top (port budgets, port-register skew), clock
       latency report after clock tree synthesis
   * - C3
     - After a ring reset alone, the next command could read the status and
       key-store address of the one before it. After a core reset alone, a
       command already taken had no defined status and could block the ring
       side.
     - serious
     - A core reset ends an outstanding command with CORE_RESET and clears
       both handshake sides. After a ring reset the held status is delivered
       with its opcode and sequence tag, and commands are refused until it is
       read.
     - ``resets`` (each reset in each cycle of a command's transfer),
       ``ring``
   * - C4
     - An uncorrectable tag word in bank 0 gave ECC for a client stored in
       bank 2, blocked every client of that bucket, and could not be removed
       by insert or delete.
     - serious
     - A valid match in any way or bank wins over an uncorrectable word
       elsewhere. Probes report uncorrectable ways, and an insert treats them
       as free and overwrites them.
     - ``ecc`` (double-bit error beside a live client, then insert into that
       bucket)
