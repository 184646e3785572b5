const
  ENTRIES: 3;
  SLOTS: 2;
  BANKS: 1;                      -- both slots in one bank, so every access can collide
  NREQ: 5;
  SNOOP_ID: NREQ + 1;

type
  EntryId: 0..ENTRIES-1;
  EntryOrNone: 0..ENTRIES;       -- ENTRIES means none
  SlotId: 0..SLOTS-1;
  BankId: 0..BANKS-1;
  ReqId: 1..NREQ;
  ReqOrEnd: 1..NREQ+1;
  SnoopPos: 0..NREQ;             -- request that provokes the snoop, 0 for none
  WriterId: 0..SNOOP_ID;         -- 0 is the cleared shadow
  LineState: 0..2;               -- I, SC, UC
  Requester: 0..1;
  Sharers: array [Requester] of boolean;

  ShadowWord: record
    state: LineState;
    sharers: Sharers;
    seq: WriterId;
  end;

  Entry: record
    valid: boolean;
    req: ReqId;
    dep: array [EntryId] of boolean;
    copy: ShadowWord;
    cv: boolean;
    issued: boolean;
    pend: boolean;
    retiring: boolean;
    ready: boolean;
  end;

  Pipe: record
    -- log, fixed at start
    slot: array [ReqId] of SlotId;
    pre: array [ReqId] of LineState;
    post: array [ReqId] of LineState;
    retire_base: array [ReqId] of WriterId;
    snoop_after: SnoopPos;
    snoop_state: LineState;
    snoop_sharers: Sharers;
    snoop_base: WriterId;

    -- scoreboard
    entry: array [EntryId] of Entry;
    age: array [EntryId] of array [EntryId] of boolean;

    -- allocation
    next: ReqOrEnd;
    alc_valid: boolean;
    alc_req: ReqId;
    alc_entry: EntryId;
    alc2_valid: boolean;
    alc2_entry: EntryId;
    alc2_hit: boolean;
    alc2_word: ShadowWord;

    -- shadow write and snoop update
    wr_valid: boolean;
    wr_slot: SlotId;
    wr_word: ShadowWord;
    wr_retire: boolean;
    wr_entry: EntryId;
    su_valid: boolean;
    su2_valid: boolean;
    snoop_taken: boolean;

    -- banks
    mem: array [SlotId] of ShadowWord;
    rd_valid: array [BankId] of boolean;
    rd_word: array [BankId] of ShadowWord;

    finished: boolean;
    tick: boolean;
  end;

var
  P: Pipe;

-- HELPERS

function bank(s: SlotId): BankId;
begin
  return s % BANKS;
end;

function requester(k: ReqId): Requester;
begin
  return k % 2;
end;

function retire_word(k: ReqId; base: ShadowWord): ShadowWord;
var w: ShadowWord;
begin
  w.state := P.post[k];
  w.sharers := base.sharers;
  w.sharers[requester(k)] := P.post[k] != 0;
  w.seq := k;
  return w;
end;

function retired(k: ReqId): boolean;
begin
  if k >= P.next then return false; endif;
  if P.alc_valid & P.alc_req = k then return false; endif;
  for e: EntryId do
    if P.entry[e].valid then
      if P.entry[e].req = k then return false; endif;
    endif;
  endfor;
  return true;
end;

function ready(e: EntryId): boolean;
begin
  if !P.entry[e].valid then return false; endif;
  return P.entry[e].ready;
end;

function entry_slot(e: EntryId): SlotId;
begin
  return P.slot[P.entry[e].req];
end;

function snoop_slot(): SlotId;
begin
  return P.slot[P.snoop_after];
end;

function free_entry(excluded: EntryOrNone): EntryOrNone;
begin
  for e: EntryId do
    if !P.entry[e].valid & e != excluded then return e; endif;
  endfor;
  return ENTRIES;
end;

-- START: EVERY LOG OF NREQ REQUESTS OVER SLOTS WITH AT MOST ONE SNOOP

ruleset s1: SlotId; s2: SlotId; s3: SlotId; s4: SlotId; s5: SlotId; sp: SnoopPos do
startstate "log"
  var shadow: array [SlotId] of ShadowWord;
  var base: WriterId;
  var w: ShadowWord;
begin
  undefine P;
  P.slot[1] := s1;
  P.slot[2] := s2;
  P.slot[3] := s3;
  P.slot[4] := s4;
  P.slot[5] := s5;
  P.snoop_after := sp;
  for s: SlotId do
    shadow[s].state := 0;
    for r: Requester do shadow[s].sharers[r] := false; endfor;
    shadow[s].seq := 0;
    P.mem[s] := shadow[s];
  endfor;

  for k: ReqId do
    P.pre[k] := shadow[P.slot[k]].state;
    P.post[k] := (P.pre[k] + 1) % 3;
    base := shadow[P.slot[k]].seq;
    if sp = k then
      P.snoop_state := (P.pre[k] + 2) % 3;
      P.snoop_sharers[requester(k)] := false;
      P.snoop_sharers[1 - requester(k)] := true;
      P.snoop_base := base;
      shadow[P.slot[k]].state := P.snoop_state;
      shadow[P.slot[k]].sharers := P.snoop_sharers;
      shadow[P.slot[k]].seq := SNOOP_ID;
      base := SNOOP_ID;
    endif;
    P.retire_base[k] := base;
    shadow[P.slot[k]] := retire_word(k, shadow[P.slot[k]]);
  endfor;

  for e: EntryId do
    P.entry[e].valid := false;
  endfor;
  P.next := 1;
  P.alc_valid := false;
  P.alc2_valid := false;
  P.wr_valid := false;
  P.su_valid := false;
  P.su2_valid := false;
  P.snoop_taken := false;
  for b: BankId do
    P.rd_valid[b] := false;
  endfor;
  P.finished := false;
  P.tick := false;
end;
endruleset;

-- ONE MESH CYCLE
-- offer: decoder presents the next request; done: entry whose last response arrives;
-- snoop: reconstructor presents the snoop update

ruleset offer: boolean; done: EntryOrNone; snoop: boolean do
rule "clock"
  !P.finished
  & (!offer | P.next <= NREQ)
  & (done = ENTRIES
     | (P.entry[done].valid & P.entry[done].issued & P.entry[done].pend
        & (P.snoop_after != P.entry[done].req | P.snoop_taken)))
  & (!snoop
     | (P.snoop_after != 0 & !P.snoop_taken & !P.su_valid & !P.su2_valid
        & (P.next > P.snoop_after & !retired(P.snoop_after)
           & exists e: EntryId do P.entry[e].valid & P.entry[e].req = P.snoop_after
                                  & P.entry[e].issued endexists)))
==>
  var n: Pipe;
  var hit: array [EntryId] of boolean;
  var grant: array [EntryId] of boolean;
  var ready_d: array [EntryId] of boolean;
  var su_read: boolean;
  var alc_go: boolean;
  var alc_read: boolean;
  var alc_slot: SlotId;
  var pick: EntryOrNone;
  var base: ShadowWord;
  var new_word: ShadowWord;
  var wr_next: boolean;
  var older: boolean;
  var f: EntryOrNone;
  var hold_entry: EntryOrNone;
begin
  n := P;

  -- BANK ARBITRATION
  su_read := P.su_valid;
  if su_read & P.wr_valid then
    if bank(P.wr_slot) = bank(snoop_slot()) then su_read := false; endif;
  endif;

  alc_go := false;
  alc_read := false;
  if P.alc_valid then
    alc_slot := P.slot[P.alc_req];
    if P.wr_valid & P.wr_slot = alc_slot then
      alc_go := true;
    else
      alc_go := true;
      if P.wr_valid then
        if bank(P.wr_slot) = bank(alc_slot) then alc_go := false; endif;
      endif;
      if su_read then
        if bank(snoop_slot()) = bank(alc_slot) then alc_go := false; endif;
      endif;
      alc_read := alc_go;
    endif;
  endif;

  -- WRITE COMPARE
  for j: EntryId do
    hit[j] := false;
    if P.wr_valid & P.entry[j].valid then
      if entry_slot(j) = P.wr_slot & !(P.wr_retire & P.wr_entry = j) then
        hit[j] := true;
      endif;
    endif;
  endfor;

  -- OLDEST-READY SELECT
  for j: EntryId do
    grant[j] := false;
    if ready(j) then
      older := false;
      for i: EntryId do
        if ready(i) & i != j then
          if P.age[i][j] then older := true; endif;
        endif;
      endfor;
      grant[j] := !older;
    endif;
  endfor;

  for j: EntryId do
    if grant[j] then
      assert !P.entry[j].issued "entry granted twice";
      for i: EntryId do
        if i != j then
          assert !grant[i] "two grants in one cycle";
          if ready(i) then
            assert P.entry[i].req > P.entry[j].req "grant is not the oldest ready";
          endif;
        endif;
      endfor;
      assert P.mem[entry_slot(j)].state = P.pre[P.entry[j].req] "granted before the shadow holds the pre-state";
      assert P.mem[entry_slot(j)].seq = P.retire_base[P.entry[j].req]
             | (P.snoop_after = P.entry[j].req & P.mem[entry_slot(j)].seq = P.snoop_base)
             "granted against a shadow word that is not the previous one in log order";
      for k: ReqId do
        if k < P.entry[j].req & P.slot[k] = entry_slot(j) then
          assert retired(k) "granted before an older request on the slot retired";
        endif;
      endfor;
    endif;
  endfor;

  -- READY
  for e: EntryId do
    ready_d[e] := false;
    if P.entry[e].valid then
      if P.entry[e].cv & !P.entry[e].issued & !grant[e] & !hit[e] then
        if P.entry[e].copy.state = P.pre[P.entry[e].req]
           & !(exists i: EntryId do P.entry[e].dep[i] endexists) then
          ready_d[e] := true;
        endif;
      endif;
    endif;
  endfor;

  -- RETIRE PICK AND MERGE
  pick := ENTRIES;
  if !P.su_valid & !P.su2_valid then
    for e: EntryId do
      if pick = ENTRIES & P.entry[e].valid then
        if P.entry[e].issued & !P.entry[e].pend & !P.entry[e].retiring then
          pick := e;
        endif;
      endif;
    endfor;
  endif;

  wr_next := false;
  if pick != ENTRIES then
    if P.wr_valid & P.wr_slot = entry_slot(pick) then
      cover "retire takes the word in wr_q" true;
      base := P.wr_word;                                   -- retire bypass
    else
      base := P.entry[pick].copy;
    endif;
    assert base.seq = P.retire_base[P.entry[pick].req] "retire merged from a stale word";
    new_word := retire_word(P.entry[pick].req, base);
    wr_next := true;
    n.wr_valid := true;
    n.wr_slot := entry_slot(pick);
    n.wr_word := new_word;
    n.wr_retire := true;
    n.wr_entry := pick;
  endif;

  -- SNOOP MERGE
  if P.su2_valid then
    assert !wr_next "snoop write and retire in one cycle";
    if P.wr_valid then
      assert P.wr_slot != snoop_slot() "snoop merge beside a write to its slot";
    endif;
    assert P.rd_valid[bank(snoop_slot())] "snoop merge without read data";
    base := P.rd_word[bank(snoop_slot())];
    assert base.seq = P.snoop_base "snoop merged from a stale word";
    new_word.state := P.snoop_state;
    new_word.sharers := P.snoop_sharers;
    new_word.seq := SNOOP_ID;
    wr_next := true;
    n.wr_valid := true;
    n.wr_slot := snoop_slot();
    n.wr_word := new_word;
    n.wr_retire := false;
    undefine n.wr_entry;
  endif;

  if !wr_next then
    n.wr_valid := false;
    undefine n.wr_slot;
    undefine n.wr_word;
    undefine n.wr_retire;
    undefine n.wr_entry;
  endif;

  -- BANK ACCESS AT THE EDGE
  for b: BankId do
    n.rd_valid[b] := false;
    undefine n.rd_word[b];
  endfor;
  if P.wr_valid then
    n.mem[P.wr_slot] := P.wr_word;
  endif;
  if su_read then
    n.rd_valid[bank(snoop_slot())] := true;
    n.rd_word[bank(snoop_slot())] := P.mem[snoop_slot()];
  endif;
  if alc_read then
    n.rd_valid[bank(alc_slot)] := true;
    n.rd_word[bank(alc_slot)] := P.mem[alc_slot];
  endif;

  -- ENTRY UPDATES
  for e: EntryId do
    if P.entry[e].valid then
      if hit[e] then
        n.entry[e].copy := P.wr_word;                      -- forward
      endif;
      if P.wr_valid & P.wr_retire then
        n.entry[e].dep[P.wr_entry] := false;               -- column clear
      endif;
      if P.alc2_valid & P.alc2_entry = e then
        if hit[e] then
          cover "fill takes a write that the read missed" true;
          n.entry[e].copy := P.wr_word;
        elsif P.alc2_hit then
          cover "fill takes the skipped read's bypass word" true;
          n.entry[e].copy := P.alc2_word;
        else
          assert P.rd_valid[bank(entry_slot(e))] "copy fill without read data";
          n.entry[e].copy := P.rd_word[bank(entry_slot(e))];
        endif;
        n.entry[e].cv := true;
      endif;
      if grant[e] then n.entry[e].issued := true; endif;
      if done = e then n.entry[e].pend := false; endif;
      if pick = e then n.entry[e].retiring := true; endif;
      n.entry[e].ready := ready_d[e];
    endif;
  endfor;

  if P.wr_valid & P.wr_retire then
    undefine n.entry[P.wr_entry];
    n.entry[P.wr_entry].valid := false;
    for i: EntryId do
      undefine n.age[P.wr_entry][i];
      undefine n.age[i][P.wr_entry];
    endfor;
  endif;

  -- ALLOCATION
  n.alc2_valid := false;
  undefine n.alc2_entry;
  undefine n.alc2_hit;
  undefine n.alc2_word;
  if alc_go then
    f := P.alc_entry;
    if pick != ENTRIES then
      if entry_slot(pick) = alc_slot then
        cover "allocation while a same-slot retire is picked" true;
      endif;
    endif;
    if P.su_valid | P.su2_valid then
      if snoop_slot() = alc_slot then
        cover "allocation during a same-slot snoop update" true;
      endif;
    endif;
    n.entry[f].valid := true;
    n.entry[f].req := P.alc_req;
    for i: EntryId do
      n.entry[f].dep[i] := false;
      if P.entry[i].valid & i != f then
        if entry_slot(i) = alc_slot then
          n.entry[f].dep[i] := true;
        endif;
      endif;
    endfor;
    if P.wr_valid & P.wr_retire then
      if entry_slot(P.wr_entry) = alc_slot then
        cover "allocation beside a same-slot retire in wr_q" true;
      endif;
      n.entry[f].dep[P.wr_entry] := false;                 -- wrbit mask
    endif;
    undefine n.entry[f].copy;
    n.entry[f].cv := false;
    n.entry[f].issued := false;
    n.entry[f].pend := true;
    n.entry[f].retiring := false;
    n.entry[f].ready := false;
    for i: EntryId do
      if i != f then
        if P.entry[i].valid & !(P.wr_valid & P.wr_retire & P.wr_entry = i) then
          n.age[i][f] := true;
          n.age[f][i] := false;
        else
          undefine n.age[i][f];
          undefine n.age[f][i];
        endif;
      endif;
    endfor;
    undefine n.age[f][f];
    n.alc2_valid := true;
    n.alc2_entry := f;
    n.alc2_hit := P.wr_valid & P.wr_slot = alc_slot;
    if n.alc2_hit then
      n.alc2_word := P.wr_word;
    endif;
  endif;

  if P.alc_valid & !alc_go then
    hold_entry := P.alc_entry;
  else
    n.alc_valid := false;
    undefine n.alc_req;
    undefine n.alc_entry;
    hold_entry := ENTRIES;
    if alc_go then hold_entry := P.alc_entry; endif;
  endif;

  if offer & !(P.alc_valid & !alc_go) then
    f := free_entry(hold_entry);
    if f != ENTRIES then
      n.alc_valid := true;
      n.alc_req := P.next;
      n.alc_entry := f;
      n.next := P.next + 1;
    endif;
  endif;

  -- SNOOP UPDATE
  if P.su2_valid then n.su2_valid := false; endif;
  if P.su_valid & su_read then
    n.su_valid := false;
    n.su2_valid := true;
  endif;
  if snoop then
    n.su_valid := true;
    n.snoop_taken := true;
  endif;

  -- END OF LOG
  if n.next > NREQ & !n.alc_valid & !n.alc2_valid & !n.wr_valid & !n.su_valid & !n.su2_valid
     & !(exists e: EntryId do n.entry[e].valid endexists) then
    n.finished := true;
  endif;

  P := n;
end;
endruleset;

rule "idle after the end"
  P.finished
==>
  P.tick := !P.tick;
end;

-- PROPERTIES

invariant "copy equals the shadow word"
  forall e: EntryId do
    (P.entry[e].valid & P.entry[e].cv) -> P.entry[e].copy = P.mem[P.slot[P.entry[e].req]]
  endforall;

invariant "one entry per log request"
  forall e: EntryId do
    forall i: EntryId do
      (P.entry[e].valid & P.entry[i].valid & e != i) -> P.entry[e].req != P.entry[i].req
    endforall
  endforall;

invariant "log completes with the logged shadow"
  P.finished -> forall k: ReqId do
    (forall j: ReqId do (j > k -> P.slot[j] != P.slot[k]) endforall) -> P.mem[P.slot[k]].seq = k
  endforall;

liveness "every log completes"
  P.finished;
