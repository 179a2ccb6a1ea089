#####################
Puku-KC Design Review
#####################

=========
1. Record
=========

The plan was reviewed before any design work in a reading that had only the
requirements and the plan, and that worked concrete cases through it. Findings
R1 to R12 come from that review, and cases C1 to C4 from a second reading of
the plan against the requirements. Counterexamples M1 to M12 come from the
protocol models, the message model and the pipeline model. Findings F1 to
F6 come from a review of the floorplan at the specified outline (Puku-KC
Specification, section 7), in a reading that had only the requirements and
that section, at its first sizing of 152 rows and 1,653 sites. Cases E1 to
E4 are hazards of ECO 1 (Puku-KC Specification, section 12.1), worked
through when the change was designed, and cases E5 to E8 are those of ECO 2
(section 12.2). Findings H1 to H8 come from a reading of release 1.0 for
what chip integration needs to take its hand-off, and are fixed in release
1.0.1 (Puku-KC Releases). Findings G1.1 to G1.9 come from a review of the
plan of the 1.3 GHz grade (Puku-KC Specification, section 14) in a reading
that had only the requirements, the grade's clock and lookup budget, and
that section, and that worked its budgets, hold, scan shift and port
registers through in numbers. Findings P1.1 to P1.7 come from a review of
the hold budgets (Puku-KC Specification, section 9.6) in a reading that had
only the requirements and that section, and that worked through in numbers
a budget larger than the driver guarantees, skew between partitions, scan
shift across a partition edge, the ECO flip-flops on existing leaves and the
grade's period. The plan was
changed for each fault, and the Puku-KC Specification and the Puku-KC
Interface state the result. The last column names the testbench runs, the
models, the floorplan check (the script in CI that holds the placed design to
the floorplan and scan targets) and the sign-off checks that cover each
case.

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
     - ``resets_ring`` (ring reset alone in mid-traffic), ``matrix`` (ENABLE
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
     - ``bypass`` (insert then lookup 1 to 8 cycles apart), ``ecc``, and
       sign-off ``gatesim`` (both runs on netlists from random and all-ones
       memory)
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
     - ``resets_core`` (full request rate across a reset and its sweep)
   * - R8
     - Choosing ``WAYS`` by instances alone could pick 3, with a 12-bit
       key-store address, 36 macros and a 154 um macro row that a 114 um bank
       cannot hold. At 1 a zero-width way field broke the 11-bit address.
     - moderate
     - ``WAYS`` is judged on instances and macros together, the consequences
       of 3 are stated, and at 1 the way bit is tied to 0.
     - synthesis and placed counts in the run records of the three levels,
       choice and estimates in the Puku-KC Specification, section 10
   * - R9
     - A 2.0% top share of the IR drop, fed at one point per bump,
       extrapolated to about 2.4% from the macros alone (64 mW, 1.4 W/mm2),
       while a partition measured near 0.2%.
     - moderate
     - The limit is shared as 0.5% per partition and 2.5% at the top, and the
       top is fed from points spread under the bump pads.
     - sign-off ``ir`` at every level (bank 0.25%, lookup/replay 0.13%, top
       to be run)
   * - R10
     - With unsnapped partition sizes a 2:1 outline forced the channels to
       13.5 um, over the 12 um limit.
     - moderate
     - The outline is derived from sizes snapped to rows and sites. Every
       channel is 11.88 um except the one east of the lookup/replay
       partition (10.908 um), and the ratio is 2:1 within a row.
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
     - Port budgets count from the mean clock arrival at the port
       registers, which stay on the balanced tree within 5% of the period of
       that mean. The chip balances the decrypt pipeline's clock to the
       slice's mean insertion delay (Puku-KC Integration Notes, section 4).
       Cycle 11 absorbs the skew to the partitions' leaves.
     - sign-off ``clocks`` (port-register skew) and ``slack`` (port budgets)
       of the top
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
     - ``resets_transfer`` (each reset in each cycle of a command's
       transfer), ``resets_ring``, ``ring``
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
   * - M1
     - An INSERT was taken and its status captured, but the ring side had
       not yet seen the acknowledge when a core reset cleared it. With
       CORE_RESET only for an outstanding command, the ring side kept its
       request high for ever.
     - serious
     - On seeing a core reset the ring side always withdraws its request,
       and returns CORE_RESET only if it had taken no status for the
       command.
     - ``resets_transfer``, message model
   * - M2
     - A CMD write arrived as the core entered reset. Software read
       CORE_RESET, and the core, out of reset, still saw the stale request
       and ran the command, which gave a second status.
     - serious
     - After a core reset the core takes a command only once it has seen
       the request low.
     - ``resets_transfer``, message model
   * - M3
     - A DELETE's status was posted, then a ring reset and a core reset
       followed. Core-busy dropped while the status request was still seen,
       because they cross on separate synchronisers, and an INSERT received
       the DELETE's NOT_READY status.
     - serious
     - A CMD write is also refused while the ring side sees the status
       request.
     - ``resets_ring``, ``resets_min``, message model
   * - M4
     - A status was held unread when a core reset withdrew its request. The
       core left reset idle, software read STATUS, and the ring side sent
       an acknowledge that the core did not expect.
     - moderate
     - The status is acknowledged when software reads STATUS, and only
       while the ring side still sees the request and not the core in
       reset.
     - ``resets_min``, message model
   * - M5
     - The ring side saw the core reset first and returned CORE_RESET, and
       then took the stale status request as well, which gave two statuses.
     - moderate
     - The ring side takes no status while it sees the core in reset.
     - ``resets_min``, message model
   * - M9
     - A frame accepted on a NEW slot queued a promotion. A rekey then
       rewrote the current slot and left the other slot NEW, and the
       promotion made the key installed last OLD, never to be promoted.
     - serious
     - A rekey that rewrites the current slot marks a NEW other slot OLD.
     - ``rekey``, message model
   * - M6 to M8, M10 to M12
     - M6 and M8 confirm cases C3 and C1. M7 delivered a status twice when
       a ring reset cleared the acknowledge before the core had sampled it.
       M10 to M12 confirm R1, the seven-entry update table and the counter
       initial value on the write-back path.
     - no new fault
     - No rule changed. M7 is excluded because every ring-side level lasts a
       ring cycle and the core samples it.
     - message model, pipeline model, ``bypass``
   * - F1
     - All four banks would stand half a pitch (0.024 um) off the top's M5
       tracks, since a bank's tracks start 0.012 um from its origin (bank 0
       at 11.892 um, 247.5 pitches), and banks 1 and 3 end on the die edge,
       so moving the east channel cannot realign them.
     - no fault
     - The top's M4 and M5 tracks start at the offsets of bank 0's pins
       (0.006 and 0.036 um, section 7.4), and the east channel takes four
       sites less so that banks 1 and 3 land on them. The die width follows
       from the channel, so the east banks move with it.
     - top global and detailed route with no pin-access failure, sign-off
       ``routing`` at the top
   * - F2
     - The bank misses 46%. It was sized on 837.0 um2 of cells measured with
       the former row's taps, and its facing-pair floorplan has 809.8 um2,
       which reads 0.445.
     - moderate
     - The outline is sized again on the measured 808.0 um2, at 151 rows and
       1,637 sites, which reads 0.460. The density is measured at the
       floorplan, as the sizes are.
     - floorplan check ``density`` at every partition
   * - F3
     - Hold delay at the macro inputs is not budgeted. At five buffers an
       input in the gaps, a tag gap needs 730 buffers (33% of its area) and
       a counter gap 800 to 1,440.
     - moderate
     - Measured instead. The write mask of a counter macro is one net. Hold
       repair after the tree put 881 buffers in the bank, 29 of them in the
       tag gap, 52 and 106 in the counter gaps, and the other 694 outside
       the gaps. The bank routed with no overflow and no router violations.
     - run record Floorplan at the specified outline, sign-off ``slack``
   * - F4
     - 418 sites give the lookup/replay partition 0.505 at the first sizing,
       not the stated 0.504, and above 50%.
     - minor
     - The second sizing gives it 424 sites at 0.500.
     - floorplan check ``density``
   * - F5
     - The macro widths are not whole sites, so three gaps of 137 sites
       cannot all start and end on sites, and a macro on the core edge puts
       its M4 pins 0.012 um off the tracks.
     - minor
     - The floorplan shrinks the gap by a site until the snapped row fits
       (131 sites at the second sizing), and the macros stand at 0.576 um,
       with their pins on the M4 tracks.
     - floorplan check ``pin_gap``, sign-off ``routing``
   * - F6
     - 809.8 um2 of bank cells cannot hold the customer's estimate of about
       20,000 instances a bank.
     - no fault
     - The estimate is not a target of the floorplan. The measured counts
       and the planned size are in section 10.
     - targets check ``instances``
   * - E1
     - A probe judged by the flag. An INSERT that rekeys a slot with the
       other flag gets code 6 from its probe, finds no entry, and stores the
       address a second time in another bank.
     - serious
     - Only lookups are judged by the flag, probes find their entry whatever
       the command's flag.
     - ``flag`` (rekey of the current slot with the other flag in both ways
       of every bank, key-store address checked), ``rekey``
   * - E2
     - A frame of the other flag with a high packet number that wrote its
       counter would leave the client's later frames as REPLAY, and one on a
       NEW slot would promote it.
     - no fault
     - The lookup/replay unit counts code 6 as not found, so the frame writes
       no counter, enters no update-table entry and raises no promotion.
     - ``flag`` (frames of both flags on both slots of one client at
       spacings 1 to 9, a third rekey after such frames on a NEW slot),
       ``workload`` (a share of the frames on a slot of the other flag)
   * - E3
     - A single-bit error on a flag bit would give code 6 to a frame of the
       right flag if the raw word were compared.
     - no fault
     - The flag is taken from the corrected word, as the key ID is.
     - ``flag`` (bit 53 and bit 56 flipped in both ways of every bank, both
       flipped for ECC)
   * - E4
     - A rekey that changes a slot's flag while frames of the old flag are
       in flight, with its counter value in the update table.
     - no fault
     - The tag word is written at E4 of the install's slot, so frames behind
       it are judged by the new flag and see the new counter through the
       bypass.
     - ``flag`` (frames of the old and the new flag 1 to 8 slots behind the
       rekey, and across a rekey to a key of the other flag)
   * - E5
     - A clear racing a new set. If CLEAR_ERRORS won over a multiple hit in
       the same cycle, the flag would read clear while the address is still
       stored twice.
     - moderate
     - The hit wins, as an error does over the clear of its ERRORS bit.
     - ``multi_hit`` (a tag error and a multiple hit set ERRORS bit 0 and
       the flag at one edge, swept over 24 offsets around the clear, and
       both must read alike)
   * - E6
     - A flag set in ``clk`` and read in ``ring_clk``, and a mask written in
       ``ring_clk`` and used in ``clk``, would cross without a synchroniser.
     - serious
     - Each crosses as a level through ``kc_sync``, and the revision's
       sign-off configuration lists both. That takes four flip-flops beyond
       the estimate of three.
     - sign-off ``crossings``, ``multi_hit`` (reads around mask writes)
   * - E7
     - A bank that returns ECC beside one that holds the address would set
       the flag on a single hit, and one that returns FLAG_MISMATCH in the
       ECO 1 banks would not count.
     - moderate
     - A bank counts when its code is neither MISS nor ECC.
     - ``multi_hit`` (a lookup that finds one copy beside an uncorrectable
       one, copies in every pair of banks), ``multi_hit`` of ``eco12``,
       ``workload`` (flag clear after single hits)
   * - E8
     - Each reset alone must leave the flag and the mask defined, also for
       a read right after it.
     - moderate
     - The core reset clears the flag and keeps the mask, and the ring reset
       clears the mask and keeps the flag. The flag's clear reaches the ring
       side within the minimum length of ``rst_n``.
     - ``multi_hit`` (each reset alone in mid-traffic, a read in the first
       ring cycle after the core reset and right after the first ENUM after
       the ring reset)
   * - H1
     - The chip times the slice by its timing models, and sign-off does not
       compare a model with its layout, so a model faster than its layout
       would hide a miss at the chip. The integration notes also said that
       the exceptions left out of the models could only make them tighter,
       but the slice model accepts ``rst_n`` up to 177 ps later than the
       slice's reset bound allows.
     - serious
     - Every model of both revisions is compared with its layout at three
       corners, and may be at most 2 ps optimistic (Puku-KC Specification,
       section 9.5). The worst is 0.9 ps. The integration notes give the
       reset bounds, case analysis and derate that the chip must apply.
     - ``make model-check`` in ``make own-checks`` and ``make handoff``,
       three bad cases (an output arc 10% faster, a setup 20 ps shorter, a
       hold arc removed)
   * - H2
     - 1,479 nets cross a partition edge, and the flat timing said that they
       were timed with their own level's wire. The timer keeps one network
       per net and the top's SPEF replaced the partitions' part, so 1,035 of
       them were timed with no wire at all.
     - moderate
     - Each such net is joined at the partition pin into one network and
       read last. Joining moves an endpoint by at most -59.0 ps of setup and
       -24.6 ps of hold, and the worst slacks by 0.05 ps.
     - ``make flat-timing`` (``flat_joined`` and ``join_change``), bad case
       of one net left unjoined
   * - H3
     - The ECO revision's top shifted its chains through the base bank
       netlists, so a new bank flip-flop left off its chain inside the top
       would not be seen there.
     - moderate
     - Each ECO configuration shifts its own netlists, and every new scan
       flip-flop is checked at its place in its chain (22 in the ECO
       revision's top). The new synchroniser stages must stay off the
       chains.
     - ``make kc_slice-eco12``, ``kc_slice-eco2``, ``kc_bank-eco1`` and
       ``make eco-scan``, five bad cases
   * - H4
     - The bad cases of the ECO 2 equivalence proof were made by hand and
       not kept, so the build never showed that proof failing.
     - minor
     - Four kept bad cases, a new gate inverted or a new register's input
       tied low in each ECO netlist, run after each pass and must not be
       equivalent.
     - ``LEVEL-REV-equiv`` of every ECO configuration
   * - H5
     - The README gave a bank at 51.7 mW beside a slice at 83.8 mW that
       counts each bank at 18.6 mW, and no basis for either.
     - minor
     - Each level's power and drop are given with the basis of its
       sign-off, the slice's power on both bases, and each drop on the
       specified basis (Puku-KC Specification, section 8).
     - sign-off ``power`` and ``ir`` of every level
   * - H6
     - Sign-off's DRC draws a sample of windows in each run: 36 of a bank's
       45, 58 of the slice's 288.
     - moderate
     - Sign-off's DRC was run again with other seeds on every level of both
       revisions until every window of each partition and every window
       of each slice top that holds a top-level wire or a partition edge
       had been drawn, 248 of 248 on each top with 33 seeds, with no
       judged marker (run record DRC windows of both revisions).
     - sign-off ``drc`` with ``--seed``, ``scripts/drc_windows.py``
   * - H7
     - Release 1.0 needed a repeated run of the two ECO tops to reach SIGNOFF
       PASS.
     - minor
     - One ``make signoff`` and one ``make handoff`` from a clean checkout
       of the release commit.
     - run record Release 1.0.1 sign-off
   * - H8
     - No record said which commit each release is and which run signs it
       off.
     - minor
     - Puku-KC Releases lists each release with its commit, changes, run
       and open items, and the README names the current release.
     - ``doc/releases.rst``
   * - G1.1
     - The section said that the grade's limits and constraints differ
       from the release's only in the period and the lookup budget.
       Every partition budget, the bounds of one ``clk`` period and the
       port register skew are shares of the period. Kept at the
       release's figures, a crossing of 800 ps between the clocks would
       pass against a period of 769.2 ps, and so would 40 ps of port
       register skew.
     - serious
     - Section 14 states that every share follows the period. The
       grade's constraints compute each budget from the period, and its
       sign-off configurations write the partition budgets at 769.2 ps
       (section 14.2).
     - sign-off ``sdc`` and ``slack`` of ``kc_bank-g1300``,
       ``kc_lookup-g1300`` and ``kc_slice-g1300``; ``make GRADE=g1300
       targets`` (port spread at 38.4 ps)
   * - G1.2
     - The top's sign-off checks the minimum period in each partition's
       timing view. The release's views state 782.9 ps (bank) and 795.3
       ps (lookup/replay), over 769.2 ps, and the figure is the router's
       reading of the partition, not the sign-off slack. A partition
       closed by its sign-off figure alone could still fail the top.
     - moderate
     - Section 14.3 explains the figure. The grade's partitions are
       closed until the router's own reading is positive, and their
       views state 740.9 ps and 743.0 ps.
     - sign-off ``slack`` of ``kc_slice-g1300`` (minimum period at the
       partition clock pins)
   * - G1.3
     - In the shift mode a partition counts on 3.0 ns outside each scan
       port and the top gives its scan ports 4.0 ns, so the two sides
       and the top's wire take more than the 10 ns cycle. A partition
       path of 6.5 ns would pass the partition and fail only the top.
     - moderate
     - No change of budget. The shift constraints of the partitions are
       the release's, and the top's sign-off and the flat timing judge
       these edges whole. Section 14.2 states the exception.
     - sign-off ``slack`` of ``kc_slice-g1300`` in the shift mode;
       ``make GRADE=g1300 flat-timing`` (shift mode)
   * - G1.4
     - The section kept the drop shares but gave no power or drop at 1.3
       GHz, nor which macro power the grade uses. At the same activity
       per cycle the power rises by 1.3 / 1.2, so a partition above
       0.46% of drop at 1.2 GHz would break its 0.5% share.
     - moderate
     - Section 14.2 keeps the specified 2 mW and 3 mW macro powers and
       gives the release's drops scaled by 1.3 / 1.2 as estimates
       (0.40%, 0.13% and 2.05%).
     - sign-off ``power`` and ``ir`` of the three grade configurations
       at the grade's workload; ``make GRADE=g1300 targets`` (drop
       shares)
   * - G1.5
     - The port register skew limit was written 38.5 ps, rounded up from
       38.46 ps, so a skew of 38.48 ps would pass.
     - minor
     - Written 38.4 ps, cut as the budgets are, in section 14.2 and in
       the targets check of the grade.
     - ``make GRADE=g1300 targets`` (port spread)
   * - G1.6
     - The section said that the ring and the shift mode lose nothing,
       but the command crossing under the bound of one ``clk`` period
       loses 64.1 ps in both modes.
     - minor
     - Section 14.3 names the paths under that bound as the exception.
       The top's shift constraints of the grade bound the crossings at
       769.2 ps.
     - sign-off ``slack`` of ``kc_slice-g1300`` in both modes
   * - G1.7
     - Three ``clk`` cycles were written 2.3 ns, short of 2.3076 ns, and
       the figures built on it (14.3 ns, 6.3 ns) were short in the same
       way.
     - minor
     - Written 2.31, 14.31 and 6.31 ns. The testbench takes its reset
       lengths and handshake times from the period that it runs at.
     - sign-off ``bench`` of the grade configurations
       (``+period_ns=0.7692``)
   * - G1.8
     - Two rows of section 14.3 ended on ``rsp_drop[1]`` and
       ``res_corrected``, which are also port names. Read as ports, they
       would lose only their share of 64.1 ps and change the count of
       missing endpoints.
     - minor
     - Both rows name the register as the endpoint, which loses the
       whole 64.1 ps.
     - section 14.3; run record 1.3 GHz grade, trial and closure (slack
       by class)
   * - G1.9
     - The lookup interface keeps 65% of the period, 499.98 ps, and the
       limit is 500 ps. Written as a share, the constraint would fall
       0.02 ps short of the limit.
     - minor
     - The top's constraints of the grade write 500 ps as a figure, and
       section 14.1 says so.
     - sign-off ``sdc`` of ``kc_slice-g1300`` (port budgets)
   * - P1.1
     - At SS the driver was held only to its 40 ps guarantee while the
       levels' means lay 43.0 ps apart in release 1.1, so a receiver that
       counts 15 ps could in principle see an input at -3.0 ps. The
       section's 91.7 ps rested on measured outputs, not on a check.
     - minor
     - The flat timing holds each bank's mean clock arrival within 25 ps
       of the lookup/replay partition's at every corner and in both modes,
       SS included, and times every crossing path with both levels'
       clocks. Section 9.6 says so.
     - ``make flat-timing`` (``level_skew``, ``flat_hold`` at both
       corners), bad case ``flat_timing_lookup_clock_late``
   * - P1.2
     - S was a measured figure that no check held. At 30 ps of skew an
       input counted at 15 ps arrives at 10 ps, and a path padded to the
       5 ps margin keeps 0 ps.
     - minor
     - The flat timing fails when a bank's mean clock arrival lies more
       than the constraints' ``edge_skew`` (25 ps) from the lookup/replay
       partition's, in both modes at both corners. Skew between the top and
       a partition is not budgeted, since the top times those edges against
       the partitions' models.
     - ``make flat-timing`` (``level_skew``), bad case
       ``flat_timing_lookup_clock_late``
   * - P1.3
     - The customer gives only maximum delays for the slice's ports, so
       0 ps at the lookup interface is an assumption, and the section had
       no row for the slice's outputs and ring inputs.
     - minor
     - Section 9.6 lists every slice port at a minimum delay of 0 ps as the
       slice's assumption, and the integration notes ask chip integration
       to confirm it.
     - sign-off ``slack`` of ``kc_slice`` (port paths at 0 ps), Puku-KC
       Integration Notes, section 4
   * - P1.4
     - ``scan_in`` is counted at 0 ps at a partition pin, but it comes from
       a top port at 0 ps after the top's mean, and the partition may be
       clocked later than the top.
     - minor
     - The top pads that path against the partition's model, whose hold
       requirement at ``scan_in`` holds the partition's own 0 ps. Section
       9.6 says so.
     - sign-off ``slack`` of ``kc_slice`` in the shift mode, ``make
       flat-timing`` (shift)
   * - P1.5
     - If each band were stitched from south to north into one chain, the
       link from the north end of one band to the south end of the next
       would join far leaves.
     - none
     - Each band is a chain of its own, with its own scan ports (section
       11), so no link joins two bands. Section 9.6 says so.
     - floorplan check (``chain/*``), ``make scan-shift``
   * - P1.6
     - An ECO flip-flop on an existing leaf loads that leaf and delays every
       sink on it, not only the new ones, by some picoseconds, which eats
       the margin of paths captured on it.
     - minor
     - The ECO scripts repair hold over the whole level on the routed
       database, and the ECO configurations are signed off over the whole
       level, with the model check of the ECO revision. The ECO revision
       and ECO 2 alone are timed flat as the base is, in both modes at both
       corners (Puku-KC Specification, section 9.6).
     - sign-off ``slack`` of ``kc_bank-eco1``, ``kc_slice-eco12`` and
       ``kc_slice-eco2``, ``make model-check`` (eco), ``make
       flat-timing-eco``
   * - P1.7
     - The evidence for the 5 ps margin compared the worst hold of each
       level with the flat timing's worst, which says nothing of how much
       one path loses between its level and the flat timing.
     - minor
     - Section 9.6 no longer derives the margin from those worst figures.
       The flat timing, which fails below 0 ps, is the check, and no
       per-path comparison has been made.
     - ``make flat-timing`` (``flat_hold``)
