-- Seaside-STLB miss path at message level

-- Every message sits in a slot of its own (one per load, one per MSHR, one
-- for the invalidation and one for the flush) and is delivered by a rule of
-- its own, so delivery order between slots is free. A receiver that gets a
-- message its state does not expect raises an error.

const
  NUM_ID : 2;
  NUM_PAGE : 2;
  NUM_MSHR : 2;
  MAX_REMAP : 1;
  MAX_INVALIDATE : 1;
  MAX_FLUSH : 1;

type
  Id : 0 .. NUM_ID - 1;
  Page : scalarset (NUM_PAGE);
  Mshr : scalarset (NUM_MSHR);
  Version : 0 .. 1;

  -- where a load's message is
  Place : enum { NOWHERE, AT_LOOKUP, AT_MISS, AT_MERGE, AT_PARKED };

  Load : record
    place : Place;
    page : Page;
    assigned : boolean;
    mshr : Mshr;
  end;

  LoadView : enum { IDLE, WAITING, FLUSHING };

  Phase : enum { FREE, WALKING, FILLING, DONE };

  MshrEntry : record
    phase : Phase;
    page : Page;
    nofill : boolean;
    version : Version;
    fault : boolean;
  end;

  MshrMessage : enum { NO_MESSAGE, WALK, PTE_READ, PTE_DATA, WALK_DONE, FILL, FILL_DONE };

  MshrSlot : record
    kind : MshrMessage;
    version : Version;
    fault : boolean;
  end;

  Translation : record
    valid : boolean;
    version : Version;
  end;

  InvMessage : enum { NO_INV, INVALIDATE, INV_DONE };
  InvState : enum { INV_IDLE, INV_SCAN, INV_WAIT };

var
  -- page table and its history
  page_table : array [Page] of Version;
  old_version : array [Page] of Version;
  remap_pending : array [Page] of boolean;
  retired : array [Page] of array [Version] of boolean;
  remaps : 0 .. MAX_REMAP;
  invalidations : 0 .. MAX_INVALIDATE;
  flushes : 0 .. MAX_FLUSH;

  -- load/store unit
  view : array [Id] of LoadView;
  os_waiting : boolean;
  covered : array [Page] of boolean;

  -- messages
  load : array [Id] of Load;
  slot : array [Mshr] of MshrSlot;
  inv_message : InvMessage;
  inv_all : boolean;
  inv_page : Page;
  flush_message : boolean;

  -- block state
  stlb : array [Page] of Translation;
  walk_cache : array [Page] of Translation;
  mshr : array [Mshr] of MshrEntry;
  walker_busy : array [Mshr] of boolean;
  inv_state : InvState;
  inv_wait : array [Mshr] of boolean;

procedure drop_load(i : Id);
begin
  undefine load[i];
  load[i].place := NOWHERE;
end;

-- Responses leave the block from a register, so they reach the load/store
-- unit at once and need no slot.
procedure respond(i : Id; version : Version; fault : boolean);
begin
  if !fault then
    assert !retired[load[i].page][version] "no_stale_after_done";
  end;
  switch view[i]
  case WAITING:
    view[i] := IDLE;
  case FLUSHING:
  case IDLE:
    error "response for a load that is not waiting";
  end;
  drop_load(i);
end;

function fillable(m : Mshr; p : Page) : boolean;
begin
  return mshr[m].phase != FREE & mshr[m].page = p & !mshr[m].nofill;
end;

function fillable_match(p : Page; var found : Mshr) : boolean;
begin
  for m : Mshr do
    if fillable(m, p) then
      found := m;
      return true;
    end;
  end;
  return false;
end;

function any_free() : boolean;
begin
  return exists m : Mshr do mshr[m].phase = FREE end;
end;

function unassigned_waits() : boolean;
begin
  return exists i : Id do
    (load[i].place = AT_MERGE | load[i].place = AT_PARKED) & !load[i].assigned
  end;
end;

function result_held(m : Mshr) : boolean;
begin
  return mshr[m].phase = FILLING | mshr[m].phase = DONE;
end;

procedure allocate(m : Mshr; p : Page);
begin
  if slot[m].kind != NO_MESSAGE then
    error "walk request while the MSHR slot is in use";
  end;
  mshr[m].phase := WALKING;
  mshr[m].page := p;
  mshr[m].nofill := false;
  undefine mshr[m].version;
  undefine mshr[m].fault;
  slot[m].kind := WALK;
end;

procedure free(m : Mshr);
begin
  undefine mshr[m];
  mshr[m].phase := FREE;
  inv_wait[m] := false;
end;

startstate "reset"
begin
  for p : Page do
    page_table[p] := 0;
    undefine old_version[p];
    remap_pending[p] := false;
    for v : Version do
      retired[p][v] := false;
    end;
    covered[p] := false;
    undefine stlb[p];
    stlb[p].valid := false;
    undefine walk_cache[p];
    walk_cache[p].valid := false;
  end;
  remaps := 0;
  invalidations := 0;
  flushes := 0;
  for i : Id do
    view[i] := IDLE;
    drop_load(i);
  end;
  os_waiting := false;
  for m : Mshr do
    free(m);
    undefine slot[m];
    slot[m].kind := NO_MESSAGE;
    walker_busy[m] := false;
  end;
  inv_message := NO_INV;
  undefine inv_all;
  undefine inv_page;
  flush_message := false;
  inv_state := INV_IDLE;
end;

-- load/store unit and operating system

ruleset i : Id; p : Page do
  rule "lookup sent"
    view[i] = IDLE
  ==>
  begin
    if load[i].place != NOWHERE then
      error "load ID reused while the block still holds it";
    end;
    view[i] := WAITING;
    load[i].place := AT_LOOKUP;
    load[i].page := p;
  end;
end;

-- A flush may also be sent with nothing to drop, so that every state reached
-- without a flush is also reached with the flush spent. The liveness check
-- below then cannot hide a stuck load behind a flush.
ruleset f : Id do
  rule "flush sent"
    flushes < MAX_FLUSH & !flush_message
  ==>
  begin
    flushes := flushes + 1;
    for i : Id do
      if i >= f & view[i] = WAITING then
        view[i] := FLUSHING;
      end;
    end;
    flush_message := true;
  end;
end;

ruleset p : Page do
  rule "page table written"
    remaps < MAX_REMAP & !os_waiting & !remap_pending[p]
  ==>
  begin
    remaps := remaps + 1;
    old_version[p] := page_table[p];
    page_table[p] := 1 - page_table[p];
    remap_pending[p] := true;
  end;
end;

ruleset p : Page; all : boolean do
  rule "invalidation sent"
    invalidations < MAX_INVALIDATE & !os_waiting & inv_message = NO_INV
  ==>
  begin
    invalidations := invalidations + 1;
    os_waiting := true;
    for q : Page do
      covered[q] := remap_pending[q] & (all | q = p);
      if covered[q] then
        remap_pending[q] := false;
      end;
    end;
    inv_message := INVALIDATE;
    inv_all := all;
    inv_page := p;
  end;
end;

rule "inv_done received"
  inv_message = INV_DONE
==>
begin
  if !os_waiting then
    error "inv_done without an invalidation";
  end;
  os_waiting := false;
  for q : Page do
    covered[q] := false;
  end;
  inv_message := NO_INV;
end;

-- flush

rule "flush received"
  flush_message
==>
begin
  for i : Id do
    if view[i] = FLUSHING then
      drop_load(i);
      view[i] := IDLE;
    end;
  end;
  flush_message := false;
end;

-- STLB banks and invalidation unit

ruleset i : Id do
  rule "lookup received"
    load[i].place = AT_LOOKUP & inv_state != INV_SCAN
  ==>
  var p : Page;
  begin
    p := load[i].page;
    if stlb[p].valid then
      respond(i, stlb[p].version, false);
    else
      load[i].place := AT_MISS;
    end;
  end;
end;

rule "invalidation received"
  inv_message = INVALIDATE
==>
begin
  if inv_state != INV_IDLE then
    error "invalidation while another runs";
  end;
  for p : Page do
    undefine walk_cache[p];
    walk_cache[p].valid := false;
  end;
  for m : Mshr do
    inv_wait[m] := mshr[m].phase != FREE;
    if mshr[m].phase != FREE then
      mshr[m].nofill := true;
    end;
  end;
  inv_state := INV_SCAN;
  inv_message := NO_INV;
end;

rule "invalidation scan"
  inv_state = INV_SCAN
==>
begin
  for p : Page do
    if inv_all | p = inv_page then
      undefine stlb[p];
      stlb[p].valid := false;
    end;
  end;
  inv_state := INV_WAIT;
end;

rule "inv_done sent"
  inv_state = INV_WAIT & forall m : Mshr do !inv_wait[m] end
==>
begin
  for p : Page do
    if covered[p] then
      retired[p][old_version[p]] := true;
    end;
  end;
  inv_state := INV_IDLE;
  undefine inv_all;
  undefine inv_page;
  inv_message := INV_DONE;
end;

ruleset m : Mshr do
  rule "fill received"
    slot[m].kind = FILL & inv_state != INV_SCAN & !mshr[m].nofill
  ==>
  begin
    stlb[mshr[m].page].valid := true;
    stlb[mshr[m].page].version := slot[m].version;
    undefine slot[m];
    slot[m].kind := FILL_DONE;
  end;
end;

-- A fill that the bank has not yet taken is withdrawn once its MSHR turns
-- no-fill, and counts as written.
ruleset m : Mshr do
  rule "fill withdrawn"
    slot[m].kind = FILL & mshr[m].nofill
  ==>
  begin
    if mshr[m].phase != FILLING then
      error "fill from an MSHR that is not filling";
    end;
    mshr[m].phase := DONE;
    undefine slot[m];
    slot[m].kind := NO_MESSAGE;
  end;
end;

-- MSHR file and parked loads

-- A miss that allocates may take any free MSHR.
ruleset i : Id; m : Mshr do
  rule "miss received"
    load[i].place = AT_MISS & (mshr[m].phase = FREE | !any_free())
  ==>
  var p : Page;
  var match : Mshr;
  begin
    p := load[i].page;
    if fillable_match(p, match) then
      if result_held(match) then
        respond(i, mshr[match].version, mshr[match].fault);
      else
        load[i].place := AT_MERGE;
        load[i].assigned := true;
        load[i].mshr := match;
      end;
    elsif !unassigned_waits() & mshr[m].phase = FREE then
      allocate(m, p);
      load[i].place := AT_MERGE;
      load[i].assigned := true;
      load[i].mshr := m;
    else
      load[i].place := AT_MERGE;
      load[i].assigned := false;
    end;
  end;
end;

ruleset i : Id do
  rule "merge received"
    load[i].place = AT_MERGE
  ==>
  begin
    if load[i].assigned & mshr[load[i].mshr].phase = FREE then
      error "load parked on a free MSHR";
    end;
    load[i].place := AT_PARKED;
  end;
end;

-- The oldest unassigned entry compares with the busy MSHRs, and takes a free
-- one only when nothing matches.
ruleset i : Id; m : Mshr do
  rule "unassigned entry served"
    load[i].place = AT_PARKED & !load[i].assigned
    & !(exists j : Id do j < i & load[j].place = AT_PARKED & !load[j].assigned end)
    & (fillable(m, load[i].page)
       | (mshr[m].phase = FREE & !exists k : Mshr do fillable(k, load[i].page) end))
  ==>
  begin
    if fillable(m, load[i].page) then
      load[i].assigned := true;
      load[i].mshr := m;
    else
      allocate(m, load[i].page);
      load[i].assigned := true;
      load[i].mshr := m;
    end;
  end;
end;

ruleset i : Id do
  rule "replay"
    load[i].place = AT_PARKED & load[i].assigned & result_held(load[i].mshr)
    & !(exists j : Id do
          j < i & load[j].place = AT_PARKED & load[j].assigned & result_held(load[j].mshr)
        end)
  ==>
  var m : Mshr;
  begin
    m := load[i].mshr;
    respond(i, mshr[m].version, mshr[m].fault);
  end;
end;

ruleset m : Mshr do
  rule "walk done received"
    slot[m].kind = WALK_DONE
  ==>
  begin
    if mshr[m].phase != WALKING then
      error "walk done for an MSHR that is not walking";
    end;
    walker_busy[m] := false;
    mshr[m].version := slot[m].version;
    mshr[m].fault := slot[m].fault;
    if !slot[m].fault & !mshr[m].nofill then
      mshr[m].phase := FILLING;
      slot[m].kind := FILL;
      undefine slot[m].fault;
    else
      mshr[m].phase := DONE;
      undefine slot[m];
      slot[m].kind := NO_MESSAGE;
    end;
  end;
end;

ruleset m : Mshr do
  rule "fill done received"
    slot[m].kind = FILL_DONE
  ==>
  begin
    if mshr[m].phase != FILLING then
      error "fill done for an MSHR that is not filling";
    end;
    mshr[m].phase := DONE;
    slot[m].kind := NO_MESSAGE;
  end;
end;

-- An MSHR stays busy while a miss that matched it is on its way to the
-- parked loads.
ruleset m : Mshr do
  rule "MSHR freed"
    mshr[m].phase = DONE
    & !(exists i : Id do
          (load[i].place = AT_MERGE | load[i].place = AT_PARKED) & load[i].assigned & load[i].mshr = m
        end)
  ==>
  begin
    free(m);
  end;
end;

-- walker and page table

ruleset m : Mshr do
  rule "walk received"
    slot[m].kind = WALK
  ==>
  var p : Page;
  begin
    if walker_busy[m] then
      error "walk for an MSHR that is already walking";
    end;
    walker_busy[m] := true;
    p := mshr[m].page;
    if walk_cache[p].valid then
      slot[m].kind := WALK_DONE;
      slot[m].version := walk_cache[p].version;
      slot[m].fault := false;
    else
      slot[m].kind := PTE_READ;
    end;
  end;
end;

ruleset m : Mshr; error_response : boolean do
  rule "PTE read"
    slot[m].kind = PTE_READ
  ==>
  begin
    slot[m].kind := PTE_DATA;
    slot[m].version := page_table[mshr[m].page];
    slot[m].fault := error_response;
  end;
end;

ruleset m : Mshr do
  rule "PTE data received"
    slot[m].kind = PTE_DATA
  ==>
  begin
    if !walker_busy[m] then
      error "PTE data for an idle walk";
    end;
    if !slot[m].fault & !mshr[m].nofill then
      walk_cache[mshr[m].page].valid := true;
      walk_cache[mshr[m].page].version := slot[m].version;
    end;
    slot[m].kind := WALK_DONE;
  end;
end;

-- properties

invariant "one_fillable_mshr_per_page"
  forall a : Mshr do forall b : Mshr do
    a = b | mshr[a].phase = FREE | mshr[b].phase = FREE
    | mshr[a].nofill | mshr[b].nofill | mshr[a].page != mshr[b].page
  end end;

invariant "mshr_owner_consistent"
  forall i : Id do
    (load[i].place = AT_MERGE | load[i].place = AT_PARKED) & load[i].assigned
    -> (mshr[load[i].mshr].phase != FREE & mshr[load[i].mshr].page = load[i].page)
  end;

invariant "no_flushed_response"
  forall i : Id do
    view[i] = IDLE -> load[i].place = NOWHERE
  end;

liveness "deadlock_free"
  forall i : Id do view[i] = IDLE end;
