-- Insertion pipeline, cycle by cycle

const
  PIXELS: 2;
  POOL: 3;
  LIMIT: 2;
  SAMPLES: 2;
  SURFACES: 2;
  DEPTHS: 2;
  FIFO_DEPTH: 1;
  IN_FLIGHT: 2;
  IN_ORDER_DECIDE: true;
  FULL_MASKS: false;
  WRITE_LIST: LIMIT + 2;

type
  Pixel: scalarset(PIXELS);
  Address: 0..POOL-1;
  Sample: 0..SAMPLES-1;
  Mask: array [Sample] of boolean;
  Depth: 0..DEPTHS-1;
  Surface: scalarset(SURFACES);
  ListLength: 0..LIMIT;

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

  Write: record
    to_head: boolean;
    address: Address;
    entry: Entry;
    head: Head;
  end;

  Stage: enum { HEAD_ACCESS, HEAD_CORRECT, HOP_WAIT, HOP_ACCESS, HOP_CORRECT, WALKED, DECIDED };

  Insertion: record
    fragment: Fragment;
    stage: Stage;
    head: Head;
    address: Address;
    capture: Entry;
    walk: WorkList;
    walked: ListLength;
    writes: array [0..WRITE_LIST-1] of Write;
    write_count: 0..WRITE_LIST;
    write_next: 0..WRITE_LIST;
    unlinked: array [Address] of boolean;
    decide_rank: 0..IN_FLIGHT-1;
  end;

var
  pool: array [Address] of Entry;
  head: array [Pixel] of Head;
  free: array [Address] of boolean;
  free_count: 0..POOL;
  empty_count: 0..PIXELS;

  fifo: array [0..FIFO_DEPTH-1] of Fragment;
  fifo_count: 0..FIFO_DEPTH;

  -- pending table, oldest first
  insertion: array [0..IN_FLIGHT-1] of Insertion;
  in_flight: 0..IN_FLIGHT;

  -- sequential reference in arrival order
  reference: array [Pixel] of WorkList;
  reference_length: array [Pixel] of ListLength;
  reference_free: 0..POOL;
  reference_empty: 0..PIXELS;

-- insertion rules of one fragment on a walked list
procedure insert(var list: WorkList; length: ListLength; f: Fragment;
                 var free_entries: 0..POOL; var empty_lists: 0..PIXELS;
                 var allocate: boolean; var remaining: Mask);
var kept: ListLength; target: 0..LIMIT; any: boolean;
begin
  remaining := f.mask;
  allocate := false;

  -- depth test against every entry
  for i: 0..LIMIT-1 do
    if i < length then
      list[i].keep := true;
      list[i].changed := false;
      for s: Sample do
        if f.mask[s] & list[i].mask[s] then
          if list[i].surface = f.surface then
            remaining[s] := false;
          elsif f.depth < list[i].depth then
            list[i].mask[s] := false;
            list[i].changed := true;
          else
            remaining[s] := false;
          end;
        end;
      end;
    end;
  end;

  -- unlink emptied entries
  kept := 0;
  for i: 0..LIMIT-1 do
    if i < length then
      any := false;
      for s: Sample do any := any | list[i].mask[s]; end;
      if any then
        kept := kept + 1;
      else
        list[i].keep := false;
        free_entries := free_entries + 1;
      end;
    end;
  end;
  if length > 0 & kept = 0 then empty_lists := empty_lists + 1; end;

  any := false;
  for s: Sample do any := any | remaining[s]; end;
  if !any then return; end;

  -- merge into the first same-surface entry
  target := LIMIT;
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

procedure clear_tile();
begin
  undefine pool;
  for a: Address do free[a] := true; end;
  for p: Pixel do
    head[p].valid := false;
    undefine head[p].pointer;
  end;
  free_count := POOL;
  empty_count := PIXELS;
  undefine reference;
  for p: Pixel do reference_length[p] := 0; end;
  reference_free := POOL;
  reference_empty := PIXELS;
end;

-- sequential reference insertion at arrival
procedure reference_insert(f: Fragment);
var list: WorkList; allocate: boolean; remaining: Mask; length: 0..LIMIT;
begin
  list := reference[f.pixel];
  insert(list, reference_length[f.pixel], f, reference_free, reference_empty, allocate, remaining);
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

-- decide stage: rules applied, free map and counters updated, write list built
procedure decide(var ins: Insertion);
var allocate: boolean; remaining: Mask; new_address: Address; found: boolean;
    first_kept: 0..LIMIT; following: 0..LIMIT; next: Address; new_head: Head; w: Write;
begin
  insert(ins.walk, ins.walked, ins.fragment, free_count, empty_count, allocate, remaining);
  for a: Address do ins.unlinked[a] := false; end;
  for i: 0..LIMIT-1 do
    if i < ins.walked & !ins.walk[i].keep then
      free[ins.walk[i].address] := true;
      ins.unlinked[ins.walk[i].address] := true;
    end;
  end;

  first_kept := LIMIT;
  for i: 0..LIMIT-1 do
    if first_kept = LIMIT & i < ins.walked & ins.walk[i].keep then first_kept := i; end;
  end;

  ins.write_count := 0;
  ins.write_next := 0;
  undefine ins.writes;

  -- new entry first, so that no pointer reaches it before its words are written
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
    w.to_head := false;
    w.address := new_address;
    w.entry.mask := remaining;
    w.entry.depth := ins.fragment.depth;
    w.entry.surface := ins.fragment.surface;
    if first_kept = LIMIT then
      w.entry.next := new_address;
    else
      w.entry.next := ins.walk[first_kept].address;
    end;
    undefine w.head;
    ins.writes[ins.write_count] := w;
    ins.write_count := ins.write_count + 1;
  end;

  -- surviving entries whose mask or next pointer changes
  for i: 0..LIMIT-1 do
    if i < ins.walked & ins.walk[i].keep then
      following := LIMIT;
      for j: 0..LIMIT-1 do
        if following = LIMIT & j > i & j < ins.walked & ins.walk[j].keep then following := j; end;
      end;
      if following = LIMIT then
        next := ins.walk[i].address;
      else
        next := ins.walk[following].address;
      end;
      if ins.walk[i].changed | next != ins.walk[i].next then
        w.to_head := false;
        w.address := ins.walk[i].address;
        w.entry.mask := ins.walk[i].mask;
        w.entry.depth := ins.walk[i].depth;
        w.entry.surface := ins.walk[i].surface;
        w.entry.next := next;
        undefine w.head;
        ins.writes[ins.write_count] := w;
        ins.write_count := ins.write_count + 1;
      end;
    end;
  end;

  -- head last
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
  if new_head.valid != ins.head.valid | (new_head.valid & new_head.pointer != ins.head.pointer) then
    undefine w;
    w.to_head := true;
    w.head := new_head;
    ins.writes[ins.write_count] := w;
    ins.write_count := ins.write_count + 1;
  end;
end;

procedure retire(i: 0..IN_FLIGHT-1);
begin
  for a: Address do
    if insertion[i].unlinked[a] & free[a] then undefine pool[a]; end;
  end;
  for j: 0..IN_FLIGHT-1 do
    if j != i & j < in_flight & insertion[j].stage = DECIDED
       & insertion[j].decide_rank > insertion[i].decide_rank then
      insertion[j].decide_rank := insertion[j].decide_rank - 1;
    end;
  end;
  for j: 0..IN_FLIGHT-2 do
    if j >= i then insertion[j] := insertion[j + 1]; end;
  end;
  in_flight := in_flight - 1;
  undefine insertion[in_flight];
end;

function decided_count(): 0..IN_FLIGHT;
var n: 0..IN_FLIGHT;
begin
  n := 0;
  for i: 0..IN_FLIGHT-1 do
    if i < in_flight & insertion[i].stage = DECIDED then n := n + 1; end;
  end;
  return n;
end;

-- one clock cycle
procedure clock(arrival: boolean; f: Fragment);
var pool_busy: boolean; head_busy: boolean; i: 0..IN_FLIGHT; w: Write; slots: 0..IN_FLIGHT;
    chosen: 0..IN_FLIGHT; done: boolean; walking: boolean;
begin
  pool_busy := false;
  head_busy := false;

  -- write-back in decide order, ahead of reads on both ports
  chosen := IN_FLIGHT;
  for j: 0..IN_FLIGHT-1 do
    if j < in_flight & insertion[j].stage = DECIDED & insertion[j].decide_rank = 0 then chosen := j; end;
  end;
  if chosen != IN_FLIGHT then
    w := insertion[chosen].writes[insertion[chosen].write_next];
    if w.to_head then
      head[insertion[chosen].fragment.pixel] := w.head;
      head_busy := true;
    else
      pool[w.address] := w.entry;
      pool_busy := true;
    end;
    undefine insertion[chosen].writes[insertion[chosen].write_next];
    insertion[chosen].write_next := insertion[chosen].write_next + 1;
    if insertion[chosen].write_next = insertion[chosen].write_count then
      retire(chosen);
    end;
  end;

  -- walk stages, oldest first on the pool port
  for j: 0..IN_FLIGHT-1 do
    if j < in_flight then
      alias ins: insertion[j] do
        switch ins.stage
        case HEAD_ACCESS:
          ins.stage := HEAD_CORRECT;
        case HEAD_CORRECT:
          if ins.head.valid then
            ins.address := ins.head.pointer;
            ins.stage := HOP_WAIT;
          else
            ins.stage := WALKED;
            undefine ins.address;
          end;
        case HOP_ACCESS:
          ins.stage := HOP_CORRECT;
        case HOP_CORRECT:
          ins.walk[ins.walked].address := ins.address;
          ins.walk[ins.walked].mask := ins.capture.mask;
          ins.walk[ins.walked].depth := ins.capture.depth;
          ins.walk[ins.walked].surface := ins.capture.surface;
          ins.walk[ins.walked].next := ins.capture.next;
          ins.walked := ins.walked + 1;
          if ins.capture.next = ins.address | ins.walked = LIMIT then
            ins.stage := WALKED;
            undefine ins.address;
          else
            ins.address := ins.capture.next;
            ins.stage := HOP_WAIT;
          end;
          undefine ins.capture;
        else
        end;

        -- the correction cycle drives the next address in the same cycle
        if ins.stage = HOP_WAIT & !pool_busy then
          ins.capture := pool[ins.address];
          ins.stage := HOP_ACCESS;
          pool_busy := true;
        end;
      end;
    end;
  end;

  -- decide stage, one insertion a cycle
  chosen := IN_FLIGHT;
  done := false;
  for j: 0..IN_FLIGHT-1 do
    if !done & j < in_flight & insertion[j].stage != DECIDED then
      if insertion[j].stage = WALKED then
        chosen := j;
        done := true;
      elsif IN_ORDER_DECIDE then
        done := true;
      end;
    end;
  end;
  if chosen != IN_FLIGHT then
    insertion[chosen].decide_rank := decided_count();
    decide(insertion[chosen]);
    insertion[chosen].stage := DECIDED;
    undefine insertion[chosen].capture;
    undefine insertion[chosen].walk;
    undefine insertion[chosen].address;
    undefine insertion[chosen].walked;
    undefine insertion[chosen].head;
    undefine insertion[chosen].fragment.mask;
    undefine insertion[chosen].fragment.depth;
    undefine insertion[chosen].fragment.surface;
    if insertion[chosen].write_count = 0 then
      retire(chosen);
    end;
  end;

  -- issue in order, waiting on the pending table and the walk slots
  slots := 0;
  for j: 0..IN_FLIGHT-1 do
    if j < in_flight & insertion[j].stage != WALKED & insertion[j].stage != DECIDED then
      slots := slots + 1;
    end;
  end;
  if fifo_count > 0 & in_flight < IN_FLIGHT & slots < 2 & !head_busy
     & forall j: 0..IN_FLIGHT-1 do j >= in_flight | insertion[j].fragment.pixel != fifo[0].pixel end then
    undefine insertion[in_flight];
    insertion[in_flight].fragment := fifo[0];
    insertion[in_flight].head := head[fifo[0].pixel];
    insertion[in_flight].stage := HEAD_ACCESS;
    insertion[in_flight].walked := 0;
    insertion[in_flight].write_count := 0;
    insertion[in_flight].write_next := 0;
    insertion[in_flight].decide_rank := 0;
    in_flight := in_flight + 1;
    for j: 0..FIFO_DEPTH-1 do
      if j + 1 < FIFO_DEPTH then fifo[j] := fifo[j + 1]; end;
    end;
    fifo_count := fifo_count - 1;
    undefine fifo[fifo_count];
  end;

  -- new fragment from the FIFO input
  if arrival then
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
end;

-- masks 01 and 11 only: sample 1 is reached through merges and absorbs
ruleset p: Pixel; code: 1..3; d: Depth; s: Surface do
  rule "cycle with a fragment"
    fifo_count < FIFO_DEPTH & (FULL_MASKS | code != 2)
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

-- resolve clears the heads and the free map for the next tile
rule "tile end"
  fifo_count = 0 & in_flight = 0
==>
begin
  clear_tile();
end;

-- memory lists as seen from the heads
function visits(a: Address): 0..PIXELS*(LIMIT+1);
var n: 0..PIXELS*(LIMIT+1); at: Address; steps: 0..LIMIT+1;
begin
  n := 0;
  for p: Pixel do
    if head[p].valid then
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
  if !head[p].valid then return 0; end;
  at := head[p].pointer;
  n := 1;
  while pool[at].next != at & n <= LIMIT do
    at := pool[at].next;
    n := n + 1;
  end;
  return n;
end;

function busy(p: Pixel): boolean;
begin
  return (exists j: 0..IN_FLIGHT-1 do j < in_flight & insertion[j].fragment.pixel = p end)
    | (exists j: 0..FIFO_DEPTH-1 do j < fifo_count & fifo[j].pixel = p end);
end;

function matches_reference(p: Pixel): boolean;
var at: Address;
begin
  if list_length(p) != reference_length[p] then return false; end;
  if !head[p].valid then return true; end;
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

function decided_pending(): boolean;
begin
  return exists j: 0..IN_FLIGHT-1 do j < in_flight & insertion[j].stage = DECIDED end;
end;

invariant "no entry reached twice and no loop"
  forall a: Address do visits(a) <= 1 end;

invariant "no list longer than the limit"
  forall p: Pixel do list_length(p) <= LIMIT end;

invariant "every entry on one list or free"
  forall a: Address do
    (free[a] & visits(a) = 0) | (!free[a] & visits(a) = 1) | decided_pending()
  end;

function sample_owners(p: Pixel; s: Sample): 0..LIMIT+1;
var n: 0..LIMIT+1; at: Address; steps: 0..LIMIT+1;
begin
  n := 0;
  if !head[p].valid then return 0; end;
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
  for p: Pixel do if !head[p].valid then n := n + 1; end; end;
  return n;
end;

invariant "counters agree with the free map and heads when idle"
  in_flight > 0 | (free_count = free_entries() & empty_count = empty_lists());
