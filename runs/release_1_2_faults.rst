Release 1.2: the bench segments of the seven faults
===================================================

Release 1.2 mends seven faults of the engine's function, and each mend came with bench
segments that are meant to fail without it. We checked that claim one fault at a time. Each
variant is the RTL of ac8bf35 with exactly one fault's mend taken out, and nothing else
changed. ``rtl/`` of the working tree was replaced by one variant, the bench was run, and
``rtl/`` was restored with ``git checkout rtl/``::

   signoff run signoff/dunnart_cre.toml --only lock,design,bench --out build/signoff_K

A first round on the bench of ac8bf35 left three segments without a verdict of their own,
because the bench goes on after a miss and an earlier segment could leave the engine stuck.
With fault 7's mend out, the NOP case stalled its drain, so the code-9 and END cases failed
only as unfinished. With fault 4's mend out, the first repeated drain Evict was never
completed, so 1 of 24 offsets was judged and disarm 11 never ran, which on c0614d9 also
hid fault 5. With fault 3's mend out, snoops 1 failed on its 20,000-cycle limit long before
its SNP_WAIT of 0xFFFF ran out. The bench was then changed in b25b3ec, and every run in the
tables below was made on the working tree of b25b3ec, whose ``rtl/`` equals that of
ac8bf35.

Faults 2, 3, 6 and 7 came out as whole commits. Faults 1, 4 and 5 share fbee6a4, whose hunks
were split by reading them. The three removals applied together give the RTL of ac8bf35
without fbee6a4 and 0793a00. The whole RTL of c0614d9 was run in the same way. Every variant
compiled and passed ``lock`` and ``design``.

.. list-table::
   :header-rows: 1

   * - fault
     - mend taken out
   * - 1, one carrier of a line's dirty data
     - fbee6a4 in ``cre_wdb`` and ``cre_chi_port``, the buffer-read Resp and ``sb_dat_slot``
       in ``cre_scoreboard`` and the top, ``rc_dat_held`` and ``line_lost`` in
       ``cre_reconstructor``
   * - 2, searches in turn
     - c9f5b8e
   * - 3, grants held back for the head record's snoop
     - 1240e54, c21c73a, e047a80
   * - 4, holder release against the current word
     - 0793a00, and fbee6a4 in ``cre_shadow`` with ``snp_upd_release`` and the update from
       the searched word in ``cre_reconstructor``
   * - 5, owner that still holds
     - fbee6a4's ``owner_found`` (the lookup hit alone again)
   * - 6, idle responder
     - 47e116c
   * - 7, control word after a data record
     - 6e054b8

The testbench prints no segment number at the start of a segment. The segments were found
from the lines and sequence numbers in the messages, mapped through ``model/cre_ref.py``,
and from a private copy of the testbench with one line added to print each segment's start
and with no limit on the failure lines. That copy was built outside the tree with the same
Verilator options. Its failures came at the same mesh cycles as in the runs below, and it is
not kept.

Bench changes for one verdict per segment
-----------------------------------------

- Errors. The mesh is reset after each of the three control-word segments (5 to 7), and the
  next segment starts 300 mesh cycles after the link is up, once the shadow clear has ended
  and APB accesses are served again. A segment flag in the cases asks for the reset. An
  engine that replays the write waits for it in the drain, and that stall no longer reaches
  the next case.
- Mesh model. A drain request from a node that does not hold the line is still reported, and
  is then completed as for any other drain request, so the drain sweep goes on to its last
  line.
- Snoops. Segment 4 repeats the case of segment 1 on new lines with SNP_WAIT 4000, which runs
  out well inside the 20,000-cycle segment limit. Segment 1 keeps SNP_WAIT 0xFFFF. Both
  segments now also check that ``ERR_SEQ`` reads 0, and segment 3 is followed by a drain
  and an error clear so that segment 4 starts clean.

Results
-------

With the merged RTL every run passes (``build/signoff_merged``, bench 18 of 18 items). Each
variant fails only the runs of its own fault. Segments are counted from 0, as in the
reference model.

.. list-table::
   :header-rows: 1

   * - fault
     - test and segment
     - merged RTL
     - mend taken out
     - RTL of c0614d9
   * - 1
     - disarm 9, errors 8 to 12
     - pass
     - fails in disarm 9 from cycle 26831 on 11 of 24 lines, and in all five errors segments
     - fails in disarm 9 from cycle 27207 on the same 11 lines, and in errors 8 to 12 from
       cycle 77749
   * - 2
     - snoops 2 and 3
     - pass
     - fails, two snoops in each segment answered after 18 and 19 later ones
     - fails with the same four snoops
   * - 3
     - snoops 1 and 4, race 0
     - pass
     - fails, snoops 1 not finished with 34 items left, snoops 4 sets divergence with
       ``ERR_SEQ`` 97 (the head record), and race counts 30 waiting requests
     - fails in the same three places
   * - 4
     - disarm 10
     - pass
     - fails on 4 of the 24 lines, the Comp 6 to 9 cycles after the slot's search time, each
       with its Evict sent again. The drain finishes.
     - fails on the same 4 lines
   * - 5
     - disarm 11
     - pass
     - fails at cycle 35973, stale buffer data from the old owner and divergence set
     - fails at cycle 36483 in the same way
   * - 6
     - idle 0, 2 and 3
     - pass
     - fails in all three segments
     - fails in all three segments
   * - 7
     - errors 5 to 7
     - pass
     - fails in each: the write replayed in 5 (cycle 20655) and 6 (cycle 46703), and in 7
       ``done`` set with ``seq_error`` and ``ERR_SEQ`` clear
     - fails in each segment in the same way

Every segment in the table is now judged on its own in both columns. In the run on c0614d9,
errors 8 to 12 and disarm 11 are reached for the first time.

From the logs
-------------

Fault 1 taken out, disarm segment 9 and errors segment 11. In disarm 9, seven answers from
the shadow carry other data than the mesh returned, and four write-backs still carry UD_PD
data after an answer has carried the line::

   BENCH FAIL mesh cycle 26831: SnpRespData for seq 0 carries other data than the mesh returned
   BENCH FAIL mesh cycle 27547: drain write-back data on line 0d029cb4a3c: opcode 2 Resp 6, an answer from the shadow has carried the line
   BENCH FAIL mesh cycle 27548: WriteBackFull of line 0d029cb4a3c overwrites memory with data that the engine never held
   BENCH FAIL mesh cycle 38593: write data for seq 333: opcode 2 Resp 6

Fault 2 taken out, snoops segments 2 and 3::

   BENCH FAIL at 15385000 ps: snoop on line 0b01627922a answered after 18 others that came after it
   BENCH FAIL at 24878000 ps: snoop on line 0d00a19ddaa answered after 19 others that came after it

Fault 3 taken out, snoops segments 1 and 4 and race. In segment 4 the first held snoop
expires about 4,000 cycles after it arrived, divergence is set with ``ERR_SEQ`` 0x61 = 97,
the SnpUnique record of the head request on the slow line, and 13 later snoops are answered
from the shadow ahead of it (these mesh lines are past the 25-line limit in the sign-off log
and were read in the private copy)::

   BENCH FAIL at 29390000 ps: segment 1 not finished after 20000 mesh cycles, 34 items left
   BENCH FAIL at 72621000 ps: STATUS reads 0000031b, expected 0009 under mask 00f9
   BENCH FAIL at 72901000 ps: register 018 reads 00000061, expected 00000000 under mask ffffffff
   BENCH FAIL mesh cycle 47734: snoop seq 100 answered ahead of the logged snoop seq 97
   BENCH FAIL at 2651000 ps: at most 30 requests waited for snoops at once, expected 7 or 8

Fault 4 taken out, disarm segment 10. The Evicts are completed by the mesh model, the drain
ends, and segment 11 runs and passes::

   BENCH FAIL mesh cycle 32962: drain         Evict on line 0c012ca9baa by requester 4, which does not hold it
   BENCH FAIL mesh cycle 33097: drain         Evict on line 00026781332 by requester 5, which does not hold it
   BENCH FAIL mesh cycle 33235: drain         Evict on line 040247ba6ad by requester 6, which does not hold it
   BENCH FAIL mesh cycle 33374: drain         Evict on line 0b0341eb3d2 by requester 7, which does not hold it
   BENCH FAIL: 4 errors in test disarm

Fault 5 taken out, disarm segment 11::

   BENCH FAIL mesh cycle 35973: snoop seq 0 on line 080231edd95 answered with Resp 4, expected 0
   BENCH FAIL mesh cycle 35973: snoop seq 0 on line 080231edd95 answered from SrcID 11, expected 13
   BENCH FAIL mesh cycle 35974: SnpRespData for seq 0 carries other data than the mesh returned
   BENCH FAIL at 47591000 ps: register 004 reads 00000218, expected 00000009 under mask 000000f0

Fault 6 taken out, idle segments 0, 2 and 3::

   BENCH FAIL at 778000 ps: idle snoop on line 002a5a5a5a5 answered after 517 mesh cycles, more than 16
   BENCH FAIL at 7551000 ps: STATUS.busy high while the idle responder holds a snoop
   BENCH FAIL at 12711000 ps: STATUS reads 0000030b, expected 0011 under mask 00f1

Fault 7 taken out, errors segments 5, 6 and 7. In 5 (NOP) and 6 (code 9) the write and the
reads after it are sent, and the drain then waits for the write. In 7 (END) the replay ends
with ``done`` and the write is never sent::

   BENCH FAIL mesh cycle 20655: unexpected request opcode 1d on line 0f008d099a6 from 15
   BENCH FAIL at 57071000 ps: drain never finished, STATUS 00000306
   BENCH FAIL mesh cycle 46703: unexpected request opcode 1d on line 00027389e97 from 15
   BENCH FAIL at 93771000 ps: STATUS reads 0000030b, expected 0041 under mask 00f9
   BENCH FAIL at 94051000 ps: register 018 reads 00000000, expected 0000013d under mask ffffffff

Errors segments 8 to 12 pass in this run.

What failed or was not checked
------------------------------

Every fault's segment failed with its mend taken out and passed with the merged RTL, and
every segment in the table is judged on its own.

- Fault 7. Segments 5 and 6 still stall their own drain, which ends at the 400-read limit
  of the drain wait, so each costs about 25,000 mesh cycles of the run.
- Fault 4. The count of 4 in 24 holds for the Comp delays of this segment. Other delays
  or another line count can hit other offsets.
- Fault 3. Segment 1 still fails only on its segment limit, and its own false divergence at
  SNP_WAIT 0xFFFF is not seen. Segment 4 shows it at SNP_WAIT 4000.
- Each checker prints at most 25 failure lines. In the fault-3 run of snoops the mesh
  model's lines for segment 4 are not printed, and the figures above come from the private
  copy.
- The variants ran only ``lock``, ``design`` and ``bench``. Coverage and mutants ran on the
  merged RTL at b25b3ec (``build/signoff_cm``): lines 1571 of 1573 and branches 697 of 707
  with both benches (99.6% and 97.7% by the design's own bench), mutants 27 of 30 over all
  modules and 15 of 20 in control. By the design's own bench alone the draw over all
  modules is 25 of 30, one short of the release bar, as listed in
  ``dunnart_cre_eco:mutants:all``. The netlist runs were not made.
