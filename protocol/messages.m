-- ----------------------------------------------------------------------------
-- messages.m : message model of the table, migration and scrub
-- ----------------------------------------------------------------------------

const
  -- sizes
  PORT_COUNT     : 2;
  WAY_COUNT      : 2;
  KEY_COUNT      : 2;
  CONTEXT_COUNT  : 2;
  EPOCH_COUNT    : 4;
  MIGRATION_STEP : 1;
  JOB_DEPTH      : 2;
  LOOKUP_LIMIT   : 2;

  -- Grant to copy read is nine cycles in the block and two here. The release
  -- limit is the time the copy update takes at that latency, 2 + 2 + 2.
  GRANT_TO_COPY  : 2;
  RELEASE_DELAY  : 2;
  RELEASE_LIMIT  : 6;

-- Every epoch is held as its distance behind the current epoch of its
-- context. The block compares epochs of one context only for equality, so
-- this keeps every outcome and drops the absolute values from the state.
type
  port_t      : 0 .. PORT_COUNT - 1;
  way_t       : 0 .. WAY_COUNT - 1;
  key_t       : scalarset(KEY_COUNT);
  context_t   : scalarset(CONTEXT_COUNT);
  age_t       : 0 .. EPOCH_COUNT - 1;
  job_index_t : 0 .. JOB_DEPTH - 1;
  job_count_t : 0 .. JOB_DEPTH;
  cycle_t     : 0 .. RELEASE_LIMIT + 1;
  hold_t      : 0 .. RELEASE_DELAY;

  entry_t : record
    valid   : boolean;
    key     : key_t;
    context : context_t;
    age     : age_t;

    -- checker state
    fresh   : boolean;
    retired : boolean;
  end;

  owner_t : record
    present : boolean;
    context : context_t;
  end;

  compare_t : record
    valid      : boolean;
    hit        : boolean;
    context    : context_t;
    age        : age_t;
    copy_stale : boolean;
    order      : boolean;
  end;

  port_state_t : record
    reading      : boolean;
    compare      : compare_t;
    issue_order  : boolean;
    result_order : boolean;
  end;

  migration_phase_t : enum { MIGRATION_IDLE, MIGRATION_UPDATE, MIGRATION_HOLD };

  copy_phase_t : enum { COPY_READ, COPY_WRITE, COPY_DONE };

  copy_update_t : record
    phase : copy_phase_t;
    word  : array [context_t] of age_t;
  end;

  migration_t : record
    phase   : migration_phase_t;
    context : context_t;
    copies  : array [port_t] of copy_update_t;
    hold    : hold_t;
    cycles  : cycle_t;
  end;

  job_t : record
    context  : context_t;
    age      : age_t;
    released : boolean;
  end;

  software_state_t : enum { SOFTWARE_IDLE, SOFTWARE_COMMAND, SOFTWARE_MIGRATE };
  operation_t      : enum { OPERATION_INSERT, OPERATION_DELETE };

  command_t : record
    valid     : boolean;
    operation : operation_t;
    key       : key_t;
    context   : context_t;
  end;

  migrate_request_t : record
    valid   : boolean;
    context : context_t;
  end;

  migrate_response_t : record
    valid : boolean;
    okay  : boolean;
  end;

var
  ways             : array [way_t] of entry_t;
  copies           : array [port_t] of array [context_t] of age_t;
  ports            : array [port_t] of port_state_t;
  migration        : migration_t;
  jobs             : array [job_index_t] of job_t;
  job_count        : job_count_t;
  scrub_busy       : boolean;
  scrub_request    : boolean;
  scrub_done       : boolean;
  software_state   : software_state_t;
  command          : command_t;
  command_done     : boolean;
  migrate_request  : migrate_request_t;
  migrate_response : migrate_response_t;

  -- checker state
  owners           : array [key_t] of owner_t;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function older(age : age_t; step : age_t) : age_t;
begin
  return (age + step) % EPOCH_COUNT;
end;

procedure clear_way(w : way_t);
begin
  undefine ways[w];
  ways[w].valid := false;
end;

procedure clear_compare(p : port_t);
begin
  undefine ports[p].compare;
  ports[p].compare.valid := false;
end;

procedure release_pending();
begin
  assert job_count > 0 "release without a queued job";
  assert !jobs[job_count - 1].released "second release of one job";
  jobs[job_count - 1].released := true;
  undefine migration;
  migration.phase := MIGRATION_IDLE;
end;

procedure accept_migration(c : context_t);
begin
  migration.phase   := MIGRATION_UPDATE;
  migration.context := c;
  migration.hold    := 0;
  migration.cycles  := 0;
  for p : port_t do
    migration.copies[p].phase := COPY_READ;
  end;

  -- context falls one epoch behind
  for w : way_t do
    if ways[w].valid & ways[w].context = c then
      ways[w].age     := older(ways[w].age, MIGRATION_STEP);
      ways[w].fresh   := false;
      ways[w].retired := ways[w].retired | ways[w].age != 0;
    end;
  end;

  for p : port_t do
    copies[p][c] := older(copies[p][c], MIGRATION_STEP);
    if ports[p].compare.valid & ports[p].compare.hit then
      if ports[p].compare.context = c then
        ports[p].compare.age := older(ports[p].compare.age, MIGRATION_STEP);
      end;
    end;
  end;

  -- epoch rewrite of jobs
  for j : job_index_t do
    if j < job_count then
      if jobs[j].context = c then
        jobs[j].age := 0;
      end;
    end;
  end;

  jobs[job_count].context  := c;
  jobs[job_count].age      := 0;
  jobs[job_count].released := false;
  job_count := job_count + 1;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  for w : way_t do
    clear_way(w);
  end;

  for k : key_t do
    undefine owners[k];
    owners[k].present := false;
  end;

  for p : port_t do
    for c : context_t do
      copies[p][c] := 0;
    end;
    ports[p].reading := false;
    clear_compare(p);
    ports[p].issue_order  := false;
    ports[p].result_order := false;
  end;

  undefine migration;
  migration.phase := MIGRATION_IDLE;

  undefine jobs;
  job_count     := 0;
  scrub_busy    := false;
  scrub_request := false;
  scrub_done    := false;

  software_state := SOFTWARE_IDLE;
  undefine command;
  command.valid := false;
  command_done  := false;
  undefine migrate_request;
  migrate_request.valid := false;
  undefine migrate_response;
  migrate_response.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Software
-- ----------------------------------------------------------------------------

-- Software inserts with the current epoch of the context and moves a context
-- to the next epoch. Reusing a recent epoch would revive paths that no scrub
-- job has removed yet.
ruleset k : key_t; c : context_t do
  rule "software writes an insert"
    software_state = SOFTWARE_IDLE
  ==>
  begin
    command.valid     := true;
    command.operation := OPERATION_INSERT;
    command.key       := k;
    command.context   := c;
    software_state    := SOFTWARE_COMMAND;
  end;
end;

ruleset k : key_t do
  rule "software writes a delete"
    software_state = SOFTWARE_IDLE
  ==>
  begin
    command.valid     := true;
    command.operation := OPERATION_DELETE;
    command.key       := k;
    software_state    := SOFTWARE_COMMAND;
  end;
end;

ruleset c : context_t do
  rule "software writes a migration"
    software_state = SOFTWARE_IDLE
  ==>
  begin
    migrate_request.valid   := true;
    migrate_request.context := c;
    software_state          := SOFTWARE_MIGRATE;
  end;
end;

rule "software takes a command response"
  command_done
==>
begin
  if software_state != SOFTWARE_COMMAND then
    error "command response without a command";
  end;
  command_done   := false;
  software_state := SOFTWARE_IDLE;
end;

rule "software takes a migration response"
  migrate_response.valid
==>
begin
  if software_state != SOFTWARE_MIGRATE then
    error "migration response without a migration";
  end;
  undefine migrate_request;
  migrate_request.valid := false;
  undefine migrate_response;
  migrate_response.valid := false;
  software_state := SOFTWARE_IDLE;
end;

-- ----------------------------------------------------------------------------
-- Bank
-- ----------------------------------------------------------------------------

rule "bank serves a command"
  command.valid & !command_done
==>
var
  found  : boolean;
  free   : boolean;
  target : way_t;
begin
  found := false;
  for w : way_t do
    if ways[w].valid & ways[w].key = command.key then
      found  := true;
      target := w;
    end;
  end;

  if command.operation = OPERATION_INSERT then
    free := false;
    if !found then
      for w : way_t do
        if !free & !ways[w].valid then
          free   := true;
          target := w;
        end;
      end;
    end;

    if found | free then
      ways[target].valid   := true;
      ways[target].key     := command.key;
      ways[target].context := command.context;
      ways[target].age     := 0;
      ways[target].fresh   := true;
      ways[target].retired := false;
      owners[command.key].present := true;
      owners[command.key].context := command.context;
    end;
  else
    if found then
      clear_way(target);
      undefine owners[command.key];
      owners[command.key].present := false;
    end;
  end;

  undefine command;
  command.valid := false;
  command_done  := true;
end;

rule "bank serves a scrub operation"
  scrub_request
==>
begin
  if job_count = 0 then
    error "scrub operation without a job";
  end;
  for w : way_t do
    if ways[w].valid
     & ways[w].context = jobs[0].context
     & ways[w].age != jobs[0].age then
      assert !ways[w].fresh "scrub removed a path of the current epoch";
      undefine owners[ways[w].key];
      owners[ways[w].key].present := false;
      clear_way(w);
    end;
  end;
  scrub_request := false;
  scrub_done    := true;
end;

-- The bank serves a lookup when its epoch copy read completes. Bank latency
-- is fixed, so this keeps the order in which the bank served the lookups.
procedure serve_lookup(p : port_t; k : key_t);
var
  way : way_t;
begin
  ports[p].compare.valid := true;
  ports[p].compare.hit   := false;
  for w : way_t do
    if ways[w].valid & ways[w].key = k then
      ports[p].compare.hit := true;
      way := w;
    end;
  end;

  assert ports[p].compare.hit = owners[k].present "lookup hit differs from the last command";

  if ports[p].compare.hit then
    assert ways[way].context = owners[k].context "hit returns another context";
    ports[p].compare.context    := ways[way].context;
    ports[p].compare.age        := ways[way].age;
    ports[p].compare.copy_stale := copies[p][ways[way].context] != ways[way].age;
  end;

  ports[p].compare.order := ports[p].issue_order;
  ports[p].issue_order   := !ports[p].issue_order;
end;

-- ----------------------------------------------------------------------------
-- Scrub engine
-- ----------------------------------------------------------------------------

rule "scrub starts the oldest job"
  !scrub_busy & job_count > 0 & jobs[0].released
==>
begin
  scrub_busy    := true;
  scrub_request := true;
end;

rule "scrub takes the bank response"
  scrub_done
==>
begin
  if !scrub_busy then
    error "scrub response without a running job";
  end;
  for j : job_index_t do
    if j + 1 < job_count then
      jobs[j] := jobs[j + 1];
    end;
  end;
  undefine jobs[job_count - 1];
  job_count  := job_count - 1;
  scrub_busy := false;
  scrub_done := false;
end;

-- ----------------------------------------------------------------------------
-- Clock edge of the ports, epoch check and migration unit
-- ----------------------------------------------------------------------------

function lookups_after_edge(s0 : boolean; s1 : boolean) : 0 .. 2 * PORT_COUNT;
var
  count : 0 .. 2 * PORT_COUNT;
begin
  count := 0;
  for p : port_t do
    if ports[p].reading then
      count := count + 1;
    end;
  end;
  if s0 then
    count := count + 1;
  end;
  if s1 then
    count := count + 1;
  end;
  return count;
end;

-- The arbiters withhold the grants of the two cycles after the acceptance,
-- so every copy sees two idle cycles a fixed time later.
function copies_forced_idle() : boolean;
begin
  return migration.phase != MIGRATION_IDLE
       & (migration.cycles = GRANT_TO_COPY | migration.cycles = GRANT_TO_COPY + 1);
end;

procedure clock_edge(keys : array [port_t] of key_t; start : array [port_t] of boolean);
var
  stale   : boolean;
  updated : boolean;
  release : boolean;
begin
  if migration.phase != MIGRATION_IDLE & migration.cycles <= RELEASE_LIMIT then
    migration.cycles := migration.cycles + 1;
  end;

  -- compare and result
  for p : port_t do
    if ports[p].compare.valid then
      assert ports[p].compare.order = ports[p].result_order "result out of order";
      ports[p].result_order := !ports[p].result_order;
      if ports[p].compare.hit then
        if migration.phase != MIGRATION_IDLE
         & migration.context = ports[p].compare.context then
          stale := ports[p].compare.age != 0;
        else
          stale := ports[p].compare.copy_stale;
        end;
        assert stale = (ports[p].compare.age != 0) "stale flag differs from the current epoch";
      end;
    end;
  end;

  -- epoch copy read
  for p : port_t do
    clear_compare(p);
    if ports[p].reading then
      serve_lookup(p, keys[p]);
    end;
    ports[p].reading := start[p];

    -- order bits restart when empty
    if !ports[p].reading & !ports[p].compare.valid then
      ports[p].issue_order  := false;
      ports[p].result_order := false;
    end;
  end;

  -- read-modify-write of each copy in idle cycles
  release := false;
  if migration.phase = MIGRATION_UPDATE then
    updated := true;
    for p : port_t do
      if !ports[p].reading then
        switch migration.copies[p].phase
        case COPY_READ:
          migration.copies[p].word  := copies[p];
          migration.copies[p].phase := COPY_WRITE;
        case COPY_WRITE:
          copies[p] := migration.copies[p].word;
          copies[p][migration.context] := 0;
          undefine migration.copies[p].word;
          migration.copies[p].phase := COPY_DONE;
        end;
      end;
      updated := updated & migration.copies[p].phase = COPY_DONE;
    end;

    if updated then
      migration.phase := MIGRATION_HOLD;
      migration.hold  := RELEASE_DELAY;
      release := RELEASE_DELAY = 0;
    end;
  elsif migration.phase = MIGRATION_HOLD then
    migration.hold := migration.hold - 1;
    release := migration.hold = 0;
  end;

  if migration.phase != MIGRATION_IDLE then
    assert migration.cycles <= RELEASE_LIMIT "pending migration held too long";
  end;

  if release then
    release_pending();
  end;

  -- acceptance of a waiting migration
  if migration.phase = MIGRATION_IDLE & !release
   & migrate_request.valid & !migrate_response.valid then
    if job_count = JOB_DEPTH then
      migrate_response.okay := false;
    else
      accept_migration(migrate_request.context);
      migrate_response.okay := true;
    end;
    migrate_response.valid := true;
  end;
end;

-- A port's key is chosen where its copy read completes, so each group of
-- edge rules names keys only for the ports that are reading.
ruleset s0 : boolean; s1 : boolean do
  rule "clock edge, no copy read completes"
    !ports[0].reading & !ports[1].reading
  & (!(s0 | s1) | !copies_forced_idle())
  & lookups_after_edge(s0, s1) <= LOOKUP_LIMIT
  ==>
  var
    keys  : array [port_t] of key_t;
    start : array [port_t] of boolean;
  begin
    undefine keys;
    start[0] := s0;
    start[1] := s1;
    clock_edge(keys, start);
  end;
end;

ruleset p : port_t; k : key_t; s0 : boolean; s1 : boolean do
  rule "clock edge, one copy read completes"
    ports[p].reading & !ports[1 - p].reading
  & (!(s0 | s1) | !copies_forced_idle())
  & lookups_after_edge(s0, s1) <= LOOKUP_LIMIT
  ==>
  var
    keys  : array [port_t] of key_t;
    start : array [port_t] of boolean;
  begin
    undefine keys;
    keys[p]  := k;
    start[0] := s0;
    start[1] := s1;
    clock_edge(keys, start);
  end;
end;

ruleset k0 : key_t; k1 : key_t; s0 : boolean; s1 : boolean do
  rule "clock edge, both copy reads complete"
    ports[0].reading & ports[1].reading
  & (!(s0 | s1) | !copies_forced_idle())
  & lookups_after_edge(s0, s1) <= LOOKUP_LIMIT
  ==>
  var
    keys  : array [port_t] of key_t;
    start : array [port_t] of boolean;
  begin
    keys[0]  := k0;
    keys[1]  := k1;
    start[0] := s0;
    start[1] := s1;
    clock_edge(keys, start);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "a key is held by one way at most"
  forall v : way_t do
    forall w : way_t do
      v != w & ways[v].valid & ways[w].valid -> ways[v].key != ways[w].key
    end
  end;

invariant "a retired path stays retired"
  forall w : way_t do
    ways[w].valid & ways[w].retired -> ways[w].age != 0
  end;

invariant "scrub queue within its depth"
  job_count <= JOB_DEPTH;

liveness "every migration is answered"
  software_state != SOFTWARE_MIGRATE;

-- Release is bounded by the assertion above, so every job completes once
-- each released job does.
liveness "every released scrub job completes"
  job_count = 0 | !jobs[0].released;

