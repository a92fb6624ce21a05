const
  L1_NODES: 3;
  LEAVES: 3;
  CHILDREN: 2;
  SLOT_PERIOD: 8;
  RELEASE_DELAY: 8;

  -- fault selection, 0 is the design
  -- 1 commit copies the keys at one edge and the children at the next
  -- 2 spare stage between the root compare and the child select
  -- 3 root correction loaded at the commit edge after the commit
  -- 4 root correction written into both root copies
  FAULT: 0;

type
  l1_t: 0..L1_NODES-1;
  leaf_t: 0..LEAVES-1;
  node_t: 0..2;
  child_t: 0..CHILDREN-1;
  phase_t: 0..SLOT_PERIOD-1;
  delay_t: 0..RELEASE_DELAY;
  level_t: enum { L1, LEAF };

  entry_t: record
    ptr: l1_t;
    gen: boolean;
    upset: boolean;
  end;

  root_t: record
    key_gen: boolean;
    child: array [child_t] of entry_t;
  end;

  slot_kind_t: enum { EMPTY, BUBBLE, LOOKUP };
  stage_t: record
    kind: slot_kind_t;
    child: child_t;
    l1: l1_t;
    leaf: leaf_t;
    gen: boolean;
  end;

  updater_stage_t: enum { U_IDLE, U_LEAF, U_L1, U_EDIT, U_COMMIT, S_READ, S_WRITE };
  updater_t: record
    st: updater_stage_t;
    child: child_t;
    old_l1: l1_t;
    old_leaf: leaf_t;
    new_leaf: leaf_t;
    new_l1: l1_t;
  end;

  scrub_t: record
    full: boolean;
    level: level_t;
    node: node_t;
    stale: boolean;
  end;

var
  phase: phase_t;
  r1: stage_t;
  r2: stage_t;
  m1: stage_t;
  c1: stage_t;
  a2: stage_t;

  root_lookup: root_t;
  root_staging: root_t;
  children_late: boolean;

  l1_leaf: array [l1_t] of leaf_t;
  l1_upset: array [l1_t] of boolean;
  leaf_upset: array [leaf_t] of boolean;

  free_l1: array [l1_t] of boolean;
  free_leaf: array [leaf_t] of boolean;
  release_l1: array [l1_t] of boolean;
  release_leaf: array [leaf_t] of boolean;
  release_count: delay_t;

  updater: updater_t;
  scrub: scrub_t;
  scrub_last: boolean;

-- shared procedures

function any_upset(): boolean;
begin
  for c: child_t do if root_lookup.child[c].upset then return true endif endfor;
  for n: l1_t do if l1_upset[n] then return true endif endfor;
  for n: leaf_t do if leaf_upset[n] then return true endif endfor;
  return false;
end;

function l1_live(n: l1_t): boolean;
begin
  return exists c: child_t do root_lookup.child[c].ptr = n endexists;
end;

function leaf_live(n: leaf_t): boolean;
begin
  return exists c: child_t do l1_leaf[root_lookup.child[c].ptr] = n endexists;
end;

function l1_pending(n: l1_t): boolean;
begin
  return r2.kind = LOOKUP & !isundefined(r2.l1) & r2.l1 = n;
end;

function leaf_pending(n: leaf_t): boolean;
begin
  return (r2.kind = LOOKUP & !isundefined(r2.leaf) & r2.leaf = n) | (m1.kind = LOOKUP & m1.leaf = n)
       | (c1.kind = LOOKUP & c1.leaf = n) | (a2.kind = LOOKUP & a2.leaf = n);
end;

procedure empty_stage(var s: stage_t; kind: slot_kind_t);
begin
  undefine s;
  s.kind := kind;
end;

procedure idle_updater();
begin
  undefine updater;
  updater.st := U_IDLE;
end;

procedure end_scrub();
begin
  undefine scrub;
  scrub.full := false;
  idle_updater();
end;

procedure raise_scrub(level: level_t; node: node_t);
begin
  if !scrub.full then
    scrub.full := true;
    scrub.level := level;
    scrub.node := node;
    scrub.stale := false;
  endif;
end;

function lowest_free_l1(): node_t;
begin
  for n: l1_t do if free_l1[n] then return n endif endfor;
  return 0;
end;

function lowest_free_leaf(): node_t;
begin
  for n: leaf_t do if free_leaf[n] then return n endif endfor;
  return 0;
end;

-- reset state

startstate "reset"
begin
  phase := 0;
  empty_stage(r1, EMPTY);
  empty_stage(r2, EMPTY);
  empty_stage(m1, EMPTY);
  empty_stage(c1, EMPTY);
  empty_stage(a2, EMPTY);
  root_lookup.key_gen := false;
  for c: child_t do
    root_lookup.child[c].ptr := c;
    root_lookup.child[c].gen := false;
    root_lookup.child[c].upset := false;
  endfor;
  root_staging := root_lookup;
  children_late := false;
  for n: l1_t do
    l1_leaf[n] := n;
    l1_upset[n] := false;
    free_l1[n] := n >= CHILDREN;
    release_l1[n] := false;
  endfor;
  for n: leaf_t do
    leaf_upset[n] := false;
    free_leaf[n] := n >= CHILDREN;
    release_leaf[n] := false;
  endfor;
  release_count := 0;
  idle_updater();
  undefine scrub;
  scrub.full := false;
  scrub_last := false;
end;

-- single upsets between edges, one at a time

ruleset c: child_t do
  rule "upset root child" !any_upset() ==>
  begin
    root_lookup.child[c].upset := true;
  end;
endruleset;

ruleset n: l1_t do
  rule "upset level-1 word" !any_upset() & !free_l1[n] ==>
  begin
    l1_upset[n] := true;
  end;
endruleset;

ruleset n: leaf_t do
  rule "upset leaf word" !any_upset() & !free_leaf[n] ==>
  begin
    leaf_upset[n] := true;
  end;
endruleset;

-- one clock edge

ruleset valid: boolean; c: child_t; go: boolean do
  rule "clock edge"
    (c = 0 | r1.kind = LOOKUP | (updater.st = U_IDLE & go))
    & (!valid | phase != SLOT_PERIOD - 1)
    & (!go | updater.st = U_IDLE | updater.st = U_EDIT | updater.st = U_COMMIT)
  ==>
  var next_r2: stage_t;
  var fix_valid: boolean;
  var fix_child: child_t;
  var fix_ptr: l1_t;
  var commit: boolean;
  var l1_slot: boolean;
  var leaf_slot: boolean;
  var n: node_t;
  begin
    l1_slot := r2.kind = BUBBLE;
    leaf_slot := a2.kind = BUBBLE;
    fix_valid := false;

    -- r1 compare and select
    next_r2 := r1;
    if r1.kind = LOOKUP then
      next_r2.child := c;
      next_r2.gen := root_lookup.key_gen;
      if FAULT = 2 then
        undefine next_r2.l1;
        undefine next_r2.leaf;
      else
        if root_lookup.child[c].gen != root_lookup.key_gen then
          error "r1 compared keys and selected a child of different root versions";
        endif;
        next_r2.l1 := root_lookup.child[c].ptr;
        next_r2.leaf := l1_leaf[next_r2.l1];
        undefine next_r2.gen;
        undefine next_r2.child;
      endif;
      if root_lookup.child[c].upset then
        fix_valid := true;
        fix_child := c;
        fix_ptr := root_lookup.child[c].ptr;
      endif;
    endif;

    -- spare stage select in r2
    if FAULT = 2 & r2.kind = LOOKUP then
      if root_lookup.child[r2.child].gen != r2.gen then
        error "lookup compared with one root and selected from another";
      endif;
      r2.l1 := root_lookup.child[r2.child].ptr;
      r2.leaf := l1_leaf[r2.l1];
      undefine r2.gen;
      undefine r2.child;
    endif;

    -- level-1 macro read at the end of r2
    if r2.kind = LOOKUP then
      if l1_leaf[r2.l1] != r2.leaf then
        error "lookup read a level-1 node of another tree version";
      endif;
      if l1_upset[r2.l1] then raise_scrub(L1, r2.l1) endif;
    endif;

    -- leaf macro read at the end of a2, the stage after c1 that drives the leaf macros from flops
    if a2.kind = LOOKUP then
      if leaf_upset[a2.leaf] then raise_scrub(LEAF, a2.leaf) endif;
    endif;

    -- pipeline advance
    a2 := c1;
    c1 := m1;
    m1 := r2;
    if m1.kind = LOOKUP then undefine m1.l1 endif;
    r2 := next_r2;
    if valid & phase != SLOT_PERIOD - 1 then
      empty_stage(r1, LOOKUP);
    elsif phase = SLOT_PERIOD - 1 then
      empty_stage(r1, BUBBLE);
    else
      empty_stage(r1, EMPTY);
    endif;
    phase := (phase + 1) % SLOT_PERIOD;

    -- second half of a two-edge commit
    if children_late then
      root_lookup.child := root_staging.child;
      children_late := false;
    endif;

    -- updater
    commit := false;
    switch updater.st
    case U_IDLE:
      -- an update always waits here, so after a scrub the update goes first
      if go & scrub.full & !scrub_last then
        scrub_last := true;
        updater.st := S_READ;
      elsif go then
        scrub_last := false;
        root_staging := root_lookup;
        root_staging.key_gen := !root_lookup.key_gen;
        for k: child_t do root_staging.child[k].gen := root_staging.key_gen endfor;
        updater.child := c;
        updater.old_l1 := root_lookup.child[c].ptr;
        updater.old_leaf := l1_leaf[updater.old_l1];
        updater.st := U_LEAF;
      endif;
    case U_LEAF:
      if leaf_slot then
        if !exists k: leaf_t do free_leaf[k] endexists then
          idle_updater();
        else
          n := lowest_free_leaf();
          if leaf_live(n) | leaf_pending(n) then
            error "updater wrote a leaf that lookups can reach";
          endif;
          free_leaf[n] := false;
          leaf_upset[n] := false;
          if scrub.full & scrub.level = LEAF & scrub.node = n then scrub.stale := true endif;
          updater.new_leaf := n;
          updater.st := U_L1;
        endif;
      endif;
    case U_L1:
      if l1_slot then
        if !exists k: l1_t do free_l1[k] endexists then
          free_leaf[updater.new_leaf] := true;
          idle_updater();
        else
          n := lowest_free_l1();
          if l1_live(n) | l1_pending(n) then
            error "updater wrote a level-1 node that lookups can reach";
          endif;
          free_l1[n] := false;
          l1_leaf[n] := updater.new_leaf;
          l1_upset[n] := false;
          if scrub.full & scrub.level = L1 & scrub.node = n then scrub.stale := true endif;
          updater.new_l1 := n;
          updater.st := U_EDIT;
        endif;
      endif;
    case U_EDIT:
      if go then
        root_staging.child[updater.child].ptr := updater.new_l1;
        root_staging.child[updater.child].upset := false;
        updater.st := U_COMMIT;
      endif;
    case U_COMMIT:
      if go then
        commit := true;
      endif;
    case S_READ:
      if (scrub.level = L1 & l1_slot) | (scrub.level = LEAF & leaf_slot) then
        if (scrub.level = L1 & free_l1[scrub.node]) | (scrub.level = LEAF & free_leaf[scrub.node]) then
          end_scrub();
        else
          scrub.stale := false;
          updater.st := S_WRITE;
        endif;
      endif;
    case S_WRITE:
      if (scrub.level = L1 & l1_slot) | (scrub.level = LEAF & leaf_slot) then
        if scrub.stale then
          error "scrub wrote content older than the node's current content";
        endif;
        if scrub.level = L1 then l1_upset[scrub.node] := false
        else leaf_upset[scrub.node] := false endif;
        end_scrub();
      endif;
    endswitch;

    -- release list
    if release_count > 0 then
      release_count := release_count - 1;
      if release_count = 0 then
        for k: l1_t do
          if release_l1[k] then free_l1[k] := true; release_l1[k] := false endif;
        endfor;
        for k: leaf_t do
          if release_leaf[k] then free_leaf[k] := true; release_leaf[k] := false endif;
        endfor;
      endif;
    endif;

    -- root correction from r1, dropped by a commit on the same edge
    if fix_valid & FAULT = 4 then
      root_staging.child[fix_child].ptr := fix_ptr;
      root_staging.child[fix_child].upset := false;
    endif;
    if fix_valid & !commit then
      root_lookup.child[fix_child].ptr := fix_ptr;
      root_lookup.child[fix_child].upset := false;
    endif;

    -- commit
    if commit then
      if FAULT = 1 then
        root_lookup.key_gen := root_staging.key_gen;
        children_late := true;
      else
        root_lookup := root_staging;
      endif;
      if release_l1[updater.old_l1] | free_l1[updater.old_l1]
         | release_leaf[updater.old_leaf] | free_leaf[updater.old_leaf] then
        error "node released twice";
      endif;
      release_l1[updater.old_l1] := true;
      release_leaf[updater.old_leaf] := true;
      release_count := RELEASE_DELAY;
      if RELEASE_DELAY = 0 then
        for k: l1_t do
          if release_l1[k] then free_l1[k] := true; release_l1[k] := false endif;
        endfor;
        for k: leaf_t do
          if release_leaf[k] then free_leaf[k] := true; release_leaf[k] := false endif;
        endfor;
      endif;
      idle_updater();
    endif;

    if fix_valid & commit & FAULT = 3 then
      root_lookup.child[fix_child].ptr := fix_ptr;
      root_lookup.child[fix_child].upset := false;
    endif;
  end;
endruleset;

-- ownership

invariant "free level-1 node unreachable"
  forall n: l1_t do free_l1[n] -> !(l1_live(n) | l1_pending(n)) endforall;

invariant "free leaf unreachable"
  forall n: leaf_t do free_leaf[n] -> !(leaf_live(n) | leaf_pending(n)) endforall;

invariant "released node not reachable from the lookup root"
  children_late
  | forall n: l1_t do release_l1[n] -> !l1_live(n) endforall
    & forall n: leaf_t do release_leaf[n] -> !leaf_live(n) endforall;

-- progress

liveness "updater gets back to idle"
  updater.st = U_IDLE;
