const
  REQUESTERS: 2;
  LINES: 2;
  MAX_ENTRIES: 2;
  NREQ: 3;
  MAX_RECORDS: 6;                -- every request can provoke one snoop
  QUEUE: 2;                      -- snoop-response records waiting in the reconstructor
  RETRIES: 1;                    -- RetryAck budget of the home node over the whole run

type
  Requester: 0..REQUESTERS-1;
  Line: 0..LINES-1;
  EntryId: 0..MAX_ENTRIES-1;
  EntryCount: 1..MAX_ENTRIES;
  RecordId: 0..MAX_RECORDS-1;
  RecordCount: 0..MAX_RECORDS;
  QueueCount: 0..QUEUE;
  Value: 0..NREQ;
  Opcode: enum { ReadShared, ReadUnique, WriteUniqueFull };
  LineState: enum { I, SC, UC };
  SnoopOpcode: enum { SnpShared, SnpUnique };
  Misplace: enum { AsLogged, OneLate, Missing };

  LogRecord: record
    is_snoop: boolean;
    requester: Requester;         -- issuing requester, or the snooped one
    line: Line;
    opcode: Opcode;
    pre: LineState;
    post: LineState;              -- after the request, or after the snoop
    value: Value;                 -- read data CRC, or the data record's value
    snoop: SnoopOpcode;
    resp: LineState;              -- snooped requester after the snoop
    sharers: array [Requester] of boolean;
  end;

  ShadowWord: record
    state: LineState;
    sharers: array [Requester] of boolean;
  end;

  EntryPhase: enum { Waiting, Sent, Retried };

  Entry: record
    valid: boolean;
    rec: RecordId;
    phase: EntryPhase;
    credit: boolean;              -- PCrdGrant kept
    need_data: boolean;
    need_comp: boolean;
    need_dbid: boolean;
    need_wdata: boolean;          -- write data still to send
    need_ack: boolean;            -- CompAck still to send
  end;

  -- messages in flight, one of each kind per TxnID
  Channel: record
    req: boolean;
    allow_retry: boolean;
    comp_data: boolean;
    data_value: Value;
    data_state: LineState;
    comp: boolean;
    dbid: boolean;
    retry_ack: boolean;
    pcrd_grant: boolean;
  end;

  HomeTxn: record
    active: boolean;
    txn: EntryId;
    rec: RecordId;
    snoop_wait: boolean;
    target: Requester;
    snoop: SnoopOpcode;
    data_sent: boolean;
    comp_sent: boolean;
    dbid_sent: boolean;
    wdata_seen: boolean;
    wvalue: Value;
  end;

var
  -- log
  log: array [RecordId] of LogRecord;
  records: RecordCount;
  legal: boolean;
  log_valid: boolean;
  entries: EntryCount;

  -- engine
  next_rec: RecordCount;
  held: RecordCount;              -- held request record, MAX_RECORDS for none
  entry: array [EntryId] of Entry;
  queue: array [QueueCount] of RecordId;
  queued: QueueCount;
  shadow: array [Line] of ShadowWord;
  held_snoop: array [Requester] of array [Line] of boolean;
  held_opcode: array [Requester] of array [Line] of SnoopOpcode;
  divergence: boolean;
  answered: RecordCount;          -- snoop records answered so far

  -- mesh
  chan: array [EntryId] of Channel;
  snoop_msg: array [Requester] of array [Line] of boolean;
  snoop_opcode: array [Requester] of array [Line] of SnoopOpcode;
  snoop_resp: array [Requester] of array [Line] of boolean;
  snoop_resp_state: array [Requester] of array [Line] of LineState;
  comp_ack: array [Line] of boolean;          -- CompAck and write data go by the home's DBID
  wdata: array [Line] of boolean;
  wdata_value: array [Line] of Value;

  -- home node
  filter: array [Requester] of array [Line] of LineState;
  memory: array [Line] of Value;
  home: array [Line] of HomeTxn;
  accepted: array [Line] of RecordCount;   -- requests to the line accepted so far
  retries: 0..RETRIES;
  copy: array [Requester] of array [Line] of Value;  -- data each requester received

  finished: boolean;
  tick: boolean;

-- LINE STATE HELPERS

function aggregate(l: Line): LineState;
var s: LineState;
begin
  s := I;
  for r: Requester do
    if filter[r][l] = UC then s := UC;
    elsif filter[r][l] = SC & s = I then s := SC;
    endif;
  endfor;
  return s;
end;

function requests_before(k: RecordId; l: Line): RecordCount;
var n: RecordCount;
begin
  n := 0;
  for i: RecordId do
    if i < k & i < records then
      if !log[i].is_snoop & log[i].line = l then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

procedure put_record(var p: RecordCount; r: LogRecord);
begin
  log[p] := r;
  p := p + 1;
end;

-- START: EVERY LEGAL LOG OF THREE REQUESTS

ruleset r1: Requester; l1: Line; o1: Opcode;
        r2: Requester; l2: Line; o2: Opcode;
        r3: Requester; l3: Line; o3: Opcode;
        size: EntryCount; misplace: Misplace do
startstate "log"
  var r: Requester;
  var l: Line;
  var op: Opcode;
  var other: Requester;
  var rec: LogRecord;
  var snp: LogRecord;
  var p: RecordCount;
  var first_snoop: RecordCount;
  var tmp: LogRecord;
begin
  undefine log;
  for rr: Requester do
    for ll: Line do
      filter[rr][ll] := I;
    endfor;
  endfor;
  for ll: Line do memory[ll] := 0; endfor;
  legal := true;
  p := 0;
  first_snoop := MAX_RECORDS;

  for k := 1 to NREQ do
    if k = 1 then r := r1; l := l1; op := o1;
    elsif k = 2 then r := r2; l := l2; op := o2;
    else r := r3; l := l3; op := o3;
    endif;
    other := 1 - r;
    if (op = ReadShared & filter[r][l] != I)
       | (op = ReadUnique & filter[r][l] = UC)
       | (op = WriteUniqueFull & filter[r][l] != I) then
      legal := false;
    endif;

    undefine rec;
    rec.is_snoop := false;
    rec.requester := r;
    rec.line := l;
    rec.opcode := op;
    rec.pre := aggregate(l);

    undefine snp;
    if (op = ReadShared & filter[other][l] = UC)
       | (op != ReadShared & filter[other][l] != I) then
      snp.is_snoop := true;
      snp.requester := other;
      snp.line := l;
      if op = ReadShared then
        snp.snoop := SnpShared;
        filter[other][l] := SC;
      else
        snp.snoop := SnpUnique;
        filter[other][l] := I;
      endif;
      snp.resp := filter[other][l];
      snp.post := aggregate(l);
      for rr: Requester do snp.sharers[rr] := filter[rr][l] != I; endfor;
    endif;

    if op = ReadShared then
      if filter[other][l] = I then filter[r][l] := UC; else filter[r][l] := SC; endif;
      rec.value := memory[l];
    elsif op = ReadUnique then
      filter[r][l] := UC;
      rec.value := memory[l];
    else
      memory[l] := k;
      rec.value := k;
    endif;
    rec.post := aggregate(l);

    put_record(p, rec);
    if !isundefined(snp.is_snoop) then
      if first_snoop = MAX_RECORDS then first_snoop := p; endif;
      put_record(p, snp);
    endif;
  endfor;
  records := p;

  -- a misplaced or missing snoop-response record makes an invalid log
  log_valid := misplace = AsLogged;
  if misplace != AsLogged & first_snoop = MAX_RECORDS then
    legal := false;
  elsif misplace = OneLate then
    if first_snoop + 1 >= records then
      legal := false;
    else
      tmp := log[first_snoop];
      log[first_snoop] := log[first_snoop + 1];
      log[first_snoop + 1] := tmp;
    endif;
  elsif misplace = Missing then
    for i: RecordId do
      if i >= first_snoop & i + 1 < records then log[i] := log[i + 1]; endif;
    endfor;
    records := records - 1;
    undefine log[records];
  endif;

  entries := size;

  -- engine and mesh at reset
  for rr: Requester do
    for ll: Line do
      filter[rr][ll] := I;
      held_snoop[rr][ll] := false;
      undefine held_opcode[rr][ll];
      snoop_msg[rr][ll] := false;
      undefine snoop_opcode[rr][ll];
      snoop_resp[rr][ll] := false;
      undefine snoop_resp_state[rr][ll];
      undefine copy[rr][ll];
    endfor;
  endfor;
  for ll: Line do
    memory[ll] := 0;
    shadow[ll].state := I;
    for rr: Requester do shadow[ll].sharers[rr] := false; endfor;
    undefine home[ll];
    home[ll].active := false;
    accepted[ll] := 0;
    comp_ack[ll] := false;
    wdata[ll] := false;
    undefine wdata_value[ll];
  endfor;
  for e: EntryId do
    undefine entry[e];
    entry[e].valid := false;
    undefine chan[e];
    chan[e].req := false;
    chan[e].comp_data := false;
    chan[e].comp := false;
    chan[e].dbid := false;
    chan[e].retry_ack := false;
    chan[e].pcrd_grant := false;
  endfor;
  undefine queue;
  queued := 0;
  next_rec := 0;
  held := MAX_RECORDS;
  divergence := false;
  answered := 0;
  retries := RETRIES;
  finished := false;
  tick := false;
end;
endruleset;

assume "log is legal" legal;

-- ENGINE: DECODER

function free_entry(): EntryId;
begin
  for e: EntryId do
    if e < entries & !entry[e].valid then return e; endif;
  endfor;
  return MAX_ENTRIES;
end;

function has_free_entry(): boolean;
begin
  return exists e: EntryId do e < entries & !entry[e].valid endexists;
end;

procedure allocate(k: RecordId);
var e: EntryId;
begin
  e := free_entry();
  assert !chan[e].req & !chan[e].comp_data & !chan[e].comp & !chan[e].dbid
         & !chan[e].retry_ack & !chan[e].pcrd_grant
         "TxnID reused while a message for it is in flight";
  entry[e].valid := true;
  entry[e].rec := k;
  entry[e].phase := Waiting;
  entry[e].credit := false;
  entry[e].need_data := log[k].opcode != WriteUniqueFull;
  entry[e].need_ack := log[k].opcode != WriteUniqueFull;
  entry[e].need_comp := log[k].opcode = WriteUniqueFull;
  entry[e].need_dbid := log[k].opcode = WriteUniqueFull;
  entry[e].need_wdata := log[k].opcode = WriteUniqueFull;
end;

function can_alloc_held(): boolean;
begin
  return !divergence & held != MAX_RECORDS & has_free_entry();
end;

function can_decode(): boolean;
begin
  if divergence | next_rec >= records then return false; endif;
  if log[next_rec].is_snoop then return queued < QUEUE; endif;
  return held = MAX_RECORDS;
end;

rule "allocate the held request"
  can_alloc_held()
==>
  allocate(held);
  held := MAX_RECORDS;
end;

rule "decode a record"
  can_decode()
==>
  if log[next_rec].is_snoop then
    queue[queued] := next_rec;
    queued := queued + 1;
  elsif has_free_entry() & held = MAX_RECORDS then
    allocate(next_rec);
  else
    held := next_rec;                 -- read past one request that waits for an entry
  endif;
  if log[next_rec].is_snoop & held != MAX_RECORDS then
    cover "snoop record read past a held request" true;
  endif;
  next_rec := next_rec + 1;
end;

-- ENGINE: RELEASE, GRANT AND COMPLETION

function older_conflict(e: EntryId): boolean;
begin
  return exists i: EntryId do
    i != e & entry[i].valid & log[entry[i].rec].line = log[entry[e].rec].line
    & entry[i].rec < entry[e].rec
  endexists;
end;

function can_grant(e: EntryId): boolean;
begin
  if divergence | !entry[e].valid then return false; endif;
  return entry[e].phase = Waiting & shadow[log[entry[e].rec].line].state = log[entry[e].rec].pre
         & !older_conflict(e);
end;

function can_resend(e: EntryId): boolean;
begin
  if !entry[e].valid then return false; endif;
  return entry[e].phase = Retried & entry[e].credit & !chan[e].req;
end;

function can_send_ack(e: EntryId): boolean;
begin
  if !entry[e].valid then return false; endif;
  return entry[e].need_ack & !entry[e].need_data;
end;

function can_send_wdata(e: EntryId): boolean;
begin
  if !entry[e].valid then return false; endif;
  return entry[e].need_wdata & !entry[e].need_dbid;
end;

function can_retire(e: EntryId): boolean;
begin
  if !entry[e].valid then return false; endif;
  return entry[e].phase = Sent & !entry[e].need_data & !entry[e].need_comp & !entry[e].need_dbid
         & !entry[e].need_wdata & !entry[e].need_ack;
end;

ruleset e: EntryId do
  rule "grant"
    can_grant(e)
  ==>
    assert requests_before(entry[e].rec, log[entry[e].rec].line) = accepted[log[entry[e].rec].line]
           "request issued out of log order on its line";
    entry[e].phase := Sent;
    chan[e].req := true;
    chan[e].allow_retry := true;
  end;

  rule "resend with the granted credit"
    can_resend(e)
  ==>
    entry[e].phase := Sent;
    entry[e].credit := false;
    chan[e].req := true;
    chan[e].allow_retry := false;
  end;

  rule "send CompAck"
    can_send_ack(e)
  ==>
    entry[e].need_ack := false;
    assert !comp_ack[log[entry[e].rec].line] "second CompAck in flight";
    comp_ack[log[entry[e].rec].line] := true;
  end;

  rule "send write data"
    can_send_wdata(e)
  ==>
    entry[e].need_wdata := false;
    assert !wdata[log[entry[e].rec].line] "second write data in flight";
    wdata[log[entry[e].rec].line] := true;
    wdata_value[log[entry[e].rec].line] := log[entry[e].rec].value;
  end;

  rule "retire"
    can_retire(e)
  ==>
    var k: RecordId;
  begin
    k := entry[e].rec;
    shadow[log[k].line].state := log[k].post;
    shadow[log[k].line].sharers[log[k].requester] := log[k].opcode != WriteUniqueFull;
    undefine entry[e];
    entry[e].valid := false;
  end;
endruleset;

-- ENGINE: RESPONSES FROM THE HOME NODE

function rsp_pending(e: EntryId): boolean;
begin
  return chan[e].comp_data | chan[e].comp | chan[e].dbid | chan[e].retry_ack | chan[e].pcrd_grant;
end;

ruleset e: EntryId do
  rule "receive CompData"
    chan[e].comp_data
  ==>
    assert entry[e].valid "CompData for a free TxnID";
    assert entry[e].phase = Sent & entry[e].need_data "unexpected CompData";
    assert chan[e].data_value = log[entry[e].rec].value "read data differs from the logged CRC";
    entry[e].need_data := false;
    copy[log[entry[e].rec].requester][log[entry[e].rec].line] := chan[e].data_value;
    chan[e].comp_data := false;
    undefine chan[e].data_value;
    undefine chan[e].data_state;
  end;

  rule "receive Comp"
    chan[e].comp
  ==>
    assert entry[e].valid "Comp for a free TxnID";
    assert entry[e].phase = Sent & entry[e].need_comp "unexpected Comp";
    if entry[e].need_dbid then cover "Comp before DBIDResp" true; endif;
    entry[e].need_comp := false;
    chan[e].comp := false;
  end;

  rule "receive DBIDResp"
    chan[e].dbid
  ==>
    assert entry[e].valid "DBIDResp for a free TxnID";
    assert entry[e].phase = Sent & entry[e].need_dbid "unexpected DBIDResp";
    if entry[e].need_comp then cover "DBIDResp before Comp" true; endif;
    entry[e].need_dbid := false;
    chan[e].dbid := false;
  end;

  rule "receive RetryAck"
    chan[e].retry_ack
  ==>
    assert entry[e].valid "RetryAck for a free TxnID";
    assert entry[e].phase = Sent "unexpected RetryAck";
    entry[e].phase := Retried;
    chan[e].retry_ack := false;
  end;

  rule "receive PCrdGrant"
    chan[e].pcrd_grant
  ==>
    assert entry[e].valid "PCrdGrant for a free TxnID";
    assert entry[e].phase != Waiting & !entry[e].credit "unexpected PCrdGrant";
    if entry[e].phase = Sent then cover "PCrdGrant before RetryAck" true; endif;
    entry[e].credit := true;
    chan[e].pcrd_grant := false;
  end;
endruleset;

-- ENGINE: SNOOPS

function head_matches(r: Requester; l: Line): boolean;
begin
  if queued = 0 | !held_snoop[r][l] then return false; endif;
  return log[queue[0]].requester = r & log[queue[0]].line = l & log[queue[0]].snoop = held_opcode[r][l];
end;

procedure answer(r: Requester; l: Line; s: LineState);
begin
  held_snoop[r][l] := false;
  undefine held_opcode[r][l];
  snoop_resp[r][l] := true;
  snoop_resp_state[r][l] := s;
end;

ruleset r: Requester; l: Line do
  rule "take a snoop"
    snoop_msg[r][l] & !held_snoop[r][l]
  ==>
    held_snoop[r][l] := true;
    held_opcode[r][l] := snoop_opcode[r][l];
    snoop_msg[r][l] := false;
    undefine snoop_opcode[r][l];
  end;

  rule "answer the head record"
    head_matches(r, l)
  ==>
    var k: RecordId;
  begin
    k := queue[0];
    assert answered <= k "snoop answered out of log order";
    if held != MAX_RECORDS then cover "snoop answered while a request record is held" true; endif;
    answer(r, l, log[k].resp);
    shadow[l].state := log[k].post;
    shadow[l].sharers := log[k].sharers;
    for i: QueueCount do
      if i + 1 < queued then queue[i] := queue[i + 1]; endif;
    endfor;
    queued := queued - 1;
    undefine queue[queued];
    answered := k + 1;
  end;
endruleset;

-- HOME NODE

function other_holder(r: Requester; l: Line; op: Opcode): boolean;
begin
  if op = ReadShared then return filter[1 - r][l] = UC; endif;
  return filter[1 - r][l] != I;
end;

function can_accept(e: EntryId): boolean;
begin
  return chan[e].req & !home[log[entry[e].rec].line].active;
end;

function can_retry(e: EntryId): boolean;
begin
  return chan[e].req & chan[e].allow_retry & retries > 0;
end;

function can_dbid(l: Line): boolean;
begin
  if !home[l].active then return false; endif;
  return log[home[l].rec].opcode = WriteUniqueFull & !home[l].dbid_sent;
end;

function can_complete(l: Line): boolean;
begin
  if !home[l].active then return false; endif;
  if home[l].snoop_wait then return false; endif;
  if log[home[l].rec].opcode = WriteUniqueFull then return !home[l].comp_sent; endif;
  return !home[l].data_sent;
end;

function can_close(l: Line): boolean;
begin
  if !home[l].active then return false; endif;
  if log[home[l].rec].opcode = WriteUniqueFull then
    return home[l].comp_sent & home[l].dbid_sent & home[l].wdata_seen;
  endif;
  return false;
end;

ruleset e: EntryId do
  rule "home accepts a request"
    can_accept(e)
  ==>
    var k: RecordId;
    var l: Line;
    var r: Requester;
  begin
    k := entry[e].rec;
    l := log[k].line;
    r := log[k].requester;
    assert requests_before(k, l) = accepted[l] "home sees requests to a line out of log order";
    accepted[l] := accepted[l] + 1;
    chan[e].req := false;
    undefine chan[e].allow_retry;
    home[l].active := true;
    home[l].txn := e;
    home[l].rec := k;
    home[l].data_sent := false;
    home[l].comp_sent := false;
    home[l].dbid_sent := false;
    home[l].wdata_seen := false;
    home[l].snoop_wait := other_holder(r, l, log[k].opcode);
    if home[l].snoop_wait then
      home[l].target := 1 - r;
      assert !snoop_msg[1 - r][l] "second snoop to one requester and line";
      snoop_msg[1 - r][l] := true;
      if log[k].opcode = ReadShared then
        home[l].snoop := SnpShared;
      else
        home[l].snoop := SnpUnique;
      endif;
      snoop_opcode[1 - r][l] := home[l].snoop;
    else
      undefine home[l].target;
      undefine home[l].snoop;
    endif;
  end;

  rule "home retries a request"
    can_retry(e)
  ==>
    retries := retries - 1;
    chan[e].req := false;
    undefine chan[e].allow_retry;
    chan[e].retry_ack := true;
    chan[e].pcrd_grant := true;
  end;

endruleset;

ruleset l: Line do
  rule "home receives CompAck"
    comp_ack[l]
  ==>
    assert home[l].active & home[l].data_sent & log[home[l].rec].opcode != WriteUniqueFull
           "unexpected CompAck";
    comp_ack[l] := false;
    undefine home[l];
    home[l].active := false;
  end;

  rule "home receives write data"
    wdata[l]
  ==>
    assert home[l].active & home[l].dbid_sent & !home[l].wdata_seen "unexpected write data";
    home[l].wdata_seen := true;
    home[l].wvalue := wdata_value[l];
    wdata[l] := false;
    undefine wdata_value[l];
  end;

  rule "home sends DBIDResp"
    can_dbid(l)
  ==>
    home[l].dbid_sent := true;
    chan[home[l].txn].dbid := true;
  end;

  rule "home completes"
    can_complete(l)
  ==>
    var r: Requester;
    var e: EntryId;
  begin
    e := home[l].txn;
    r := log[home[l].rec].requester;
    if log[home[l].rec].opcode = WriteUniqueFull then
      home[l].comp_sent := true;
      chan[e].comp := true;
    else
      home[l].data_sent := true;
      chan[e].comp_data := true;
      chan[e].data_value := memory[l];
      if log[home[l].rec].opcode = ReadUnique | filter[1 - r][l] = I then
        filter[r][l] := UC;
      else
        filter[r][l] := SC;
      endif;
      chan[e].data_state := filter[r][l];
    endif;
  end;

  rule "home closes a write"
    can_close(l)
  ==>
    memory[l] := home[l].wvalue;             -- new data visible once the snoops are done
    undefine home[l];
    home[l].active := false;
  end;
endruleset;

ruleset r: Requester; l: Line do
  rule "home receives a snoop response"
    snoop_resp[r][l]
  ==>
    assert home[l].active & home[l].snoop_wait & home[l].target = r "unexpected snoop response";
    if home[l].snoop = SnpUnique then
      assert snoop_resp_state[r][l] = I "SnpUnique answered with a valid state";
    else
      assert snoop_resp_state[r][l] != UC "SnpShared answered with UC";
    endif;
    filter[r][l] := snoop_resp_state[r][l];
    home[l].snoop_wait := false;
    snoop_resp[r][l] := false;
    undefine snoop_resp_state[r][l];
  end;
endruleset;

-- BOUNDED SNOOP WAIT
-- The wait is long against every other latency, so it runs out only when nothing else can move.

function progress(): boolean;
begin
  if can_alloc_held() | can_decode() then return true; endif;
  for e: EntryId do
    if can_grant(e) | can_resend(e) | can_send_ack(e) | can_send_wdata(e) | can_retire(e)
       | rsp_pending(e) | can_accept(e) | can_retry(e) then
      return true;
    endif;
  endfor;
  for l: Line do
    if can_dbid(l) | can_complete(l) | can_close(l) | comp_ack[l] | wdata[l] then return true; endif;
    for r: Requester do
      if (snoop_msg[r][l] & !held_snoop[r][l]) | head_matches(r, l) | snoop_resp[r][l] then
        return true;
      endif;
    endfor;
  endfor;
  return false;
end;

ruleset r: Requester; l: Line do
  rule "snoop wait runs out"
    !finished & held_snoop[r][l] & !progress()
  ==>
    cover "snoop wait runs out" true;
    divergence := true;
    if shadow[l].sharers[r] & held_opcode[r][l] = SnpShared then
      answer(r, l, SC);
    else
      answer(r, l, I);
    endif;
  end;
endruleset;

-- END OF REPLAY

rule "replay ends"
  !finished
  & (divergence
     | (next_rec = records & held = MAX_RECORDS & queued = 0
        & forall e: EntryId do !entry[e].valid endforall
        & forall l: Line do !home[l].active & !comp_ack[l] & !wdata[l] endforall))
==>
  finished := true;
end;

rule "idle after the end"
  finished
==>
  tick := !tick;
end;

-- PROPERTIES

invariant "one unique owner"
  forall l: Line do
    forall r: Requester do
      filter[r][l] = UC -> forall o: Requester do o != r -> filter[o][l] = I endforall
    endforall
  endforall;

function data_in_flight(r: Requester; l: Line): boolean;
begin
  for e: EntryId do
    if chan[e].comp_data then
      if log[entry[e].rec].requester = r & log[entry[e].rec].line = l then return true; endif;
    endif;
  endfor;
  return false;
end;

invariant "every holder has the last written data"
  forall l: Line do
    forall r: Requester do
      (filter[r][l] != I & !data_in_flight(r, l)) -> copy[r][l] = memory[l]
    endforall
  endforall;

invariant "valid log replays without divergence"
  log_valid -> !divergence;

invariant "shadow agrees with the home node at the end"
  (finished & !divergence) -> forall l: Line do
    shadow[l].state = aggregate(l)
    & forall r: Requester do shadow[l].sharers[r] = (filter[r][l] != I) endforall
  endforall;

liveness "every log ends"
  finished;
