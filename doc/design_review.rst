Dunnart-CRE design review
=========================

The plan was reviewed before design work, by reviewers who had no part in it and had only
the statement of work and the plan. They worked concrete cases through it (area and pins
against the floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's hazards) and reported only faults that they could show. The plan
was then fixed. No requirement was eased.

A second review found six more faults by reading the fixed plan. Later changes to the
architecture, and faults found while the RTL, the models and the bench were written, follow
in their own rows. Rows O1 to O4 were found by reading the drain and the reconstructor
against the interface specification after the RTL freeze. O1 and O2 are fixed in the RTL,
and O3 and O4 stand as limits in the interface specification. These later rows have not yet
been through a review by reviewers outside the design work, which the next architecture
review must do.

Bench runs are named as in the testbench. "Murphi message model" and "Murphi pipeline model"
are the two protocol models run by ``make model``.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Reset is held while the engine is disarmed. The root gate is closed, so the synchronous
       resets behind it never happen and ``chi_txreq_flitv``, the ``lcrdv`` outputs and
       ``trace_ready`` stay unknown or keep their last value. An ``lcrdv`` stuck at 1 returns
       a credit every cycle.
     - high
     - The gated root's enable includes the domain's reset, stretched for 16 cycles after
       release. Control outputs are forced low by the asynchronously asserted reset.
     - four-state reset simulation, reset_mesh, reset_trace, reset_apb_all
   * - 2
     - Disarm with 20 reads outstanding. The root gate closes, CompData is lost, no CompAck
       is sent and the home node's trackers stay open. After a replay, a snoop to a line that
       the engine still holds meets a stopped clock and is never answered.
     - high
     - Disarm is a drain (grants stop, entries retire, held lines are given up, links are
       taken down, ``trace_ready`` falls) and only then does the gate close. The link layer,
       the credit counters and an idle snoop responder stay on the free root.
     - disarm, idle
   * - 3
     - 32 entries on one hot line. The home node holds the first behind a snoop whose record
       sits after a request that waits for a free entry, which is a deadlock. A snoop that the
       log lacks waits for ever.
     - high
     - The decoder reads past one held request record. A snoop whose record is late or absent
       is answered from the shadow after a programmable wait, and the replay stops with a
       divergence error.
     - Murphi message model (the deadlock), snoops
   * - 4
     - After capture, ``scan_en`` rises while ``scan_clk`` is high. The controller's mux
       switches to a high ``scan_clk`` and every domain, the unselected one too, sees an extra
       edge.
     - high
     - ``test_mode`` and ``scan_en`` are retimed on the falling edge of ``scan_clk`` and drive
       the mux select and the pulse start. The gates sit ahead of the muxes.
     - controller simulation
   * - 5
     - A trace reset alone moves the write pointer from 50 to 0 against a read pointer of 37,
       and 78 stale words are replayed. A mesh reset alone clears the APB handshake's echo and
       the last write is executed again.
     - high
     - A reset of either FIFO domain clears both pointer sets, and ``trace_ready`` stays low
       until both domains are out of reset. The APB crossing is a four-phase handshake, and an
       access that overlaps a mesh reset ends with PSLVERR and no effect.
     - reset_trace, reset_mesh, reset_apb_all
   * - 6
     - A WriteUniqueFull retires on Comp, entry 5 is reused, and the late DBIDResp for TxnID 5
       is taken by the new read. Retiring on DBIDResp instead releases dependents before Comp.
     - high
     - Each entry keeps a bit for every response it expects. It retires, frees its TxnID and
       publishes its post-state only when all are done.
     - writes, Murphi message model
   * - 7
     - Requester 2 holds line X unique and requester 5 reads X. With a single node ID the
       home node cannot snoop requester 2, the logged SnpShared never comes, and the replay
       stalls.
     - high
     - Each replayed requester has its own node ID, ``NODE_BASE`` plus its number. The mesh
       stop must route all eight IDs to the port. (The plan's routing of RXSNP by TgtID was
       replaced later, see row A1.)
     - race
   * - 8
     - Entry 3 retires at edge N on slot 17 and entry 9 is allocated on slot 17 at N+2. The
       retire compare misses it, its shadow read returns the old word, and it never becomes
       ready.
     - high
     - An allocation compares against the shadow writes in flight and takes their word and
       dependency clear. The shadow read bypasses a write to the same slot.
     - Murphi pipeline model, race
   * - 9
     - A data record's beat is written to a single-port write-data macro in the cycle in
       which a DBIDResp reads another line from it.
     - medium
     - An arbiter on the buffer serves reads first and stalls the decoder, which the FIFO
       absorbs.
     - writes
   * - 10
     - The Gray read pointer is bounded at one trace period (1429 ps), which is longer than the
       1250 ps in which it can change. The writer can see a pointer one step ahead and
       overwrite an unread word.
     - high
     - Both pointer crossings are bounded at 1000 ps. Other crossings are bounded at one
       period of the destination clock.
     - sign-off timing and crossings
   * - 11
     - The 46-bit payload word cannot hold the 42-bit line address and the 7-bit opcode.
       About 40 bits an entry were not counted in the area.
     - medium
     - The payload macro holds address bits [47:6] and MemAttr. The other request fields are
       kept in the entry's flip-flops and counted in the area estimate.
     - workload (every TXREQ field is checked against the reference model)
   * - 12
     - With ``mesh_clk`` on the south edge and controller A in the south-west corner, the mux,
       pulse gate, root gate, three buffer levels, a leaf gate and 300 um of wire give 410 to
       470 ps of insertion against 350 ps.
     - medium
     - The ``mesh_clk`` pin is in the middle of the east edge, controller A is near the
       centroid of its sinks, the path from pin to root is two cells, and the trunk runs on M6
       and M7.
     - insertion and skew script
   * - 13
     - An arm flip-flop beside the root gate is clocked at about 110 ps while the domain is at
       350 ps, a skew of 240 ps.
     - medium
     - The arm flip-flop and the synchronizers sit on the free root, which is balanced with
       the gated root. Only the controllers' own flip-flops are reported apart.
     - insertion and skew script
   * - 14
     - An entry is held for the round trip plus nine cycles. At a DRAM-like 80 cycles, one
       request each two cycles needs 45 entries.
     - medium
     - The specification states the testbench's round trip (40 cycles to the first CompData
       beat) and the bound ``SB_ENTRIES`` >= (L + 9) / 2.
     - workload

Second review
-------------

These faults were found by reading the fixed plan.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - No storage holds the address of a held line. At disarm, requester 3 holds the line of
       slot 17 dirty, but its address left with the payload entry at retire, so the drain
       cannot build the WriteBackFull. A snoop that matches no record cannot be tied to a
       slot either.
     - high
     - The shadow word holds the line address. A snoop that matches no record is looked up by
       a search of both shadow banks.
     - disarm, snoops
   * - S2
     - The functional clock depends on a flip-flop clocked on the falling edge of
       ``scan_clk``, which never toggles in functional mode. The mux select is unknown from
       power-up, so the mesh domain may run on the idle ``scan_clk``.
     - high
     - The retimed select is ANDed with the raw ``test_mode`` pin. ``test_mode`` changes only
       while the resets are asserted.
     - four-state reset simulation, controller simulation
   * - S3
     - Dirty data returned by the mesh is discarded. Requester 2 receives CompData UD_PD, and
       the logged SnpShared that follows expects SnpRespData SC_PD, for which the engine has no
       data. The dirty line is lost.
     - high
     - PassDirty data is written into a buffer line reserved at the grant and kept until it
       is written back or passed on. With no free line the read is not granted and the
       replay stops with a capacity error.
     - race, writes, disarm (the capacity error is not exercised)
   * - S4
     - Two snoops arrive in the reverse of their logged order. The first does not match the
       head record, and the replay ends with a divergence error although the log is right.
     - high
     - Up to eight snoops are held, and each is answered when its record reaches the head of
       the record queue, which is log order. Divergence is reported only when a snoop's wait expires.
     - snoops, Murphi message model
   * - S5
     - A full scoreboard blocks the snoop records that its entries need. All entries
       wait on home nodes that wait for snoop answers, whose records stand behind the next
       request in the log.
     - high
     - The log places each snoop-response record directly after the request that provokes
       it, and the record queue holds ``SB_ENTRIES`` records, enough for every entry's snoops.
     - Murphi message model, race (the full-scoreboard case is not built in the bench)
   * - S6
     - A mesh reset alone drops both links without the deactivation handshake. The mesh stop's
       link and the home nodes' trackers for the engine's node IDs are left open, and no later
       replay can run.
     - high
     - ``mesh_rst_n`` is asserted only together with the reset of the mesh stop and the home
       nodes, as the integration notes state. Disarm stops the engine alone.
     - reset_mesh

Later changes
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The CHI Issue E SNP flit carries no TgtID, so the plan's routing of RXSNP by TgtID
       cannot work. A home node that snoops requesters 2 and 5 on one line sends two
       identical flits.
     - high
     - A snoop is matched to a queued record by line address and opcode, and the record
       names the requester. The answer's SrcID is ``NODE_BASE`` plus that requester.
       Identical snoops take matching records in log order.
     - race, snoops
   * - A2
     - The shadow word must now hold the line address and the home node ID. At 42 + 3 + 8 + 7
       bits that leaves 4 bits of the sequence number in the 64-bit word, and 3 bits once
       the NS bit of A4 is added. A rule that compared sequence numbers through the shadow
       would alias every 8 records.
     - low
     - None needed. No release, snoop or drain rule reads the field, which is kept for
       debug.
     - none needed
   * - A3
     - The plan takes both links to STOP at disarm, which conflicts with answering snoops
       while idle. With the receive link in STOP the mesh cannot deliver a snoop, and with
       the transmit link in STOP the answer cannot be sent, so the home node waits for ever.
     - high
     - The transmit link goes to STOP and the receive link follows the mesh. A snoop brings
       the transmit link back to RUN for the answer.
     - idle, disarm
   * - A4
     - A line held dirty in the Secure space (NS 0) is written back by the drain with NS 1,
       because the shadow word has no NS bit. The data goes to the Non-secure address and
       the Secure line stays recorded as held.
     - medium
     - The shadow word holds NS, written at retire from the request, and the drain's
       requests take it. The sequence field is narrowed to 3 bits to make room.
     - not covered (the bench logs no Secure line)
   * - A5
     - Requester 2 holds line X in SC and requester 5 in SD. The shadow records no owner, so
       a drain that takes the lowest-numbered holder as owner sends Evict from requester 5
       and WriteBackFull from requester 2, which the home node does not record as owner.
     - medium
     - The write-data buffer's line table keeps the owner of each dirty line, set from the
       read whose PassDirty data filled it. The drain sends WriteBackFull from that owner and
       Evict from every other holder.
     - not covered
   * - A6
     - Requesters 2 and 5 hold line X in SC at disarm. The drain's Evict from requester 5
       logs post-state SC, so a retire that sets the sharer bit for any post-state but I sets
       requester 5's bit again. The slot ends in state I with sharer 5 left over, and a later
       drain on the slot sends Evict from requester 5 for a line it never held.
     - medium
     - The retire of a drain request clears the requester's sharer bit whatever its
       post-state.
     - not covered

   * - A7
     - Found by the bench's errors run. After a capacity error, 63 lines hold dirty data and
       the decoder's line holds the data of a write that is never granted. At disarm the
       drain reaches a dirty slot without buffered data first and waits for a free line,
       which only the end of the drain would give, so the drain never ends and the mesh
       clock's gate stays open.
     - high
     - When the scoreboard is empty, the drain frees every line that holds no dirty data
       before it walks the shadow, and reservations stop for the rest of the drain. A
       reservation never takes the last free line while the decoder's offer is empty, so at
       most 63 lines are ever reserved or dirty.
     - errors

   * - O1
     - During the drain, requesters 2 and 5 share line X and a home node snoops both with
       SnpUnique, sending two identical flits. The first is answered from requester 2 and sets
       the slot to I with no sharers, so the second finds no holder and is answered from
       ``NODE_BASE`` + 0. The home node never hears from requester 5.
     - high
     - A shadow answer clears only the answering holder's sharer bit. The slot stays in SC
       while other holders are left and goes to I with the last one, so the second snoop is
       answered from requester 5.
     - disarm (two SnpUnique snoops to one line during the drain)
   * - O2
     - Requester 3 gains line X clean and stores to it, so the log's next state is UD, and the
       engine is then disarmed. No buffer line holds X's data. The drain sends WriteBackFull
       with zero data and sets the divergence error, and memory at X is overwritten with
       zeros.
     - high
     - The write-back goes out as CopyBackWrData with Resp I and every BE bit low, which CHI
       allows for a WriteBackFull whose line has been given up. A full write with Resp UD_PD
       would need every BE bit set. The home gives the line up and memory keeps its data. The
       divergence error still reports the lost store.
     - disarm, errors (MakeUnique lines whose store the log does not carry)
   * - O3
     - Requester 2 holds line X in UC after a clean CompData, and the logged answer to a
       later SnpShared is SnpRespData SC. The engine keeps only dirty data, so it answers
       SnpResp I without data and the replay stops with a divergence error.
     - medium
     - None. Keeping clean read data would take a buffer line for every read. The outcome is
       stated as a limit in the interface specification.
     - errors (last segment)
   * - O4
     - A home node retries six requests of requester 0 at once, and its six PCrdGrants
       overtake their RetryAcks on the way to the engine. Four grants fill the pool, and the
       fifth, finding no waiting entry and no room, stops the replay with a capacity error
       although the log is sound. Its request then never completes and the drain cannot end.
     - medium
     - None. A pool of ``SB_ENTRIES`` grants would cost about 450 flip-flops and 30
       comparators. The outcome and the rule for the home nodes are stated as a limit in the
       interface specification.
     - retry (second segment, five grants ahead of their RetryAcks)

Review of the drain and snoop rules
-----------------------------------

The changed rules were read against the statement of work and the interface specification
only. Of the specification we read the whole text, and worked the cases through Snoops,
Replayed requests, Release rule, Link layer, Collisions, Disarm and idle, Errors, Limits,
Registers (STATUS and ERR_SEQ) and Resets. The RTL, the testbench, the reference model,
the plan, the Murphi models and the run records were not read, so the findings do not say
whether the RTL already behaved as suggested. The text of CHI Issue E could not be consulted
here. The protocol points rest on its rules as commonly known, and rows marked "to confirm"
need a check against the protocol text.

The four rules reviewed are the shadow answer to a line with several holders (shadow
answer), the drain's write-back of a dirty line without buffered data (drain write-back),
the limit on clean data asked for by a snoop (snoop data limit) and the limit on PCrdGrants
ahead of their RetryAcks (grant pool limit).

Release 1.2 settles every finding. R1, R6 and R14 are fixed in the RTL, R4, R10, R12 and
R15 stand as limits in the interface specification, and the others are settled in its text.
The last table of this section gives the outcome of each row, checked against the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 12 44 8 32

   * - #
     - Rule
     - Finding
     - Severity
     - Suggested change
   * - R1
     - Shadow answer
     - During the drain requesters 2 and 5 share line X. The sweep sends Evict from 5 and
       then from 2. The home completes 2's Evict first and then, for another node's
       ReadUnique, snoops requester 5 alone. The snoop overtakes the Comp to requester 2,
       because SNP and RSP are separate channels, so the shadow still lists 2 and 5 and the
       answer carries the SrcID of requester 2. A home that matches snoop answers by SrcID
       then waits for requester 5 for ever, or clears the wrong snoop filter entry. The same
       happens whenever a home snoops fewer nodes than the shadow lists, and a snoop to a
       node that the shadow does not list is answered from ``NODE_BASE``. The SNP flit
       carries no TgtID, so no rule inside the engine can find the snooped node.
     - high
     - Send the drain's requests on one slot one at a time, highest requester first, so
       that the lowest-numbered holder is never the one whose Evict the home may already
       have completed. State under Limits that a home which snoops a subset of the holders
       gets the answer from the lowest-numbered holder, so the home nodes must accept a
       snoop answer from any of the engine's node IDs and match it by TxnID and count.
   * - R2
     - Shadow answer
     - Two identical snoops to a line held by requesters 2 and 5 are both held, and each
       search takes up to 256 reads in each bank. Nothing says that the second search waits
       for the first answer's shadow write. If both read the slot before that write, both
       are answered from requester 2 and requester 5 is never heard from, which is the
       fault that the change was made to remove.
     - medium
     - Add a row to Collisions which says that snoops answered from the shadow are
       searched and answered one at a time, and that a search which reads a slot after an
       earlier answer has been decided sees that answer's write.
   * - R3
     - Shadow answer
     - The sentence on two identical flits says that the lowest-numbered holder answers
       first. For a line in SD with a dirty buffer line, the first answer is SnpRespData
       I_PD from the recorded owner, which need not be the lowest-numbered holder.
     - low
     - Write "the engine answers one from each holder, first the owner of buffered dirty
       data and then the lowest-numbered holder left".
   * - R4
     - Shadow answer
     - A line in UD or SD has no buffer line. The first shadow answer is SnpResp I from the
       lowest-numbered holder and the slot goes to SC, so the stated reason (dirty data
       leaves with the first answer) does not hold. If the sweep reaches the slot later,
       the holder left sends Evict although the home may hold it as the dirty owner, and the
       lost store is no longer reported by the divergence error.
     - low
     - When no buffer line holds the data, keep the slot in SD while holders are left, so
       that the drain still sends WriteBackFull with Resp I and sets the error.
   * - R5
     - Shadow answer
     - The state that a drain request writes at its retire is not given. The Release rule
       clears the sharer bit for every drain request, but takes the state from a
       post-state, which a drain request does not have. If the retire writes I while other
       holders' Evicts are outstanding, a later snoop meets a slot in I with sharer bits
       set, and the text does not say whether the search finds it.
     - medium
     - State that the retire of a drain request sets the slot to SC while other holders are
       left and to I when none is, and that the search matches a slot by its line whatever
       its state.
   * - R6
     - Shadow answer
     - A SnpMakeInvalid to a line in UD with a dirty buffer line is answered SnpRespData
       I_PD. We take CHI Issue E to allow only SnpResp I without data for SnpMakeInvalid
       (to confirm). A home may send it during the drain for another node's MakeUnique.
     - medium
     - Answer SnpMakeInvalid with SnpResp I without data in every case, free the slot's
       dirty buffer line and list the opcode in the Snoops section.
   * - R7
     - Drain write-back
     - When the recorded owner is not a holder but a dirty buffer line holds the data, the
       rule still sends zero data with every BE bit low. The reason given ("the engine
       never held the stored data") is then wrong, and data that the engine holds is
       dropped.
     - medium
     - Send the buffered data with Resp UD_PD or SD_PD and BE all ones from the
       lowest-numbered holder, and keep Resp I with BE low for a line without a buffer line.
       If the buffered data cannot be trusted in this case, give that reason instead.
   * - R8
     - Drain write-back
     - A line in SD is held by requesters 1, 3 and 6 and no buffer line holds its data. Read
       together, "the holders that do not own dirty data send Evict" and "the
       lowest-numbered holder sends WriteBackFull" have requester 1 send both an Evict and a
       WriteBackFull for one line, and a home does not expect a second request from one
       node to a line that already has one outstanding. The lowest-numbered holder also
       need not be the node that the home holds as owner.
     - medium
     - Write "the lowest-numbered holder sends WriteBackFull in place of its Evict, and the
       other holders send Evict". State under Limits that the home nodes must accept a
       WriteBackFull with Resp I from a node that they hold as SC.
   * - R9
     - Drain write-back
     - "``STATUS.divergence`` is then set with sequence number 0" names no event and reads
       as if ``ERR_SEQ`` were overwritten after an earlier error. The error table says that
       divergence stops the replay and Errors says that a stop ends grants, but nothing says
       whether a stop raised during the drain holds the drain's own requests. If it does,
       ``STATUS.busy`` never falls.
     - medium
     - Write "divergence is set when the WriteBackFull is sent, ``ERR_SEQ`` takes 0 if no
       error came first, and the drain runs to its end". Add to Errors that a stop never
       holds drain requests.
   * - R10
     - Drain write-back
     - A MakeUnique record, or a clean fill that is then stored to, leaves a slot in UD with
       no buffer line in a sound log. Every such line held at disarm sets divergence, so
       after a sound replay the bit cannot tell a real divergence from an expected lost
       store. ``ERR_SEQ`` 0 does not tell them apart either, because a divergence found
       with an empty snoop queue also gives 0.
     - low
     - Report the drain's dirty line without data in a STATUS bit of its own (for example
       STATUS[10]) that does not stop the replay, and keep divergence for answers that
       differ from the log.
   * - R11
     - Snoop data limit
     - The limit is headed "Clean data asked for by a snoop", but its rule covers every
       record with ``with_data`` set whose slot has no dirty buffer line. That includes
       SnpRespData UD_PD or I_PD for a line made dirty by MakeUnique or by a store after a
       clean fill, which is common in any log with stores. An integrator who reads the
       heading will not expect such logs to stop.
     - medium
     - Head the limit "Data asked for by a snoop that the engine does not hold", name both
       the clean and the dirty case, and give the reason for no fix (the log carries no
       store data). A data record placed before such a snoop-response record would remove
       the dirty case.
   * - R12
     - Snoop data limit
     - The answer tells the home that the requester is in I, while the slot takes the
       record's ``post_state`` and ``post_sharers``, which keep the requester as a holder.
       A later shadow answer can then come from that requester while the home snoops
       another node (as in R1), and the drain sends Evict from a node that the home holds
       as I.
     - low
     - Clear the requester's sharer bit and set the slot as a shadow answer does (SC while
       others are left, I when none is), so that the shadow agrees with the answer sent.
   * - R13
     - Snoop data limit
     - "Set as the answer is made" does not fix the last cycle in which an entry can still
       be granted. A test that makes a request ready in the cycle of the match cannot tell
       whether that request must appear at TXREQ.
     - low
     - State the cycle in which divergence is set relative to the record leaving the queue,
       and the last cycle in which a grant can occur, or state that the order is free for an
       entry that becomes ready in that cycle.
   * - R14
     - Grant pool limit
     - The outcome is an engine that stays busy until a mesh reset, and Resets allows
       ``mesh_rst_n`` only together with the reset of the mesh stop and the home nodes, so
       recovery takes down the mesh region. The condition on the homes (at most four grants
       in flight ahead of their RetryAcks) depends on reordering in the mesh, which a home
       does not control. Each grant ahead of its RetryAck belongs to a request that has been
       sent and has not retired, so at most ``SB_ENTRIES`` grants can be ahead at once.
     - high
     - Size the pool to ``SB_ENTRIES``, which removes the limit and the PCrdGrant cause of
       ``capacity_error``. If the pool stays at four, let the drain drop entries that wait
       for a PCrdGrant (the home keeps no transaction for a retried request), so that the
       drain ends, and state in Limits that the lost credit stays with the home.
   * - R15
     - Grant pool limit
     - ``ERR_SEQ`` 0 stands for a pool overflow, a drain line without data and an empty
       snoop queue, and 0 is also a valid sequence number, because the first record after
       arming sets the base.
     - low
     - Add a field that gives the cause of the first error, or a STATUS bit that says
       ``ERR_SEQ`` holds a record's number.
   * - R16
     - Grant pool limit
     - Collisions has no row for a PCrdGrant that meets a full pool, although the statement
       of work asks for the outcome wherever requests meet on one resource. The limit also
       relies on ``STATUS.draining``, which Registers lists but does not define.
     - low
     - Add a Collisions row that points to the limit, and define draining as set when ARM
       is cleared and cleared with busy at the end of the drain.

We found these parts sound:

- Shadow answer. For a home that snoops exactly the holders that the shadow lists, each
  answer removes one holder and every snoop gets an answer from a different node, so no
  holder is left unanswered once R2 is stated. SnpResp I is a legal answer from a clean
  holder for every snoop that the engine supports.
- Drain write-back. CopyBackWrData with Resp I and every BE bit low is the CHI data of a
  CopyBack whose line is in I when the data is sent. The home removes the requester from its
  snoop filter and does not write memory, and it cannot tell this case from a snoop that
  took the line, so the rule is legal and sufficient for a WriteBackFull from UD. It agrees
  with the DAT table and with Replayed requests.
- Snoop data limit. SnpResp I from a UC or SC holder is legal, because a clean line can be
  given up silently. SrcID, TgtID, TxnID, the error bit and ``ERR_SEQ`` are stated well
  enough to test.
- Grant pool limit. The outcome is stated once in Limits, agrees with the error table and
  the ``ERR_SEQ`` rule, and can be seen at the registers (busy, draining and done).

Outcome in release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Sections named below are those of the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 4 66 30

   * - #
     - Outcome
     - Covered by
   * - R1
     - Fixed in the RTL. The released drain already sent the requests for a line one at a
       time, highest-numbered holder first, because the scoreboard holds a request behind
       an earlier one to the same slot, so the home could not complete the lower holder's
       Evict first. What it lacked was a fresh view of the holders: a holder that answered a
       snoop from the shadow in the meantime was still sent an Evict for a line that it no
       longer held, and the answer named it while the home had snooped the other. The drain
       now reads the slot again once each request has retired. Limits
       states which holder answers a home that snoops a subset of the holders or a node that
       the shadow does not list, and that the home nodes must match snoop answers by TxnID
       and count.
     - disarm (segment 2)
   * - R2
     - Stated in Collisions. The RTL already answered one snoop from the shadow at a time,
       and a search starts after the previous answer's shadow write has reached the bank. A
       drain read that falls between an answer's search and its write takes the older word,
       which Collisions also states.
     - text only
   * - R3
     - Stated in Snoops. The recorded owner answers first only when a buffer line holds the
       dirty data and the snoop is not SnpMakeInvalid. Otherwise the lowest-numbered holder
       answers first.
     - text only
   * - R4
     - Stated as a limit, with no RTL change. The answer is SnpResp I from the
       lowest-numbered holder and the slot goes to SC or I, so the holders left send Evict,
       and a lost store met during the drain is not reported.
     - disarm (segment 6)
   * - R5
     - Stated in Release rule and Limits. The retire of a drain request writes the state
       that the drain read, or I for the last holder that the read found, and clears only its
       own sharer bit. The search never matches a slot in state I. An answer's shadow write
       clears its holder in the word as it stands at the write and keeps the state of a
       retire that has already removed that holder, so a retire that lands first is kept. A
       retire that lands after the answer's write still puts the dirty state back. If a
       holder other than the answering one and the Evict's own is left, the drain then writes
       the line back from it with zero data and sets divergence. With two holders the slot is
       left dirty without sharers and the drain sends nothing more.
     - text only
   * - R6
     - Fixed in the RTL. An answer from the shadow to SnpMakeInvalid is SnpResp I without
       data in every case. The slot's dirty buffer line is not sent, and it is freed when the
       answering holder is its recorded owner. Snoops lists the opcode.
     - disarm (segment 3)
   * - R7
     - Kept, for the reason that the row allows. A dirty line whose owner gave it up without
       its data, such as by a SnpMakeInvalid for another node's MakeUnique, has no buffer
       line: that answer frees it, because its data is older than the store that followed,
       and writing it back would put stale data in memory and hide the lost store. The drain
       sends zero data with Resp I from the lowest-numbered holder and sets divergence, also
       when that owner holds the line again. A line freed this way that a later read reserves
       keeps that read's data for the drain's write-back.
     - disarm (segments 4, 13, 14, 15 and 16)
   * - R8
     - Stated in Disarm and idle and Limits. The RTL already left the writer out of the
       Evicts, so no node sends both. The lowest-numbered holder sends WriteBackFull in place
       of its Evict, and the home nodes must accept a WriteBackFull with Resp I from a node
       that they hold as SC.
     - disarm (segment 5)
   * - R9
     - Stated in Disarm and idle and Errors. The RTL sets divergence when the drain takes a
       buffer line for the zero data, before the WriteBackFull is sent. ``ERR_SEQ`` takes 0
       if no error came first, the drain runs to its end, and a stop never holds the drain's
       requests.
     - text only
   * - R10
     - Stated as a limit, with no RTL change. The drain's dirty line without data sets
       divergence with ``ERR_SEQ`` 0. Only the drain sets divergence while ``CTRL.ARM`` is
       clear, so software that reads STATUS before it disarms can tell the two cases apart.
     - disarm (segment 7)
   * - R11
     - Stated in Limits. The limit is headed "Data asked for by a snoop that the engine does
       not hold" and names the clean and the dirty case with the reason. A data record ahead
       of a snoop-response record is not offered, because the decoder takes any record but
       its request after a data record as a sequence error.
     - text only
   * - R12
     - Stated as a limit, with no RTL change. The slot takes the record's post-state and
       post-sharers, so the requester that answered I can stay a holder. Later answers from
       the shadow can come from it, and the drain sends Evict from it, which the home nodes
       must accept.
     - errors (last segment)
   * - R13
     - Stated in Limits. With N the cycle in which the engine finds no buffer line,
       divergence is set at the end of cycle N + 1, the last first send can be granted in
       cycle N + 3, and the record leaves the queue in cycle N + 3 or later. The order of the
       answer and a request granted up to cycle N + 3 is free.
     - text only
   * - R14
     - Fixed in the RTL by the second of the two fixes. The pool stays at four grants, and
       once disarmed an entry that waits for a PCrdGrant is dropped like an unissued one, so
       the drain ends after a pool overflow without a mesh reset. A pool of ``SB_ENTRIES``
       (30) grants, synthesized alone on the released RTL, added 2,327 cells and 338 um2,
       416 of them flip-flops and clock gates, each of which the ECO would have to place,
       clock and stitch into the scan chains of the routed block. The drop, synthesized the
       same way, added 253 cells and 25 um2 with no flip-flop. Both figures include the
       mapper's own variation between runs, since the drop itself is two gates an entry. The
       drop leaves the lost credit with the home. The
       overflow still stops the replay with ``capacity_error``, and a drain request whose
       grant is lost to a full pool still keeps the drain waiting, as Limits states.
     - retry (segments 1 and 2)
   * - R15
     - Stated as a limit, with no RTL change. ``ERR_SEQ`` 0 has the causes that Limits lists,
       and no field gives the cause. The error bit, and whether ``CTRL.ARM`` was clear, narrow
       it down.
     - disarm (segments 7 and 8), retry (segment 1)
   * - R16
     - Stated in Collisions and Registers. ``STATUS.draining`` is set one mesh cycle after
       ``CTRL.ARM`` is cleared and falls when the last drain request has retired, which is
       before ``STATUS.busy`` falls, not with it.
     - text only
