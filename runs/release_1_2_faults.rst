Release 1.2: the bench segments of the seven faults
===================================================

Release 1.2 mends seven faults of the engine's function, and each mend came with bench
segments that are meant to fail without it. We checked that claim one fault at a time. Every
run was made on the working tree of commit ac8bf35, whose bench (``tb/``, ``tests/cases/``)
is the merged one, with ``rtl/`` replaced by one variant and restored with ``git checkout
rtl/`` after the run::

   signoff run signoff/dunnart_cre.toml --only lock,design,bench --out build/signoff_faultK

Each variant is the RTL of ac8bf35 with exactly one fault's mend taken out, and nothing else
changed. Faults 2, 3, 6 and 7 came out as whole commits. Faults 1, 4 and 5 share fbee6a4,
whose hunks were split by reading them. The three removals applied together give the RTL of
ac8bf35 without fbee6a4 and 0793a00. The whole RTL of c0614d9 was run in the same way.
Every variant compiled and passed ``lock`` and ``design``.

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
and from a private copy of the testbench with one line added to print each segment's start.
That copy was built outside the tree with the same Verilator options. Its failures came at
the same mesh cycles as in the runs below, and it is not kept.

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
     - fails in disarm 9 from cycle 27207 on the same 11 lines (the run's first miss), errors
       8 to 12 never judged
   * - 2
     - snoops 2 and 3
     - pass
     - fails, two snoops in each segment answered after 18 and 19 later ones
     - fails with the same four snoops, after the run's first miss in segment 1
   * - 3
     - snoops 1, race 0
     - pass
     - fails, snoops 1 not finished with 34 items left, and race counts 30 waiting requests
     - fails in the same two places (each run's first miss)
   * - 4
     - disarm 10
     - pass
     - fails at cycle 32962, a drain Evict is sent again and the drain never finishes
     - fails at cycle 33386 with the same Evict and the same stall
   * - 5
     - disarm 11
     - pass
     - fails at cycle 35973, stale buffer data from the old owner and divergence set
     - not judged, because segment 11 never runs after the stall in segment 10
   * - 6
     - idle 0, 2 and 3
     - pass
     - fails in all three segments
     - fails in all three segments (the run's first miss in segment 0)
   * - 7
     - errors 5 to 7
     - pass
     - fails at cycle 20655 in segment 5, segments 6 and 7 not finished
     - fails at cycle 20135 in segment 5 (the run's first miss), the same after it

In the run on c0614d9 the first miss of each failing run falls in these segments: idle in
segment 0 (fault 6), race in segment 0 (fault 3), errors in segment 5 (fault 7), snoops in
segment 1 (fault 3) and disarm in segment 9 (fault 1).

From the logs
-------------

Fault 1 taken out, disarm segment 9 and errors segment 11. In disarm 9, seven answers from
the shadow carry other data than the mesh returned, and four write-backs still carry UD_PD
data after an answer has carried the line::

   BENCH FAIL mesh cycle 26831: SnpRespData for seq 0 carries other data than the mesh returned
   BENCH FAIL mesh cycle 27547: drain write-back data on line 0d029cb4a3c: opcode 2 Resp 6, an answer from the shadow has carried the line
   BENCH FAIL mesh cycle 27548: WriteBackFull of line 0d029cb4a3c overwrites memory with data that the engine never held
   BENCH FAIL mesh cycle 37441: write data for seq 333: opcode 2 Resp 6

Fault 2 taken out, snoops segments 2 and 3::

   BENCH FAIL at 15315000 ps: snoop on line 0b01627922a answered after 18 others that came after it
   BENCH FAIL at 24808000 ps: snoop on line 0d00a19ddaa answered after 19 others that came after it

Fault 3 taken out, snoops segment 1 and race::

   BENCH FAIL at 29390000 ps: segment 1 not finished after 20000 mesh cycles, 34 items left
   BENCH FAIL at 2651000 ps: at most 30 requests waited for snoops at once, expected 7 or 8

Fault 4 taken out, disarm segment 10 (the 17th of its 24 lines, Comp 6 cycles after the
slot's search time)::

   BENCH FAIL mesh cycle 32962: drain         Evict on line 0c012ca9baa by requester 4, which does not hold it
   BENCH FAIL at 86761000 ps: drain never finished, STATUS 0000030e

Fault 5 taken out, disarm segment 11::

   BENCH FAIL mesh cycle 35973: snoop seq 0 on line 080231edd95 answered with Resp 4, expected 0
   BENCH FAIL mesh cycle 35973: snoop seq 0 on line 080231edd95 answered from SrcID 11, expected 13
   BENCH FAIL mesh cycle 35974: SnpRespData for seq 0 carries other data than the mesh returned
   BENCH FAIL at 47591000 ps: register 004 reads 00000218, expected 00000009 under mask 000000f0

Fault 6 taken out, idle segments 0, 2 and 3::

   BENCH FAIL at 778000 ps: idle snoop on line 002a5a5a5a5 answered after 517 mesh cycles, more than 16
   BENCH FAIL at 7551000 ps: STATUS.busy high while the idle responder holds a snoop
   BENCH FAIL at 12711000 ps: STATUS reads 0000030b, expected 0011 under mask 00f1

Fault 7 taken out, errors segments 5 and 6::

   BENCH FAIL mesh cycle 20655: unexpected request opcode 1d on line 0f008d099a6 from 15
   BENCH FAIL at 82620000 ps: segment 6 not finished after 20000 mesh cycles, 4 items left

What failed or was not checked
------------------------------

Every fault's segment failed with its mend taken out and passed with the merged RTL. Some
segments were not judged on their own, because the bench goes on after a miss and an earlier
segment can leave the engine stuck:

- Fault 7. After segment 5 (the NOP case) its drain never finishes, so segments 6 and 7
  (code 9 and END) fail as unfinished and not with their own symptom, and the errors run
  ends at the 200 us watchdog before segments 8 to 12 are judged. The END case alone was not
  seen to fail here. The same holds on c0614d9, where fault 1's errors segments 8 to 12 are
  therefore never reached.
- Fault 4. The first repeated Evict stops the drain, so only 1 of the 24 offsets is judged,
  seven of the segment's snoops are never answered, and segment 11 does not run. On c0614d9
  this leaves fault 5 unjudged.
- Fault 3. Segment 1 fails on its 20,000-cycle limit, well before the held snoop's
  SNP_WAIT of 0xFFFF cycles runs out, so the false divergence and its ERR_SEQ are not seen.
  The race check counts waiting requests, so it tests the hold-back itself.
- Each checker prints at most 25 failure lines. In the fault-3 run of snoops (63 errors) the
  mesh model's lines for segments 2 and 3 are not printed.
- Only the ``lock``, ``design`` and ``bench`` checks were run. Coverage, mutants and the
  netlist runs were not run on any variant.
