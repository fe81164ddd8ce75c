==========================
Tororo-CPT design review
==========================

The architecture was reviewed against the Tororo-CPT statement of work before
design work began, by working concrete cases through it. A second pass checked
the revised plan, and the implementation added faults of its own. Every fault
below was shown with a failing case, and the architecture was fixed before the
RTL. The table gives each fault, its severity, the fix or the reason for none,
and the test or run that covers it. Test names refer to the case folders in
``tests/cases`` and the runs of the testbench.

1. Findings on the plan
=======================

The findings of the first review are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A user on resource blocks 100 to 109 needs r(600) onward, but the
       reference restarted at r(0) for each group, so a 0.3 rad rotation
       measured 2.28 rad. PT-RS spacing, scrambling identity and port were
       ignored too.
     - High
     - Pilot descriptor per user, c\ :sub:`init` per user and symbol, Gold
       generator moved by jump matrices to the group's first index.
     - r1_reference, model self-test
   * - R2
     - A pilot-less symbol pushed 256 predictions through the multipliers, so
       the next symbol ended about 2,600 cycles after its last pilot against
       2,560 at N = 6.
     - High
     - A predicted user takes two cycles and no multiplier, so the stacked case
       takes about 1,880 cycles.
     - r2_pilotless, update_cycles
   * - R3
     - The engine judged from ``pilot_tlast`` that the stream had passed a
       user whose vector was still in the CORDIC, so the last measured user was
       lost in every symbol.
     - High
     - Group and symbol-end entries travel through the FIFO, and the engine
       decides only from its head.
     - r3_tail
   * - R4
     - The early SRAM clock was sized at SS, and at FF the lead shrank to 30 to
       34 ps against 55 ps of derated hold.
     - High
     - Lead set for hold at FF (about 55 ps there, 100 to 120 ps at SS).
     - First clock-tree run, hold at every macro input at FF
   * - R5
     - A registered ``slot_tready`` was already high from the previous symbol's
       tags, so the next symbol's first beat was taken before its coefficients
       existed.
     - Medium
     - ``slot_tready`` falls after every ``slot_tlast`` beat and rises only
       after the held tags are checked.
     - r5_back_to_back
   * - R6
     - With a transfer pending, a synchronously reset ``tready`` stayed high for
       one edge after the reset pin fell.
     - Medium
     - Withdrawn by C5, which synchronizes assertion and stages the resets.
     - Reset runs of the testbench
   * - R7
     - After an even number of writes the toggle was back at 0, so a core reset
       alone left the core on reset values while the ring read back the
       programmed ones. A ring reset alone failed the other way.
     - Medium
     - The ring publishes the bank again whenever either domain leaves reset and
       holds it until acknowledged.
     - r7_config, r7_defaults
   * - R8
     - With an 8-bit symbol count taken modulo 3, counts 255 and 0 used the same
       forward bank.
     - Medium
     - Two-bit modulo-3 pointer advancing with each sweep.
     - RTL assertion over more than three symbols (workload)
   * - R9
     - 136 one-beat groups in a row made a vector a cycle against one pop every
       five, and about 28 vectors were in flight when the FIFO filled.
     - Medium
     - Credits counting FIFO entries and vectors in flight drive
       ``pilot_tready``.
     - r9_one_beat
   * - R10
     - With the strobe at the on-air start, every symbol's pilots arrived after
       the next strobe and every user was predicted only.
     - Medium
     - The strobe marks the start of pilot delivery, and a sweep closes at its
       symbol-end entry.
     - r10_strobes
   * - R11
     - The cell table undercounted the rotator, coefficient generator and pilot
       estimator by several thousand cells.
     - Medium
     - Table recounted to 50,000 cells before buffers at N = 6.
     - First synthesis, cells per unit
   * - R12
     - With 28 multiplies, II was 4 at both N = 7 and N = 8, so an eighth
       multiplier was idle.
     - Medium
     - 29 multiplies and N limited to 4, 5, 6 or 8.
     - First synthesis, II and multiplier count

2. Findings on the revised plan
===============================

The findings of the second pass are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Symbol k has no pilots and the lowest user with pilots in k+1 is user
       100. Sweep k starts at strobe k+1 while the pilots of k+1 arrive, finds
       user 100 of k+1 at the FIFO head and applies it to symbol k, because
       entries carried no symbol. The symbol-end entry of k+1 then closes sweep
       k, and sweep k+1 gets no measurement. A measurement still in the CORDIC
       at the strobe falls into the wrong sweep the same way.
     - High
     - One symbol-end entry per symbol behind its measurements, at
       ``pilot_tlast`` or else at the next strobe or new symbol tag, and
       sweeps that predict, update or end only from FIFO entries.
     - rc1_gap_user100, r10_strobes
   * - C2
     - c\ :sub:`init` depends on the slot, which no port carried, and PT-RS
       needs the first DM-RS symbol of the slot.
     - High
     - ``pilot_slot`` port, and the DM-RS symbol mask in the descriptor.
     - rc2_slot
   * - C3
     - An odd PT-RS count left half of the last beat undefined.
     - Medium
     - ``pilot_tkeep``, with only present elements correlated and counted.
     - rc3_odd_ptrs
   * - C4
     - A sweep could overwrite the coefficient bank that the rotator was still
       reading while ``comb_tready`` held the data back.
     - High
     - The rotator locks a bank while it is in use, and the engine does not
       start a sweep into a locked bank.
     - rc4_stalled_data
   * - C5
     - The synchronized reset asserted without a clock edge. Reaching the
       state-memory interface registers inside their setup window while a
       write to user 200 was registered, it could clear address bit 7 alone
       and overwrite user 72's word with its descriptor. The gated ``tready``
       and ``tvalid`` outputs could also change anywhere in the cycle, so the
       neighbouring blocks could sample them differently.
     - Medium
     - Both assertion and release synchronized by plain flops, with
       ``port_rst`` (handshake registers and memory enables) asserted one
       cycle before ``rst`` and released one cycle after it.
     - Reset runs of the testbench, four-state simulation
   * - C6
     - Descriptors were merged only between sweeps, and a full 16-layer DM-RS
       sweep stays open for over 1,100 ring cycles, so a second descriptor
       written back to back over the ring overwrote the first, which was lost
       with no sign.
     - Medium
     - One pending descriptor, a busy status bit that software polls before
       each write, and a refused write that sets a sticky error.
     - rc6_desc_busy

3. Findings during implementation
=================================

The faults found while writing the specification and the model are listed in the
next table.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A bank locked by the first offered beat of its parity deadlocked when the
       data of symbol k-2 was presented before sweep k, which writes that bank.
     - High
     - The lock is set only when the waiting beat's tag matches a complete bank.
     - workload (data presented early), rc4_stalled_data
   * - P2
     - The data port has no slot tag, so data of symbol 2 of slot 1, presented
       early, matched the complete bank of symbol 2 of slot 0.
     - High
     - A bank is marked used when its data symbol's ``slot_tlast`` is accepted,
       and a used bank matches nothing until it is written again.
     - rc2_slot
   * - P3
     - A pilot beat accepted just after a strobe edge reached the estimator
       before the synchronized strobe and joined the wrong symbol.
     - Medium
     - No pilot beat is transferred in the 8 cycles after a strobe edge.
     - r10_strobes
   * - P4
     - Sweep s rewrites the bank of symbol s-4, so data of s-4 not yet offered
       when the pilots of s arrive can never be rotated.
     - Medium
     - Sources must offer data symbol T before the pilots of the fourth symbol
       after T. The symbol period guarantees this in the SoC.
     - Testbench pacing in every case
   * - P5
     - A user whose descriptor is written invalid stays tracked and is
       predicted in every sweep until a core reset. A base station releases a
       user index and gives it to another terminal within milliseconds, so the
       new terminal inherits a converged filter with a small covariance, and its
       first symbols are rotated by the old terminal's phase until the small
       gain pulls the filter over.
     - Medium
     - Kept in release 1.0, whose RTL stays frozen. Release 1.1 fixes it by an
       ECO on the released database: a descriptor merge with the valid bit clear
       clears the user's tracked flag. The findings on that change are in
       section 6.
     - The failing case of the release notes passes on the patched model.
       Testbench cases rc12_release_restart to rc15_release_reuse_queued
       (section 6)

4. Changes to the plan
======================

The implementation departs from the plan where the next table shows, each with its
reason and the test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 30 26

   * - Id
     - Change
     - Reason
     - Covered by
   * - D1
     - The pilot phase estimator's vectoring CORDIC is iterative (one iteration a
       cycle, one vector every 24 cycles) instead of a 24-stage pipeline.
     - The results are bit-identical, and the unit shrank by about 6,700 cells in
       trial synthesis. The first reason given, that group set-up already spaces
       the vectors by at least nine cycles so that the pipeline served no
       function, holds only for groups of 24 cycles or more. Groups of up to about
       12 beats are taken at one every 24 cycles: a symbol of 256 one-resource-block
       groups takes 6,191 cycles against 768 at the port and about 3,600 with a
       pipelined CORDIC, and a full 16-layer DM-RS symbol takes 16,817 (timeline
       run). The symbol timeline still holds, because the pilots of every symbol
       enter within one symbol period and no data symbol waits for the rotator
       (specification section 6).
     - r9_one_beat, r3_tail, timeline
   * - D2
     - The measurement FIFO holds 16 entries instead of 32.
     - Entries are reserved at group close and the estimator makes at most one
       measurement every 24 cycles, so the FIFO fills only while the engine
       stalls. A smaller FIFO holds ``pilot_tready`` low sooner and loses
       nothing.
     - r9_one_beat, rc4_stalled_data

5. Findings on the signed-off design
====================================

A review of the signed-off design (commit f5388d1) read the repository without
running it. Its findings are listed in the next table, each with the test or run
that now covers it. None of them eased a limit.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The bench caught exactly 26 of 30 mutants, its bar. Survivors 2, 3, 12
       and 29, and control survivors 95 and 106, were argued to be invisible at
       the ports, not shown.
     - Medium
     - Mutant 29 (an exact positive tie of a Newton step rounded down) is now
       caught by a case whose pilot magnitudes meet such ties. The other five
       were traced to their causes in the RTL: mutants 2 and 95 change only
       timing or the crossing's margin, which the interface datasheet leaves
       free or a zero-delay bench cannot see, and mutants 3, 12 and 106 change
       values that reach no output by the arguments of the run record. No
       formal proof decided any of them, so they stay listed as survivors.
     - rc11_reciprocal_ties in the reference run, mutant survivors record
   * - V6
     - The interface datasheet gave 8 ``ring_clk`` periods for a status change
       to show in its register and the control chapter 12. A cycle model of the
       status handshake, made while tracing mutant 95, puts the design at up to
       8.8 periods.
     - Low
     - The interface datasheet now gives 12 periods, as the control chapter
       does. No check of the testbench measures the delay.
     - None; listed as a weakness
   * - V2
     - A symbol of 256 users with one resource block of one layer each, offered
       at full rate, takes the sender 768 cycles and the block 6,191. The update
       figure counted from the accepted last pilot and came from the workload
       alone, so the intake time and the other runs were outside it, and the
       reason given for D1 did not hold for groups shorter than 24 cycles.
     - Medium
     - Every run with a counted update span prints it, and each span is checked
       against 15,360 / N. A timeline run measures intake, update and complete
       spans and the symbol timeline. The figures stand in the specification's
       throughput section, D1 is corrected, and the README lists the pilot
       intake rate.
     - timeline, update bound check in every run
   * - V3
     - Design review item P5 (a user whose descriptor is written invalid stays
       tracked) lets a terminal that reuses a released user index inherit the
       old filter, so its first symbols are rotated by the old phase.
     - Medium
     - Kept in release 1.0, whose RTL is frozen, and listed as a known
       limitation in the README and the release notes. The fix is planned as an
       ECO on the released database.
     - ``make known-limitations``, which fails while the limitation stands
   * - V4
     - A run record quoted a sign-off line that names a lock folder outside the
       repository.
     - Low
     - The record says in its own words that the lock was not compared in that
       clone.
     - Run F2 record
   * - V5
     - The specification still gave about 50,000 placed cells as the block's
       size.
     - Low
     - The specification states the measured size (55,099 synthesized and
       60,379 placed cells at run F3, N = 4) beside the estimate, with the units
       that exceed it.
     - Specification section 1

6. Review of release 1.1
========================

The release 1.1 change (the RTL and model patches of the first ECO and the
interface datasheet, section 5.1) was checked by working cases through the
patched RTL, the patched model and the datasheet text. Each case below was run
as a scratch case on the patched testbench in the four-state simulator, with the
expected coefficients written by the patched model, and again with a corrected
copy of the model where one is proposed. The scratch cases are not part of the
repository. Without them, the patched testbench passes the design and bench
checks of the sign-off command. The findings are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - User 5 is tracked. Between two sweeps its descriptor is written with the
       valid bit clear and then with it set, either unchanged (the restart in
       place of the interface datasheet, section 5.1) or as a new terminal's.
       The RTL merges both writes and the next measurement starts a fresh
       filter. The model hands its engine only the last descriptor of each user
       when a sweep runs, and skips it when it equals the stored one, so the
       release is lost and the user keeps its old filter. The model's
       expectation for the reused index is the failure of P5, and the
       testbench fails on the RTL.
     - Medium
     - The model patch of the first ECO applies every descriptor write in
       order, each as a merge into the engine's state word.
     - rc12_release_restart in the keep_busy run. It restarts one user in place
       and gives another to a new terminal between two sweeps, and the
       generator checks each against an unused index with the same pilots
   * - E2
     - Users 3, 4, 5 and 9 are tracked. In symbol 10 the sweep opens on user
       3's measurement and waits for user 4's group, and the release of user 5
       arrives then. The RTL holds the merge until the sweep has closed, so
       sweep 10 predicts user 5 with its old filter and data symbol 8 gets the
       smoothed phase, as section 5.1 says. The model applies the write at the
       sweep of the next symbol-end entry, finds user 5 untracked in sweep 10
       and expects data symbol 8 unrotated. Its estimator also sees the new
       descriptor at once, while the RTL's estimator reads the old one from the
       state memory until the merge.
     - Medium
     - The model patch of the first ECO holds a descriptor write that arrives
       while entries of a symbol are in its FIFO until that symbol's sweep has
       run, and its estimator reads the descriptor from the engine's state
       words. With this change every case folder regenerates unchanged. A case
       must still leave a margin around each sweep's opening, because the RTL
       opens a sweep later than the model.
     - rc13_release_in_sweep in the keep_busy run (release of user 5 while
       sweep 10 is open)
   * - E3
     - The interface datasheet lets software release a user once the pilots of
       the second symbol after its last data symbol T have been taken. With the
       combiner stalled on data symbol T-2, the rotator locks the bank that
       sweep T+2 writes, so that sweep cannot open while the pilots of T+2 are
       taken. The release of user 5 (T = 8), written after the last pilot of
       symbol 10, merges before sweep 10 opens, and data symbol 8 of user 5 is
       passed on unrotated. A testbench that sends pilots ahead of the engine
       puts the sweeps several symbols behind the pilot port in the same way.
     - Medium
     - The interface datasheet, section 5.1, lets software release the user
       only once the first beat of data symbol T has been accepted at the slot
       port, or once the sweep count of KALMAN_STATUS shows the sweep of T+2
       closed.
     - rc14_release_locked_bank in the back_to_back run, with the combiner
       stalled and the release timed after that first beat
   * - E4
     - As in E3, but software writes the new terminal's descriptor of user 5
       right after the release. Both merge before sweep 10 opens, and sweep 10
       takes the old terminal's measurement of symbol 10, which was made with
       the old descriptor, as a valid first measurement. The filter starts from
       the old terminal's phase, and the reused index differs from an unused
       index on the new terminal's first four data symbols. Section 5.1 says
       that such a measurement counts as not valid, and that the next valid
       descriptor starts a fresh filter exactly as a first descriptor does.
     - Medium
     - The interface datasheet, section 5.1, has software write the new
       terminal's descriptor only after every sweep that can take a waiting
       measurement of the old terminal has closed. The RTL is unchanged.
     - rc15_release_reuse_queued in the back_to_back run, which checks the
       reused index against an unused index with the same pilots
   * - E5
     - Section 5.1 says that a group which starts after the release write reads
       the invalid descriptor and is dropped. The state memory keeps the old
       descriptor until the merge, which waits for an open sweep to close. A
       group of user 5 that started some thousand cycles after the write, while
       sweep 10 was open, was measured with the old descriptor and updated the
       old filter in sweep 10.
     - Low
     - Section 5.1 now says that a group which starts after ``desc_busy`` has
       cleared reads the invalid descriptor and is dropped, and that one which
       starts between the write and the merge is measured with the old
       descriptor.
     - rc13_release_in_sweep (a group of user 9 between its release and the
       merge in symbol 12, and a dropped group of user 5 in symbol 11)

No fault was found in the RTL change by reading it and by the runs above. The
merge starts only when no sweep is open and no memory access is reserved or in
flight, and a sweep opens only when no descriptor write is pending, so a release
cannot fall between a user's read and its write-back. The two FIFO entries that
the engine holds ahead carry no descriptor, and a measurement's validity is
decided at its user's own read of the state word. A filter started after a
release hands on no phase until the forward words of k-1 and k-2 are its own,
because the smoother's fill is enabled only when the user was tracked before the
sweep and its forward word of k-1 carries the continued flag.
A write that completes twice after a core reset merges the same word twice,
which leaves the same tracked flag.

The cases rc12_release_restart to rc15_release_reuse_queued are generated by the
patched model, added by the review-case patch of the first ECO, and pass on the
patched RTL in the design and bench checks of the sign-off command. The 12 runs
took 3.8 and 4.4 s together in Verilator in two such checks, against 4.5 s before
the cases were added, of a limit of 40 s. The keep_busy and back_to_back runs also
pass in the four-state simulator. Each case was also run alone in Verilator, in the
set-up of its run, with a copy of the patched testbench that takes the case folder
as a plusarg. The results are given in the next table. The release 1.0 RTL and
model are those of the main tree, and the earlier model patch is the first form of
the ECO's model patch, which hands the engine only the last descriptor of each
user. The last column breaks the rule of section 5.1 that the case keeps.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 18 20

   * - Case
     - Release 1.0 RTL
     - Generated by the release 1.0 model
     - Generated with the earlier model patch
     - Rule broken, patched RTL
   * - rc12_release_restart
     - Fails, data symbol 8 of user 5 rotated by the old filter
     - The generator stops (users 5 and 7 differ in symbol 8). Without that
       check the testbench fails on data symbol 8 of user 5
     - As with the release 1.0 model
     - Not applicable
   * - rc13_release_in_sweep
     - Fails, data symbol 9 of user 5 rotated by the old filter
     - Fails, data symbol 9 of user 5 expected rotated
     - Fails, data symbol 8 of user 5 expected unrotated (E2)
     - Not applicable
   * - rc14_release_locked_bank
     - Fails, data symbol 9 of user 5 rotated by the old filter
     - Fails, data symbol 9 of user 5 expected rotated
     - Passes, because E3 is a rule of the datasheet
     - Release written right after the pilots of symbol 10: fails, data symbol 8
       of user 5 unrotated (E3)
   * - rc15_release_reuse_queued
     - Fails, user 5 differs from user 6 from data symbol 10
     - The generator stops (users 5 and 6 differ in symbol 10). Without that
       check the testbench fails on data symbol 10 of user 5
     - As with the release 1.0 model
     - New descriptor written right after the release: fails, user 5 differs
       from user 6 from data symbol 11 (E4)

7. Review of the release 2.0 estimator
======================================

Release 2.0 revises the pilot phase estimator so that the pilot port takes two
elements a cycle (pilot chapter, sections 1 and 7). The plan of the revision was
checked against the statement of work and the specification of release 1.1 with
cases worked through it (T1 to T3). The revised specification was then read
against the statement of work alone, with cases worked in ordinary operation, at
limits and against the budgets, and the search stopped at five serious faults
(T4 to T8). A rough cycle model of the stated rules served both passes. Its
figures were estimates, because the revised RTL did not exist yet. Every finding
whose cover is a testbench case has that case in the testbench that judges
release 2.0, and each such case passes on the release 1.1 RTL. The findings are
listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Release 1.1 spends 14.5 cycles of set-up a group. With the set-up held
       on the generator that then streams the group, a group of n beats costs
       max(n, S) of the next group, so 256 three-beat groups take about 3,700
       cycles, and a full DM-RS symbol of mixed lengths (128 users of one
       resource block and one layer, 128 of 16 or 17 blocks and two layers)
       takes about 14,580 cycles, 1,797 elements a kilocycle, with a serial
       span of 40,902 cycles, longer than the symbol period. The timeline run's
       only long symbol had uniform groups, so the bench could not see it.
     - High
     - The descriptor read and c_init happen when a group's first beat enters
       the beat queue, into a descriptor queue three groups deep. Each Gold
       generator is held only for its load, jump and beats, and the FIFO
       absorbs a run of short groups (pilot chapter, section 7).
     - The mixed full DM-RS symbol in the timeline run (case timeline_mixed),
       with ``pilot_intake_mixed_milli`` and the short-group rate
       ``pilot_short_group_cycles`` printed. The timeline run fails when its
       lowest intake is below 1,900 (top testbench document, section 13.3)
   * - T2
     - With the P5 change in the RTL and the model of release 1.0, case
       rc12_release_restart (user 5 written invalid, then valid, between two
       sweeps) fails on data symbol 8 of user 5, because the model keeps the
       old filter. Leaving the release cases out leaves the merge's gate
       unexercised.
     - Medium
     - The main line takes every patch of release 1.1 together: RTL, model,
       cases and testbench.
     - rc12 to rc20 in the testbench of the main line, passing on its RTL
   * - T3
     - The pipelined CORDIC had cost about 6,700 cells more than the iterative
       one (item D1), and hiding a set-up of 16 cycles behind a registered
       ``pilot_tready`` needs a beat queue of about 18 entries of 90 bits, not
       4. The first estimate of 3,000 to 6,000 more cells undercounted this.
     - Medium
     - Three iterative CORDIC units, the queues and the deeper FIFO are
       counted: 8,000 to 10,000 more synthesized cells and about 62% to 64%
       utilization in the frozen outline (specification, section 3.1).
     - Closed by runs P6 and F7: the estimator synthesized to 25,131 cells,
       12,793 more than release 1.1 and 28% above the estimate, so the
       specification's size was corrected (section 3.1). Placement reached
       64.4% utilization and global routing ended with no overflow
   * - T4
     - A group's last beat left the queue unless every CORDIC input register
       was full, which ignored up to two vectors in the correlation stages.
       In a run of one-beat groups at one beat a cycle, with all three units
       busy, two closes one cycle apart both pass an empty input register, and
       the second vector arrives with no place and is lost. Its FIFO entry never
       completes, results leave in group order, the engine waits and
       ``pilot_tready`` stays low for good. A cycle model lost 27 vectors over
       256 one-beat groups and never drained.
     - High
     - A group's last beat leaves the queue only while the CORDIC unit in turn
       has a free place (input register or iteration), taken at the close and
       given back at the result, so at most six vectors are in flight (pilot
       chapter, section 7.2).
     - r9_one_beat, rc21_two_beat_groups and rc22_one_beat_behind_long, each
       offered at one beat a cycle; every coefficient and the sweep count are
       checked and a hang fails the run
   * - T5
     - A full 16-layer DM-RS symbol of 252 users of one resource block and one
       layer and four 4-layer users takes about 14,360 cycles by the
       specification's own rule, 1,825 elements a kilocycle, and about 1,795
       behind a pilot-less symbol, against two elements a cycle in the statement
       of work. The Kalman engine takes one user every 8 cycles, so a run of
       three-beat groups is paced by the engine whatever the estimator does.
     - High
     - No fix inside the frozen engine and memories, which would need a CORDIC
       vector every 3 cycles and about 160 more FIFO entries. The intake is
       stated as a rule for any mix of group lengths, with the worst case (254
       three-beat groups, about 1,824), and symbols made mostly of short groups
       are listed as a limitation of release 2.0 (specification, section 6).
     - rl7_short_heavy and rl8_mixed_after_pilotless in the pilotless run,
       which print ``pilot_short_heavy_intake_milli`` and
       ``pilot_mixed_after_pilotless_intake_milli`` (1,422 and 1,476 on release
       1.1, run B1), not judged; listed as a limitation
   * - T6
     - The locked figure is the lowest intake over the timeline run's long
       symbols, held to 1,900. An estimator that loses a cycle at every group
       boundary of the uniform symbol reads 1,962, and one that loses two
       reads 1,925, so both pass while the mixed symbol sets the minimum. The
       timeline case also held only one full DM-RS symbol.
     - High
     - The timeline run prints the figure of each symbol kind beside the
       minimum, and the sign-off configuration bounds the uniform symbol's
       figure at 1,990 as the project's own goal. Both full DM-RS symbols are in
       the timeline run.
     - Timeline run with cases timeline and timeline_mixed; goal
       ``bench_pilot_intake_uniform_milli``, which fails on release 1.1 at
       1,558 (run B1, pending while its estimator stands). The timeline run
       itself fails below 1,990 for the uniform symbol and below 1,900 for the
       lowest (top testbench document, section 13.3)
   * - T7
     - (a) A release written while a sweep is open waits for that sweep before
       it merges, and a read that is only waiting does not hold the merge back.
       A group that starts between the write and the merge could read the new,
       invalid descriptor and be dropped, while the datasheet gave it the old
       one. (b) A bound on the look-ahead read counted in accepted beats held
       only if late beats took queue entries, which nothing stated.
     - Medium
     - A group whose first beat is accepted between a descriptor write and
       ``desc_busy`` read clear may find either descriptor, and the old one is
       certain only once the 24th beat after the group's first beat has been
       accepted, late beats included, because every accepted beat holds a queue
       entry until the head (interface datasheet, sections 3.2, 5.1 and 7).
     - rc23_late_beats_rewrite (30 late beats, then the rewrite, old descriptor
       expected) and rc24_release_near_merge (either outcome accepted)
   * - T8
     - An out-of-order drop, counted at the queue's entry, and a drop at a
       descriptor's return can meet in one cycle. A counter that adds one a
       cycle then reports 1 instead of 2, and the datasheet did not list the
       meeting.
     - Low
     - Both drops are counted in the same cycle, saturating at 255 (pilot
       chapter, section 8; interface datasheet, section 7).
     - rc25_drop_pairs (eight pairs, 16 drops), rc26_drops_from_253 and
       rc27_drops_from_254 (the counter reaching and holding 255)
   * - T9
     - After a core reset, a beat of user 3, a strobe and a beat of user 7 with
       the same tags: "the first strobe closes nothing" and "a strobe ends the
       open symbol" gave two outcomes for user 7.
     - Low
     - The first strobe after a reset ends a symbol that beats have opened,
       like any strobe, and closes nothing otherwise (pilot chapter, section
       6.2).
     - rc28_first_strobe
   * - T10
     - RTL of commit f8c801f. User 1 (slot 0, symbol 1, ``pilot_tlast``), user
       5 (symbol 2), 23 late beats of user 9 with the tags of symbol 1, then
       user 6 (symbol 2, ``pilot_tlast``), with no strobe. The head could not
       take user 5's beat while symbol 2 was open, because its close was not
       yet known, and the late beats behind it filled the 24 entries, so
       ``pilot_tready`` stayed low after 25 beats. One corrupted symbol tag in a
       300-beat symbol held the port until the next strobe, and the rest of
       the symbol was then taken as a second symbol.
     - Medium
     - The newest beat that is not late moves from the head into a hold
       register while its symbol is open, so the head goes on discarding late
       beats. Its marks follow it there, and it enters correlation, with its
       close where it has one, once the next event decides it (commit
       99610e5, pilot chapter, section 7.1).
     - Unit testbench ``tororo_pilot_late_run_tb`` (runs of 22, 23 and 60 late
       beats, the corrupted tag), which fails on the RTL before the fix. The
       locked testbench has no such run
   * - T11
     - RTL of commit f8c801f. Nine one-beat symbols, each followed by two
       strobes, behind a descriptor response held for 600 cycles. Symbol-ends
       of pilot-less symbols waited in 8 places, one for each beat position,
       so the ninth run was lost with 8 waiting and ``strobe_overrun`` set,
       where the chapter allows 765. With the engine stalled for 3,000
       cycles, 30 such runs lost 12 symbol-ends.
     - Medium
     - 32 places of position and count, with the tags formed again at the
       head, so that a strobe is lost only with 765 symbol-ends waiting
       (commit 0577f47, pilot chapter, section 6.2).
     - The failing cases of nine and thirty runs, rerun on the fixed RTL in
       the scratch testbench that found them; the corner unit testbench's
       ``waiting_ends`` run passes symbol-ends waiting at every place. In the
       top testbench, re4_strobe_overrun at the end of the strobes run holds
       765 symbol-ends waiting behind a stalled engine with ``strobe_overrun``
       clear, and loses the next strobe with it set
   * - T12
     - Release 2.0's LEF against release 1.0's (run F10 against run F4). 190
       of the 333 signal pins lie at other positions: all 83 data input and
       83 data output pins and 24 of the 34 scan pins, 83 of them on the other
       layer of their pair, and the data outputs now span y = 2.3 to 20.1 um
       instead of 11.9 to 45.7. The plan of the revision kept the pins so that
       the chip's integration does not change, but the pin script fixes only
       each group's edge range, and the new layout placed the pins again.
     - Medium
     - None in release 2.1, whose layout is that of release 2.0. The move is
       stated in the integration notes (section 7) and the release notes
       (limitation L16), and the chip routes to the new LEF. A later layout can
       hold the pins at release 1.0's positions.
     - Pin-by-pin comparison of the two LEFs; the views check and the
       pin-access trial pass on the new LEF

Four lesser points were corrected in the documents without a case: the
utilization estimate (specification, section 3.1), the hold of about 260 cycles
behind a pilot-less sweep and the 65 FIFO entries that would hide it, the range
of the descriptor latency L (4 to 6 cycles), and a sentence of the specification
(section 6) that said strobes 720 cycles apart never queue behind a sweep with
pilots. The review found sound the uniform symbol at one beat a cycle with two
queue entries to spare, the credit arithmetic once T4 is fixed, the update bound
(about 420 cycles against 3,840), the serial span of the uniform symbol (about
39,450 cycles), and the ordering and reset rules other than T7 and T9. The
revised RTL had not been written then, so no timing of it was checked.

The RTL of the revised estimator (commit f8c801f) was then read against the
pilot chapter alone, part by part, and every suspected fault was run in a
testbench of the estimator with a descriptor responder and a checker that
replays the accepted order through the reference model. Two faults were shown
(T10 and T11). The checker found no other difference in 680 random runs, with
1,620 resets (among them resets with a read outstanding, a generator jumping and
vectors in flight), 800 strobes behind a stalled head, saturating drop counts
and back-to-back groups of every kind. The descriptor read came at least 3
cycles before the 24th beat after the group's first beat in all 74,938 reads
that had one. Ring writes racing the descriptor merge and the real engine's pop
pattern were not part of that testbench.

The mutants that items T4 and T8 name were tried on the release 2.0 RTL as
copies with a probe patch (unit testbench README, section 7). The T4 mutant,
which admits a close while any CORDIC input register is free, fails the
measurement unit testbench on every seed, and in the locked testbench it hangs
r9_one_beat, rc21 and rc22, as the item's cover expects. The T8 mutant, which
counts at most one drop a cycle, fails the estimator unit testbench and, in the
locked testbench, rc25_drop_pairs and rc26_drops_from_253. rc27_drops_from_254
passes on it, because a pair of drops from 254 saturates at 255 either way.

The corner cases at the end of the top testbench's strobes run (top testbench
README, section 12) reach estimator corners that no top-level case reached in
the mutant check of sign-off run F9. re1_ends_one_beat and re2_ends_trailing
place symbol-ends of pilot-less symbols among queued beats, with a one-beat
group behind them or no beat at all. The sign-off command mutates the RTL as
Yosys reads it, with the loop over the 32 places of waiting symbol-ends
unrolled, so its mutant 3 changes place 9 alone. re2_ends_trailing therefore
puts 41 pilot-less symbol-ends, each parted from the last by an accepted beat,
through every place, and fails on that mutant (``mutant_f9_3_place9.patch``) as
well as on the patch that changes every place (``mutant_f9_3.patch``).
re3_ptrs_code3 drops groups of PT-RS spacing code 3 outside the DM-RS symbols and
fails on mutant 5 (``mutant_5.patch``). The saturation cases at the end of the
reference run (top testbench README, section 13) fail on mutants 12, 15 and 26.

8. Review of the release 3.0 outline
====================================

Release 3.0 lays release 2.1's netlist into a smaller die (specification, section
8). The plan of the change was checked against the statement of work, the
specification's floorplan section, the flow's settings and release 2.1's run
records, with the areas, rows, channels, pins and budgets of the first proposal
(a die of at most 35,000 um² and a core of 163.08 × 204.66 um) recomputed. The
pins fit their edges, the memory and port paths only get shorter, the static
drop stays near 0.2% with one M9 strap pair fewer, and the Vt mix keeps its
margins. Three faults were shown, and they are listed in the next table. One
statement of the plan was also wrong: u_coef_ram need not move, because on the
south edge it reaches into the central region without meeting the east column's
channel.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - At 35,000 um² the core holds release 2.1's cells at 72.0% placed and
       73.0% routed, outside the floorplan check's window of 53 to 68%.
       Reaching 68% needs about 1,330 um² less cell area, but the 16,493 scan
       flops take about 6,000 um² and cannot shrink, all that was added after
       placement came to 329 um², and the Vt recovery swaps cells of equal
       width. The outline also leaves the statement of work's 56% starting
       utilization.
     - High
     - The die goal is 36,000 um² (about 70% placed). The outline is the main
       lever, and cell recovery is limited to what the area account shows. The
       floorplan window is derived again (68 to 73%), and the release notes and
       integration notes state the outline change as a new agreement with chip
       integration.
     - Area account, run C1; floorplan check on the new outline in CI;
       die_area_um2 in sign-off
   * - A2
     - Core minus macros is not the row area. At 35,000 um² the rows come to
       19,546 um², which release 2.1's placed cells would fill to 62.2%, above
       the placement density of 0.60 at which global placement stops. The
       central region after the pin halos is 88.6 um wide, not 92, and the
       south band loses 30% of its rows and 25% of its height, more than the
       central region, yet only the central region was to be judged.
     - Medium
     - The specification states the rows and the density of each region
       (section 8), the density setting is derived from them (0.67), and global
       routing judges the south band's crossing west and east of u_coef_ram as
       well as the central region.
     - Runs G1 to G6 with ``make region-density``
   * - A3
     - A core of 204.66 um is 94.75 steps of the 2.16 um height step that keeps
       the edge macros' pins on track.
     - Low
     - The core is 165.726 × 207.36 um (96 steps), the die 170.046 × 211.68 um
       = 35,995 um².
     - The outline script's grid check (it stops on the 204.66 um core with
       FLW-0943); the floorplan check's size and aspect

Item T12 is closed by release 3.0. Every pin is placed at a position that the pin
list and the outline give, not by the pin placer, and ``make check-pins`` in CI
recomputes each pin of the placed DEF by that rule. A relayout of the same
outline keeps every pin, but the outline change of release 3.0 moves all of them
once against release 2.1's LEF.

9. Review of the release 4.0 estimator and store
================================================

Release 4.0 keeps the pilot measurements in the forward banks behind a write
buffer, so that the pilot port takes every full DM-RS symbol at two elements a
cycle (specification, sections 3.1 and 6). The revised chapters (the
specification's sections on operation, memories and throughput, the pilot phase
estimator chapter, the Kalman engine chapter and the strobe rule of the
interface datasheet, section 3.5, all at commit 4164571) were read against the
statement of work and the plan of the change. The RTL that joins the
estimator, the store and the engine was read against them at commit f904659 and
checked again at commit b9de49b. Cases were worked through the stated rules and
the RTL: a run of three-beat groups stage by stage, a dense symbol behind a
pilot-less symbol, five queued pilot-less sweeps in front of a dense symbol, a
dense symbol followed by pilot-less symbols at the spacing rule, a core reset
with stores buffered and written, and a descriptor write between sweeps while
the port streams. The figures that the chapters derive were recomputed. The
locked testbench (``signoff run --only design,bench``) and ``make unit-tests``
with the eight unit testbenches of unit testbench README section 11 were run on
both commits, and two probes were built in ``build/`` and are not kept.

On commit b9de49b the locked testbench passed all 16 items and every unit
testbench passed seeds 1 to 3. The intake figures were 2,000 for the uniform,
mixed and short-heavy symbols (13,103 cycles), 1,997 (13,118 cycles) for the
mixed symbol behind a pilot-less symbol and 4 cycles a group (810 cycles) for
the 256 three-beat groups behind a pilot-less symbol, so every goal of the plan
is met. Items M1 to M3 were found when the plan of the change was reviewed, and
U1 to U5 are new. They are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Sized for one-beat groups at one a cycle, the write buffer needed about
       60 entries, and nothing stopped the port while a store waited for the
       sweep before its symbol. Five pilot-less symbols 10 cycles apart and
       then a dense symbol hold every store for about 2,070 cycles, in which
       the port could deliver about 690 groups.
     - Medium
     - The buffer has four places (``STORE_PLACES``). A group's last beat and
       a symbol end leave the head of the beat queue only with a credit, taken
       as they leave, and the store returns it when the entry leaves the
       buffer (pilot phase estimator chapter, section 7.2, Kalman engine
       chapter, sections 9.1 to 9.3). The record of two symbols and the write
       rule hold the stores, so the credits stop the port and nothing
       overflows.
     - Store unit testbench, where a write waited 2,072 cycles behind five
       queued pilot-less sweeps with exactly four entries out, and which fails
       on ``store_without_read_done.patch`` and
       ``store_map_kept_through_reset.patch``. The estimator testbench's slow
       store runs (``store_credit_extra.patch``). The pilotless run
   * - M2
     - Strobes 560 cycles apart can queue one pilot-less sweep behind another,
       which the strobe-spacing rule said could not happen.
     - Medium
     - A sweep ahead counts 545 cycles and 6 more for each measured group
       (interface datasheet, section 3.5). Recomputed: 184 three-beat groups
       count 1,649 cycles, and the queue is 1,089 cycles at the first
       pilot-less symbol and 15 less at each further one.
     - Span unit testbench, whose largest judged span was 2,865 of 3,840
       cycles for seeds 1 to 3 (fails on
       ``predictions_every_interval.patch``). In rc20_strobe_spacing the spans
       were 1,110 to 3,650 cycles, up to 17 cycles above release 3.0. The
       top-level dense-then-pilot-less case waits for the next change of the
       testbench
   * - M3
     - At N = 4 updates hold the state port at residues 1, 7 and 0 of 8, so
       "one read in three cycles" conflicted with the engine's fixed cycles,
       and at N = 8 one cycle in four is free.
     - Low
     - Reads are offered back to back in free cycles, at most three in any
       eight, each answered exactly 3 cycles after acceptance, and N stays 4
       (Kalman engine chapter, section 8.3). On commit f904659 a waiting read
       got only 1 cycle in 8 at a pilot-less sweep's opening (19 reads in 64
       cycles), where four predictions in a row reserved the port. From commit
       596f3a5 a prediction keeps its write off a cycle offered 8 cycles
       earlier while a read waits.
     - Descriptor unit testbench, which failed its share check on commit
       f904659 and passes on b9de49b with 3 reads in every judged window of 8
       (fails on ``predictions_over_read_cycles.patch`` and
       ``four_reads_in_eight.patch``). The short-heavy and
       mixed-after-pilot-less figures of the pilotless run
   * - U1
     - RTL of commit f904659, case re4_strobe_overrun. Sweep 6 cannot open
       while its coefficient bank is locked, slot A of the record holds symbol
       6, slot B holds the end of pilot-less symbol 7 and the write buffer four
       more ends. The estimator stopped counting an end as it left the head,
       so only 760 of the 765 ends counted as waiting, and the strobe that
       release 3.0 loses was taken: ``strobe_overrun is 0 after 772 strobes,
       expected 1``.
     - Medium
     - An end counts as waiting until the engine opens its sweep, which the
       store reports on ``store_end_opened``, and the entry and the record
       carry a ``pilotless`` flag (pilot phase estimator chapter, section 6.2,
       Kalman engine chapter, section 9.2). Built in commits 30bab54, 0577f9e
       and d14c2f7.
     - re4_strobe_overrun in the strobes run, which passes on commit b9de49b
       (``PILOT_STATUS 0080 after 772 strobes``)
   * - U2
     - RTL of commit f904659. The engine waits between sweeps, a descriptor
       read is requested every 4 cycles (PT-RS groups of four beats at one beat
       a cycle) and a descriptor write arrives. The merge needs a cycle with
       no offer and no read in flight, but a waiting write did not stop the
       offers, and every cycle held one or the other. The write was taken
       1,806 cycles after it arrived, when the requests stopped, and it held
       the next sweep back all that time, while the port streamed on because
       the stores of a symbol whose sweep has not opened are written at once.
     - Medium
     - No read is offered while a descriptor write waits between sweeps, so
       the merge waits only for the reads in flight, as the Kalman engine
       chapter (section 8.3) states. Built in commit b9de49b.
     - The probe that found the case (the engine, the smoother and the
       memories, a request every 2 to 40 cycles and a write from cycle 200).
       On commit b9de49b the write was taken within 8 cycles for every period
       from 2 to 12. A run of the descriptor unit testbench with a write
       pending is to be added
   * - U3
     - A prediction reads only the bank of k-1, so the pilot-less sweep of
       symbol k-1 never reads bank k, yet every store of symbol k waits until
       that sweep has passed its user. The specification said that this sweep
       reads word u of bank k for every predicted user. The stores of 256
       three-beat groups behind a pilot-less symbol follow the sweep's
       predictions, which descriptor reads slow to 3 or more cycles a user,
       where the reads alone would allow a group every 3 cycles. On commit
       b9de49b a copy of the store that writes at once when the symbol ahead
       had no pilots took those groups in 767 cycles (printed 3, against 810
       and 4) and the mixed symbol behind a pilot-less symbol in 13,103 cycles
       (2,000, against 13,118 and 1,997), and both runs passed. On commit
       f904659 the same copy changed nothing, because the reads paced both.
     - Low
     - None in the RTL, whose write rule is the plan's and whose figures meet
       the goals. Writing at once behind a pilot-less symbol would need the
       bank assertions restated. The chapters are to state which reads touch
       which bank (specification, section 6.2, Kalman engine chapter, section
       8.2).
     - ``pilot_short_group_cycles`` and
       ``pilot_mixed_after_pilotless_intake_milli`` in the timeline and
       pilotless runs
   * - U4
     - The store counts at most 2 × 545 + 6 × 256 = 2,626 cycles of work,
       because the second recorded symbol is stored only below the first
       sweep's reads, so ``store_hold`` never reaches ``HOLD_WORK`` = 3,400.
       The order rules of the estimator likewise keep a discard from the
       store. A mutant of the hold-back, of the estimator's response to it or
       of the store's discard path therefore survives the locked testbench.
     - Low
     - None. The hold-back stays as the guard that the plan asks for, and the
       estimator chapter (section 7.2) says that it does not act in
       operation.
     - Store unit testbench built with ``HOLD_WORK`` = 2,000, and the
       estimator testbench's hold-back runs (``store_hold_ignored.patch``,
       ``bench_hold_lag_3.patch``, ``bench_hold_never.patch``)
   * - U5
     - With a descriptor read waiting in every cycle, the reads settle on three
       fixed residues of 8. A prediction reads and writes the state port 5
       cycles apart, and only two such pairs fit into the other five residues,
       so a pilot-less sweep takes up to 4 cycles a user, 1,024 cycles, and
       not the 3.2 cycles and 820 of the chapters. The descriptor unit
       testbench measured 1,021 cycles. The derivation of ``HOLD_WORK`` then
       loses 2.0 cycles, not 1.2, for each of up to 127 predicted users (254
       cycles, not 152), which leaves a margin of 28 cycles, and the work left
       at the last pilot without a hold is at most about 3,296 cycles, not
       3,091, still within 3,840.
     - Low
     - The figures are corrected in the chapters (specification, section 6.2,
       pilot phase estimator chapter, section 7.2, Kalman engine chapter,
       section 8.3, interface datasheet, section 3.5). ``HOLD_WORK`` stays
       3,400, and no result changes.
     - Descriptor unit testbench, whose pilot-less check allows 4 × 256 + 16
       = 1,040 cycles

Four lesser points of the chapters were found without a failing case. The
descriptor reads leave a third of a read in every eight cycles to spare, not one
read. A bank that the store writes keeps 4 free cycles in 8 while its own sweep
predicts a user every 2 cycles, not 5, which still exceeds the 2.67 that the
writes need. ``read_done`` rises to 256 once the closed sweep's reads have been
made, before its users are written back. The mixed symbol behind a pilot-less
symbol took 13,118 cycles against an estimate of 13,103 to 13,110, and the
update span after a full symbol with the engine free was 132 and 139 cycles
against an estimate of 140 to 200.

The review found sound the four generators at J = 7 (12 cycles a three-beat
group, 3 cycles for four), the credit arithmetic (a credit back in about 7
cycles, 2.3 out on average), the beat queue of 23 entries and the descriptor
queue of 8, the count of 545 cycles for a sweep and 6 for a measured group, and
the bound of 2,626 on the store's count. The reset of the store clears its
buffer, record and stored map with the estimator's credits, so sums left in a
bank are never read again. The bank rule holds in the RTL, and its assertions
(no forward read of the open sweep's bank, no store write to a word before the
sweep ahead has passed it) were compiled into every locked run and stayed quiet.
The timing of the new paths, the area estimate and a store of three places were
not checked.
