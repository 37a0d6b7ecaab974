-- CONSTANTS

const
  UNIT_COUNT      : 2;
  POSTED_DEPTH    : 2;
  NONPOSTED_DEPTH : 2;
  TAG_COUNT       : 2;    -- non-posted tags
  SLOT_COUNT      : 1;
  DONE_DEPTH      : 1;    -- release crossing entries for target done
  CACHE_COUNT     : 2;    -- also PROBE_COUNT
  VERSION_MAX     : 2;    -- DMA and processor writes per run
  READ_BUDGET     : 2;
  PROCESSOR_BUDGET : 2;   -- processor reads and evictions per run
  RESET_BUDGET    : 1;
  STRICT_BUDGET   : 2;    -- changes of CTRL.STRICT_ORDER per run

-- TYPES

type
  unit_t      : scalarset(UNIT_COUNT);
  posted_t    : scalarset(POSTED_DEPTH);
  nonposted_t : scalarset(NONPOSTED_DEPTH);
  tag_t       : scalarset(TAG_COUNT);
  slot_t      : scalarset(SLOT_COUNT);
  cache_t     : scalarset(CACHE_COUNT);
  version_t   : 0..VERSION_MAX;
  count_t     : 0..CACHE_COUNT + 1;

  kind_t : enum { READ, NP_WRITE };

  posted_entry_t : record
    state     : enum { P_FREE, P_QUEUED, P_ISSUED };
    unit      : unit_t;
    complete  : boolean;                    -- last data beat sent
    older     : array [posted_t] of boolean;
    performed : boolean;                    -- home has written memory
  end;

  nonposted_entry_t : record
    valid          : boolean;
    kind           : kind_t;
    pass_pw        : boolean;
    strict         : boolean;               -- STRICT_ORDER when queued
    dependency     : array [posted_t] of boolean;
    older          : array [nonposted_t] of boolean;
    pending_posted : array [posted_t] of boolean;  -- older posted writes not yet done
    min_version    : version_t;
  end;

  tag_entry_t : record
    state          : enum { T_FREE, T_READ, T_WRITE };
    pass_pw        : boolean;
    count          : count_t;
    slot           : slot_t;
    drop           : boolean;               -- link reset seen
    pending_posted : array [posted_t] of boolean;
    min_version    : version_t;
  end;

  slot_entry_t : record
    state   : enum { S_FREE, S_FILLING, S_RELEASED };
    written : boolean;
    version : version_t;
    dirty   : boolean;
  end;

  cache_entry_t : record
    state   : enum { C_INVALID, C_SHARED, C_MODIFIED };
    version : version_t;
  end;

  data_message_t : record
    valid   : boolean;
    dirty   : boolean;
    version : version_t;
  end;

-- STATE

var
  -- link side
  link            : enum { L_UP, L_RESET, L_FLUSH, L_CLEAR };
  posted_credits  : 0..POSTED_DEPTH;
  nonposted_credits : 0..NONPOSTED_DEPTH;
  reads_outstanding  : 0..READ_BUDGET;
  writes_outstanding : 0..VERSION_MAX;
  writes_left     : 0..VERSION_MAX;
  reads_left      : 0..READ_BUDGET;
  resets_left     : 0..RESET_BUDGET;
  processor_left  : 0..PROCESSOR_BUDGET;
  stream_version  : array [unit_t] of version_t;

  -- registers
  strict_order    : boolean;
  strict_left     : 0..STRICT_BUDGET;

  -- ordering unit, collector, response slots
  posted          : array [posted_t] of posted_entry_t;
  nonposted       : array [nonposted_t] of nonposted_entry_t;
  tags            : array [tag_t] of tag_entry_t;
  slots           : array [slot_t] of slot_entry_t;
  target_done     : 0..DONE_DEPTH;          -- releases without data in the crossing
  done_reserved   : 0..DONE_DEPTH;

  -- fabric request channel
  posted_vc       : array [0..POSTED_DEPTH - 1] of posted_t;
  posted_vc_count : 0..POSTED_DEPTH;
  np_vc           : array [0..TAG_COUNT - 1] of tag_t;
  np_vc_count     : 0..TAG_COUNT;

  -- fabric probe and response channels
  probe           : array [cache_t] of array [tag_t] of boolean;
  probe_response  : array [cache_t] of array [tag_t] of data_message_t;
  memory_response : array [tag_t] of data_message_t;
  posted_done     : array [posted_t] of boolean;
  nonposted_done  : array [tag_t] of boolean;

  -- home and caches
  memory          : version_t;
  home            : enum { H_IDLE, H_WRITE };
  home_is_posted  : boolean;
  home_posted     : posted_t;
  home_tag        : tag_t;
  invalidate      : array [cache_t] of boolean;
  invalidate_ack  : array [cache_t] of data_message_t;
  caches          : array [cache_t] of cache_entry_t;

-- HELPERS

function posted_channel_held() : boolean;
begin
  for p : posted_t do
    if posted[p].state = P_ISSUED & !posted[p].complete then
      return true;
    endif;
  endfor;
  return false;
end;

function tag_count_busy() : 0..TAG_COUNT;
var n : 0..TAG_COUNT;
begin
  n := 0;
  for t : tag_t do
    if tags[t].state != T_FREE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function tag_count_writing() : 0..TAG_COUNT;
var n : 0..TAG_COUNT;
begin
  n := 0;
  for t : tag_t do
    if tags[t].state = T_WRITE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function posted_used() : 0..POSTED_DEPTH;
var n : 0..POSTED_DEPTH;
begin
  n := 0;
  for p : posted_t do
    if posted[p].state != P_FREE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function nonposted_used() : 0..NONPOSTED_DEPTH;
var n : 0..NONPOSTED_DEPTH;
begin
  n := 0;
  for n2 : nonposted_t do
    if nonposted[n2].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function latest_version() : version_t;
begin
  for c : cache_t do
    if caches[c].state = C_MODIFIED then
      return caches[c].version;
    endif;
  endfor;
  return memory;
end;

procedure free_posted(p : posted_t);
begin
  for q : posted_t do
    if posted[q].state != P_FREE then
      posted[q].older[p] := false;
    endif;
  endfor;
  for n : nonposted_t do
    if nonposted[n].valid then
      nonposted[n].dependency[p] := false;
      nonposted[n].pending_posted[p] := false;
    endif;
  endfor;
  for t : tag_t do
    if tags[t].state != T_FREE then
      tags[t].pending_posted[p] := false;
    endif;
  endfor;
  undefine posted[p];
  posted[p].state := P_FREE;
end;

procedure free_nonposted(n : nonposted_t);
begin
  for m : nonposted_t do
    if nonposted[m].valid then
      nonposted[m].older[n] := false;
    endif;
  endfor;
  undefine nonposted[n];
  nonposted[n].valid := false;
end;

procedure free_tag(t : tag_t);
begin
  undefine tags[t];
  tags[t].state := T_FREE;
end;

procedure free_slot(s : slot_t);
begin
  undefine slots[s];
  slots[s].state := S_FREE;
end;

procedure count_response(t : tag_t);
var s : slot_t;
begin
  tags[t].count := tags[t].count + 1;

  if tags[t].state = T_READ & tags[t].count = CACHE_COUNT + 1 then
    s := tags[t].slot;
    if tags[t].drop then
      free_slot(s);
    else
      assert slots[s].written "read released without data";
      if !tags[t].pass_pw then
        assert slots[s].version >= tags[t].min_version
          "read returned data older than a posted write of its stream";
      endif;
      slots[s].state := S_RELEASED;
    endif;
    free_tag(t);
  elsif tags[t].state = T_WRITE then
    if tags[t].drop then
      done_reserved := done_reserved - 1;
    else
      target_done := target_done + 1;
    endif;
    free_tag(t);
  endif;
end;

-- START

startstate "reset"
begin
  link := L_UP;
  posted_credits := POSTED_DEPTH;
  nonposted_credits := NONPOSTED_DEPTH;
  reads_outstanding := 0;
  writes_outstanding := 0;
  writes_left := VERSION_MAX;
  reads_left := READ_BUDGET;
  resets_left := RESET_BUDGET;
  processor_left := PROCESSOR_BUDGET;
  for u : unit_t do
    stream_version[u] := 0;
  endfor;
  strict_order := false;
  strict_left := STRICT_BUDGET;

  for p : posted_t do
    undefine posted[p];
    posted[p].state := P_FREE;
    posted_done[p] := false;
  endfor;
  for n : nonposted_t do
    undefine nonposted[n];
    nonposted[n].valid := false;
  endfor;
  for t : tag_t do
    undefine tags[t];
    tags[t].state := T_FREE;
    undefine memory_response[t];
    memory_response[t].valid := false;
    nonposted_done[t] := false;
  endfor;
  for s : slot_t do
    undefine slots[s];
    slots[s].state := S_FREE;
  endfor;
  target_done := 0;
  done_reserved := 0;

  undefine posted_vc;
  posted_vc_count := 0;
  undefine np_vc;
  np_vc_count := 0;

  for c : cache_t do
    for t : tag_t do
      probe[c][t] := false;
      undefine probe_response[c][t];
      probe_response[c][t].valid := false;
    endfor;
    invalidate[c] := false;
    undefine invalidate_ack[c];
    invalidate_ack[c].valid := false;
    undefine caches[c];
    caches[c].state := C_INVALID;
  endfor;

  memory := 0;
  home := H_IDLE;
  undefine home_is_posted;
  undefine home_posted;
  undefine home_tag;
end;

-- LINK DEVICE

ruleset u : unit_t do
  rule "device sends posted write"
    link = L_UP & posted_credits > 0 & writes_left > 0
  ==>
  var found : boolean;
  begin
    posted_credits := posted_credits - 1;
    writes_left := writes_left - 1;
    found := false;
    for p : posted_t do
      if !found & posted[p].state = P_FREE then
        found := true;
        for q : posted_t do
          posted[p].older[q] := posted[q].state != P_FREE;
        endfor;
        posted[p].state := P_QUEUED;
        posted[p].unit := u;
        posted[p].complete := false;
        posted[p].performed := false;
      endif;
    endfor;
    if !found then
      error "posted command without a free entry";
    endif;
  end;
endruleset;

ruleset u : unit_t; kind : kind_t; pass_pw : boolean do
  rule "device sends non-posted request"
    link = L_UP & nonposted_credits > 0
    & (kind = READ ? reads_left > 0 : writes_left > 0)
  ==>
  var found : boolean;
      passes : boolean;
  begin
    passes := pass_pw & !strict_order;
    nonposted_credits := nonposted_credits - 1;
    if kind = READ then
      reads_left := reads_left - 1;
    else
      writes_left := writes_left - 1;
    endif;
    if kind = READ then
      reads_outstanding := reads_outstanding + 1;
    else
      writes_outstanding := writes_outstanding + 1;
    endif;
    found := false;
    for n : nonposted_t do
      if !found & !nonposted[n].valid then
        found := true;
        for m : nonposted_t do
          nonposted[n].older[m] := nonposted[m].valid;
        endfor;
        for p : posted_t do
          nonposted[n].dependency[p] := !passes & posted[p].state != P_FREE & posted[p].unit = u;
          nonposted[n].pending_posted[p] := (!pass_pw | strict_order) & posted[p].state != P_FREE & posted[p].unit = u;
        endfor;
        nonposted[n].valid := true;
        nonposted[n].kind := kind;
        nonposted[n].pass_pw := pass_pw;
        nonposted[n].strict := strict_order;
        nonposted[n].min_version := stream_version[u];
      endif;
    endfor;
    if !found then
      error "non-posted command without a free entry";
    endif;
  end;
endruleset;

ruleset p : posted_t do
  rule "device sends last beat of issued write"
    link = L_UP & posted[p].state = P_ISSUED & !posted[p].complete
  ==>
  begin
    posted[p].complete := true;
  end;
endruleset;

-- REGISTERS

-- The bit may change at any point of a run, also while requests taken under
-- the other value wait in the non-posted queue.
rule "register write changes STRICT_ORDER"
  strict_left > 0
==>
begin
  strict_left := strict_left - 1;
  strict_order := !strict_order;
end;

-- LINK EGRESS

ruleset s : slot_t do
  rule "egress sends read response"
    link = L_UP & slots[s].state = S_RELEASED
  ==>
  begin
    if reads_outstanding = 0 then
      error "read response with no read outstanding";
    endif;
    reads_outstanding := reads_outstanding - 1;
    free_slot(s);
  end;
endruleset;

rule "egress sends target done"
  link = L_UP & target_done > 0
==>
begin
  if writes_outstanding = 0 then
    error "target done with no write outstanding";
  endif;
  writes_outstanding := writes_outstanding - 1;
  target_done := target_done - 1;
  done_reserved := done_reserved - 1;
end;

-- ORDERING UNIT AND REQUEST GENERATOR

ruleset p : posted_t; cut_through : boolean do
  rule "issue posted write"
    posted[p].state = P_QUEUED
    & !posted_channel_held()
    & posted_vc_count < POSTED_DEPTH
    & forall q : posted_t do !(posted[p].older[q] & posted[q].state = P_QUEUED) endforall
  ==>
  begin
    posted[p].state := P_ISSUED;
    posted[p].complete := !cut_through;
    posted_vc[posted_vc_count] := p;
    posted_vc_count := posted_vc_count + 1;
  end;
endruleset;

ruleset n : nonposted_t; t : tag_t; s : slot_t do
  rule "issue non-posted request"
    nonposted[n].valid
    & (forall m : nonposted_t do !(nonposted[n].older[m] & nonposted[m].valid) endforall)
    & (forall p : posted_t do !nonposted[n].dependency[p] endforall)
    & tags[t].state = T_FREE
    & (nonposted[n].kind = READ ? slots[s].state = S_FREE : done_reserved < DONE_DEPTH)
    & !posted_channel_held()
    & np_vc_count < TAG_COUNT
  ==>
  begin
    if !nonposted[n].pass_pw then
      assert forall p : posted_t do !nonposted[n].pending_posted[p] endforall
        "non-posted request passed an older posted write of its stream";
    endif;
    if nonposted[n].strict then
      assert forall p : posted_t do !nonposted[n].pending_posted[p] endforall
        "request taken with STRICT_ORDER passed an older posted write of its stream";
    endif;

    tags[t].state := (nonposted[n].kind = READ ? T_READ : T_WRITE);
    tags[t].pass_pw := nonposted[n].pass_pw & !nonposted[n].strict;
    tags[t].count := 0;
    tags[t].drop := false;
    tags[t].pending_posted := nonposted[n].pending_posted;
    tags[t].min_version := nonposted[n].min_version;
    np_vc[np_vc_count] := t;
    np_vc_count := np_vc_count + 1;

    if nonposted[n].kind = NP_WRITE then
      done_reserved := done_reserved + 1;
    endif;

    if nonposted[n].kind = READ then
      tags[t].slot := s;
      slots[s].state := S_FILLING;
      slots[s].written := false;
      slots[s].dirty := false;
      for c : cache_t do
        probe[c][t] := true;
      endfor;
    endif;

    free_nonposted(n);
    if link = L_UP then
      nonposted_credits := nonposted_credits + 1;
    endif;
  end;
endruleset;

-- PROBE COLLECTOR

ruleset t : tag_t do
  rule "collector takes memory data"
    memory_response[t].valid
  ==>
  var s : slot_t;
  begin
    if tags[t].state != T_READ then
      error "memory data for a tag that is not reading";
    endif;
    s := tags[t].slot;
    if !slots[s].dirty then
      slots[s].version := memory_response[t].version;
      slots[s].written := true;
    endif;
    undefine memory_response[t];
    memory_response[t].valid := false;
    count_response(t);
  end;
endruleset;

ruleset c : cache_t; t : tag_t do
  rule "collector takes probe response"
    probe_response[c][t].valid
  ==>
  var s : slot_t;
  begin
    if tags[t].state != T_READ then
      error "probe response for a tag that is not reading";
    endif;
    s := tags[t].slot;
    if probe_response[c][t].dirty then
      slots[s].version := probe_response[c][t].version;
      slots[s].dirty := true;
      slots[s].written := true;
    endif;
    undefine probe_response[c][t];
    probe_response[c][t].valid := false;
    count_response(t);
  end;
endruleset;

ruleset t : tag_t do
  rule "collector takes non-posted write done"
    nonposted_done[t]
  ==>
  begin
    if tags[t].state != T_WRITE then
      error "write done for a tag that is not writing";
    endif;
    nonposted_done[t] := false;
    count_response(t);
  end;
endruleset;

ruleset p : posted_t do
  rule "collector takes posted write done"
    posted_done[p]
  ==>
  begin
    if posted[p].state != P_ISSUED | !posted[p].performed then
      error "write done for a posted entry that is not issued";
    endif;
    posted_done[p] := false;
    free_posted(p);
    if link = L_UP then
      posted_credits := posted_credits + 1;
    endif;
  end;
endruleset;

-- HOME

rule "home starts posted write"
  home = H_IDLE & posted_vc_count > 0 & posted[posted_vc[0]].complete
==>
begin
  home := H_WRITE;
  home_is_posted := true;
  home_posted := posted_vc[0];
  for i : 0..POSTED_DEPTH - 2 do
    if i + 1 < posted_vc_count then
      posted_vc[i] := posted_vc[i + 1];
    else
      undefine posted_vc[i];
    endif;
  endfor;
  undefine posted_vc[POSTED_DEPTH - 1];
  posted_vc_count := posted_vc_count - 1;
  for c : cache_t do
    invalidate[c] := caches[c].state != C_INVALID;
  endfor;
end;

rule "home starts non-posted request"
  home = H_IDLE & np_vc_count > 0
==>
var t : tag_t;
begin
  t := np_vc[0];
  for i : 0..TAG_COUNT - 2 do
    if i + 1 < np_vc_count then
      np_vc[i] := np_vc[i + 1];
    else
      undefine np_vc[i];
    endif;
  endfor;
  undefine np_vc[TAG_COUNT - 1];
  np_vc_count := np_vc_count - 1;

  if tags[t].state = T_READ then
    memory_response[t].valid := true;
    memory_response[t].dirty := false;
    memory_response[t].version := memory;
  else
    home := H_WRITE;
    home_is_posted := false;
    home_tag := t;
    for c : cache_t do
      invalidate[c] := caches[c].state != C_INVALID;
    endfor;
  endif;
end;

ruleset c : cache_t do
  rule "home takes invalidate ack"
    invalidate_ack[c].valid
  ==>
  begin
    if home != H_WRITE then
      error "invalidate ack with no write at the home";
    endif;
    if invalidate_ack[c].dirty then
      memory := invalidate_ack[c].version;
    endif;
    undefine invalidate_ack[c];
    invalidate_ack[c].valid := false;
  end;
endruleset;

rule "home completes write"
  home = H_WRITE
  & forall c : cache_t do !invalidate[c] & !invalidate_ack[c].valid endforall
==>
var p : posted_t;
begin
  memory := memory + 1;

  if home_is_posted then
    p := home_posted;
    for q : posted_t do
      assert !(posted[p].older[q] & posted[q].unit = posted[p].unit & !posted[q].performed)
        "posted writes of a stream completed out of order";
    endfor;
    posted[p].performed := true;
    stream_version[posted[p].unit] := memory;
    for n : nonposted_t do
      if nonposted[n].valid & nonposted[n].pending_posted[p] then
        nonposted[n].min_version := memory;
      endif;
    endfor;
    for t : tag_t do
      if tags[t].state != T_FREE & tags[t].pending_posted[p] then
        tags[t].min_version := memory;
      endif;
    endfor;
    posted_done[p] := true;
  else
    nonposted_done[home_tag] := true;
  endif;

  home := H_IDLE;
  undefine home_is_posted;
  undefine home_posted;
  undefine home_tag;
end;

-- CACHES

ruleset c : cache_t do
  rule "cache takes invalidate"
    invalidate[c]
  ==>
  begin
    if caches[c].state = C_INVALID then
      error "invalidate to a cache without a copy";
    endif;
    invalidate_ack[c].valid := true;
    invalidate_ack[c].dirty := caches[c].state = C_MODIFIED;
    if caches[c].state = C_MODIFIED then
      invalidate_ack[c].version := caches[c].version;
    endif;
    invalidate[c] := false;
    undefine caches[c];
    caches[c].state := C_INVALID;
  end;

  rule "processor reads"
    home = H_IDLE & processor_left > 0 & caches[c].state = C_INVALID
  ==>
  begin
    processor_left := processor_left - 1;
    for d : cache_t do
      if caches[d].state = C_MODIFIED then
        memory := caches[d].version;
        undefine caches[d];
        caches[d].state := C_SHARED;
      endif;
    endfor;
    caches[c].state := C_SHARED;
  end;

  rule "processor writes"
    home = H_IDLE & writes_left > 0
  ==>
  var next : version_t;
  begin
    next := latest_version() + 1;
    writes_left := writes_left - 1;
    for d : cache_t do
      if d != c then
        undefine caches[d];
        caches[d].state := C_INVALID;
      endif;
    endfor;
    caches[c].state := C_MODIFIED;
    caches[c].version := next;
  end;

  rule "processor evicts"
    home = H_IDLE & processor_left > 0 & caches[c].state != C_INVALID
  ==>
  begin
    processor_left := processor_left - 1;
    if caches[c].state = C_MODIFIED then
      memory := caches[c].version;
    endif;
    undefine caches[c];
    caches[c].state := C_INVALID;
  end;
endruleset;

ruleset c : cache_t; t : tag_t do
  rule "cache answers probe"
    probe[c][t]
  ==>
  begin
    probe_response[c][t].valid := true;
    probe_response[c][t].dirty := caches[c].state = C_MODIFIED;
    if caches[c].state = C_MODIFIED then
      probe_response[c][t].version := caches[c].version;
    endif;
    probe[c][t] := false;
  end;
endruleset;

-- LINK RESET

rule "link reset asserted"
  link = L_UP & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  link := L_RESET;
  posted_credits := 0;
  nonposted_credits := 0;
  reads_outstanding := 0;
  writes_outstanding := 0;
end;

rule "fabric side sees link reset"
  link = L_RESET
==>
begin
  for p : posted_t do
    if posted[p].state = P_QUEUED then
      free_posted(p);
    elsif posted[p].state = P_ISSUED & !posted[p].complete then
      posted[p].complete := true;             -- missing beats poisoned
    endif;
  endfor;
  for n : nonposted_t do
    if nonposted[n].valid then
      free_nonposted(n);
    endif;
  endfor;
  for t : tag_t do
    if tags[t].state != T_FREE then
      tags[t].drop := true;
    endif;
  endfor;
  done_reserved := done_reserved - target_done;
  target_done := 0;
  link := L_FLUSH;
end;

rule "fabric side acknowledges flush"
  link = L_FLUSH
  & forall p : posted_t do posted[p].state != P_ISSUED endforall
  & forall t : tag_t do tags[t].state = T_FREE endforall
==>
begin
  for s : slot_t do
    free_slot(s);
  endfor;
  link := L_CLEAR;
end;

rule "link side clears and grants credits"
  link = L_CLEAR
==>
begin
  link := L_UP;
  posted_credits := POSTED_DEPTH;
  nonposted_credits := NONPOSTED_DEPTH;
end;

-- INVARIANTS

invariant "at most one dirty owner"
  forall c : cache_t do
    caches[c].state = C_MODIFIED ->
      forall d : cache_t do d = c | caches[d].state = C_INVALID endforall
  endforall;

invariant "link credits match free entries"
  link = L_UP ->
    posted_credits + posted_used() = POSTED_DEPTH
    & nonposted_credits + nonposted_used() = NONPOSTED_DEPTH;

invariant "dependency names a live posted write"
  forall n : nonposted_t do
    nonposted[n].valid ->
      forall p : posted_t do
        nonposted[n].dependency[p] -> posted[p].state != P_FREE
      endforall
  endforall;

invariant "target done reservations"
  done_reserved = target_done + tag_count_writing();

cover "read waits for an issued posted write"
  exists n : nonposted_t do
    nonposted[n].valid
    & exists p : posted_t do nonposted[n].dependency[p] & posted[p].state = P_ISSUED endexists
  endexists;

cover "PassPW request under STRICT_ORDER waits for an issued posted write"
  exists n : nonposted_t do
    nonposted[n].valid & nonposted[n].pass_pw & nonposted[n].strict
    & exists p : posted_t do nonposted[n].dependency[p] & posted[p].state = P_ISSUED endexists
  endexists;

cover "request queued under STRICT_ORDER after the bit is cleared"
  !strict_order
  & exists n : nonposted_t do
      nonposted[n].valid & nonposted[n].pass_pw & nonposted[n].strict
      & exists p : posted_t do nonposted[n].dependency[p] endexists
    endexists;

cover "memory data arrives after dirty probe data"
  exists t : tag_t do
    tags[t].state = T_READ & slots[tags[t].slot].dirty & memory_response[t].valid
  endexists;

cover "dirty probe data in flight while the home invalidates"
  home = H_WRITE
  & exists c : cache_t do exists t : tag_t do
      probe_response[c][t].valid & probe_response[c][t].dirty
    endexists endexists;

cover "issued posted write outstanding during link flush"
  link = L_FLUSH & exists p : posted_t do posted[p].state = P_ISSUED endexists;

cover "read outstanding during link flush"
  link = L_FLUSH & exists t : tag_t do tags[t].state = T_READ endexists;

-- END OF RUN

-- Every budget is spent and the bridge has drained. Only this state keeps a
-- successor through this rule, so any other state without one is a deadlock.
rule "run ends"
  writes_left = 0 & reads_left = 0 & processor_left = 0
  & link = L_UP
  & home = H_IDLE
  & posted_used() = 0
  & nonposted_used() = 0
  & tag_count_busy() = 0
  & reads_outstanding = 0
  & writes_outstanding = 0
  & target_done = 0
  & forall s : slot_t do slots[s].state = S_FREE endforall
==>
begin
end;
