-- Insertion pipeline, cycle by cycle

const
  PIXELS: 2;
  POOL: 3;
  LIMIT: 2;
  SAMPLES: 2;
  SURFACES: 2;
  DEPTHS: 2;
  FIFO_DEPTH: 2;
  PENDING: 2;
  CONTEXTS: 2;
  QUEUE_DEPTH: 4;
  HOLD_LEVEL: 2;
  QUIET_LIMIT: 4;
  TOKEN_STAGES: 3;
  TILE_FRAGMENTS: 5;
  IN_ORDER_DECIDE: true;
  READ_AHEAD_GUARDED: true;
  NEXT_READ_CHECKS_PENDING: true;
  NEXT_READ_CHECKS_ISSUING: true;
  NEXT_READ_CHECKS_PORT: true;
  COMMANDS_WAIT_FOR_READS: true;
  NEXT_READ_REACHABLE: false;
  NEXT_READ_BLOCKED_REACHABLE: false;
  BYPASS_USES_LISTED: true;
  MERGE_WRITES_REMAINING: true;
  FULL_MASKS: false;

type
  Pixel: scalarset(PIXELS);
  Address: 0..POOL-1;
  Sample: 0..SAMPLES-1;
  Mask: array [Sample] of boolean;
  Depth: 0..DEPTHS-1;
  Surface: scalarset(SURFACES);
  ListLength: 0..LIMIT;
  Slot: 0..1;

  Fragment: record
    pixel: Pixel;
    mask: Mask;
    depth: Depth;
    surface: Surface;
  end;

  Entry: record
    mask: Mask;
    depth: Depth;
    surface: Surface;
    next: Address;
  end;

  Head: record
    valid: boolean;
    pointer: Address;
  end;

  Work: record
    address: Address;
    mask: Mask;
    depth: Depth;
    surface: Surface;
    next: Address;
    keep: boolean;
    changed: boolean;
  end;
  WorkList: array [0..LIMIT-1] of Work;

  Command: record
    pool_write: boolean;
    address: Address;
    entry: Entry;
    head_write: boolean;
    pixel: Pixel;
    head: Head;
    release: boolean;
  end;

  -- HEAD_WAIT: head read at issue, HOP: pool read in flight, HELD: walk held by the write queue,
  -- TOKENS: walk ended, its last entry still in the mask-update stages, WALKED: ready for the decision
  Stage: enum { HEAD_WAIT, HOP, HELD, TOKENS, WALKED, DECIDED };

  Insertion: record
    fragment: Fragment;
    stage: Stage;
    slot: Slot;
    head: Head;
    address: Address;
    capture: Entry;
    walk: WorkList;
    walked: ListLength;
    remaining: Mask;
  end;

  Token: record
    valid: boolean;
    pixel: Pixel;
    index: 0..LIMIT-1;
    last: boolean;
  end;

var
  pool: array [Address] of Entry;
  head: array [Pixel] of Head;
  listed: array [Pixel] of boolean;
  free: array [Address] of boolean;
  free_count: 0..POOL;
  empty_count: 0..PIXELS;

  fifo: array [0..FIFO_DEPTH-1] of Fragment;
  fifo_count: 0..FIFO_DEPTH;

  phase: Slot;
  early_age: 0..3;
  head_read_last: boolean;
  head_out: Head;
  head_capture: Head;

  -- pending table, oldest first
  insertion: array [0..PENDING-1] of Insertion;
  in_flight: 0..PENDING;

  -- mask-update stages t1 to t3
  token: array [1..TOKEN_STAGES] of Token;

  queue: array [0..QUEUE_DEPTH-1] of Command;
  queue_count: 0..QUEUE_DEPTH;

  quiet: 0..QUIET_LIMIT;
  arrived: 0..TILE_FRAGMENTS;

  -- sequential reference in arrival order
  reference: array [Pixel] of WorkList;
  reference_length: array [Pixel] of ListLength;
  reference_free: 0..POOL;
  reference_empty: 0..PIXELS;

-- depth test of one entry against the newcomer
procedure test_entry(var w: Work; f: Fragment; var remaining: Mask);
var any: boolean;
begin
  w.changed := false;
  for s: Sample do
    if f.mask[s] & w.mask[s] then
      if w.surface = f.surface then
        remaining[s] := false;
      elsif f.depth < w.depth then
        w.mask[s] := false;
        w.changed := true;
      else
        remaining[s] := false;
      end;
    end;
  end;
  any := false;
  for s: Sample do any := any | w.mask[s]; end;
  w.keep := any;
end;

-- unlink count, merge, allocation or absorb on a tested list
procedure choose(var list: WorkList; length: ListLength; f: Fragment; remaining: Mask;
                 var free_entries: 0..POOL; var empty_lists: 0..PIXELS; head_valid: boolean;
                 var allocate: boolean; var target: 0..LIMIT);
var kept: ListLength; any: boolean;
begin
  allocate := false;
  target := LIMIT;

  -- count unlinks and emptied lists
  kept := 0;
  for i: 0..LIMIT-1 do
    if i < length then
      if list[i].keep then
        kept := kept + 1;
      else
        free_entries := free_entries + 1;
      end;
    end;
  end;
  if head_valid & kept = 0 then empty_lists := empty_lists + 1; end;

  any := false;
  for s: Sample do any := any | remaining[s]; end;
  if !any then return; end;

  -- merge into the first same-surface entry
  for i: 0..LIMIT-1 do
    if target = LIMIT & i < length & list[i].keep & list[i].surface = f.surface then
      target := i;
    end;
  end;

  -- allocate, or absorb into the farthest entry
  if target = LIMIT then
    if kept < LIMIT & ((kept = 0 & free_entries > 0) | (kept > 0 & free_entries > empty_lists)) then
      allocate := true;
      free_entries := free_entries - 1;
      if kept = 0 then empty_lists := empty_lists - 1; end;
      return;
    end;
    for i: 0..LIMIT-1 do
      if i < length & list[i].keep then
        if target = LIMIT then
          target := i;
        elsif list[i].depth > list[target].depth then
          target := i;
        end;
      end;
    end;
  end;

  if target != LIMIT then
    for s: Sample do
      list[target].mask[s] := list[target].mask[s] | remaining[s];
    end;
    list[target].changed := true;
  end;
end;

-- heads of an earlier tile stay in the head SRAM, so give them a value that a walk must never use
procedure clear_tile();
begin
  undefine pool;
  for a: Address do free[a] := true; end;
  for p: Pixel do
    head[p].valid := true;
    head[p].pointer := 0;
    listed[p] := false;
  end;
  free_count := POOL;
  empty_count := PIXELS;
  undefine reference;
  for p: Pixel do reference_length[p] := 0; end;
  reference_free := POOL;
  reference_empty := PIXELS;
  arrived := 0;
end;

-- sequential reference insertion at arrival
procedure reference_insert(f: Fragment);
var list: WorkList; allocate: boolean; remaining: Mask; length: 0..LIMIT; target: 0..LIMIT;
begin
  list := reference[f.pixel];
  remaining := f.mask;
  for i: 0..LIMIT-1 do
    if i < reference_length[f.pixel] then test_entry(list[i], f, remaining); end;
  end;
  choose(list, reference_length[f.pixel], f, remaining, reference_free, reference_empty,
         reference_length[f.pixel] > 0, allocate, target);
  undefine reference[f.pixel];
  length := 0;
  if allocate then
    reference[f.pixel][0].mask := remaining;
    reference[f.pixel][0].depth := f.depth;
    reference[f.pixel][0].surface := f.surface;
    length := 1;
  end;
  for i: 0..LIMIT-1 do
    if i < reference_length[f.pixel] & list[i].keep then
      reference[f.pixel][length].mask := list[i].mask;
      reference[f.pixel][length].depth := list[i].depth;
      reference[f.pixel][length].surface := list[i].surface;
      length := length + 1;
    end;
  end;
  reference_length[f.pixel] := length;
end;

procedure push(c: Command);
begin
  assert queue_count < QUEUE_DEPTH "write queue overflow";
  queue[queue_count] := c;
  queue_count := queue_count + 1;
end;

function find(p: Pixel): 0..PENDING-1;
var k: 0..PENDING-1;
begin
  k := 0;
  for j: 0..PENDING-1 do
    if j < in_flight & insertion[j].fragment.pixel = p then k := j; end;
  end;
  return k;
end;

function pending(p: Pixel): boolean;
begin
  return exists j: 0..PENDING-1 do j < in_flight & insertion[j].fragment.pixel = p end;
end;

function undecided(): 0..PENDING;
var n: 0..PENDING;
begin
  n := 0;
  for j: 0..PENDING-1 do
    if j < in_flight & insertion[j].stage != DECIDED then n := n + 1; end;
  end;
  return n;
end;

-- reads whose entries may still add a write-back
function reads_in_flight(): 0..PENDING+TOKEN_STAGES;
var n: 0..PENDING+TOKEN_STAGES;
begin
  n := 0;
  for j: 0..PENDING-1 do
    if j < in_flight & insertion[j].stage = HOP then n := n + 1; end;
  end;
  for k: 1..TOKEN_STAGES do
    if token[k].valid then n := n + 1; end;
  end;
  return n;
end;

-- decision: counters, free map take, and the first and second write-back
procedure decide(var ins: Insertion);
var allocate: boolean; target: 0..LIMIT; new_address: Address; found: boolean;
    first_kept: 0..LIMIT; last_kept: 0..LIMIT; new_head: Head; c: Command; last_flush: boolean;
    head_changed: boolean; first_used: boolean; second: boolean;
begin
  choose(ins.walk, ins.walked, ins.fragment, ins.remaining, free_count, empty_count, ins.head.valid,
         allocate, target);

  first_kept := LIMIT;
  last_kept := LIMIT;
  for i: 0..LIMIT-1 do
    if i < ins.walked & ins.walk[i].keep then
      if first_kept = LIMIT then first_kept := i; end;
      last_kept := i;
    end;
  end;

  -- take the lowest free entry of the map, which may hold entries that later insertions unlinked
  if allocate then
    found := false;
    for a: Address do
      if !found & free[a] then
        new_address := a;
        found := true;
      end;
    end;
    assert found "allocation with no free entry";
    free[new_address] := false;
  end;

  -- head after the decision
  if allocate then
    new_head.valid := true;
    new_head.pointer := new_address;
  elsif first_kept != LIMIT then
    new_head.valid := true;
    new_head.pointer := ins.walk[first_kept].address;
  else
    new_head.valid := false;
    undefine new_head.pointer;
  end;
  head_changed := new_head.valid != ins.head.valid | (new_head.valid & new_head.pointer != ins.head.pointer);

  last_flush := last_kept != LIMIT
                & (ins.walk[last_kept].changed | ins.walk[last_kept].next != ins.walk[last_kept].address);

  -- first command: new entry, target or last survivor, with the head write in the same cycle
  undefine c;
  c.pool_write := false;
  c.head_write := allocate | head_changed;
  c.pixel := ins.fragment.pixel;
  if c.head_write then c.head := new_head; end;
  first_used := false;
  if allocate then
    c.pool_write := true;
    c.address := new_address;
    c.entry.mask := ins.remaining;
    c.entry.depth := ins.fragment.depth;
    c.entry.surface := ins.fragment.surface;
    if first_kept = LIMIT then
      c.entry.next := new_address;
    else
      c.entry.next := ins.walk[first_kept].address;
    end;
  elsif target != LIMIT then
    c.pool_write := true;
    c.address := ins.walk[target].address;
    c.entry.mask := ins.walk[target].mask;
    if !MERGE_WRITES_REMAINING then
      for s: Sample do c.entry.mask[s] := ins.walk[target].mask[s] & !ins.remaining[s]; end;
    end;
    c.entry.depth := ins.walk[target].depth;
    c.entry.surface := ins.walk[target].surface;
    if target = last_kept then
      c.entry.next := ins.walk[target].address;
      first_used := true;
    else
      c.entry.next := ins.walk[target].next;
    end;
  elsif last_flush then
    c.pool_write := true;
    c.address := ins.walk[last_kept].address;
    c.entry.mask := ins.walk[last_kept].mask;
    c.entry.depth := ins.walk[last_kept].depth;
    c.entry.surface := ins.walk[last_kept].surface;
    c.entry.next := ins.walk[last_kept].address;
    first_used := true;
  end;
  second := last_flush & !first_used;
  c.release := !second;
  push(c);

  -- second command: the last survivor becomes the tail
  if second then
    undefine c;
    c.pool_write := true;
    c.address := ins.walk[last_kept].address;
    c.entry.mask := ins.walk[last_kept].mask;
    c.entry.depth := ins.walk[last_kept].depth;
    c.entry.surface := ins.walk[last_kept].surface;
    c.entry.next := ins.walk[last_kept].address;
    c.head_write := false;
    c.pixel := ins.fragment.pixel;
    c.release := true;
    push(c);
  end;
end;

procedure retire(p: Pixel);
var i: 0..PENDING-1;
begin
  i := find(p);
  assert insertion[i].stage = DECIDED "release before the decision";
  for j: 0..PENDING-1 do
    if j >= i & j + 1 < PENDING then insertion[j] := insertion[j + 1]; end;
  end;
  in_flight := in_flight - 1;
  undefine insertion[in_flight];
end;

-- mask-update stage t3 of one entry: release an unlinked entry, flush the previous survivor
procedure token_stage(t: Token; var release: boolean; var released: Address; var flushed: boolean;
                      var walked: boolean);
var i: 0..PENDING-1; previous: 0..LIMIT; c: Command;
begin
  i := find(t.pixel);
  alias ins: insertion[i] do
    if !ins.walk[t.index].keep then
      release := true;
      released := ins.walk[t.index].address;
    else
      previous := LIMIT;
      for j: 0..LIMIT-1 do
        if j < t.index & ins.walk[j].keep then previous := j; end;
      end;
      if previous != LIMIT then
        if ins.walk[previous].changed | ins.walk[previous].next != ins.walk[t.index].address then
          undefine c;
          c.pool_write := true;
          c.address := ins.walk[previous].address;
          c.entry.mask := ins.walk[previous].mask;
          c.entry.depth := ins.walk[previous].depth;
          c.entry.surface := ins.walk[previous].surface;
          c.entry.next := ins.walk[t.index].address;
          c.head_write := false;
          c.pixel := t.pixel;
          c.release := false;
          push(c);
          flushed := true;
          ins.walk[previous].next := ins.walk[t.index].address;
          ins.walk[previous].changed := false;
        end;
      end;
    end;
    walked := t.last;
  end;
end;

-- one clock cycle
procedure clock(arrival: boolean; f: Fragment);
var owner: Slot; hold: boolean; walker: 0..PENDING; owner_free: boolean; tail: boolean;
    frag_ready: boolean; frag_listed: boolean; early_ready: boolean; issue_common: boolean;
    issue_early: boolean; issue_late: boolean; issue_fresh: boolean; early_read: boolean;
    walk_continue: boolean; walk_read: boolean; c: Command; popped: boolean; release_pixel: Pixel;
    chosen: 0..PENDING; done: boolean; flushed: boolean; release: boolean; released: Address;
    new_token: Token; head_read: boolean; head_value: Head; progress: boolean; k: 0..PENDING;
    frag: Fragment; walk_end: boolean; age: 0..3; next: Fragment; next_valid: boolean;
    ahead_read: boolean; command_valid: boolean; pop: boolean; head_written: boolean; write_waits: boolean;
    ahead_blocked: boolean;
begin
  owner := phase;
  hold := queue_count + reads_in_flight() > HOLD_LEVEL;

  -- owner slot and its walk
  walker := PENDING;
  for j: 0..PENDING-1 do
    if j < in_flight then
      if insertion[j].stage = HEAD_WAIT | insertion[j].stage = HOP | insertion[j].stage = HELD then
        if insertion[j].slot = owner then walker := j; end;
      end;
    end;
  end;
  tail := false;
  if walker != PENDING then
    if insertion[walker].stage = HOP then
      tail := insertion[walker].capture.next = insertion[walker].address
              | insertion[walker].walked + 1 = LIMIT;
    end;
  end;
  owner_free := walker = PENDING | tail;
  walk_continue := false;
  if walker != PENDING & !hold then
    switch insertion[walker].stage
    case HEAD_WAIT: walk_continue := head_capture.valid;
    case HOP: walk_continue := !tail;
    case HELD: walk_continue := true;
    else
    end;
  end;

  -- issue of the FIFO head
  if fifo_count > 0 then
    frag := fifo[0];
    frag_ready := !pending(frag.pixel);
    frag_listed := listed[frag.pixel] & BYPASS_USES_LISTED;
  else
    undefine frag;
    frag_ready := false;
    frag_listed := false;
  end;
  next_valid := fifo_count > 1;
  if next_valid then
    next := fifo[1];
  else
    undefine next;
  end;
  early_ready := early_age >= 2;
  issue_common := frag_ready & in_flight < PENDING & undecided() < CONTEXTS;
  issue_early := issue_common & frag_listed & early_ready & owner_free;
  if issue_early then issue_early := head_capture.valid; end;
  issue_late := issue_common & frag_listed & early_age = 0 & owner_free;
  issue_fresh := issue_common & !frag_listed;
  if issue_common & frag_listed & early_ready then
    if !head_capture.valid then issue_fresh := true; end;
  end;
  early_read := (frag_ready | (!READ_AHEAD_GUARDED & fifo_count > 0)) & frag_listed & early_age = 0 & !issue_late;
  walk_read := walk_continue | (issue_early & !hold);

  -- write-back: one command a cycle, after walk reads on the pool and after issue's head reads
  command_valid := queue_count > 0;
  if command_valid then
    c := queue[0];
  else
    undefine c;
  end;
  pop := false;
  write_waits := false;
  if command_valid then
    write_waits := c.head_write & (early_read | issue_late) & !(c.pool_write & walk_read);
    pop := !(c.pool_write & walk_read) & !(write_waits & COMMANDS_WAIT_FOR_READS);
  end;
  head_written := false;
  if pop then head_written := c.head_write; end;

  -- head of the fragment behind the issuing one, while the head port is free
  ahead_read := (issue_early | issue_fresh) & next_valid;
  if ahead_read then
    ahead_read := listed[next.pixel]
                  & (!pending(next.pixel) | !NEXT_READ_CHECKS_PENDING)
                  & (next.pixel != frag.pixel | !NEXT_READ_CHECKS_ISSUING);
  end;
  ahead_blocked := ahead_read & head_written;
  if NEXT_READ_CHECKS_PORT then ahead_read := ahead_read & !head_written; end;
  head_read := early_read | issue_late | ahead_read;
  -- With two pixels and two pending entries the next pixel is always pending or the issuing one
  cover "next head read ahead" ahead_read | !NEXT_READ_REACHABLE;
  cover "next head read gives way to a head write" ahead_blocked | !NEXT_READ_BLOCKED_REACHABLE;
  cover "head write waits for issue's head read" write_waits;
  progress := walk_read | head_read | head_read_last | issue_fresh;

  popped := false;
  if pop then
    if c.pool_write then pool[c.address] := c.entry; end;
    if c.head_write then
      head[c.pixel] := c.head;
      listed[c.pixel] := c.head.valid;
    end;
    for j: 0..QUEUE_DEPTH-2 do queue[j] := queue[j + 1]; end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
    if c.release then
      popped := true;
      release_pixel := c.pixel;
    end;
    progress := true;
  end;

  -- stage t3 of the oldest entry token; a flush there holds the decision for a cycle
  release := false;
  flushed := false;
  walk_end := false;
  if token[TOKEN_STAGES].valid then
    token_stage(token[TOKEN_STAGES], release, released, flushed, walk_end);
    progress := true;
  end;

  -- decision, one a cycle, in issue order
  if !flushed & !hold then
    chosen := PENDING;
    done := false;
    for j: 0..PENDING-1 do
      if !done & j < in_flight & insertion[j].stage != DECIDED then
        if insertion[j].stage = WALKED then
          chosen := j;
          done := true;
        elsif IN_ORDER_DECIDE then
          done := true;
        end;
      end;
    end;
    if chosen != PENDING then
      decide(insertion[chosen]);
      insertion[chosen].stage := DECIDED;
      undefine insertion[chosen].slot;
      undefine insertion[chosen].head;
      undefine insertion[chosen].address;
      undefine insertion[chosen].capture;
      undefine insertion[chosen].walk;
      undefine insertion[chosen].walked;
      undefine insertion[chosen].remaining;
      undefine insertion[chosen].fragment.mask;
      undefine insertion[chosen].fragment.depth;
      undefine insertion[chosen].fragment.surface;
      progress := true;
    end;
  end;

  -- the free map takes the unlinked entry back at the end of stage t3, and the walk is ready a cycle later
  -- Its words are dropped here, so that a later read of the entry before it is written again is an error.
  if release then
    free[released] := true;
    undefine pool[released];
  end;
  if walk_end then insertion[find(token[TOKEN_STAGES].pixel)].stage := WALKED; end;

  -- owner slot: head capture, hop correction, next read
  undefine new_token;
  new_token.valid := false;
  if walker != PENDING then
    alias ins: insertion[walker] do
      switch ins.stage
      case HEAD_WAIT:
        assert head_capture.valid = head[ins.fragment.pixel].valid
               & (!head_capture.valid | head_capture.pointer = head[ins.fragment.pixel].pointer)
               "walk starts from the current head";
        ins.head := head_capture;
        if !head_capture.valid then
          ins.stage := WALKED;
          undefine ins.address;
        else
          ins.address := head_capture.pointer;
          if walk_continue then
            ins.capture := pool[ins.address];
            ins.stage := HOP;
          else
            ins.stage := HELD;
          end;
        end;
      case HOP:
        ins.walk[ins.walked].address := ins.address;
        ins.walk[ins.walked].mask := ins.capture.mask;
        ins.walk[ins.walked].depth := ins.capture.depth;
        ins.walk[ins.walked].surface := ins.capture.surface;
        ins.walk[ins.walked].next := ins.capture.next;
        test_entry(ins.walk[ins.walked], ins.fragment, ins.remaining);
        new_token.valid := true;
        new_token.pixel := ins.fragment.pixel;
        new_token.index := ins.walked;
        new_token.last := tail;
        ins.walked := ins.walked + 1;
        if tail then
          ins.stage := TOKENS;
          undefine ins.address;
        else
          ins.address := ins.capture.next;
          if walk_continue then
            ins.capture := pool[ins.address];
          else
            ins.stage := HELD;
          end;
        end;
        if ins.stage != HOP then undefine ins.capture; end;
      case HELD:
        if walk_continue then
          ins.capture := pool[ins.address];
          ins.stage := HOP;
        end;
      else
      end;
    end;
  end;

  -- issue
  if issue_early | issue_late | issue_fresh then
    k := in_flight;
    undefine insertion[k];
    insertion[k].fragment := frag;
    insertion[k].remaining := frag.mask;
    insertion[k].walked := 0;
    if issue_fresh then
      insertion[k].stage := WALKED;
      insertion[k].head.valid := false;
    else
      insertion[k].slot := owner;
      if issue_late then
        insertion[k].stage := HEAD_WAIT;
      else
        assert head_capture.valid = head[frag.pixel].valid
               & (!head_capture.valid | head_capture.pointer = head[frag.pixel].pointer)
               "walk starts from the current head";
        insertion[k].head := head_capture;
        insertion[k].address := head_capture.pointer;
        if hold then
          insertion[k].stage := HELD;
        else
          insertion[k].capture := pool[insertion[k].address];
          insertion[k].stage := HOP;
        end;
      end;
    end;
    in_flight := in_flight + 1;
    for j: 0..FIFO_DEPTH-1 do
      if j + 1 < FIFO_DEPTH then fifo[j] := fifo[j + 1]; end;
    end;
    fifo_count := fifo_count - 1;
    undefine fifo[fifo_count];
  end;

  -- head read of issue or ahead of it; in a write cycle the SRAM's output shows the written word
  undefine head_value;
  if head_read then
    if head_written then
      head_value := c.head;
    elsif ahead_read then
      head_value := head[next.pixel];
    else
      head_value := head[frag.pixel];
    end;
  end;

  -- age the early head read until its fragment leaves the FIFO
  age := early_age;
  if issue_early | issue_late | issue_fresh then
    if ahead_read then
      early_age := 1;
    else
      early_age := 0;
    end;
  elsif early_read | early_age = 1 | early_age = 2 then
    early_age := early_age + 1;
  end;

  -- head read data: SRAM output, then the capture register
  if head_read_last then head_capture := head_out; end;
  head_read_last := head_read;
  head_out := head_value;
  if early_age < 2 & !(exists j: 0..PENDING-1 do j < in_flight & insertion[j].stage = HEAD_WAIT end) then
    undefine head_capture;
  end;

  -- mask-update stages advance
  for j: 1..TOKEN_STAGES do
    if j < TOKEN_STAGES then token[TOKEN_STAGES + 1 - j] := token[TOKEN_STAGES - j]; end;
  end;
  token[1] := new_token;
  for k: 1..TOKEN_STAGES do
    if !token[k].valid then
      undefine token[k];
      token[k].valid := false;
    end;
  end;

  -- the pending entry leaves with its last write
  if popped then retire(release_pixel); end;

  -- watch for a pipeline that holds work and does nothing
  progress := progress | issue_early | issue_late | new_token.valid | age != early_age
              | exists k: 1..TOKEN_STAGES do token[k].valid end;
  if in_flight = 0 & fifo_count = 0 then
    quiet := 0;
  elsif progress then
    quiet := 0;
  else
    assert quiet + 1 < QUIET_LIMIT "no deadlock";
    quiet := quiet + 1;
  end;

  -- the slots are alike while both are idle, so count such states once
  if in_flight = 0 & !(exists k: 1..TOKEN_STAGES do token[k].valid end) then
    phase := 0;
  else
    phase := 1 - phase;
  end;

  -- new fragment from the FIFO input
  if arrival then
    arrived := arrived + 1;
    fifo[fifo_count] := f;
    fifo_count := fifo_count + 1;
    reference_insert(f);
  end;
end;

startstate "tile start"
begin
  clear_tile();
  undefine fifo;
  fifo_count := 0;
  undefine insertion;
  in_flight := 0;
  phase := 0;
  early_age := 0;
  head_read_last := false;
  undefine head_out;
  undefine head_capture;
  for k: 1..TOKEN_STAGES do
    undefine token[k];
    token[k].valid := false;
  end;
  undefine queue;
  queue_count := 0;
  quiet := 0;
end;

-- masks 01 and 11 only: sample 1 is reached through merges and absorbs
ruleset p: Pixel; code: 1..3; d: Depth; s: Surface do
  rule "cycle with a fragment"
    fifo_count < FIFO_DEPTH & arrived < TILE_FRAGMENTS & (FULL_MASKS | code != 2)
  ==>
  var f: Fragment;
  begin
    f.pixel := p;
    f.mask[0] := code % 2 = 1;
    f.mask[1] := code >= 2;
    f.depth := d;
    f.surface := s;
    clock(true, f);
  end;
end;

rule "idle cycle"
  true
==>
var f: Fragment;
begin
  undefine f;
  clock(false, f);
end;

-- resolve clears the head-valid bits and the free map for the next tile
rule "tile end"
  fifo_count = 0 & in_flight = 0 & early_age = 0 & !head_read_last
==>
begin
  clear_tile();
end;

-- memory lists as seen from the head-valid bits and the heads
function in_pipeline(p: Pixel): boolean;
begin
  return exists j: 0..PENDING-1 do j < in_flight & insertion[j].fragment.pixel = p end;
end;

function busy(p: Pixel): boolean;
begin
  return in_pipeline(p) | (exists j: 0..FIFO_DEPTH-1 do j < fifo_count & fifo[j].pixel = p end);
end;

-- visits of entry a from the lists of pixels outside the pipeline
function visits(a: Address): 0..PIXELS*(LIMIT+1);
var n: 0..PIXELS*(LIMIT+1); at: Address; steps: 0..LIMIT+1;
begin
  n := 0;
  for p: Pixel do
    if listed[p] & !in_pipeline(p) then
      at := head[p].pointer;
      steps := 0;
      while steps <= LIMIT do
        if at = a then n := n + 1; end;
        steps := steps + 1;
        if pool[at].next = at then
          steps := LIMIT + 1;
        else
          at := pool[at].next;
        end;
      end;
    end;
  end;
  return n;
end;

function list_length(p: Pixel): 0..LIMIT+1;
var n: 0..LIMIT+1; at: Address;
begin
  if !listed[p] then return 0; end;
  at := head[p].pointer;
  n := 1;
  while pool[at].next != at & n <= LIMIT do
    at := pool[at].next;
    n := n + 1;
  end;
  return n;
end;

function matches_reference(p: Pixel): boolean;
var at: Address;
begin
  if list_length(p) != reference_length[p] then return false; end;
  if !listed[p] then return true; end;
  at := head[p].pointer;
  for i: 0..LIMIT-1 do
    if i < reference_length[p] then
      if pool[at].mask != reference[p][i].mask | pool[at].depth != reference[p][i].depth
         | pool[at].surface != reference[p][i].surface then
        return false;
      end;
      at := pool[at].next;
    end;
  end;
  return true;
end;

function sample_owners(p: Pixel; s: Sample): 0..LIMIT+1;
var n: 0..LIMIT+1; at: Address; steps: 0..LIMIT+1;
begin
  n := 0;
  if !listed[p] then return 0; end;
  at := head[p].pointer;
  steps := 0;
  while steps < LIMIT do
    if pool[at].mask[s] then n := n + 1; end;
    steps := steps + 1;
    if pool[at].next = at then
      steps := LIMIT;
    else
      at := pool[at].next;
    end;
  end;
  return n;
end;

invariant "head-valid bit equals the head of every pixel outside the pipeline"
  forall p: Pixel do in_pipeline(p) | !listed[p] | head[p].valid end;

invariant "no entry reached twice and no loop"
  forall a: Address do visits(a) <= 1 end;

invariant "no list longer than the limit"
  forall p: Pixel do in_pipeline(p) | list_length(p) <= LIMIT end;

invariant "no entry of a list outside the pipeline is free"
  forall a: Address do visits(a) = 0 | !free[a] end;

invariant "every entry on one list or free"
  in_flight > 0 | forall a: Address do (free[a] & visits(a) = 0) | (!free[a] & visits(a) = 1) end;

invariant "each sample owned by at most one fragment"
  forall p: Pixel do forall s: Sample do busy(p) | sample_owners(p, s) <= 1 end end;

invariant "each pixel equals sequential insertion in arrival order"
  forall p: Pixel do busy(p) | matches_reference(p) end;

invariant "counters equal the reference when idle"
  in_flight > 0 | fifo_count > 0
  | (free_count = reference_free & empty_count = reference_empty);

function free_entries(): 0..POOL;
var n: 0..POOL;
begin
  n := 0;
  for a: Address do if free[a] then n := n + 1; end; end;
  return n;
end;

function empty_lists(): 0..PIXELS;
var n: 0..PIXELS;
begin
  n := 0;
  for p: Pixel do if !listed[p] then n := n + 1; end; end;
  return n;
end;

invariant "counters agree with the free map and heads when idle"
  in_flight > 0 | (free_count = free_entries() & empty_count = empty_lists());
