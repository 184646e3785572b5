Dunnart-CRE interface
=====================

The engine has four interfaces: the trace stream on which the log arrives, a CHI Issue E
requester port into the mesh, an APB4 register slave, and the scan and test pins. This
document gives what is seen at each of them. The design and its budgets are in
*Dunnart-CRE specification*.

Each port except the clocks, resets, scan and test pins is registered beside its pin. The
control outputs (all ``*_flitv``, ``*_flitpend`` and ``*_lcrdv`` output,
``chi_txlinkactivereq``, ``chi_rxlinkactiveack``, ``chi_txsactive``, ``trace_ready`` and
``apb_pready``) are forced low from the asserting edge of their domain's reset, before any
clock edge. ``trace_ready`` is also forced low by ``mesh_rst_n`` in this way, with no relation
to ``trace_clk``.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

====================  =====  =====  ==========  ==============================================
Port                  Dir    Width  Clock       Function
====================  =====  =====  ==========  ==============================================
``mesh_clk``          in     1                  800 MHz, mesh PLL
``trace_clk``         in     1                  700 MHz, debug PLL
``apb_clk``           in     1                  100 MHz
``scan_clk``          in     1                  100 MHz, shift only
``mesh_rst_n``        in     1      async       mesh domain reset, active low
``trace_rst_n``       in     1      async       trace domain reset, active low
``apb_rst_n``         in     1      async       apb domain reset, active low
``test_mode``         in     1      scan_clk    1 in shift and capture
``scan_en``           in     1      scan_clk    1 in shift
``test_capture_sel``  in     1      scan_clk    capture domain: 0 mesh, 1 trace
``scan_in``           in     16     scan_clk    chain inputs
``scan_out``          out    16     scan_clk    chain outputs
====================  =====  =====  ==========  ==============================================

Trace stream
~~~~~~~~~~~~

=================  =====  =====  ==========  ==============================================
Port               Dir    Width  Clock       Function
=================  =====  =====  ==========  ==============================================
``trace_valid``    in     1      trace_clk   a log word is offered
``trace_data``     in     256    trace_clk   log word
``trace_ready``    out    1      trace_clk   the engine takes the word in this cycle
=================  =====  =====  ==========  ==============================================

APB
~~~

=================  =====  =====  ==========  ==============================================
Port               Dir    Width  Clock       Function
=================  =====  =====  ==========  ==============================================
``apb_psel``       in     1      apb_clk     select
``apb_penable``    in     1      apb_clk     access phase
``apb_pwrite``     in     1      apb_clk     write
``apb_paddr``      in     12     apb_clk     byte address, bits [1:0] ignored
``apb_pwdata``     in     32     apb_clk     write data, bits [31:16] ignored
``apb_pstrb``      in     4      apb_clk     byte strobes, bits [3:2] ignored
``apb_pprot``      in     3      apb_clk     ignored
``apb_prdata``     out    32     apb_clk     read data
``apb_pready``     out    1      apb_clk     end of the access
``apb_pslverr``    out    1      apb_clk     access refused, with no effect
=================  =====  =====  ==========  ==============================================

CHI
~~~

All CHI ports are on ``mesh_clk``.

=========================  =====  =====  ============================================
Port                       Dir    Width  Function
=========================  =====  =====  ============================================
``chi_txreq_flitpend``     out    1      a TXREQ flit may follow
``chi_txreq_flitv``        out    1      TXREQ flit valid
``chi_txreq_flit``         out    147    TXREQ flit
``chi_txreq_lcrdv``        in     1      TXREQ link credit
``chi_txrsp_flitpend``     out    1      a TXRSP flit may follow
``chi_txrsp_flitv``        out    1      TXRSP flit valid
``chi_txrsp_flit``         out    65     TXRSP flit
``chi_txrsp_lcrdv``        in     1      TXRSP link credit
``chi_txdat_flitpend``     out    1      a TXDAT flit may follow
``chi_txdat_flitv``        out    1      TXDAT flit valid
``chi_txdat_flit``         out    370    TXDAT flit
``chi_txdat_lcrdv``        in     1      TXDAT link credit
``chi_rxrsp_flitpend``     in     1      not used
``chi_rxrsp_flitv``        in     1      RXRSP flit valid
``chi_rxrsp_flit``         in     65     RXRSP flit
``chi_rxrsp_lcrdv``        out    1      RXRSP link credit
``chi_rxdat_flitpend``     in     1      not used
``chi_rxdat_flitv``        in     1      RXDAT flit valid
``chi_rxdat_flit``         in     370    RXDAT flit
``chi_rxdat_lcrdv``        out    1      RXDAT link credit
``chi_rxsnp_flitpend``     in     1      not used
``chi_rxsnp_flitv``        in     1      RXSNP flit valid
``chi_rxsnp_flit``         in     107    RXSNP flit
``chi_rxsnp_lcrdv``        out    1      RXSNP link credit
``chi_txlinkactivereq``    out    1      transmit link request
``chi_txlinkactiveack``    in     1      transmit link acknowledge
``chi_rxlinkactivereq``    in     1      receive link request
``chi_rxlinkactiveack``    out    1      receive link acknowledge
``chi_txsactive``          out    1      the engine has work in progress
``chi_rxsactive``          in     1      holds the receive link out of STOP
=========================  =====  =====  ============================================

Normal operation
----------------

Software writes ``NODE_BASE`` and ``SNP_WAIT``, then sets ``CTRL.ARM``. The engine brings up
its transmit link, raises ``trace_ready``, and replays the log as it arrives. When the END
control word has been read and all requests have retired, ``STATUS.done`` is set. Software
then clears ``CTRL.ARM``, which starts the disarm drain. The engine gives up the lines that
its requesters still hold, takes the transmit link to STOP and stops its main clock.

Trace handshake
~~~~~~~~~~~~~~~

A word is transferred in each ``trace_clk`` cycle in which ``trace_valid`` and ``trace_ready``
are both high. ``trace_ready`` is high only while the engine is armed, both the trace and the
mesh domain are out of reset, and the FIFO has room. It may fall in any cycle, and
``trace_valid`` may be high or low in any cycle. The engine reads the FIFO one word a mesh
cycle, so a stream at the full trace clock rate is absorbed.

While the engine is disarmed, ``trace_ready`` is low and the words left in the FIFO are read
out and discarded. After END the decoder reads nothing more until the engine is disarmed, so
``trace_ready`` falls once the FIFO is full.

Log format
~~~~~~~~~~

The log is a sequence of 256-bit words. Bits [255:254] give the kind of a header word:

- ``00`` control
- ``01`` request record
- ``10`` snoop-response record
- ``11`` data record header, followed by two raw data beats

Request, snoop-response and data records carry a 32-bit sequence number. The first record
after arming sets the base, and each later record must carry the previous number plus one.
Control words and data beats carry no sequence number. Fields marked 0 must be written as 0
and are not checked.

Line states are coded ``0`` I, ``1`` SC, ``2`` SD, ``3`` UC, ``4`` UD. They are the aggregate
state of the line over the eight replayed requesters. The capture tool assigns line slots in
order of first use, one slot to each line for the whole log.

Request record:

===========  ====================  ======  ============================================================
Bits         Field                 Width   Meaning
===========  ====================  ======  ============================================================
[255:254]    ``kind``              2       01
[253:222]    ``seq``               32      sequence number
[221:219]    ``requester``         3       replayed requester, 0 to 7
[218:210]    ``slot``              9       line slot, 0 to 511
[209:168]    ``line``              42      line address bits [47:6]
[167:161]    ``opcode``            7       CHI REQ opcode
[160:157]    ``mem_attr``          4       MemAttr
[156:150]    ``tgt_id``            7       home node of the line (TgtID)
[149:147]    ``size``              3       Size
[146:145]    ``order``             2       Order
[144]        ``snp_attr``          1       SnpAttr
[143]        ``likely_shared``     1       LikelyShared
[142]        ``excl``              1       Excl
[141]        ``exp_comp_ack``      1       ExpCompAck
[140]        ``ns``                1       NS
[139:129]    ``mpam``              11      MPAM
[128:126]    ``pre_state``         3       aggregate line state before the request
[125:123]    ``post_state``        3       aggregate line state after the request completes
[122:91]     ``crc``               32      CRC-32 of the 64 bytes returned, reads only, else 0
[90]         ``has_data``          1       1 for a write whose data record stands directly before it
[89:0]       ``zero``              90      0
===========  ====================  ======  ============================================================

Snoop-response record:

===========  ====================  ======  ============================================================
Bits         Field                 Width   Meaning
===========  ====================  ======  ============================================================
[255:254]    ``kind``              2       10
[253:222]    ``seq``               32      sequence number
[221:219]    ``requester``         3       the snooped requester
[218:210]    ``slot``              9       line slot, 0 to 511
[209:168]    ``line``              42      line address bits [47:6]
[167:163]    ``snp_opcode``        5       expected CHI SNP opcode
[162]        ``with_data``         1       1 for SnpRespData, 0 for SnpResp
[161:159]    ``resp``              3       Resp field of the answer
[158:156]    ``post_state``        3       aggregate line state after the snoop
[155:148]    ``post_sharers``      8       requesters that hold the line after the snoop, bit r for requester r
[147:0]      ``zero``              148     0
===========  ====================  ======  ============================================================

Data record header. Beat 0 (bytes 0 to 31, byte 0 in bits [7:0]) and beat 1 (bytes 32 to 63)
follow it as plain words.

===========  ====================  ======  ============================================================
Bits         Field                 Width   Meaning
===========  ====================  ======  ============================================================
[255:254]    ``kind``              2       11
[253:222]    ``seq``               32      sequence number
[221:219]    ``requester``         3       requester of the write
[218:210]    ``slot``              9       line slot of the write
[209:0]      ``zero``              210     0
===========  ====================  ======  ============================================================

Control word:

===========  ====================  ======  ============================================================
Bits         Field                 Width   Meaning
===========  ====================  ======  ============================================================
[255:254]    ``kind``              2       00
[253:250]    ``code``              4       0 NOP, 1 END, others skipped like NOP
[249:0]      ``zero``              250     0
===========  ====================  ======  ============================================================

The capture tool must follow three placement rules, and the decoder checks the first two:

- A data record stands directly before the request that uses it, which has ``has_data`` set
  and the same slot. A request with ``has_data`` and no data record before it, or a data
  record followed by anything but its request, is a sequence error. That includes a control
  word of any code, so an END directly after a data record is not counted as read. The
  decoder checks the data record's slot, not its requester.
- A snoop-response record stands directly after the request record whose execution provokes
  the snoop, after any earlier snoop-response records for that request.
- The first use of a line is a request whose pre-state is I.

The CRC is CRC-32 with polynomial 0x04C11DB7, reflected, initial value 0xFFFFFFFF and final
XOR 0xFFFFFFFF (the same as zlib ``crc32``), over the 64 bytes of the line, byte 0 first.

CHI parameters
~~~~~~~~~~~~~~

The port is a CHI Issue E RN-F with NodeID width 7, request address width 48, data width
256, no DataCheck or Poison, RSVDC width 0 and MPAM present. That gives 147 bits for REQ, 65
for RSP, 107 for SNP and 370 for DAT. Each of the eight replayed requesters is a node of its
own, with node ID ``NODE_BASE`` plus the requester number. Flit fields, least significant
field at bit 0:

REQ flit, as sent:

===========  ====================  ======  ============================================================
Bits         Field                 Width   Meaning
===========  ====================  ======  ============================================================
[146:136]    ``mpam``              11      from the record
[135]        ``trace_tag``         1       0
[134:133]    ``tag_op``            2       0
[132]        ``exp_comp_ack``      1       from the record
[131]        ``excl``              1       from the record
[130:123]    ``lpid``              8       0
[122]        ``do_dwt``            1       0
[121]        ``snp_attr``          1       from the record
[120:117]    ``mem_attr``          4       from the record
[116:113]    ``pcrd_type``         4       0 on the first send, the granted type on a resend
[112:111]    ``order``             2       from the record
[110]        ``allow_retry``       1       1 on the first send, 0 on a resend
[109]        ``likely_shared``     1       from the record
[108]        ``ns``                1       from the record
[107:60]     ``addr``              48      line address from the record, bits [5:0] zero
[59:57]      ``size``              3       from the record
[56:50]      ``opcode``            7       from the record
[49:38]      ``return_txn_id``     12      0
[37]         ``stash_nid_valid``   1       0
[36:30]      ``return_nid``        7       0
[29:18]      ``txn_id``            12      scoreboard entry index
[17:11]      ``src_id``            7       ``NODE_BASE`` + requester
[10:4]       ``tgt_id``            7       home node from the record
[3:0]        ``qos``               4       0
===========  ====================  ======  ============================================================

RSP flit:

===========  ====================  ======  ============================================================
Bits         Field                 Width   Meaning
===========  ====================  ======  ============================================================
[64]         ``trace_tag``         1       0 sent, ignored
[63:62]      ``tag_op``            2       0 sent, ignored
[61:58]      ``pcrd_type``         4       PCrdGrant and RetryAck, 0 sent
[57:46]      ``dbid``              12      DBID of Comp, DBIDResp, CompDBIDResp and RespSepData, 0 sent
[45:43]      ``cbusy``             3       0 sent, ignored
[42:40]      ``fwd_state``         3       FwdState, 0 in every answer
[39:37]      ``resp``              3       Resp of SnpResp and Comp
[36:35]      ``resp_err``          2       0 sent, ignored
[34:30]      ``opcode``            5       RSP opcode
[29:18]      ``txn_id``            12      entry index received, snoop TxnID or DBID sent
[17:11]      ``src_id``            7       ``NODE_BASE`` + requester in every flit sent
[10:4]       ``tgt_id``            7       home node or completer
[3:0]        ``qos``               4       0 in CompAck, the snoop's QoS in a snoop answer, ignored when received
===========  ====================  ======  ============================================================

SNP flit, received only. It carries no TgtID, so the engine cannot tell from the flit which
of its eight node IDs was snooped.

===========  ====================  ======  ============================================================
Bits         Field                 Width   Meaning
===========  ====================  ======  ============================================================
[106:96]     ``mpam``              11      not used
[95]         ``trace_tag``         1       not used
[94]         ``ret_to_src``        1       RetToSrc
[93]         ``do_not_go_to_sd``   1       DoNotGoToSD
[92]         ``ns``                1       not used
[91:47]      ``addr``              45      address bits [47:3], of which [47:6] are matched
[46:42]      ``opcode``            5       SNP opcode
[41:30]      ``fwd_txn_id``        12      FwdTxnID, not used
[29:23]      ``fwd_nid``           7       FwdNID, not used
[22:11]      ``txn_id``            12      copied into the answer
[10:4]       ``src_id``            7       home node, target of the answer
[3:0]        ``qos``               4       not used
===========  ====================  ======  ============================================================

DAT flit:

===========  ====================  ======  ============================================================
Bits         Field                 Width   Meaning
===========  ====================  ======  ============================================================
[369:114]    ``data``              256     256 data bits of the beat, not defined in CopyBackWrData with Resp I
[113:82]     ``be``                32      all ones sent (all zeros in CopyBackWrData with Resp I), ignored when received
[81]         ``trace_tag``         1       0 sent, ignored
[80:79]      ``tu``                2       0 sent, ignored
[78:71]      ``tag``               8       0 sent, ignored
[70:69]      ``tag_op``            2       0 sent, ignored
[68:67]      ``data_id``           2       0 for bytes 0 to 31, 2 for bytes 32 to 63
[66:65]      ``ccid``              2       0 in write data, snoop address bits [5:4] in SnpRespData
[64:53]      ``dbid``              12      DBID of CompData, target TxnID of CompAck; 0 sent
[52:50]      ``cbusy``             3       0 sent, ignored
[49:46]      ``data_source``       4       0 sent, ignored
[45:43]      ``resp``              3       Resp of CompData, write data and SnpRespData
[42:41]      ``resp_err``          2       0 sent, ignored
[40:37]      ``opcode``            4       DAT opcode
[36:30]      ``home_nid``          7       HomeNID of CompData, target of CompAck; 0 sent
[29:18]      ``txn_id``            12      entry index received, DBID or snoop TxnID sent
[17:11]      ``src_id``            7       ``NODE_BASE`` + requester in every flit sent
[10:4]       ``tgt_id``            7       completer or home node
[3:0]        ``qos``               4       0 in write data, the snoop's QoS in SnpRespData, ignored when received
===========  ====================  ======  ============================================================

Replayed requests
~~~~~~~~~~~~~~~~~

Each request record becomes one TXREQ flit. The fields come from the record as given in the
REQ table. ``TxnID`` is the index of the scoreboard entry, which is not reused until the entry
retires. The engine replays the opcodes below. Records with any other opcode are not
supported.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Opcode
     - Code
     - Responses expected, and data sent
   * - ReadShared, ReadClean, ReadOnce, ReadNoSnp, ReadUnique, ReadNotSharedDirty
     - 0x01, 0x02, 0x03, 0x04, 0x07, 0x26
     - CompData beats DataID 0 and 2, or RespSepData and DataSepResp beats DataID 0 and 2
   * - CleanUnique, MakeUnique, Evict
     - 0x0B, 0x0C, 0x0D
     - Comp
   * - WriteBackFull, WriteCleanFull, WriteEvictFull
     - 0x1B, 0x17, 0x15
     - CompDBIDResp, then CopyBackWrData DataID 0 and 2 sent
   * - WriteUniqueFull, WriteNoSnpFull
     - 0x19, 0x1D
     - DBIDResp and Comp in either order, or CompDBIDResp, and NonCopyBackWrData DataID 0
       and 2 sent

- Responses are matched to the entry by TxnID. A response whose TxnID names no request that
  has been sent is ignored, and so is ReadReceipt.
- CompAck is sent when the record's ExpCompAck is set, after the last response that the
  request expects. It goes to the HomeNID of CompData, or the SrcID of RespSepData or Comp,
  with the DBID received as its TxnID.
- Write data goes to the SrcID of DBIDResp or CompDBIDResp, with its DBID as TxnID, beat 0
  with DataID 0 and beat 1 with DataID 2. NonCopyBackWrData has Resp 0.
  CopyBackWrData has Resp UD_PD, SD_PD, UC or SC for the line's state when the data is sent,
  and Resp I if a snoop has taken the line since the request was sent. CopyBackWrData with
  Resp I has every BE bit low, so the home gives the line up without writing memory, and its
  data bytes are not defined. Every other data flit that the engine sends has BE all ones.
- RetryAck holds the entry until it has a PCrdGrant for its requester (the grant's TgtID),
  from its home (SrcID) and of the RetryAck's PCrdType. A grant goes to the lowest-numbered
  entry that waits for it, or is kept in a pool of four until such a RetryAck comes. The
  request is then sent again with AllowRetry 0 and that PCrdType. ``REQ_COUNT`` counts first sends only.
- Read data is checked against the record's CRC once both beats have arrived, in either
  order. A mismatch sets ``STATUS.crc_error``, counts in ``CRC_ERR_COUNT`` and does not stop the
  replay.
- Data returned with a PassDirty response (Resp bit 2 set) by ReadShared, ReadUnique or
  ReadNotSharedDirty is written to the write-data buffer line reserved for it at the grant. The
  line is kept for the slot until it is written back, passed on in a snoop answer, or replaced
  by newer dirty data for the slot.

An entry retires once the responses that its row expects have arrived, its CompAck has left
and its write data has been read from the buffer for TXDAT. Only then is its TxnID free and
its post-state written to the shadow. The data beats can still wait for TXDAT credits, so a
younger request on the same slot, or a new request on the same TxnID, can reach the pins
ahead of the older write's data beats. CHI does not order REQ against DAT, and the beats
carry the home's DBID.

Release rule
~~~~~~~~~~~~

An entry is ready when all older entries on the same slot have retired, the shadow state of
the slot equals the entry's pre-state, the replay is not stopped, and the snoops that it can
provoke have room (below). The oldest ready entry is granted, one a cycle. Requests on
different slots are granted in whatever order they become ready, so their order at the pins
is free.

The engine holds eight snoops for their records (Snoops), and a snoop for a later record
must never take the place that the head record's snoop needs. A grant is therefore held back
while the granted requests could fill every place:

- A request can provoke snoops unless it is ReadNoSnp, WriteNoSnpFull, a copy-back or a drain
  request, or its pre-state is I. It counts as one snoop when its pre-state is UC or UD, and
  as seven when it is SC or SD.
- Such a request is ready only while the requests that have been granted and have not
  retired count at most six snoops, or none for a request that counts seven. Two of them are
  never granted in consecutive cycles, so the count always includes the last grant.
- The request on the slot of the record at the head of the snoop-response queue is never
  held back, because its snoop answers the head record.

The count assumes that a home snoops only requesters that hold the line.

When an entry retires, the slot's shadow word is written with state = post-state, the
requester's sharer bit set (cleared when the post-state is I, and for every drain request),
home = TgtID, NS from the request, and the low three bits of the sequence number. A drain
request's post-state is the state that the drain read from the slot, or I when its requester
was the last holder that the read found. Its retire writes that state even if a snoop
answered from the shadow has changed it since the read, and it keeps the other sharer bits
as they stand, so a holder that such an answer removed stays removed. The shadow is cleared
to state I with no sharers after a mesh reset and each time the engine is armed.
The clear writes one row of both banks a cycle and takes 256 mesh cycles, during which
allocation and snoop answers from the shadow wait. The shadow word is laid out as
follows.

===========  ====================  ======  ============================================================
Bits         Field                 Width   Meaning
===========  ====================  ======  ============================================================
[63:22]      ``line``              42      line address bits [47:6]
[21:19]      ``state``             3       aggregate line state
[18:11]      ``sharers``           8       bit r set while requester r holds the line
[10:4]       ``home``              7       home node (TgtID of the last request)
[3]          ``ns``                1       NS of the last request on the line
[2:0]        ``seq``               3       low three bits of the last sequence number
===========  ====================  ======  ============================================================


Snoops
~~~~~~

Snoops are answered in log order. The engine takes up to ten snoops: two in a queue at the
port, in arrival order, and eight in places where they wait for their records. It also keeps
a queue of the snoop-response records that the decoder has read, in sequence order.

- A held snoop matches a record when the snoop address bits [47:6] equal the record's line
  and the snoop opcode equals the record's ``snp_opcode``.
- In each cycle, a held snoop that matches the record at the head of the queue is answered
  from that record and the record leaves the queue. A snoop that matches a later record waits
  until that record reaches the head.
- The answer is SnpResp (RSP opcode 0x01) when ``with_data`` is 0 and SnpRespData (DAT opcode
  0x1) when it is 1. Resp is the record's ``resp``, SrcID is ``NODE_BASE`` plus the record's
  requester, TgtID is the snoop's SrcID and TxnID the snoop's TxnID. SnpRespData carries the
  slot's dirty buffer line whose recorded owner is the record's requester, beat 0 with DataID
  0 and beat 1 with DataID 2, BE all ones.
- An answer with Resp I and without data from the recorded owner of the slot's dirty buffer
  line, from a record or from the shadow, frees that line. The owner has given the line up
  without its data, so the line counts for no later answer and no drain write-back, also
  once that owner holds the line again. No other answer without data frees a buffer line, so
  a line freed this way and reserved again by a later read keeps that read's dirty data.
- After answering, the slot's shadow word takes the record's ``post_state``,
  ``post_sharers`` and sequence bits. The line and home fields are kept.
- A held snoop that has waited ``SNP_WAIT`` mesh cycles without matching the head record
  expires and is answered from the shadow. ``STATUS.divergence`` is set when the search for
  it starts, ahead of its answer, and stops the replay. An expired snoop that matches the
  head record before its search starts is answered from the record and sets no divergence.
  The wait starts when the snoop takes its place and counts only while the engine is armed.
- Each answer carries the snoop's QoS. SnpRespData carries the snoop's address bits [5:4] as
  CCID.

The first queued snoop takes a place as soon as one is free. A place frees in the second
cycle after the port has taken its answer, the first queued snoop moves into it in that
cycle, and the RXSNP credit for the queue entry that it leaves is given two cycles later.

A snoop is answered from the shadow when its wait expires, and at once while the engine is
disarmed and still busy. Both shadow banks are searched for its line address (up to 256
reads in each bank, about 270 mesh cycles for the answer when nothing else reads the
banks). A slot in state I does not match, so a line that no requester holds is not found.

- If a slot holds the line in UD or SD, a dirty buffer line holds its data and the owner
  recorded with that line is a holder in the searched word, the answer is SnpRespData I_PD
  with that line, from that owner. A buffer line whose owner is no longer a holder is not
  sent, and the line is answered as a dirty line without a buffer line. A line that its
  owner gave up without the data is no longer in the buffer (see above), so it is not sent
  either, also once that owner holds the line again.
- SnpMakeInvalid is the exception. It is always answered SnpResp I without data, from the
  lowest-numbered holder. The slot's dirty buffer line is not sent, and it is freed when the
  answering holder is its recorded owner.
- Otherwise the answer is SnpResp I without data, from the lowest-numbered holder in the
  slot's sharers.
- SrcID is ``NODE_BASE`` plus the answering holder, or ``NODE_BASE`` when the line is not
  found or is found with no holder. A line that is not found leaves the shadow unwritten.
- Only the answering holder gives the line up, whatever the snoop opcode. The answer's
  shadow write clears its sharer bit in the slot's word as it stands at that write, so a
  retire that lands during the search is kept. The slot goes to SC while other holders are
  left in that word, or to I when none is. If a retire has already removed the answering
  holder, the state stays as the retire wrote it unless no holder is left. Dirty data that a
  buffer line holds leaves once, with the first answer other than SnpMakeInvalid or with a
  CopyBackWrData of the line that reads the buffer first (Collisions), so the holders left
  keep the line clean. A dirty line without a buffer line is covered under Limits.

One search runs at a time, and answers from records go first. Each search takes the next
eligible place after the one searched last, wrapping, so a held snoop is answered by the
eighth search that starts after its wait expires or, while the engine is disarmed, after it
takes its place.

A home that snoops two holders of one line sends two identical flits, and the engine answers
one from each holder. When a buffer line holds the line's dirty data and its recorded owner is
a holder, the first answer comes from that owner (SnpMakeInvalid excepted), and otherwise
from the lowest-numbered holder. The next answer comes from the lowest-numbered holder left.

While the engine is disarmed and idle (Disarm and idle), the shadow is not searched. The
idle responder answers each snoop with SnpResp I, SrcID ``NODE_BASE``, TgtID the snoop's
SrcID, TxnID the snoop's TxnID and the snoop's QoS. The answer leaves at most two mesh cycles
after the last of these: the snoop, the rise of ``chi_txlinkactiveack`` that brings the
transmit link to RUN, and the TXRSP credit that the answer uses. This holds for the first
snoop after a mesh reset too. A snoop that still waits for its answer when ``CTRL.ARM`` is set
may be answered by the idle responder or handled as a snoop to the armed engine.

The engine answers SnpShared, SnpClean, SnpOnce, SnpNotSharedDirty, SnpUnique,
SnpCleanShared, SnpCleanInvalid and SnpMakeInvalid. Forwarding snoops (SnpSharedFwd and the
rest) and stash snoops are not supported, so the home nodes must not send them to the
engine's node IDs.

Link layer
~~~~~~~~~~

Both links follow the CHI link activation handshake. A request is raised only from STOP and
dropped only from RUN, so ACTIVATE and DEACTIVATE always run to completion.

- The transmit link is requested while the engine is armed or busy, while a snoop is held,
  or while a flit waits to be sent. When
  none of these holds, the request is dropped and the engine returns the transmit credits
  it holds with an all-zero flit (LCrdReturn) on that channel, one a cycle.
- The receive link follows ``chi_rxlinkactivereq``. The acknowledge rises once the request
  is seen, and falls after the request has fallen and all credits that the engine
  gave have come back, as a flit or as LCrdReturn.
- In RUN the engine gives up to 15 credits on RXRSP and RXDAT, and on RXSNP only as many as it
  has free entries in its snoop queue. A snoop therefore cannot arrive without room to hold
  it.
- ``chi_tx*_flitpend`` is high while the transmit link is out of STOP.
- ``chi_txsactive`` is high while the engine is armed or busy, holds a snoop, or has a flit to
  send.
- The ``chi_rx*_flitpend`` inputs are not used. While ``chi_rxsactive`` is high, the receive
  acknowledge is held, so the receive link does not reach STOP. It does not hold the engine
  busy or its root clock gate open.
- ``STATUS.tx_link_up`` and ``STATUS.rx_link_up`` show the two links in RUN.

Collisions
----------

The table gives the outcome wherever two requests meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Meeting
     - Outcome
   * - Two requests on one line slot
     - Log order. The younger is not granted before the older has retired and its
       post-state is in the shadow. Each older entry on the slot sets a bit in the younger
       entry's dependency vector at allocation, and the bit clears when the older entry
       retires. The younger can still reach the pins ahead of an older write's data beats
       (Replayed requests).
   * - A request allocated while a retire on its slot is in flight
     - The allocation takes the retiring entry's word and dependency clear, whichever cycle
       of the shadow pipeline the retire is in. It does not wait on a stale state.
   * - Two requests on one TxnID
     - Cannot happen. The TxnID is the entry index and is freed only at retire, when all
       expected responses have arrived. A late DBIDResp or Comp therefore cannot reach a newer
       request. ReadReceipt is ignored, so a late one is harmless. A new request on the TxnID
       can reach the pins ahead of the older write's data beats, which carry the home's DBID.
   * - Two users of one write-data buffer line
     - A line is FREE, WRDATA (taken by a data record, then owned by its write), RESERVED
       (taken at the grant of a read that may return dirty data) or DIRTY (holds dirty data
       for one slot). It has one owner in each state. Reads for snoop data go first, then
       reads for write data, then queued PassDirty data, then data-record beats. A read does not
       overtake a queued dirty-data write to the same line. The decoder and the reservations
       are each offered a free line of their own, and a line in one offer is never in the
       other. A reservation never takes the last free line while the decoder's offer is
       empty, so at most 63 lines are reserved or dirty at any time and the drain always
       finds a line for a write-back without buffered data.
   * - Retire, snoop update and allocation on one shadow slot
     - One bank access a cycle, in the order retire or snoop write, snoop read, allocation
       read, search read, drain read. A read that meets a write to the same slot takes the
       written word by bypass. No retire is picked while a snoop update is between its read
       and its write, so the snoop write lands before the retire of the request that
       provoked the snoop.
   * - A snoop against a request of the engine's that is still outstanding
     - The snoop is answered when its record reaches the head of the queue. It does not wait
       for the request. The snoop update reaches the shadow before that request retires. A
       write whose line a snoop has taken sends CopyBackWrData with Resp I.
   * - A snoop answered from the shadow while a CopyBack of its line is outstanding
     - The line's dirty data leaves once. Whichever of the answer and the CopyBackWrData
       reads the write-data buffer first carries it. The answer reads the buffer only after its
       shadow write, and the CopyBackWrData takes its Resp at its own read. If the answer
       reads first, it is SnpRespData I_PD and the CopyBackWrData has Resp I with every BE bit
       low. If the CopyBackWrData reads first, it carries the line with the Resp of its state
       and frees the slot's dirty buffer line, and the answer is SnpResp I without data, from
       ``NODE_BASE`` when the write-back has retired before the search reached the slot.
   * - A snoop when the engine has no free place for one
     - Cannot happen. The engine gives an RXSNP credit only for a free entry of its snoop
       queue, so the mesh holds the snoop until one frees. Every held snoop leaves its place,
       from its record or from the shadow within eight searches of its expiry, so places
       always free. The grants leave a place for the head record's snoop (Release rule).
   * - Two snoops to one line whose records are queued
     - Answered in log order. Two snoops with identical flits (for example one home snooping
       two sharers) match the two records in turn.
   * - Two snoops answered from the shadow
     - One at a time, taken in turn by place (Snoops), so their order at the pins is free
       within that bound. A search starts only after the previous
       answer's shadow write has reached the bank, so it sees that answer. Two identical
       snoops to a line with two holders are therefore answered from different holders.
   * - A snoop answered from the shadow on a line whose drain request is outstanding
     - The answer removes its holder from the slot, and the drain reads the slot again once
       the request has retired, so it sends nothing more for that holder. A drain read that
       falls between the answer's search and its shadow write takes the word from before the
       answer, so the drain can still send Evict, or WriteBackFull for a dirty line, from the
       holder that the answer gave up. That WriteBackFull's CopyBackWrData has Resp I and
       every BE bit low, and it sets ``divergence`` when no buffer line held the data. The
       home sees the request as one that crossed the snoop.
   * - A PCrdGrant that finds no waiting entry while the pool holds four grants
     - The grant is lost and ``STATUS.capacity_error`` is set. The outcome is given under
       Limits (PCrdGrants ahead of their RetryAcks).

Disarm and idle
---------------

Clearing ``CTRL.ARM`` starts the drain:

1. ``trace_ready`` falls within about three ``trace_clk`` cycles. Words accepted in that
   window, words left in the FIFO, and a record that the decoder holds but has not allocated
   are discarded.
2. Requests not yet granted are dropped, and so are requests that wait for a PCrdGrant after
   a RetryAck. Other granted requests complete and retire.
3. When the scoreboard is empty, every write-data buffer line that does not hold dirty data
   (the data of a dropped write, a reservation) is freed. The shadow is then read slot by
   slot from 0 to 511. For each slot whose state is not I, each requester in the sharers
   field gives the line up, one request at a time. If the state is UD or SD, one holder
   writes the line back. That is the owner recorded with the slot's dirty buffer line if it
   is still a holder, or else the lowest-numbered holder, which sends WriteBackFull in place
   of its Evict. The other holders send Evict, from the highest requester number down, and
   the write-back goes last. After each request the drain waits until it has retired and
   reads the slot again, so a holder that a snoop answered from the shadow has given up in
   the meantime sends nothing. Drain requests have Size 64 bytes, SnpAttr 1, MemAttr 0b1101
   (WriteBackFull) or 0b0101 (Evict), and NS and TgtID from the shadow word.
4. When all drain requests have retired, all write-data buffer lines are freed and
   ``STATUS.draining`` falls. Once the snoops taken during the drain have been answered,
   ``STATUS.busy`` falls and the mesh clock's main gate closes. The transmit link goes to
   STOP with its credits returned.

Snoops during the drain are answered from the shadow and do not set ``divergence``. Software
must set ``CTRL.ARM`` again only after ``STATUS.busy`` has fallen. The decoder holds an
earlier arm until the drain ends, but the trace side would already accept words, and those
can be lost.

The data of a drain write-back depends on whether a buffer line holds the line:

- When a dirty buffer line holds the data and its recorded owner is still a holder, the
  owner sends the WriteBackFull with that line's data. Its CopyBackWrData has the Resp of the
  line's state (UD_PD or SD_PD) and every BE bit set.
- Otherwise the lowest-numbered holder sends it, and the CopyBackWrData has Resp I, zero data
  and every BE bit low, so the home gives the line up and memory keeps its old data. This
  covers a line made dirty by a store that the log does not carry, whose data the engine never
  held. It also covers a line whose owner gave it up with an answer I without data, such as
  a SnpMakeInvalid for another node's MakeUnique. That answer freed the owner's buffer line,
  whose data is older than the store that followed, so it is not written, also when that
  owner holds the line again at the drain.
  ``STATUS.divergence`` is set when the drain takes a buffer line for the zero data, before
  the WriteBackFull is sent. ``ERR_SEQ`` takes 0 if no error came first, and the drain runs
  to its end.

As for any CopyBack, a snoop answer that has taken the line from the sender before the
CopyBackWrData reads the buffer turns the data into Resp I with every BE bit low (Collisions).

The engine is disarmed and idle while ``CTRL.ARM`` and ``STATUS.busy`` are both low. The
mesh clock's main gate is then closed, except for 16 cycles after a mesh or trace reset, and
only the link layer, the credit counters and the idle responder stay clocked. The receive
link follows the mesh. A snoop brings the transmit link back to RUN so that the idle
responder can send the answer, and neither the snoop nor the link makes the engine busy or
opens the gate.

Errors
------

=====================  ====================================================  =======
Error (STATUS bit)     Cause                                                 Stops
=====================  ====================================================  =======
``divergence``         a held snoop answered from the shadow after           yes
                       ``SNP_WAIT`` cycles, a record that asks for data
                       that the engine does not hold, or a dirty line
                       without data found by the drain
``crc_error``          read data whose CRC-32 differs from the record's      no
``seq_error``          a sequence number that is not the previous plus one,  yes
                       or a data record out of place
``capacity_error``     no free buffer line at the grant of a ReadShared,     yes
                       ReadUnique or ReadNotSharedDirty, or a PCrdGrant
                       that no entry waits for while the pool is full
=====================  ====================================================  =======

``ERR_SEQ`` holds the sequence number tied to the first error since the last clear. That is
the failing record for ``seq_error``, the read for ``crc_error`` and ``capacity_error`` (0
when the PCrdGrant pool overflowed), and the record at the head of the snoop queue for
``divergence`` (0 if the queue is empty, and 0 for a drain's dirty line without data).

A data record out of place is reported at the word that follows it, and nothing from that
word on is replayed. ``ERR_SEQ`` then takes:

- the number carried by that word when it is a request other than the data record's own, a
  snoop-response record or another data record
- the data record's number plus one when it is a control word, which carries no number. That
  is the number that the missing request should have carried.

A stop ends grants and decoding. Granted requests complete, held snoops are still
answered, and the links stay up. The engine stays armed until software clears ``CTRL.ARM``,
and the drain then runs as usual. A stop never holds the drain's own requests, which skip
the stop and the pre-state check, so an error raised during the drain does not keep it from
ending. The error bits are cleared by ``ERR_CLEAR`` while the engine is disarmed and idle,
or by a mesh reset. A ``divergence``, ``seq_error`` or ``capacity_error`` bit left set stops
the next replay at once. A ``crc_error`` bit left set does not.

Let N be the mesh cycle in which the engine finds an error that stops. That is the cycle in
which the decoder checks the failing record, in which an expired snoop is taken for its
search, or in which a read finds no free buffer line as it leaves the grant stage. For a
PCrdGrant that meets the full pool it is the cycle after the one in which the grant is in
the RXRSP port register. The STATUS bit is set at the end of cycle N + 1. No logged request
is granted for its first send after cycle N + 3 for ``seq_error`` and ``divergence``, or
after cycle N + 1 for ``capacity_error``.

Limits
------

Three cases that a sound log can contain are not replayed. The first two stop the replay,
and the third holds it without an error.

- Data asked for by a snoop that the engine does not hold. A snoop-response record with
  ``with_data`` set whose slot has no dirty buffer line owned by the record's requester is
  answered SnpResp I without data. That covers clean data (SnpRespData SC from a requester
  that got the line in UC) and dirty data that the engine never held (SnpRespData I_PD or
  SC_PD for a line made dirty by MakeUnique). The buffer line of a holder that gave the
  line up with an answer I without data, such as a SnpMakeInvalid for another node's
  MakeUnique, was freed by that answer, because its data is older than the store that
  followed, so it is not sent, also once that holder takes the line back. The engine keeps
  only the dirty data that the mesh returns with a PassDirty response, because the log carries no store data and keeping clean read data would take a
  buffer line for every read. SrcID, TgtID and TxnID are as in any answer from a record, and
  ``ERR_SEQ`` takes the record's sequence number if no error came first.

  Let N be the mesh cycle in which the engine finds that the slot has no such buffer line.
  ``STATUS.divergence`` is set at the end of cycle N + 1, and no logged request is granted
  for its first send after cycle N + 3. The record leaves the queue in cycle N + 3 or later,
  later when the shadow write or TXRSP stalls. The order at the pins of the answer and a
  request granted up to cycle N + 3 is therefore free.

  The slot still takes the record's ``post_state`` and ``post_sharers``, so the requester
  that answered I can stay a holder in the shadow. A later answer from the shadow can then
  come from it, and the drain sends Evict from it, although the home holds it as I. The home
  nodes must accept both.
- PCrdGrants ahead of their RetryAcks. At most four grants that no entry waits for are kept
  in the pool. A grant that finds no waiting entry and a full pool is lost, and
  ``STATUS.capacity_error`` is set when it arrives, with ``ERR_SEQ`` 0 if no error came
  first. A request whose RetryAck then finds no grant is not sent again, so ``STATUS.done``
  stays low. Once ``CTRL.ARM`` is cleared, that request is dropped with every other request
  that waits for a PCrdGrant, and the drain runs to its end without a mesh reset.

  A credit granted for a dropped request, or lost to the full pool, stays with the home. The
  pool goes on taking grants during the drain, sets ``capacity_error`` when it overflows,
  and is emptied when the drain ends, so a later replay does not get the grants left in it
  either. The drain's own requests are never dropped. If the pool is full, for example of
  grants that arrived for dropped requests, a PCrdGrant for a drain request that arrives
  ahead of its RetryAck is lost as well, and the drain then waits for that request with
  ``STATUS.draining`` high until a mesh reset.
- A pre-state that the shadow never reaches. A store after a clean fill makes the line UD
  without a request, so the next request on the line is logged with pre-state UD while the
  shadow holds UC. That request is never granted and no error is set, so ``STATUS.done``
  stays low until the engine is disarmed.

The home nodes must allow for the following outcomes of the drain and of answers from the
shadow.

- An answer from the shadow names a holder, not the snooped node, because the SNP flit
  carries no TgtID. A home that snoops a subset of the holders for another reason gets the
  answer from the lowest-numbered holder left, or from the recorded owner of buffered dirty
  data while that owner is a holder. A home that snoops a node that the shadow does not list
  gets the answer in the same way, or from ``NODE_BASE`` + 0 when the shadow lists no holder
  or does not hold the line. The home nodes must therefore accept
  a snoop answer from any of the engine's node IDs and match it by TxnID and count.
- A logged Evict, WriteBackFull or WriteEvictFull whose post-state is not I leaves its
  requester's sharer bit set (Release rule). The drain later sends an Evict from that
  requester, or a WriteBackFull with Resp I when the line is dirty with no buffered owner and
  that requester is the lowest-numbered holder, and answers from the shadow can name it. The
  home nodes must accept an Evict or a WriteBackFull with Resp I from a node that they hold
  as I.
- The holder that writes back a dirty line need not be the node that the home holds as
  owner. The home nodes must accept a WriteBackFull with Resp I from a node that they hold as
  SC.
- A dirty line that no buffer line holds is answered from the shadow with SnpResp I from the
  lowest-numbered holder, and the slot goes to SC while other holders are left, or to I.
  When the drain reaches the slot later, those holders send Evict and no WriteBackFull is
  sent, although the home may hold one of them as the dirty owner. While the engine is armed
  such an answer comes only from an expired wait, which sets ``divergence``. During the drain
  the lost store is not reported.
- If a snoop answered from the shadow gives up a dirty line while another holder's Evict of
  it is outstanding, and the Evict retires after the answer's shadow write, the retire writes
  the dirty state back (see Release rule). This is always so when the Comp reaches the engine
  after the answer. If a third holder is left, the drain then writes the line back from it
  with Resp I and zero data and sets ``divergence``, although the answer has already carried
  any buffered data. With two holders the slot is left dirty with no holder, and nothing
  more is sent.

Two outcomes of the error report need care from software.

- A line that a sound log leaves dirty without buffered data (after a MakeUnique) and that
  is still held at disarm sets ``divergence`` in the drain, with ``ERR_SEQ`` 0 if no error
  came first. While ``CTRL.ARM`` is clear only the drain sets ``divergence``, so software
  that reads ``STATUS`` before it clears ``CTRL.ARM`` can tell this case from a divergence in
  the replay. It must be cleared by ``ERR_CLEAR`` before the engine is armed again, or the
  next replay stops at once (Errors).
- ``ERR_SEQ`` reads 0 for a PCrdGrant pool overflow, for a divergence found with an empty
  snoop queue and for a drain's dirty line without data, and also for a record numbered 0,
  because the first record after arming sets the base. No field gives the cause. The error
  bit tells the pool overflow from the other two, and a divergence that is first seen after
  ``CTRL.ARM`` is cleared comes from the drain.

Registers
---------

The registers are 32 bits wide in a 4 KB window. Bits not listed read 0. Each access crosses
into the mesh domain and back, which takes about four to five ``apb_clk`` cycles of wait
states.

.. list-table::
   :header-rows: 1
   :widths: 9 16 8 13 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0x0000_1000
     - [0] ARM, [14:8] NODE_BASE. Strobe 0 writes ARM and strobe 1 writes NODE_BASE.
   * - 0x004
     - STATUS
     - RO
     - 0x0000_0000
     - [0] armed, [1] busy, [2] draining, [3] done, [4] divergence, [5] crc_error,
       [6] seq_error, [7] capacity_error, [8] tx_link_up, [9] rx_link_up
   * - 0x008
     - ERR_CLEAR
     - WO
     - 0
     - [0] writing 1 clears STATUS[7:4], ERR_SEQ and CRC_ERR_COUNT. Reads return 0.
   * - 0x00C
     - SNP_WAIT
     - RW
     - 0x0000_0400
     - [15:0] snoop wait in mesh cycles
   * - 0x010
     - REQ_COUNT
     - RO
     - 0
     - request flits sent, first sends only, drain requests included
   * - 0x014
     - RETIRE_COUNT
     - RO
     - 0
     - entries retired, drain requests included
   * - 0x018
     - ERR_SEQ
     - RO
     - 0
     - sequence number of the record tied to the first error
   * - 0x01C
     - CRC_ERR_COUNT
     - RO
     - 0
     - [15:0] reads that failed the CRC check, held at 0xFFFF
   * - 0x020
     - CONFIG
     - RO
     - 0x0E00_401E
     - [7:0] SB_ENTRIES, [15:8] write-data buffer lines (64), [31:16] 0x0E00 (CHI Issue E)
   * - 0x024
     - ID
     - RO
     - 0x4443_5245
     - engine identifier

- STATUS.armed reads back CTRL.ARM. STATUS.busy is high while the scoreboard holds an entry,
  the drain runs, the FIFO holds words, the write-data buffer has data to send or a flush to
  finish, or a snoop taken while the engine was armed or busy is not yet answered. A snoop for
  the idle responder and the state of the transmit link leave it low.
- STATUS.draining is set one mesh cycle after CTRL.ARM is cleared from 1, and falls when the
  last drain request has retired and the buffer lines are freed. STATUS.busy can stay high
  after it while snoops taken during the drain are answered.
- STATUS.done is set when END has been read and all entries have retired. It stays set until
  the engine is armed again after a drain.
- REQ_COUNT and RETIRE_COUNT clear when ARM is written from 0 to 1. They wrap at 2^32.
- NODE_BASE must be written only while STATUS.busy is low, and NODE_BASE + 7 must not exceed
  0x7F. The engine does not check either rule. An answer of the idle responder sent while
  NODE_BASE changes carries the old or the new value.
- CONFIG reads 0x0E00_401E at the default ``SB_ENTRIES`` of 30.

An access ends with ``apb_pslverr`` high and has no effect when:

- its address is above 0x024
- it writes STATUS, REQ_COUNT, RETIRE_COUNT, ERR_SEQ, CRC_ERR_COUNT, CONFIG or ID
- it writes 1 to ERR_CLEAR[0] while CTRL.ARM or STATUS.busy is high
- the mesh domain is in reset when the access phase is sampled, or enters reset before the
  access completes

A refused read returns 0.

Resets
------

Each reset must be held low at least 100 ns with all clocks running, which is 80 mesh
cycles, 70 trace cycles and 10 apb cycles. The derivation is in *Dunnart-CRE specification*
(section "Resets"). The resets may be asserted in any order and together. ``test_mode``
may change only while all resets are asserted.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset alone
     - At the ports while asserted
     - After release
   * - ``mesh_rst_n``
     - All CHI control outputs low, so both links drop without the deactivation handshake.
       ``trace_ready`` low from the assertion, as at ``trace_rst_n``, with no relation to
       ``trace_clk``. The trace source must therefore be reset with the engine or take
       ``trace_ready`` through a synchronizer at that moment. An APB access in progress, and
       all accesses during the reset, end with PSLVERR.
     - Registers at their reset values, the engine disarmed, both links in STOP. The shadow
       clear takes the first 256 mesh cycles. The receive link is acknowledged once
       ``chi_rxlinkactivereq`` is seen. APB accesses whose access
       phase is sampled in the first three or four ``apb_clk`` cycles still end with PSLVERR,
       and later ones are served.
   * - ``trace_rst_n``
     - ``trace_ready`` low. The FIFO is emptied on both sides and its words are lost. The
       mesh side carries on. If a record was lost, the next record fails the sequence check
       and the replay stops with ``seq_error``. If the loss fell inside a data record, the
       decoder takes the next words as its beats.
     - ``trace_ready`` rises no earlier than four ``trace_clk`` cycles after release, and
       only if the engine is armed.
   * - ``apb_rst_n``
     - ``apb_pready`` low. An access in progress ends without a response. If its access
       phase was sampled before ``apb_rst_n`` asserted, it can still take effect in the
       register file.
     - An access that is still in its access phase is held with ``apb_pready`` low until the
       slave is out of reset, three or four ``apb_clk`` cycles, and is then served, again if
       it had already taken effect.

``mesh_rst_n`` may be asserted only together with the reset of the mesh stop and of the home
nodes, because it drops the links mid-transfer. Disarm, not reset, is the way to stop the
engine alone.
