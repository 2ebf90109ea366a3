-- ----------------------------------------------------------------------------
-- pipeline.m : cycle model of the bank pipeline and path bypass
-- ----------------------------------------------------------------------------

const
  -- sizes
  WAY_COUNT       : 2;
  SET_COUNT       : 2;
  KEY_COUNT       : 3;
  PSN_COUNT       : 3;
  EPOCH_COUNT     : 2;
  BYPASS_DEPTH    : 2;
  OPERATION_LIMIT : 3;
  SCRUB_SET       : 0;

  -- stages, one cycle each
  WAY_ADDRESS : 0;
  WAY_ACCESS  : 1;
  COMPARE     : 2;
  PATH_READ   : 3;
  LOOP_WRITE  : 4;

type
  way_t     : 0 .. WAY_COUNT - 1;
  set_t     : 0 .. SET_COUNT - 1;
  key_t     : 0 .. KEY_COUNT - 1;
  psn_t     : 0 .. PSN_COUNT - 1;
  epoch_t   : 0 .. EPOCH_COUNT - 1;
  context_t : 0 .. 1;
  stage_t   : WAY_ADDRESS .. LOOP_WRITE;
  bypass_t  : 0 .. BYPASS_DEPTH - 1;
  count_t   : 0 .. LOOP_WRITE + 1;

  -- Sets 0 and 1 are the two halves of one path word, half = set[0].
  path_record_t : record
    known : boolean;
    psn   : psn_t;
    epoch : epoch_t;
  end;

  word_t : array [set_t] of path_record_t;

  way_entry_t : record
    valid : boolean;
    key   : key_t;
  end;

  kind_t : enum { OPERATION_LOOKUP, OPERATION_INSERT, OPERATION_SCRUB };

  operation_t : record
    valid   : boolean;
    kind    : kind_t;
    key     : key_t;
    set     : set_t;
    context : context_t;
    found   : boolean;
    way     : way_t;
    owned   : array [way_t] of boolean;
    word    : word_t;
    records : array [way_t] of path_record_t;
  end;

  bypass_entry_t : record
    valid : boolean;
    way   : way_t;
    word  : word_t;
  end;

var
  pipe        : array [stage_t] of operation_t;
  bypass      : array [bypass_t] of bypass_entry_t;
  ways        : array [set_t] of array [way_t] of way_entry_t;
  paths       : array [way_t] of word_t;
  shadow_ways : array [set_t] of array [way_t] of way_entry_t;
  shadow_path : array [way_t] of word_t;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function set_of(k : key_t) : set_t;
begin
  if k = 2 then
    return 1;
  end;
  return 0;
end;

function context_of(k : key_t) : context_t;
begin
  if k = 1 then
    return 1;
  end;
  return 0;
end;

function maintenance(s : stage_t) : boolean;
begin
  return pipe[s].valid & pipe[s].kind != OPERATION_LOOKUP;
end;

procedure clear_operation(var operation : operation_t);
begin
  undefine operation;
  operation.valid := false;
end;

procedure clear_way(var entry : way_entry_t);
begin
  undefine entry;
  entry.valid := false;
end;

function same_record(a : path_record_t; b : path_record_t) : boolean;
begin
  return a.known & b.known & a.psn = b.psn & a.epoch = b.epoch;
end;

-- PSN window with the range scaled from 2^24 to three values
function window(expected : psn_t; psn : psn_t) : psn_t;
var
  distance : psn_t;
begin
  distance := (psn + PSN_COUNT - expected) % PSN_COUNT;
  if distance = 0 then
    return (expected + 1) % PSN_COUNT;
  elsif 2 * distance < PSN_COUNT then
    return (psn + 1) % PSN_COUNT;
  end;
  return expected;
end;

function matching_way(table : array [way_t] of way_entry_t; k : key_t; var way : way_t) : boolean;
begin
  for w : way_t do
    if table[w].valid & table[w].key = k then
      way := w;
      return true;
    end;
  end;
  return false;
end;

function free_way(table : array [way_t] of way_entry_t; var way : way_t) : boolean;
begin
  for w : way_t do
    if !table[w].valid then
      way := w;
      return true;
    end;
  end;
  return false;
end;

-- A matching entry replaces the whole word, and the newer entry wins.
function forward(way : way_t; word : word_t) : word_t;
var
  result : word_t;
begin
  result := word;
  for i := BYPASS_DEPTH - 1 to 0 by -1 do
    if bypass[i].valid & bypass[i].way = way then
      result := bypass[i].word;
    end;
  end;
  return result;
end;

function reads_path(s : stage_t; way : way_t) : boolean;
begin
  if !pipe[s].valid then
    return false;
  end;
  if pipe[s].kind = OPERATION_SCRUB then
    return pipe[s].owned[way];
  end;
  return pipe[s].found & pipe[s].way = way;
end;

procedure mark_unknown(var entry : path_record_t);
begin
  undefine entry;
  entry.known := false;
end;

-- ----------------------------------------------------------------------------
-- Sequential shadow, applied in grant order at the loop stage
-- ----------------------------------------------------------------------------

-- A removed way's record can no longer be observed, so both copies forget it.
procedure check_against_shadow(operation : operation_t; psn : psn_t; epoch : epoch_t;
                               removed : array [way_t] of boolean);
var
  way   : way_t;
  found : boolean;
  set   : set_t;
begin
  set := operation.set;

  switch operation.kind
  case OPERATION_LOOKUP:
    found := matching_way(shadow_ways[set], operation.key, way);
    assert found = operation.found "lookup hit differs from grant order";
    if found then
      assert way = operation.way "lookup hit another way";
      shadow_path[way][set].psn := window(shadow_path[way][set].psn, psn);
    end;

  case OPERATION_INSERT:
    found := matching_way(shadow_ways[set], operation.key, way);
    if !found then
      found := free_way(shadow_ways[set], way);
    end;
    assert found = operation.found "insert found no way in grant order";
    if found then
      assert way = operation.way "insert wrote another way";
      shadow_ways[set][way].valid := true;
      shadow_ways[set][way].key   := operation.key;
      shadow_path[way][set].known := true;
      shadow_path[way][set].psn   := psn;
      shadow_path[way][set].epoch := epoch;
    end;

  case OPERATION_SCRUB:
    for w : way_t do
      found := shadow_ways[set][w].valid
             & context_of(shadow_ways[set][w].key) = operation.context
             & shadow_path[w][set].epoch != epoch;
      assert found = removed[w] "scrub removed another set of ways";
      if found then
        clear_way(shadow_ways[set][w]);
        undefine shadow_path[w][set];
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

-- Every macro access below is latched at this edge. The way read belongs to
-- the address stage, the path read to the compare stage and both writes to
-- the loop stage, so a read and a write in one call share an edge.
procedure clock_edge(granted : operation_t; psn : psn_t; epoch : epoch_t);
var
  operation   : operation_t;
  word        : word_t;
  set         : set_t;
  path_write  : boolean;
  path_way    : way_t;
  way_write   : boolean;
  removed     : array [way_t] of boolean;
  read        : operation_t;
  access      : operation_t;
begin
  path_write := false;
  way_write  := false;
  undefine path_way;
  undefine word;
  undefine set;
  for w : way_t do
    removed[w] := false;
  end;

  -- loop and write stage
  operation := pipe[LOOP_WRITE];
  if operation.valid then
    set := operation.set;
    switch operation.kind
    case OPERATION_LOOKUP:
      if operation.found then
        word := forward(operation.way, operation.word);
        assert word[set].known "lookup used an unknown path record";
        assert same_record(word[set], shadow_path[operation.way][set])
          "lookup read a record other than the last one written";
        word[set].psn := window(word[set].psn, psn);
        path_write := true;
        path_way   := operation.way;
      end;

    case OPERATION_INSERT:
      if operation.found then
        word := forward(operation.way, operation.word);
        word[set].known := true;
        word[set].psn   := psn;
        word[set].epoch := epoch;
        path_write := true;
        path_way   := operation.way;
        way_write  := true;
      end;

    case OPERATION_SCRUB:
      for w : way_t do
        if operation.owned[w] then
          word[set] := operation.records[w];
          word := forward(w, word);
          assert word[set].known "scrub used an unknown path record";
          removed[w] := word[set].epoch != epoch;
          way_write  := way_write | removed[w];
        end;
      end;
      undefine word;
    end;

    check_against_shadow(operation, psn, epoch, removed);
  end;

  -- path macro read
  read := pipe[COMPARE];
  if read.valid then
    if read.kind = OPERATION_SCRUB then
      for w : way_t do
        if read.owned[w] then
          read.records[w] := paths[w][read.set];
          if path_write & path_way = w then
            mark_unknown(read.records[w]);
          end;
        end;
      end;
    elsif read.found then
      read.word := paths[read.way];
      if path_write & path_way = read.way then
        for s : set_t do
          mark_unknown(read.word[s]);
        end;
      end;
    end;
  end;

  -- way read of every way macro
  access := pipe[WAY_ADDRESS];
  if access.valid then
    assert !way_write "way read collides with a way write";
    switch access.kind
    case OPERATION_LOOKUP:
      access.found := matching_way(ways[access.set], access.key, access.way);
    case OPERATION_INSERT:
      access.found := matching_way(ways[access.set], access.key, access.way);
      if !access.found then
        access.found := free_way(ways[access.set], access.way);
      end;
    case OPERATION_SCRUB:
      for w : way_t do
        access.owned[w] := ways[access.set][w].valid
                         & context_of(ways[access.set][w].key) = access.context;
      end;
    end;
  end;

  -- macro writes at this edge
  if path_write then
    paths[path_way][set] := word[set];
  end;
  if way_write then
    if operation.kind = OPERATION_INSERT then
      ways[set][operation.way].valid := true;
      ways[set][operation.way].key   := operation.key;
    else
      for w : way_t do
        if removed[w] then
          clear_way(ways[set][w]);
          undefine paths[w][set];
        end;
      end;
    end;
  end;

  -- bypass of the last two writes
  for i := BYPASS_DEPTH - 1 to 1 by -1 do
    bypass[i] := bypass[i - 1];
  end;
  undefine bypass[0];
  bypass[0].valid := path_write;
  if path_write then
    bypass[0].way  := path_way;
    bypass[0].word := word;
  end;

  -- advance
  pipe[LOOP_WRITE]  := pipe[PATH_READ];
  pipe[PATH_READ]   := read;
  pipe[COMPARE]     := pipe[WAY_ACCESS];
  pipe[WAY_ACCESS]  := access;
  pipe[WAY_ADDRESS] := granted;

  -- An entry that no operation in flight will read is cleared, which keeps
  -- the state space small without changing any outcome.
  for i : bypass_t do
    if bypass[i].valid then
      if !reads_path(LOOP_WRITE, bypass[i].way)
       & (i != 0 | !reads_path(PATH_READ, bypass[i].way)) then
        undefine bypass[i];
        bypass[i].valid := false;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Grant rules
-- ----------------------------------------------------------------------------

-- reserved way-write slot
function slot_reserved() : boolean;
begin
  return maintenance(PATH_READ);
end;

-- set interlock
function set_held(set : set_t) : boolean;
begin
  for s : stage_t do
    if s <= COMPARE then
      if maintenance(s) & pipe[s].set = set then
        return true;
      end;
    end;
  end;
  return false;
end;

function grant_allowed(set : set_t) : boolean;
var
  count : count_t;
begin
  count := 1;
  for s : stage_t do
    if s != LOOP_WRITE & pipe[s].valid then
      count := count + 1;
    end;
  end;
  return !slot_reserved() & !set_held(set) & count <= OPERATION_LIMIT;
end;

-- The header PSN and the epoch of an insert or scrub job are first used in
-- the loop stage, so they are chosen there. Only set 0 is scrubbed, so only
-- its records need an epoch.
function loop_choice(psn : psn_t; epoch : epoch_t) : boolean;
var
  uses_psn   : boolean;
  uses_epoch : boolean;
begin
  uses_psn   := false;
  uses_epoch := false;
  if pipe[LOOP_WRITE].valid then
    switch pipe[LOOP_WRITE].kind
    case OPERATION_LOOKUP:
      uses_psn := pipe[LOOP_WRITE].found;
    case OPERATION_INSERT:
      uses_psn   := pipe[LOOP_WRITE].found;
      uses_epoch := pipe[LOOP_WRITE].found & pipe[LOOP_WRITE].set = SCRUB_SET;
    case OPERATION_SCRUB:
      uses_epoch := true;
    end;
  end;
  return (uses_psn | psn = 0) & (uses_epoch | epoch = 0);
end;

ruleset psn : psn_t; epoch : epoch_t do

  rule "no grant"
    loop_choice(psn, epoch)
  ==>
  var
    granted : operation_t;
  begin
    clear_operation(granted);
    clock_edge(granted, psn, epoch);
  end;

  ruleset k : key_t do
    rule "grant a lookup"
      loop_choice(psn, epoch) & grant_allowed(set_of(k))
    ==>
    var
      granted : operation_t;
    begin
      clear_operation(granted);
      granted.valid := true;
      granted.kind  := OPERATION_LOOKUP;
      granted.key   := k;
      granted.set   := set_of(k);
      clock_edge(granted, psn, epoch);
    end;

    rule "grant an insert"
      loop_choice(psn, epoch) & grant_allowed(set_of(k))
    ==>
    var
      granted : operation_t;
    begin
      clear_operation(granted);
      granted.valid := true;
      granted.kind  := OPERATION_INSERT;
      granted.key   := k;
      granted.set   := set_of(k);
      clock_edge(granted, psn, epoch);
    end;
  end;

  ruleset c : context_t do
    rule "grant a scrub operation"
      loop_choice(psn, epoch) & grant_allowed(SCRUB_SET)
    ==>
    var
      granted : operation_t;
    begin
      clear_operation(granted);
      granted.valid   := true;
      granted.kind    := OPERATION_SCRUB;
      granted.set     := SCRUB_SET;
      granted.context := c;
      clock_edge(granted, psn, epoch);
    end;
  end;

end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  for s : stage_t do
    clear_operation(pipe[s]);
  end;

  for i : bypass_t do
    undefine bypass[i];
    bypass[i].valid := false;
  end;

  for s : set_t do
    for w : way_t do
      clear_way(ways[s][w]);
      undefine paths[w][s];
    end;
  end;

  shadow_ways := ways;
  shadow_path := paths;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "way table follows grant order"
  forall s : set_t do
    forall w : way_t do
      ways[s][w].valid = shadow_ways[s][w].valid
    & (ways[s][w].valid -> ways[s][w].key = shadow_ways[s][w].key)
    end
  end;

invariant "path macro follows grant order"
  forall w : way_t do
    forall s : set_t do
      ways[s][w].valid -> same_record(paths[w][s], shadow_path[w][s])
    end
  end;
