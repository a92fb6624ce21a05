const
  L1_NODES: 3;
  LEAVES: 3;
  CHILDREN: 2;
  LOOKUPS: 2;

  -- fault selection, 0 is the design
  -- 1 release list taken from the updater's own message, not from the commit
  -- 2 release applied without waiting for the lookups in flight
  -- 3 scrub writes back the word the lookup saw instead of reading it again
  -- 4 root correction kept when a commit comes first
  -- 5 root correction written into both root copies
  FAULT: 0;

type
  l1_t: 0..L1_NODES-1;
  leaf_t: 0..LEAVES-1;
  node_t: 0..2;
  child_t: 0..CHILDREN-1;
  lookup_t: 0..LOOKUPS-1;
  level_t: enum { L1, LEAF };

  kind_t: enum { READ, WRITE, READ_RETURN, WRITE_DONE, ALLOC, ALLOC_RETURN,
                 ALLOC_NONE, COMMIT, RELEASE, RETURN_UNUSED, ROOT_FIX };

  message_t: record
    kind: kind_t;
    level: level_t;
    node: node_t;
    data: node_t;
    child: child_t;
    single: boolean;
    scrub: boolean;
    has_l1: boolean;
    has_leaf: boolean;
  end;

  channel_t: record
    full: boolean;
    m: message_t;
  end;

  entry_t: record
    ptr: l1_t;
    upset: boolean;
  end;

  l1_word_t: record
    leaf: leaf_t;
    upset: boolean;
  end;

  leaf_word_t: record
    upset: boolean;
  end;

  stage_t: enum { IDLE, AT_M1, AT_M2 };
  lookup_state_t: record
    stage: stage_t;
    l1: l1_t;
    leaf: leaf_t;
  end;

  updater_stage_t: enum { U_IDLE, U_READ_L1, U_READ_LEAF, U_ALLOC_LEAF, U_WRITE_LEAF,
                          U_ALLOC_L1, U_WRITE_L1, U_COMMIT, S_READ, S_WRITE };
  updater_t: record
    st: updater_stage_t;
    child: child_t;
    old_l1: l1_t;
    old_leaf: leaf_t;
    new_leaf: leaf_t;
    new_l1: l1_t;
    has_leaf: boolean;
    has_l1: boolean;
  end;

  scrub_t: record
    full: boolean;
    level: level_t;
    node: node_t;
    data: node_t;
    captured: boolean;
    stale: boolean;
  end;

var
  root_lookup: array [child_t] of entry_t;
  root_staging: array [child_t] of entry_t;
  l1_mem: array [l1_t] of l1_word_t;
  leaf_mem: array [leaf_t] of leaf_word_t;

  free_l1: array [l1_t] of boolean;
  free_leaf: array [leaf_t] of boolean;
  release_l1: array [l1_t] of boolean;
  release_leaf: array [leaf_t] of boolean;
  release_wait: array [lookup_t] of boolean;

  lookup: array [lookup_t] of lookup_state_t;
  updater: updater_t;
  scrub: scrub_t;

  to_slot: channel_t;
  from_slot: channel_t;
  to_free: channel_t;
  from_free: channel_t;
  to_root: channel_t;
  root_to_free: channel_t;
  root_fix: channel_t;

-- shared procedures

procedure send(var c: channel_t; m: message_t);
begin
  if c.full then error "message sent into a full channel" endif;
  c.full := true;
  c.m := m;
end;

procedure take(var c: channel_t);
begin
  c.full := false;
  undefine c.m;
end;

function any_upset(): boolean;
begin
  for c: child_t do if root_lookup[c].upset | root_staging[c].upset then return true endif endfor;
  for n: l1_t do if l1_mem[n].upset then return true endif endfor;
  for n: leaf_t do if leaf_mem[n].upset then return true endif endfor;
  return false;
end;

function l1_live(n: l1_t): boolean;
begin
  return exists c: child_t do root_lookup[c].ptr = n endexists;
end;

function leaf_live(n: leaf_t): boolean;
begin
  return exists c: child_t do l1_mem[root_lookup[c].ptr].leaf = n endexists;
end;

function l1_pending(n: l1_t): boolean;
begin
  return exists i: lookup_t do lookup[i].stage = AT_M1 & lookup[i].l1 = n endexists;
end;

function leaf_pending(n: leaf_t): boolean;
begin
  return exists i: lookup_t do lookup[i].stage != IDLE & lookup[i].leaf = n endexists;
end;

function staged_l1(n: l1_t): boolean;
begin
  return exists c: child_t do root_staging[c].ptr = n endexists;
end;

procedure clear_updater();
begin
  undefine updater;
  updater.st := U_IDLE;
end;

procedure mark_stale(level: level_t; node: node_t);
begin
  if scrub.full & scrub.captured & scrub.level = level & scrub.node = node then
    scrub.stale := true;
  endif;
end;

procedure start_release(l1: l1_t; leaf: leaf_t);
begin
  release_l1[l1] := true;
  release_leaf[leaf] := true;
  for i: lookup_t do
    release_wait[i] := release_wait[i] | (FAULT != 2 & lookup[i].stage != IDLE);
  endfor;
end;

-- reset state

startstate "reset"
begin
  for c: child_t do
    root_lookup[c].ptr := c;
    root_lookup[c].upset := false;
  endfor;
  root_staging := root_lookup;
  for n: l1_t do
    l1_mem[n].leaf := n;
    l1_mem[n].upset := false;
    free_l1[n] := n >= CHILDREN;
    release_l1[n] := false;
  endfor;
  for n: leaf_t do
    leaf_mem[n].upset := false;
    free_leaf[n] := n >= CHILDREN;
    release_leaf[n] := false;
  endfor;
  for i: lookup_t do
    release_wait[i] := false;
    undefine lookup[i];
    lookup[i].stage := IDLE;
  endfor;
  clear_updater();
  undefine scrub;
  scrub.full := false;
  undefine to_slot; to_slot.full := false;
  undefine from_slot; from_slot.full := false;
  undefine to_free; to_free.full := false;
  undefine from_free; from_free.full := false;
  undefine to_root; to_root.full := false;
  undefine root_to_free; root_to_free.full := false;
  undefine root_fix; root_fix.full := false;
end;

-- single upsets, one at a time

ruleset c: child_t do
  rule "upset root child" !any_upset() ==>
  begin
    root_lookup[c].upset := true;
  end;
endruleset;

ruleset n: l1_t do
  rule "upset level-1 word" !any_upset() & !free_l1[n] ==>
  begin
    l1_mem[n].upset := true;
  end;
endruleset;

ruleset n: leaf_t do
  rule "upset leaf word" !any_upset() & !free_leaf[n] ==>
  begin
    leaf_mem[n].upset := true;
  end;
endruleset;

-- lookup pipeline

ruleset i: lookup_t; c: child_t do
  rule "lookup enters, r1 compare"
    lookup[i].stage = IDLE
  ==>
  var m: message_t;
  begin
    lookup[i].l1 := root_lookup[c].ptr;
    lookup[i].leaf := l1_mem[lookup[i].l1].leaf;
    lookup[i].stage := AT_M1;
    if root_lookup[c].upset & !root_fix.full then
      undefine m;
      m.kind := ROOT_FIX;
      m.child := c;
      m.node := root_lookup[c].ptr;
      send(root_fix, m);
    endif;
  end;
endruleset;

ruleset i: lookup_t do
  rule "lookup m1 read"
    lookup[i].stage = AT_M1
  ==>
  begin
    if l1_mem[lookup[i].l1].leaf != lookup[i].leaf then
      error "lookup read a level-1 node of another tree version";
    endif;
    if l1_mem[lookup[i].l1].upset & !scrub.full then
      scrub.full := true;
      scrub.level := L1;
      scrub.node := lookup[i].l1;
      scrub.data := l1_mem[lookup[i].l1].leaf;
      scrub.captured := FAULT = 3;
      scrub.stale := false;
    endif;
    undefine lookup[i].l1;
    lookup[i].stage := AT_M2;
  end;

  rule "lookup m2 read, leaves m2"
    lookup[i].stage = AT_M2
  ==>
  begin
    if leaf_mem[lookup[i].leaf].upset & !scrub.full then
      scrub.full := true;
      scrub.level := LEAF;
      scrub.node := lookup[i].leaf;
      scrub.data := 0;
      scrub.captured := FAULT = 3;
      scrub.stale := false;
    endif;
    undefine lookup[i];
    lookup[i].stage := IDLE;
    release_wait[i] := false;
  end;
endruleset;

-- root unit

rule "root takes a message"
  to_root.full
==>
var m: message_t;
var to_root_l1: l1_t;
var to_root_leaf: leaf_t;
begin
  m := to_root.m;
  take(to_root);
  switch m.kind
  case COMMIT:
    to_root_l1 := m.node;
    to_root_leaf := m.data;
    root_lookup := root_staging;
    if FAULT != 4 & root_fix.full then
      take(root_fix);
    endif;
    if FAULT != 1 then
      undefine m;
      m.kind := RELEASE;
      m.node := to_root_l1;
      m.data := to_root_leaf;
      send(root_to_free, m);
    endif;
  else
    error "root unit got an unexpected message";
  endswitch;
end;

rule "root correction write-back"
  root_fix.full
==>
var m: message_t;
begin
  m := root_fix.m;
  take(root_fix);
  switch m.kind
  case ROOT_FIX:
    root_lookup[m.child].ptr := m.node;
    root_lookup[m.child].upset := false;
    if FAULT = 5 then
      root_staging[m.child].ptr := m.node;
      root_staging[m.child].upset := false;
    endif;
  else
    error "root correction path got an unexpected message";
  endswitch;
end;

-- free-node manager

procedure free_manager_release(m: message_t);
begin
  if release_l1[m.node] | free_l1[m.node] | release_leaf[m.data] | free_leaf[m.data] then
    error "node released twice";
  endif;
  start_release(m.node, m.data);
end;

rule "free manager takes a release from the root"
  root_to_free.full
==>
var m: message_t;
begin
  m := root_to_free.m;
  take(root_to_free);
  switch m.kind
  case RELEASE:
    free_manager_release(m);
  else
    error "free manager got an unexpected message from the root";
  endswitch;
end;

ruleset n: l1_t do
  rule "free manager allocates a level-1 node"
    to_free.full & to_free.m.kind = ALLOC & to_free.m.level = L1 & !from_free.full & free_l1[n]
  ==>
  var r: message_t;
  begin
    take(to_free);
    if l1_live(n) | l1_pending(n) | staged_l1(n) | release_l1[n] then
      error "allocated a level-1 node that is still in use";
    endif;
    free_l1[n] := false;
    undefine r;
    r.kind := ALLOC_RETURN;
    r.node := n;
    send(from_free, r);
  end;
endruleset;

ruleset n: leaf_t do
  rule "free manager allocates a leaf"
    to_free.full & to_free.m.kind = ALLOC & to_free.m.level = LEAF & !from_free.full & free_leaf[n]
  ==>
  var r: message_t;
  begin
    take(to_free);
    if leaf_live(n) | leaf_pending(n) | release_leaf[n] then
      error "allocated a leaf that is still in use";
    endif;
    free_leaf[n] := false;
    undefine r;
    r.kind := ALLOC_RETURN;
    r.node := n;
    send(from_free, r);
  end;
endruleset;

rule "free manager has no node"
  to_free.full & to_free.m.kind = ALLOC & !from_free.full
  & ((to_free.m.level = L1 & forall n: l1_t do !free_l1[n] endforall)
     | (to_free.m.level = LEAF & forall n: leaf_t do !free_leaf[n] endforall))
==>
var r: message_t;
begin
  take(to_free);
  undefine r;
  r.kind := ALLOC_NONE;
  send(from_free, r);
end;

rule "free manager takes a return or release"
  to_free.full & to_free.m.kind != ALLOC
==>
var m: message_t;
begin
  m := to_free.m;
  take(to_free);
  switch m.kind
  case RETURN_UNUSED:
    if m.has_l1 then free_l1[m.node] := true endif;
    if m.has_leaf then free_leaf[m.data] := true endif;
  case RELEASE:
    free_manager_release(m);
  else
    error "free manager got an unexpected message";
  endswitch;
end;

rule "free manager applies the release list"
  (exists n: l1_t do release_l1[n] endexists | exists n: leaf_t do release_leaf[n] endexists)
  & forall i: lookup_t do !release_wait[i] endforall
==>
begin
  for n: l1_t do
    if release_l1[n] then free_l1[n] := true; release_l1[n] := false endif;
  endfor;
  for n: leaf_t do
    if release_leaf[n] then free_leaf[n] := true; release_leaf[n] := false endif;
  endfor;
end;

-- arbiter slot

rule "slot serves the updater"
  to_slot.full & !from_slot.full
==>
var m: message_t;
var r: message_t;
begin
  m := to_slot.m;
  take(to_slot);
  undefine r;
  switch m.kind
  case READ:
    r.kind := READ_RETURN;
    r.level := m.level;
    r.node := m.node;
    if m.level = L1 then
      r.data := l1_mem[m.node].leaf;
      r.single := l1_mem[m.node].upset;
    else
      r.data := 0;
      r.single := leaf_mem[m.node].upset;
    endif;
  case WRITE:
    if m.level = L1 then
      if !m.scrub & (l1_live(m.node) | l1_pending(m.node)) then
        error "updater wrote a level-1 node that lookups can reach";
      endif;
      if m.scrub & l1_pending(m.node) & m.data != l1_mem[m.node].leaf then
        error "scrub changed a level-1 node under a lookup in flight";
      endif;
      l1_mem[m.node].leaf := m.data;
      l1_mem[m.node].upset := false;
    else
      if !m.scrub & (leaf_live(m.node) | leaf_pending(m.node)) then
        error "updater wrote a leaf that lookups can reach";
      endif;
      leaf_mem[m.node].upset := false;
    endif;
    if m.scrub then
      if scrub.stale then
        error "scrub wrote content older than the node's current content";
      endif;
    else
      mark_stale(m.level, m.node);
    endif;
    r.kind := WRITE_DONE;
  else
    error "slot got an unexpected message";
  endswitch;
  send(from_slot, r);
end;

-- updater

procedure request(kind: kind_t; level: level_t; node: node_t; data: node_t; is_scrub: boolean);
var m: message_t;
begin
  undefine m;
  m.kind := kind;
  m.level := level;
  m.node := node;
  if kind = WRITE then m.data := data; m.scrub := is_scrub endif;
  send(to_slot, m);
end;

procedure ask_free(level: level_t);
var m: message_t;
begin
  undefine m;
  m.kind := ALLOC;
  m.level := level;
  send(to_free, m);
end;

procedure give_up();
var m: message_t;
begin
  undefine m;
  m.kind := RETURN_UNUSED;
  m.has_l1 := updater.has_l1;
  m.has_leaf := updater.has_leaf;
  if updater.has_l1 then m.node := updater.new_l1 endif;
  if updater.has_leaf then m.data := updater.new_leaf endif;
  send(to_free, m);
  clear_updater();
end;

function updater_quiet(): boolean;
begin
  return !to_slot.full & !from_slot.full & !to_free.full & !from_free.full & !to_root.full;
end;

ruleset c: child_t do
  rule "updater starts an update"
    updater.st = U_IDLE & updater_quiet()
  ==>
  begin
    root_staging := root_lookup;
    updater.child := c;
    updater.old_l1 := root_staging[c].ptr;
    updater.has_leaf := false;
    updater.has_l1 := false;
    request(READ, L1, updater.old_l1, 0, false);
    updater.st := U_READ_L1;
  end;
endruleset;

rule "updater starts a scrub"
  updater.st = U_IDLE & updater_quiet() & scrub.full
==>
begin
  if FAULT = 3 then
    request(WRITE, scrub.level, scrub.node, scrub.data, true);
    updater.st := S_WRITE;
  else
    request(READ, scrub.level, scrub.node, 0, false);
    updater.st := S_READ;
  endif;
end;

rule "updater takes a slot return"
  from_slot.full
==>
var m: message_t;
begin
  m := from_slot.m;
  take(from_slot);
  switch updater.st
  case U_READ_L1:
    if m.kind != READ_RETURN then error "updater expected a level-1 read return" endif;
    updater.old_leaf := m.data;
    request(READ, LEAF, updater.old_leaf, 0, false);
    updater.st := U_READ_LEAF;
  case U_READ_LEAF:
    if m.kind != READ_RETURN then error "updater expected a leaf read return" endif;
    ask_free(LEAF);
    updater.st := U_ALLOC_LEAF;
  case U_WRITE_LEAF:
    if m.kind != WRITE_DONE then error "updater expected a leaf write to finish" endif;
    ask_free(L1);
    updater.st := U_ALLOC_L1;
  case U_WRITE_L1:
    if m.kind != WRITE_DONE then error "updater expected a level-1 write to finish" endif;
    root_staging[updater.child].ptr := updater.new_l1;
    root_staging[updater.child].upset := false;
    updater.st := U_COMMIT;
  case S_READ:
    if m.kind != READ_RETURN then error "scrub expected a read return" endif;
    scrub.captured := true;
    scrub.data := m.data;
    request(WRITE, scrub.level, scrub.node, scrub.data, true);
    updater.st := S_WRITE;
  case S_WRITE:
    if m.kind != WRITE_DONE then error "scrub expected its write to finish" endif;
    undefine scrub;
    scrub.full := false;
    clear_updater();
  else
    error "updater got a slot return it did not ask for";
  endswitch;
end;

rule "updater takes an allocation"
  from_free.full
==>
var m: message_t;
begin
  m := from_free.m;
  take(from_free);
  switch updater.st
  case U_ALLOC_LEAF:
    if m.kind = ALLOC_NONE then
      give_up();
    elsif m.kind = ALLOC_RETURN then
      updater.new_leaf := m.node;
      updater.has_leaf := true;
      request(WRITE, LEAF, updater.new_leaf, 0, false);
      updater.st := U_WRITE_LEAF;
    else
      error "updater expected a leaf allocation";
    endif;
  case U_ALLOC_L1:
    if m.kind = ALLOC_NONE then
      give_up();
    elsif m.kind = ALLOC_RETURN then
      updater.new_l1 := m.node;
      updater.has_l1 := true;
      request(WRITE, L1, updater.new_l1, updater.new_leaf, false);
      updater.st := U_WRITE_L1;
    else
      error "updater expected a level-1 allocation";
    endif;
  else
    error "updater got an allocation it did not ask for";
  endswitch;
end;

rule "updater commits"
  updater.st = U_COMMIT
==>
var m: message_t;
begin
  undefine m;
  m.kind := COMMIT;
  m.node := updater.old_l1;
  m.data := updater.old_leaf;
  send(to_root, m);
  if FAULT = 1 then
    undefine m;
    m.kind := RELEASE;
    m.node := updater.old_l1;
    m.data := updater.old_leaf;
    send(to_free, m);
  endif;
  clear_updater();
end;

rule "updater abandons before the commit"
  updater.st = U_COMMIT
==>
begin
  give_up();
end;

-- ownership

invariant "free level-1 node unreachable"
  forall n: l1_t do free_l1[n] -> !(l1_live(n) | l1_pending(n)) endforall;

invariant "free leaf unreachable"
  forall n: leaf_t do free_leaf[n] -> !(leaf_live(n) | leaf_pending(n)) endforall;

invariant "released node not reachable from the lookup root"
  forall n: l1_t do release_l1[n] -> !l1_live(n) endforall
  & forall n: leaf_t do release_leaf[n] -> !leaf_live(n) endforall;

invariant "node never both free and on the release list"
  forall n: l1_t do !(free_l1[n] & release_l1[n]) endforall
  & forall n: leaf_t do !(free_leaf[n] & release_leaf[n]) endforall;

-- progress

liveness "updater gets back to idle"
  updater.st = U_IDLE & updater_quiet();

liveness "every lookup leaves m2"
  forall i: lookup_t do lookup[i].stage = IDLE endforall;
