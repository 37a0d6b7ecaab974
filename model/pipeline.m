-- CONSTANTS

const
  POSTED_DEPTH    : 1;    -- posted tag 0
  TAG_COUNT       : 3;    -- non-posted tags 1 and 2
  NONPOSTED_DEPTH : 2;
  SLOT_COUNT      : 1;
  PROBE_COUNT     : 1;
  BEATS           : 2;    -- data beats of a line
  READ_EXPECTED   : PROBE_COUNT + 1;

-- TYPES

type
  tag_t       : 0..TAG_COUNT - 1;
  posted_t    : 0..POSTED_DEPTH - 1;
  np_tag_t    : POSTED_DEPTH..TAG_COUNT - 1;
  nonposted_t : 0..NONPOSTED_DEPTH - 1;
  slot_t      : 0..SLOT_COUNT - 1;
  probe_t     : 0..PROBE_COUNT - 1;
  beat_t      : 0..BEATS - 1;
  sent_t      : 0..BEATS;
  count_t     : 0..READ_EXPECTED;

  kind_t     : enum { READ, NP_WRITE };
  response_t : enum { NO_RESPONSE, MEMORY, CLEAN_PROBE, DIRTY_PROBE, DONE };
  command_t  : enum { NO_COMMAND, READ_COMMAND, READ_PASS_PW, WRITE_COMMAND, WRITE_PASS_PW };
  posted_command_t : enum { NO_POSTED, POSTED_FIRST, POSTED_AFTER };
  beat_data_t : enum { EMPTY, MEMORY_DATA, DIRTY_DATA };

  stage_t : record
    valid : boolean;
    tag   : tag_t;
    kind  : enum { MEMORY_BEAT, CLEAN, DIRTY_BEAT, WRITE_DONE };
    beat  : beat_t;
    last  : boolean;                        -- fab_rsp_ctl, the cycle that counts
    count : count_t;                        -- looked up in C1, C2 only
    mask  : array [beat_t] of boolean;      -- slot dirty mask, data beats in C2 only
  end;

  posted_entry_t : record
    valid  : boolean;
    issued : boolean;
    older  : array [posted_t] of boolean;
  end;

  nonposted_entry_t : record
    valid        : boolean;
    kind         : kind_t;
    pass_pw      : boolean;
    dependency   : array [posted_t] of boolean;
    older        : array [nonposted_t] of boolean;
    older_posted : array [posted_t] of boolean;  -- posted writes that must complete first
  end;

  tag_entry_t : record
    busy            : boolean;
    kind            : kind_t;
    slot            : slot_t;
    release_pending : boolean;
  end;

  slot_entry_t : record
    state : enum { S_FREE, S_FILLING, S_EGRESS };
    dirty : array [beat_t] of boolean;
    data  : array [beat_t] of beat_data_t;
  end;

  probe_progress_t : record
    state : enum { WAITING, SENDING, SENT };
    dirty : boolean;
    sent  : sent_t;
  end;

  fabric_read_t : record
    memory_sent : sent_t;
    probes      : array [probe_t] of probe_progress_t;
    done_sent   : boolean;
    counted     : count_t;                  -- counting responses past C2
  end;

-- STATE

var
  -- collector
  c0, c1, c2      : stage_t;
  count           : array [tag_t] of count_t;
  tags            : array [np_tag_t] of tag_entry_t;
  slots           : array [slot_t] of slot_entry_t;

  -- tag table port
  table           : array [np_tag_t] of boolean;   -- entry generation
  table_out       : boolean;
  pick            : record valid : boolean; tag : np_tag_t; kind : kind_t; slot : slot_t; end;

  -- ordering unit
  posted          : array [posted_t] of posted_entry_t;
  nonposted       : array [nonposted_t] of nonposted_entry_t;
  last_was_posted : boolean;

  -- fabric and reference
  fabric          : array [np_tag_t] of fabric_read_t;
  posted_done_sent : array [posted_t] of boolean;
  generation      : array [np_tag_t] of boolean;
  release_generation : array [np_tag_t] of boolean;

-- HELPERS

function expected(t : tag_t) : count_t;
begin
  if t < POSTED_DEPTH then
    return 1;
  elsif tags[t].kind = READ then
    return READ_EXPECTED;
  else
    return 1;
  endif;
end;

function is_busy_read(t : tag_t) : boolean;
begin
  return t >= POSTED_DEPTH & tags[t].busy & tags[t].kind = READ;
end;

function has_dirty_probe(t : tag_t) : boolean;
begin
  return exists i : probe_t do fabric[t].probes[i].dirty endexists;
end;

function done_allowed(t : tag_t) : boolean;
begin
  if t < POSTED_DEPTH then
    return posted[t].valid & posted[t].issued & !posted_done_sent[t];
  else
    return tags[t].busy & tags[t].kind = NP_WRITE & !fabric[t].done_sent;
  endif;
end;

function probe_allowed(t : tag_t; i : probe_t; dirty : boolean) : boolean;
begin
  if fabric[t].probes[i].state = WAITING then
    return !dirty | !has_dirty_probe(t);
  else
    return dirty & fabric[t].probes[i].state = SENDING;
  endif;
end;

procedure clear_stage(var s : stage_t);
begin
  undefine s;
  s.valid := false;
end;

-- START

startstate "reset"
begin
  clear_stage(c0);
  clear_stage(c1);
  clear_stage(c2);
  for t : tag_t do
    count[t] := 0;
  endfor;
  for t : np_tag_t do
    undefine tags[t];
    tags[t].busy := false;
    tags[t].release_pending := false;
    undefine fabric[t];
    generation[t] := false;
    undefine release_generation[t];
    table[t] := false;
  endfor;
  for s : slot_t do
    undefine slots[s];
    slots[s].state := S_FREE;
  endfor;
  undefine table_out;
  undefine pick;
  pick.valid := false;

  for p : posted_t do
    undefine posted[p];
    posted[p].valid := false;
    posted_done_sent[p] := false;
  endfor;
  for n : nonposted_t do
    undefine nonposted[n];
    nonposted[n].valid := false;
  endfor;
  last_was_posted := false;
end;

-- CLOCK CYCLE

ruleset
  response_tag : tag_t;
  probe_index : probe_t;
  response : response_t;
  command : command_t;
  posted_command : posted_command_t;
  grant : boolean
do
  rule "cycle"
    (response = NO_RESPONSE
      ? response_tag = 0 & probe_index = 0
      : (response = DONE
          ? probe_index = 0 & done_allowed(response_tag)
          : (response = MEMORY
              ? probe_index = 0 & is_busy_read(response_tag)
                & fabric[response_tag].memory_sent < BEATS
              : is_busy_read(response_tag)
                & probe_allowed(response_tag, probe_index, response = DIRTY_PROBE))))
    & (command = NO_COMMAND | exists n : nonposted_t do !nonposted[n].valid endexists)
    & (posted_command = NO_POSTED
        | (exists p : posted_t do !posted[p].valid endexists)
          & (posted_command = POSTED_FIRST | command != NO_COMMAND))
  ==>
  var
    pass_pw       : boolean;
    posted_first  : boolean;
    incoming      : stage_t;
    c2_counts     : boolean;
    written       : count_t;
    release       : boolean;
    looked        : count_t;
    looked_mask   : array [beat_t] of boolean;
    slot          : slot_t;
    c2_writes_mask : boolean;
    merged_mask   : array [beat_t] of boolean;
    posted_valid  : array [posted_t] of boolean;
    posted_stays  : array [posted_t] of boolean;
    posted_joins  : array [posted_t] of boolean;
    posted_head   : posted_t;
    posted_ready  : boolean;
    np_head       : nonposted_t;
    np_ready      : boolean;
    np_tag        : np_tag_t;
    np_slot       : slot_t;
    found         : boolean;
    issue_posted  : boolean;
    issue_np      : boolean;
    picked        : boolean;
    picked_tag    : np_tag_t;
    new_posted    : posted_t;
    new_np        : nonposted_t;
  begin
    -- A section reads the registers of this cycle, so a register that a
    -- later section reads is written only after that section.
    pass_pw := command = READ_PASS_PW | command = WRITE_PASS_PW;
    posted_first := posted_command = POSTED_FIRST;

    -- FABRIC RESPONSE INTO C0

    undefine incoming;
    incoming.valid := response != NO_RESPONSE;
    if response = DONE then
      incoming.tag := response_tag;
      incoming.kind := WRITE_DONE;
      incoming.beat := 0;
      incoming.last := true;
      if response_tag < POSTED_DEPTH then
        posted_done_sent[response_tag] := true;
      else
        fabric[response_tag].done_sent := true;
      endif;
    elsif response = MEMORY then
      incoming.tag := response_tag;
      incoming.kind := MEMORY_BEAT;
      incoming.beat := fabric[response_tag].memory_sent;
      incoming.last := fabric[response_tag].memory_sent = BEATS - 1;
      fabric[response_tag].memory_sent := fabric[response_tag].memory_sent + 1;
    elsif response != NO_RESPONSE then
      incoming.tag := response_tag;
      if fabric[response_tag].probes[probe_index].state = WAITING then
        fabric[response_tag].probes[probe_index].dirty := response = DIRTY_PROBE;
      endif;
      if fabric[response_tag].probes[probe_index].dirty then
        incoming.kind := DIRTY_BEAT;
        incoming.beat := fabric[response_tag].probes[probe_index].sent;
        incoming.last := fabric[response_tag].probes[probe_index].sent = BEATS - 1;
        fabric[response_tag].probes[probe_index].sent := fabric[response_tag].probes[probe_index].sent + 1;
        fabric[response_tag].probes[probe_index].state := (incoming.last ? SENT : SENDING);
      else
        incoming.kind := CLEAN;
        incoming.beat := 0;
        incoming.last := true;
        fabric[response_tag].probes[probe_index].state := SENT;
      endif;
    endif;

    -- C2 INCREMENT, COMPARE AND MERGE

    c2_counts := c2.valid & c2.last;
    release := false;
    if c2_counts then
      assert c2.count = (c2.tag < POSTED_DEPTH ? 0 : fabric[c2.tag].counted)
        "collector count differs from responses counted";
      release := c2.count + 1 = expected(c2.tag);
      written := (release ? 0 : c2.count + 1);
      if c2.tag >= POSTED_DEPTH then
        fabric[c2.tag].counted := fabric[c2.tag].counted + 1;
      endif;
    endif;

    c2_writes_mask := false;
    if c2.valid & (c2.kind = MEMORY_BEAT | c2.kind = DIRTY_BEAT) then
      slot := tags[c2.tag].slot;
      if c2.kind = DIRTY_BEAT then
        slots[slot].data[c2.beat] := DIRTY_DATA;
        merged_mask := c2.mask;
        merged_mask[c2.beat] := true;
        c2_writes_mask := true;
      elsif !c2.mask[c2.beat] then
        slots[slot].data[c2.beat] := MEMORY_DATA;
      endif;
    endif;

    if release & c2.tag >= POSTED_DEPTH then
      assert !c0.valid | c0.tag != c2.tag "response after release";
      assert !c1.valid | c1.tag != c2.tag "response after release";
      assert !incoming.valid | incoming.tag != c2.tag "response after release";
      if tags[c2.tag].kind = READ then
        assert fabric[c2.tag].memory_sent = BEATS
          & forall i : probe_t do fabric[c2.tag].probes[i].state = SENT endforall
          "read released before its last response";
        for b : beat_t do
          assert slots[tags[c2.tag].slot].data[b] = (has_dirty_probe(c2.tag) ? DIRTY_DATA : MEMORY_DATA)
            "read released with wrong data";
        endfor;
      endif;
    endif;

    -- C1 LOOKUP WITH BYPASS FROM C2

    -- The count and the dirty mask of a data beat are both looked up here, and
    -- both take the value that C2 writes back when C2 holds the same tag.

    if c1.valid then
      looked := (c2_counts & c2.tag = c1.tag) ? written : count[c1.tag];
      if c1.kind = MEMORY_BEAT | c1.kind = DIRTY_BEAT then
        if c2_writes_mask & c2.tag = c1.tag then
          looked_mask := merged_mask;
        else
          looked_mask := slots[tags[c1.tag].slot].dirty;
        endif;
      endif;
    endif;

    -- ORDERING UNIT HEADS

    for p : posted_t do
      posted_valid[p] := posted[p].valid;
      posted_stays[p] := posted_valid[p] & !(release & c2.tag = p);
      posted_joins[p] := false;
    endfor;

    posted_ready := false;
    for p : posted_t do
      if posted[p].valid & !posted[p].issued
         & forall q : posted_t do !(posted[p].older[q] & posted[q].valid & !posted[q].issued) endforall then
        posted_ready := true;
        posted_head := p;
      endif;
    endfor;

    np_ready := false;
    for n : nonposted_t do
      if nonposted[n].valid
         & forall m : nonposted_t do !(nonposted[n].older[m] & nonposted[m].valid) endforall then
        np_head := n;
        np_ready := nonposted[n].pass_pw
                    | forall p : posted_t do !nonposted[n].dependency[p] endforall;
      endif;
    endfor;
    if np_ready then
      found := false;
      for t : np_tag_t do
        if !found & !tags[t].busy then
          found := true;
          np_tag := t;
        endif;
      endfor;
      np_ready := found;
    endif;
    if np_ready & nonposted[np_head].kind = READ then
      found := false;
      for s : slot_t do
        if !found & slots[s].state = S_FREE then
          found := true;
          np_slot := s;
        endif;
      endfor;
      np_ready := found;
    endif;

    -- REQUEST ARBITRATION

    issue_posted := false;
    issue_np := false;
    if grant then
      if np_ready & (last_was_posted | !posted_ready) then
        issue_np := true;
      elsif posted_ready then
        issue_posted := true;
      endif;
    endif;

    -- TAG TABLE PORT

    picked := false;
    if !issue_np then
      for t : np_tag_t do
        if !picked & tags[t].release_pending then
          picked := true;
          picked_tag := t;
        endif;
      endfor;
    endif;

    -- RELEASE CAPTURE

    if pick.valid then
      assert table_out = release_generation[pick.tag]
        "release read an entry of another transaction";
      if pick.kind = READ then
        slots[pick.slot].state := S_EGRESS;
      endif;
      undefine release_generation[pick.tag];
    endif;

    if picked then
      table_out := table[picked_tag];
      pick.valid := true;
      pick.tag := picked_tag;
      pick.kind := tags[picked_tag].kind;
      if tags[picked_tag].kind = READ then
        pick.slot := tags[picked_tag].slot;
      else
        undefine pick.slot;
      endif;
    else
      undefine table_out;
      undefine pick;
      pick.valid := false;
    endif;

    -- ISSUE

    if issue_posted then
      posted[posted_head].issued := true;
      last_was_posted := true;
    endif;

    if issue_np then
      assert !tags[np_tag].release_pending "tag reused before its entry was read";
      if !nonposted[np_head].pass_pw then
        assert forall p : posted_t do !nonposted[np_head].older_posted[p] endforall
          "non-posted request passed an older posted write";
      endif;
      generation[np_tag] := !generation[np_tag];
      table[np_tag] := generation[np_tag];
      tags[np_tag].busy := true;
      tags[np_tag].kind := nonposted[np_head].kind;
      count[np_tag] := 0;
      undefine fabric[np_tag];
      fabric[np_tag].counted := 0;
      if nonposted[np_head].kind = READ then
        tags[np_tag].slot := np_slot;
        slots[np_slot].state := S_FILLING;
        for b : beat_t do
          slots[np_slot].dirty[b] := false;
          slots[np_slot].data[b] := EMPTY;
        endfor;
        fabric[np_tag].memory_sent := 0;
        for i : probe_t do
          fabric[np_tag].probes[i].state := WAITING;
          fabric[np_tag].probes[i].dirty := false;
          fabric[np_tag].probes[i].sent := 0;
        endfor;
      else
        fabric[np_tag].done_sent := false;
      endif;
      for m : nonposted_t do
        if nonposted[m].valid then
          nonposted[m].older[np_head] := false;
        endif;
      endfor;
      undefine nonposted[np_head];
      nonposted[np_head].valid := false;
      last_was_posted := false;
    endif;

    -- RELEASE FROM C2

    if release then
      if c2.tag < POSTED_DEPTH then
        for q : posted_t do
          if posted[q].valid then
            posted[q].older[c2.tag] := false;
          endif;
        endfor;
        for n : nonposted_t do
          if nonposted[n].valid then
            nonposted[n].dependency[c2.tag] := false;
            nonposted[n].older_posted[c2.tag] := false;
          endif;
        endfor;
        undefine posted[c2.tag];
        posted[c2.tag].valid := false;
        posted_done_sent[c2.tag] := false;
      else
        tags[c2.tag].release_pending := true;
        release_generation[c2.tag] := generation[c2.tag];
      endif;
    endif;

    -- ENQUEUE

    if posted_command != NO_POSTED then
      found := false;
      for p : posted_t do
        if !found & !posted[p].valid then
          found := true;
          new_posted := p;
        endif;
      endfor;
      posted_joins[new_posted] := posted_first;
    endif;

    if command != NO_COMMAND then
      found := false;
      for n : nonposted_t do
        if !found & !nonposted[n].valid then
          found := true;
          new_np := n;
        endif;
      endfor;
      for m : nonposted_t do
        nonposted[new_np].older[m] := nonposted[m].valid & !(issue_np & m = np_head);
      endfor;
      for p : posted_t do
        nonposted[new_np].dependency[p] := !pass_pw & (posted_stays[p] | posted_joins[p]);
        nonposted[new_np].older_posted[p] := !pass_pw & (posted_stays[p] | posted_joins[p]);
      endfor;
      nonposted[new_np].valid := true;
      nonposted[new_np].kind := (command = READ_COMMAND | command = READ_PASS_PW ? READ : NP_WRITE);
      nonposted[new_np].pass_pw := pass_pw;
    endif;

    if posted_command != NO_POSTED then
      for q : posted_t do
        posted[new_posted].older[q] := posted_stays[q];
      endfor;
      posted[new_posted].valid := true;
      posted[new_posted].issued := false;
    endif;

    -- TAG FREED AFTER ITS ENTRY IS READ

    if picked then
      undefine tags[picked_tag];
      tags[picked_tag].busy := false;
      tags[picked_tag].release_pending := false;
    endif;

    -- PIPELINE REGISTERS

    if c2_counts then
      count[c2.tag] := written;
    endif;
    if c2_writes_mask then
      slots[slot].dirty := merged_mask;
    endif;
    c2 := c1;
    if c1.valid then
      c2.count := looked;
      if c1.kind = MEMORY_BEAT | c1.kind = DIRTY_BEAT then
        c2.mask := looked_mask;
      endif;
    endif;
    c1 := c0;
    c0 := incoming;
  end;
endruleset;

-- LINK EGRESS

ruleset s : slot_t do
  rule "egress returns slot"
    slots[s].state = S_EGRESS
  ==>
  begin
    undefine slots[s];
    slots[s].state := S_FREE;
  end;
endruleset;

-- CHECKS

invariant "dependency names a live older posted write"
  forall n : nonposted_t do
    nonposted[n].valid ->
      forall p : posted_t do
        nonposted[n].dependency[p] -> posted[p].valid & nonposted[n].older_posted[p]
      endforall
  endforall;

cover "counting responses back to back on one tag"
  c1.valid & c2.valid & c1.last & c2.last & c1.tag = c2.tag;

cover "one tag in every collector stage"
  c0.valid & c1.valid & c2.valid & c0.tag = c1.tag & c1.tag = c2.tag;

cover "read waits for a posted write"
  exists n : nonposted_t do
    nonposted[n].valid & exists p : posted_t do nonposted[n].dependency[p] endexists
  endexists;

cover "release pending while a request can allocate"
  (exists t : np_tag_t do tags[t].release_pending endexists)
  & (exists t : np_tag_t do !tags[t].busy endexists)
  & (exists n : nonposted_t do nonposted[n].valid endexists);
