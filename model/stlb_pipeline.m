-- Seaside-STLB miss path, cycle by cycle

-- One rule is one core_clk cycle. Its parameters are the inputs of that cycle
-- (lookups entering the read stage, a walk that finishes, the bank taking a
-- fill, a flush, a page-table write or an invalidation). Page p is looked up
-- in lane p, so the lane of a page is its bank. Load IDs age by index (0 is
-- the oldest) and a flush from f drops IDs f and above.

const
  NUM_ID : 2;
  NUM_PAGE : 2;
  NUM_MSHR : 2;
  NUM_PARKED : 2;
  MAX_REMAP : 1;
  MAX_INVALIDATE : 1;
  MAX_FLUSH : 1;

type
  Id : 0 .. NUM_ID - 1;
  IdOrNone : 0 .. NUM_ID;
  Page : 0 .. NUM_PAGE - 1;
  Mshr : 0 .. NUM_MSHR - 1;
  MshrOrNone : 0 .. NUM_MSHR;
  Entry : 0 .. NUM_PARKED - 1;
  EntryOrNone : 0 .. NUM_PARKED;
  Version : 0 .. 1;

  -- replay register, read stage, resolve stage
  ReplaySlot : 0 .. 2;

  Walk : enum { START, WALKING, WALK_DONE };
  Fill : enum { FILL_WAIT, FILL_RUNNING, FILL_WRITTEN, FILL_NONE };

  MshrEntry : record
    busy : boolean;
    page : Page;
    nofill : boolean;
    walk : Walk;
    start_version : Version;
    version : Version;
    fault : boolean;
    fill : Fill;
  end;

  ParkedEntry : record
    valid : boolean;
    id : Id;
    page : Page;
    assigned : boolean;
    mshr : Mshr;
  end;

  ResolveStage : record
    valid : boolean;
    id : Id;
    hit : boolean;
    version : Version;
    match : array [Mshr] of boolean;
  end;

  ReplayStage : record
    valid : boolean;
    mshr : Mshr;
    id : Id;
    page : Page;
    version : Version;
    fault : boolean;
  end;

  Head : record
    valid : boolean;
    entry : Entry;
    page : Page;
  end;

  LoadView : enum { IDLE, WAITING, FLUSHED };
  InvState : enum { INV_IDLE, INV_SCAN, INV_WAIT };

  Outcome : enum { NOTHING, ANSWER, PARK_ASSIGNED, PARK_UNASSIGNED };

var
  resolve : array [Page] of ResolveStage;
  mshr : array [Mshr] of MshrEntry;
  parked : array [Entry] of ParkedEntry;
  older : array [Entry] of array [Entry] of boolean;
  head : Head;
  replay : array [ReplaySlot] of ReplayStage;
  stlb_valid : array [Page] of boolean;
  stlb_version : array [Page] of Version;

  inv_state : InvState;
  inv_wait : array [Mshr] of boolean;

  page_table : array [Page] of Version;
  old_version : array [Page] of Version;
  remap_pending : array [Page] of boolean;
  covered : array [Page] of boolean;
  retired : array [Page] of array [Version] of boolean;
  remaps : 0 .. MAX_REMAP;
  invalidations : 0 .. MAX_INVALIDATE;
  flushes : 0 .. MAX_FLUSH;

  view : array [Id] of LoadView;
  view_page : array [Id] of Page;
  answered : array [Id] of boolean;

  in_set : boolean;
  in_flush : IdOrNone;
  in_os : 0 .. 3;

function id_older(a : Id; b : Id) : boolean;
begin
  return a < b;
end;

function is_flushed(i : Id; flush : IdOrNone) : boolean;
begin
  return flush != NUM_ID & i >= flush;
end;

function fillable(m : Mshr; p : Page) : boolean;
begin
  return mshr[m].busy & mshr[m].page = p & !mshr[m].nofill;
end;

procedure answer(id : Id; page : Page; version : Version; fault : boolean; flush : IdOrNone);
begin
  if is_flushed(id, flush) | view[id] = FLUSHED then
    error "no_flushed_response";
  end;
  if view[id] != WAITING | answered[id] then
    error "response for a load that is not waiting";
  end;
  if view_page[id] != page then
    error "response carries another load's page";
  end;
  if !fault & retired[page][version] then
    error "no_stale_after_done";
  end;
  answered[id] := true;
end;

procedure clear_mshr(m : Mshr);
begin
  undefine mshr[m];
  mshr[m].busy := false;
end;

procedure clear_entry(k : Entry);
begin
  undefine parked[k];
  parked[k].valid := false;
  for j : Entry do
    older[k][j] := false;
    older[j][k] := false;
  end;
end;

procedure clear_resolve(b : Page);
begin
  undefine resolve[b];
  resolve[b].valid := false;
end;

procedure clear_replay(s : ReplaySlot);
begin
  undefine replay[s];
  replay[s].valid := false;
end;

startstate "reset"
begin
  for b : Page do
    clear_resolve(b);
    stlb_valid[b] := false;
    undefine stlb_version[b];
    page_table[b] := 0;
    undefine old_version[b];
    remap_pending[b] := false;
    covered[b] := false;
    for v : Version do
      retired[b][v] := false;
    end;
  end;
  for m : Mshr do
    clear_mshr(m);
    inv_wait[m] := false;
  end;
  for k : Entry do
    clear_entry(k);
  end;
  undefine head;
  head.valid := false;
  for s : ReplaySlot do
    clear_replay(s);
  end;
  inv_state := INV_IDLE;
  remaps := 0;
  invalidations := 0;
  flushes := 0;
  for i : Id do
    view[i] := IDLE;
    undefine view_page[i];
    answered[i] := false;
  end;
  in_set := false;
  undefine in_flush;
  undefine in_os;
end;

-- Each cycle takes two rules. The first picks the rare inputs: flush drops
-- IDs from flush up, os writes the page table of page os-1 (os = 1, 2) or
-- hands in an invalidation of every page (os = 3). The second adds lookups
-- entering the read stage of lanes 0 and 1 and finish ending the walk of an
-- MSHR (finish_fault with a fault), and runs the cycle. Once flush, page-table
-- write and invalidation are spent, the second rule runs alone.
ruleset flush : IdOrNone; os : 0 .. 3 do
rule "inputs"
  !in_set
  & (flush = NUM_ID | flushes < MAX_FLUSH)
  & (os = 0 | (os < 3 & remaps < MAX_REMAP & !remap_pending[os - 1] & inv_state = INV_IDLE)
            | (os = 3 & invalidations < MAX_INVALIDATE & inv_state = INV_IDLE))
==>
begin
  in_set := true;
  in_flush := flush;
  in_os := os;
end;
end;

ruleset lookup0 : IdOrNone; lookup1 : IdOrNone; finish : MshrOrNone; finish_fault : boolean do
rule "cycle"
  (in_set | (flushes = MAX_FLUSH & remaps = MAX_REMAP & invalidations = MAX_INVALIDATE))
  & (lookup0 = NUM_ID | (view[lookup0] = IDLE & inv_state != INV_SCAN))
  & (lookup1 = NUM_ID | (view[lookup1] = IDLE & inv_state != INV_SCAN))
  & (lookup0 = NUM_ID | lookup0 != lookup1)
  & (finish = NUM_MSHR | (mshr[finish].busy & mshr[finish].walk = WALKING))
  & (finish != NUM_MSHR | !finish_fault)
==>
var
  drop : array [Entry] of boolean;
  head_live : boolean;
  head_join : MshrOrNone;
  head_take : MshrOrNone;
  unassigned_waits : boolean;
  outcome : array [Page] of Outcome;
  target : array [Page] of MshrOrNone;
  allocates : array [Page] of boolean;
  lane_id : array [Page] of IdOrNone;
  resolve_id : array [Page] of IdOrNone;
  read_match : array [Page] of array [Mshr] of boolean;
  taken : array [Mshr] of boolean;
  ready : array [Entry] of boolean;
  select : EntryOrNone;
  replay_version : Version;
  replay_fault : boolean;
  candidate : array [Entry] of boolean;
  oldest : EntryOrNone;
  start : MshrOrNone;
  fill_request : MshrOrNone;
  fill_write : MshrOrNone;
  frees : array [Mshr] of boolean;
  free_slot : array [Entry] of boolean;
  slot : array [Page] of EntryOrNone;
  pick : EntryOrNone;
  next_head : Head;
  m : Mshr;
  k : Entry;
  flush : IdOrNone;
  os : 0 .. 3;
  accept_inv : boolean;

begin
  if in_set then
    flush := in_flush;
    os := in_os;
  else
    flush := NUM_ID;
    os := 0;
  end;
  undefine in_flush;
  undefine in_os;
  in_set := false;
  lane_id[0] := lookup0;
  lane_id[1] := lookup1;
  accept_inv := os = 3;
  -- flush of parked entries
  for e : Entry do
    drop[e] := parked[e].valid & is_flushed(parked[e].id, flush);
  end;

  -- oldest unassigned entry, picked last cycle
  head_join := NUM_MSHR;
  head_take := NUM_MSHR;
  head_live := head.valid & parked[head.entry].valid & !parked[head.entry].assigned;
  if head_live & !drop[head.entry] then
    for n : Mshr do
      if fillable(n, head.page) then
        head_join := n;
      end;
    end;
    if head_join = NUM_MSHR then
      for n : Mshr do
        if !mshr[n].busy & head_take = NUM_MSHR then
          head_take := n;
        end;
      end;
    end;
  end;

  -- resolve stage
  unassigned_waits := exists e : Entry do parked[e].valid & !parked[e].assigned end;
  for n : Mshr do
    taken[n] := false;
  end;
  for b : Page do
    outcome[b] := NOTHING;
    target[b] := NUM_MSHR;
    allocates[b] := false;
    resolve_id[b] := NUM_ID;
    if resolve[b].valid then
      resolve_id[b] := resolve[b].id;
    end;
    if resolve[b].valid & !is_flushed(resolve[b].id, flush) then
      if resolve[b].hit then
        outcome[b] := ANSWER;
        answer(resolve[b].id, b, resolve[b].version, false, flush);
      else
        for n : Mshr do
          if resolve[b].match[n] & fillable(n, b) then
            target[b] := n;
          end;
        end;
        if target[b] != NUM_MSHR then
          if mshr[target[b]].walk = WALK_DONE then
            outcome[b] := ANSWER;
            answer(resolve[b].id, b, mshr[target[b]].version, mshr[target[b]].fault, flush);
          else
            outcome[b] := PARK_ASSIGNED;
          end;
        else
          if !unassigned_waits then
            for n : Mshr do
              if !mshr[n].busy & !taken[n] & target[b] = NUM_MSHR then
                target[b] := n;
              end;
            end;
          end;
          if target[b] != NUM_MSHR then
            outcome[b] := PARK_ASSIGNED;
            allocates[b] := true;
            taken[target[b]] := true;
          else
            outcome[b] := PARK_UNASSIGNED;
          end;
        end;
      end;
    end;
  end;
  if head_take != NUM_MSHR & (allocates[0] | allocates[1]) then
    error "miss allocated while an unassigned entry waits";
  end;

  -- read stage compare with bypass of this cycle's allocations
  for b : Page do
    for n : Mshr do
      read_match[b][n] := false;
    end;
    if lane_id[b] != NUM_ID then
      for n : Mshr do
        read_match[b][n] := fillable(n, b)
          | (allocates[b] & target[b] = n)
          | (head_take = n & head.page = b);
      end;
    end;
  end;

  -- replay select, oldest ready entry by the age matrix
  for e : Entry do
    ready[e] := parked[e].valid & parked[e].assigned & mshr[parked[e].mshr].walk = WALK_DONE;
  end;
  select := NUM_PARKED;
  for e : Entry do
    if ready[e] & !(exists j : Entry do ready[j] & older[j][e] end) then
      if select != NUM_PARKED then
        error "two entries selected for replay";
      end;
      select := e;
    end;
  end;
  if select != NUM_PARKED then
    for j : Entry do
      if ready[j] & j != select & !id_older(parked[select].id, parked[j].id) then
        error "oldest_first_replay";
      end;
    end;
  end;

  -- head pick without the flush compare
  for e : Entry do
    candidate[e] := parked[e].valid & !parked[e].assigned & !(head_live & head.entry = e);
  end;
  oldest := NUM_PARKED;
  for e : Entry do
    if candidate[e] & !(exists j : Entry do candidate[j] & older[j][e] end) then
      oldest := e;
    end;
  end;
  -- A flush drops an ID and every younger one, so a dropped oldest entry
  -- means no candidate is left and the pick is simply cleared.
  pick := oldest;
  if oldest != NUM_PARKED then
    if drop[oldest] then
      if exists j : Entry do candidate[j] & !drop[j] end then
        error "flush dropped the oldest unassigned entry but kept a younger one";
      end;
      pick := NUM_PARKED;
    end;
  end;

  -- replay lane end
  if replay[2].valid & !is_flushed(replay[2].id, flush) then
    answer(replay[2].id, replay[2].page, replay[2].version, replay[2].fault, flush);
  end;

  -- translation behind the replay register
  if replay[0].valid then
    m := replay[0].mshr;
    if !mshr[m].busy | mshr[m].walk != WALK_DONE then
      error "replay register names an MSHR without a result";
    end;
    replay_version := mshr[m].version;
    replay_fault := mshr[m].fault;
  end;

  -- walk start, lowest index first
  start := NUM_MSHR;
  for n : Mshr do
    if mshr[n].busy & mshr[n].walk = START & start = NUM_MSHR then
      start := n;
    end;
  end;

  -- fill request and the fill being written, the bank taking a fill at once
  -- unless an invalidation is accepted or scanning
  fill_write := NUM_MSHR;
  fill_request := NUM_MSHR;
  for n : Mshr do
    if mshr[n].busy & mshr[n].fill = FILL_RUNNING then
      fill_write := n;
    end;
  end;
  if fill_write = NUM_MSHR & inv_state != INV_SCAN & !accept_inv then
    for n : Mshr do
      if mshr[n].busy & mshr[n].walk = WALK_DONE & mshr[n].fill = FILL_WAIT & !mshr[n].nofill
         & fill_request = NUM_MSHR then
        fill_request := n;
      end;
    end;
  end;

  -- free rule, holding the MSHR while the replay register or the read stage names it
  for n : Mshr do
    frees[n] := mshr[n].busy & mshr[n].walk = WALK_DONE
      & (mshr[n].fill = FILL_WRITTEN | mshr[n].fill = FILL_NONE | (mshr[n].fill = FILL_WAIT & mshr[n].nofill))
      & !(exists e : Entry do parked[e].valid & parked[e].assigned & parked[e].mshr = n end)
      & !(exists b : Page do resolve[b].valid & resolve[b].match[n] end)
      & !(exists b : Page do read_match[b][n] end)
      & head_join != n
      & !(exists s : 0 .. 1 do replay[s].valid & replay[s].mshr = n end);
  end;

  -- next resolve stage
  for b : Page do
    clear_resolve(b);
    if lane_id[b] != NUM_ID then
      if !is_flushed(lane_id[b], flush) then
        resolve[b].valid := true;
        resolve[b].id := lane_id[b];
        resolve[b].hit := stlb_valid[b];
        if resolve[b].hit then
          resolve[b].version := stlb_version[b];
        end;
        for n : Mshr do
          resolve[b].match[n] := read_match[b][n];
        end;
      end;
    end;
  end;

  -- STLB
  if fill_write != NUM_MSHR then
    stlb_valid[mshr[fill_write].page] := true;
    stlb_version[mshr[fill_write].page] := mshr[fill_write].version;
  end;
  if inv_state = INV_SCAN then
    for b : Page do
      stlb_valid[b] := false;
      undefine stlb_version[b];
    end;
  end;

  -- MSHR updates
  for n : Mshr do
    if frees[n] then
      clear_mshr(n);
      inv_wait[n] := false;
    else
      if accept_inv & mshr[n].busy then
        mshr[n].nofill := true;
      end;
      if mshr[n].busy & mshr[n].nofill & mshr[n].fill = FILL_WAIT & mshr[n].walk = WALK_DONE then
        mshr[n].fill := FILL_NONE;
      end;
      if start = n then
        mshr[n].walk := WALKING;
        mshr[n].start_version := page_table[mshr[n].page];
      end;
      if finish = n then
        mshr[n].walk := WALK_DONE;
        mshr[n].fault := finish_fault;
        if finish_fault then
          mshr[n].version := 0;
        else
          mshr[n].version := mshr[n].start_version;
        end;
        undefine mshr[n].start_version;
        if finish_fault | mshr[n].nofill then
          mshr[n].fill := FILL_NONE;
        else
          mshr[n].fill := FILL_WAIT;
        end;
      end;
      if fill_write = n then
        mshr[n].fill := FILL_WRITTEN;
      end;
      if fill_request = n then
        mshr[n].fill := FILL_RUNNING;
      end;
    end;
  end;
  for b : Page do
    if allocates[b] then
      m := target[b];
      mshr[m].busy := true;
      mshr[m].page := b;
      mshr[m].nofill := false;
      mshr[m].walk := START;
      mshr[m].fill := FILL_WAIT;
    end;
  end;
  if head_take != NUM_MSHR then
    m := head_take;
    mshr[m].busy := true;
    mshr[m].page := head.page;
    mshr[m].nofill := false;
    mshr[m].walk := START;
    mshr[m].fill := FILL_WAIT;
  end;

  -- replay lane
  if select != NUM_PARKED then
    k := select;
  end;
  replay[2] := replay[1];
  if replay[2].valid & is_flushed(replay[2].id, flush) then
    clear_replay(2);
  end;
  replay[1] := replay[0];
  if replay[1].valid then
    if is_flushed(replay[1].id, flush) then
      clear_replay(1);
    else
      replay[1].version := replay_version;
      replay[1].fault := replay_fault;
    end;
  end;
  clear_replay(0);
  if select != NUM_PARKED then
    if !drop[k] then
      replay[0].valid := true;
      replay[0].mshr := parked[k].mshr;
      replay[0].id := parked[k].id;
      replay[0].page := parked[k].page;
    end;
  end;

  -- parked entries leave and get assigned
  for e : Entry do
    free_slot[e] := !parked[e].valid;
  end;
  if head_live & !drop[head.entry] then
    if head_join != NUM_MSHR then
      parked[head.entry].assigned := true;
      parked[head.entry].mshr := head_join;
    elsif head_take != NUM_MSHR then
      parked[head.entry].assigned := true;
      parked[head.entry].mshr := head_take;
    end;
  end;
  for e : Entry do
    if drop[e] | select = e then
      clear_entry(e);
    end;
  end;

  -- inserts, at most one a lane, into entries free at the start of the cycle
  for b : Page do
    slot[b] := NUM_PARKED;
    if outcome[b] = PARK_ASSIGNED | outcome[b] = PARK_UNASSIGNED then
      for e : Entry do
        if free_slot[e] & slot[b] = NUM_PARKED then
          slot[b] := e;
        end;
      end;
      if slot[b] = NUM_PARKED then
        error "parked-load buffer overflow";
      end;
      k := slot[b];
      free_slot[k] := false;
      parked[k].valid := true;
      parked[k].id := resolve_id[b];
      parked[k].page := b;
      parked[k].assigned := outcome[b] = PARK_ASSIGNED;
      if outcome[b] = PARK_ASSIGNED then
        parked[k].mshr := target[b];
      end;
    end;
  end;
  for b : Page do
    if slot[b] != NUM_PARKED then
      k := slot[b];
      for e : Entry do
        if parked[e].valid & e != k then
          older[k][e] := id_older(parked[k].id, parked[e].id);
          older[e][k] := id_older(parked[e].id, parked[k].id);
        end;
      end;
    end;
  end;

  -- next head: keep a live head that waits, else the pick
  undefine next_head;
  next_head.valid := false;
  if head_live & !drop[head.entry] & head_join = NUM_MSHR & head_take = NUM_MSHR then
    next_head := head;
  elsif pick != NUM_PARKED then
    next_head.valid := true;
    next_head.entry := pick;
    next_head.page := parked[pick].page;
  end;
  head := next_head;

  -- invalidation
  switch inv_state
  case INV_IDLE:
    if accept_inv then
      invalidations := invalidations + 1;
      for n : Mshr do
        inv_wait[n] := mshr[n].busy & !frees[n];
      end;
      for b : Page do
        covered[b] := remap_pending[b];
        remap_pending[b] := false;
      end;
      inv_state := INV_SCAN;
    end;
  case INV_SCAN:
    inv_state := INV_WAIT;
  case INV_WAIT:
    if forall n : Mshr do !inv_wait[n] end then
      for b : Page do
        if covered[b] then
          retired[b][old_version[b]] := true;
        end;
        covered[b] := false;
      end;
      inv_state := INV_IDLE;
    end;
  end;

  -- page table
  if os = 1 | os = 2 then
    remaps := remaps + 1;
    old_version[os - 1] := page_table[os - 1];
    page_table[os - 1] := 1 - page_table[os - 1];
    remap_pending[os - 1] := true;
  end;

  -- load/store unit
  for j : Id do
    if answered[j] then
      view[j] := IDLE;
      undefine view_page[j];
    elsif view[j] = FLUSHED then
      view[j] := IDLE;
    end;
  end;
  if flush != NUM_ID then
    flushes := flushes + 1;
    for j : Id do
      if is_flushed(j, flush) & view[j] = WAITING then
        view[j] := FLUSHED;
        undefine view_page[j];
      end;
    end;
  end;
  for b : Page do
    if lane_id[b] != NUM_ID then
      if !is_flushed(lane_id[b], flush) then
        view[lane_id[b]] := WAITING;
        view_page[lane_id[b]] := b;
      else
        view[lane_id[b]] := FLUSHED;
      end;
    end;
  end;
  for j : Id do
    answered[j] := false;
  end;
end;
end;

-- properties

invariant "one_fillable_mshr_per_page"
  forall a : Mshr do forall b : Mshr do
    a = b | !mshr[a].busy | !mshr[b].busy
    | mshr[a].nofill | mshr[b].nofill | mshr[a].page != mshr[b].page
  end end;

invariant "mshr_owner_consistent"
  forall e : Entry do
    (parked[e].valid & parked[e].assigned)
    -> (mshr[parked[e].mshr].busy & mshr[parked[e].mshr].page = parked[e].page)
  end;

liveness "deadlock_free"
  forall j : Id do view[j] = IDLE end;
