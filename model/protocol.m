-- Tile and credit protocol

const
  SLICES: 2;
  DEPTH: 2;
  TAGS: 4;
  TILES: 4;
  MAX_FRAGMENTS: 2;
  LINK_DEPTH: 2;
  INJECT_ERRORS: true;
  STRICT_RECOVERY: false;

type
  SliceIndex: 0..SLICES-1;
  QueueLength: 0..SLICES;
  Credit: 0..DEPTH;
  TagValue: 0..TAGS-1;
  Serial: 0..TILES-1;
  FragmentIndex: 0..MAX_FRAGMENTS-1;
  TileSize: 1..MAX_FRAGMENTS;

  Fragment: record
    tag: TagValue;
    first: boolean;
    last: boolean;
    slice: SliceIndex;
    serial: Serial;
    index: FragmentIndex;
  end;

  SliceQueue: record
    entry: array [SliceIndex] of SliceIndex;
    count: QueueLength;
  end;

  RasterTile: record
    serial: Serial;
    slice: SliceIndex;
    size: TileSize;
    sent: 0..MAX_FRAGMENTS;
  end;

  SliceState: enum { INIT, IDLE, OPEN, RESOLVING };

var
  -- rasterizer
  raster_queue: SliceQueue;
  raster_tile: array [0..SLICES-1] of RasterTile;
  raster_open: 0..SLICES;
  raster_credit: array [SliceIndex] of Credit;
  raster_next: 0..TILES;

  -- link from the pin register to the dispatcher
  link: array [0..LINK_DEPTH-1] of Fragment;
  link_count: 0..LINK_DEPTH;

  -- dispatcher
  dispatch_queue: SliceQueue;
  dispatch_open: array [SliceIndex] of boolean;
  dispatch_tag: array [SliceIndex] of TagValue;
  dispatch_credit: array [SliceIndex] of Credit;
  owed: array [SliceIndex] of Credit;
  protocol_errors: 0..3;

  -- return path
  lane: array [SliceIndex] of Credit;
  pin: array [SliceIndex] of Credit;

  -- slices
  fifo: array [SliceIndex] of array [0..DEPTH-1] of Fragment;
  fifo_count: array [SliceIndex] of 0..DEPTH;
  state: array [SliceIndex] of SliceState;
  granted: array [SliceIndex] of Credit;
  open_tag: array [SliceIndex] of TagValue;
  open_serial: array [SliceIndex] of Serial;
  open_received: array [SliceIndex] of 0..MAX_FRAGMENTS;
  open_clean: array [SliceIndex] of boolean;

  -- observers
  injected: boolean;
  injected_serial: Serial;
  injected_kind: 1..2;
  tile_size: array [Serial] of TileSize;
  resolved: array [Serial] of 0..2;
  resolved_clean: array [Serial] of boolean;
  reset_done: boolean;

-- queue functions
procedure push(var queue: SliceQueue; slice: SliceIndex);
begin
  assert queue.count < SLICES "free-slice queue overflow";
  queue.entry[queue.count] := slice;
  queue.count := queue.count + 1;
end;

procedure remove(var queue: SliceQueue; slice: SliceIndex);
var position: 0..SLICES;
begin
  position := 0;
  while position < queue.count & queue.entry[position] != slice do
    position := position + 1;
  end;
  if position < queue.count then
    for i: 0..SLICES-2 do
      if i >= position & i + 1 < queue.count then
        queue.entry[i] := queue.entry[i + 1];
      end;
    end;
    queue.count := queue.count - 1;
    undefine queue.entry[queue.count];
  end;
end;

function same_queue(a: SliceQueue; b: SliceQueue): boolean;
begin
  if a.count != b.count then return false; end;
  for i: 0..SLICES-1 do
    if i < a.count & a.entry[i] != b.entry[i] then return false; end;
  end;
  return true;
end;

-- reset of the block and the rasterizer
procedure reset_all();
begin
  undefine raster_queue;
  raster_queue.count := 0;
  for k: SliceIndex do push(raster_queue, k); end;
  undefine raster_tile;
  raster_open := 0;
  raster_next := 0;
  undefine link;
  link_count := 0;
  undefine dispatch_queue;
  dispatch_queue.count := 0;
  for k: SliceIndex do push(dispatch_queue, k); end;
  undefine dispatch_tag;
  undefine fifo;
  undefine open_tag;
  undefine open_serial;
  undefine open_received;
  undefine open_clean;
  for k: SliceIndex do
    raster_credit[k] := 0;
    dispatch_open[k] := false;
    dispatch_credit[k] := 0;
    owed[k] := 0;
    lane[k] := 0;
    pin[k] := 0;
    fifo_count[k] := 0;
    state[k] := INIT;
    granted[k] := 0;
  end;
  protocol_errors := 0;
  injected := false;
  undefine injected_serial;
  undefine injected_kind;
  undefine tile_size;
  for t: Serial do
    resolved[t] := 0;
    resolved_clean[t] := false;
  end;
end;

procedure count_error();
begin
  if protocol_errors < 3 then protocol_errors := protocol_errors + 1; end;
end;

-- slice FIFO write
procedure deliver(f: Fragment);
begin
  if fifo_count[f.slice] = DEPTH then
    error "slice FIFO overflow";
  end;
  fifo[f.slice][fifo_count[f.slice]] := f;
  fifo_count[f.slice] := fifo_count[f.slice] + 1;
end;

procedure drop(f: Fragment);
begin
  owed[f.slice] := owed[f.slice] + 1;
  count_error();
end;

function holder(tag: TagValue): 0..SLICES;
begin
  for k: SliceIndex do
    if dispatch_open[k] & dispatch_tag[k] = tag then return k; end;
  end;
  return SLICES;
end;

startstate "reset"
begin
  reset_done := false;
  reset_all();
end;

-- core reset, once in any state
rule "rst_n"
  !reset_done
==>
begin
  reset_all();
  reset_done := true;
end;

-- rasterizer starts a tile on its queue head
ruleset size: TileSize do
  rule "rasterizer opens a tile"
    raster_next < TILES & raster_queue.count > 0
    & forall i: 0..SLICES-1 do
        i >= raster_open
        | (raster_tile[i].sent > 0 & raster_tile[i].serial % TAGS != raster_next % TAGS)
      end
  ==>
  begin
    raster_tile[raster_open].serial := raster_next;
    raster_tile[raster_open].slice := raster_queue.entry[0];
    raster_tile[raster_open].size := size;
    raster_tile[raster_open].sent := 0;
    raster_open := raster_open + 1;
    remove(raster_queue, raster_queue.entry[0]);
    tile_size[raster_next] := size;
    raster_next := raster_next + 1;
  end;
end;

-- rasterizer sends from the oldest open tile whose slice has a credit
-- fault 0 is none, 1 clears last, 2 replaces the tag by fault_tag
ruleset fault: 0..2; fault_tag: TagValue do
  rule "rasterizer sends"
    link_count < LINK_DEPTH
    & exists i: 0..SLICES-1 do i < raster_open & raster_credit[raster_tile[i].slice] > 0 end
  ==>
  var pick: 0..SLICES; f: Fragment;
  begin
    pick := 0;
    while raster_credit[raster_tile[pick].slice] = 0 do pick := pick + 1; end;

    f.tag := raster_tile[pick].serial % TAGS;
    f.first := raster_tile[pick].sent = 0;
    f.last := raster_tile[pick].sent + 1 = raster_tile[pick].size;
    f.slice := raster_tile[pick].slice;
    f.serial := raster_tile[pick].serial;
    f.index := raster_tile[pick].sent;

    -- inject at most one fault a run
    if fault != 0 then
      if !INJECT_ERRORS | injected then return; end;
      if fault = 1 then
        if !f.last then return; end;
        f.last := false;
      else
        if fault_tag = f.tag then return; end;
        f.tag := fault_tag;
      end;
      injected := true;
      injected_serial := f.serial;
      injected_kind := fault;
    elsif fault_tag != 0 then
      return;
    end;

    link[link_count] := f;
    link_count := link_count + 1;
    raster_credit[f.slice] := raster_credit[f.slice] - 1;
    raster_tile[pick].sent := raster_tile[pick].sent + 1;

    if raster_tile[pick].sent = raster_tile[pick].size then
      push(raster_queue, raster_tile[pick].slice);
      for i: 0..SLICES-2 do
        if i >= pick then raster_tile[i] := raster_tile[i + 1]; end;
      end;
      raster_open := raster_open - 1;
      undefine raster_tile[raster_open];
    end;
  end;
end;

-- dispatcher takes the fragment from the pin register
rule "dispatcher"
  link_count > 0
==>
var f: Fragment; k: SliceIndex; j: 0..SLICES;
begin
  f := link[0];
  for i: 0..LINK_DEPTH-2 do link[i] := link[i + 1]; end;
  link_count := link_count - 1;
  undefine link[link_count];
  k := f.slice;

  if dispatch_credit[k] = 0 then
    error "fragment arrives without a credit in the dispatcher's count";
  end;
  dispatch_credit[k] := dispatch_credit[k] - 1;

  j := holder(f.tag);
  if f.first then
    if j != SLICES then
      drop(f);
      return;
    end;

    -- realign on a first that names a slice other than the head
    if dispatch_queue.count = 0 | dispatch_queue.entry[0] != k then
      count_error();
      if dispatch_open[k] then
        dispatch_open[k] := false;
        undefine dispatch_tag[k];
      end;
    end;
    remove(dispatch_queue, k);
    dispatch_open[k] := true;
    dispatch_tag[k] := f.tag;
  elsif j = SLICES | j != k then
    drop(f);
    return;
  end;

  if f.last then
    dispatch_open[k] := false;
    undefine dispatch_tag[k];
    push(dispatch_queue, k);
  end;
  deliver(f);
end;

ruleset k: SliceIndex do

  -- initialization pass grants the credits one by one
  rule "slice grants an initial credit"
    state[k] = INIT
  ==>
  begin
    lane[k] := lane[k] + 1;
    granted[k] := granted[k] + 1;
    if granted[k] = DEPTH then state[k] := IDLE; end;
  end;

  rule "slice takes a fragment"
    fifo_count[k] > 0 & (state[k] = IDLE | state[k] = OPEN)
  ==>
  var f: Fragment;
  begin
    f := fifo[k][0];

    -- a first that meets an open tile ends that tile and waits for its resolve
    if f.first & state[k] = OPEN then
      state[k] := RESOLVING;
      return;
    end;

    for i: 0..DEPTH-2 do fifo[k][i] := fifo[k][i + 1]; end;
    fifo_count[k] := fifo_count[k] - 1;
    undefine fifo[k][fifo_count[k]];
    lane[k] := lane[k] + 1;

    if f.first then
      state[k] := OPEN;
      open_tag[k] := f.tag;
      open_serial[k] := f.serial;
      open_received[k] := 1;
      open_clean[k] := f.index = 0;
    else
      if state[k] != OPEN then error "fragment reaches a slice with no open tile"; end;
      if f.tag != open_tag[k] then error "fragment tag differs from the slice's open tile"; end;
      if f.serial != open_serial[k] | f.index != open_received[k] then
        open_clean[k] := false;
      end;
      if open_received[k] < MAX_FRAGMENTS then
        open_received[k] := open_received[k] + 1;
      end;
    end;

    if f.last then state[k] := RESOLVING; end;
  end;

  rule "slice resolves"
    state[k] = RESOLVING
  ==>
  var t: Serial;
  begin
    t := open_serial[k];
    if resolved[t] < 2 then resolved[t] := resolved[t] + 1; end;
    resolved_clean[t] := open_clean[k] & open_received[k] = tile_size[t];
    state[k] := IDLE;
    undefine open_tag[k];
    undefine open_serial[k];
    undefine open_received[k];
    undefine open_clean[k];
  end;

  -- return lane into the west strip, where the dispatcher counts it
  rule "credit reaches the west strip"
    lane[k] > 0
  ==>
  begin
    lane[k] := lane[k] - 1;
    pin[k] := pin[k] + 1;
    dispatch_credit[k] := dispatch_credit[k] + 1;
  end;

  rule "owed credit leaves the west strip"
    owed[k] > 0
  ==>
  begin
    owed[k] := owed[k] - 1;
    pin[k] := pin[k] + 1;
    dispatch_credit[k] := dispatch_credit[k] + 1;
  end;

  rule "rasterizer receives a credit"
    pin[k] > 0
  ==>
  begin
    pin[k] := pin[k] - 1;
    raster_credit[k] := raster_credit[k] + 1;
  end;

end;

rule "stream finished"
  raster_next = TILES & raster_open = 0 & link_count = 0
  & forall k: SliceIndex do
      fifo_count[k] = 0 & state[k] != RESOLVING & state[k] != INIT
      & lane[k] = 0 & pin[k] = 0 & owed[k] = 0
    end
==>
begin
end;

-- credits held per slice
function on_link(k: SliceIndex): 0..LINK_DEPTH;
var n: 0..LINK_DEPTH;
begin
  n := 0;
  for i: 0..LINK_DEPTH-1 do
    if i < link_count & link[i].slice = k then n := n + 1; end;
  end;
  return n;
end;

invariant "credit conservation"
  forall k: SliceIndex do
    raster_credit[k] + pin[k] + on_link(k) + owed[k] + fifo_count[k] + lane[k]
      + (DEPTH - granted[k]) = DEPTH
  end;

invariant "dispatcher credit count tracks the rasterizer's"
  forall k: SliceIndex do
    dispatch_credit[k] = raster_credit[k] + pin[k] + on_link(k)
  end;

invariant "queues agree when the link is idle"
  injected | link_count > 0
  | (exists i: 0..SLICES-1 do i < raster_open & raster_tile[i].sent = 0 end)
  | same_queue(raster_queue, dispatch_queue);

invariant "no protocol error without a fault"
  injected | protocol_errors = 0;

invariant "every tile resolved at most once"
  forall t: Serial do resolved[t] <= 1 end;

function stream_ended(): boolean;
begin
  return raster_next = TILES & raster_open = 0 & link_count = 0
    & forall k: SliceIndex do
        fifo_count[k] = 0 & state[k] != RESOLVING & lane[k] = 0 & pin[k] = 0 & owed[k] = 0
      end;
end;

-- tiles other than the faulty one that resolved damaged, or never resolved
function damaged(): 0..TILES;
var n: 0..TILES;
begin
  n := 0;
  for t: Serial do
    if !(injected & injected_serial = t) then
      if (resolved[t] > 0 & !resolved_clean[t]) | (resolved[t] = 0 & stream_ended()) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- a wrong tag on a first can also cost the tile that owns that tag
invariant "recovery within one tile"
  !injected & damaged() = 0
  | injected & (damaged() = 0 | (!STRICT_RECOVERY & injected_kind = 2 & damaged() = 1));
