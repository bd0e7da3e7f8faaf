-- Tile lifecycle

const
  TILES: 2;
  KEYS: 2;
  SLOTS: 2;
  LANES: 2;
  UNFREED: 2;
  DATA_DEPTH: 2;

  -- Set false to let the L1 crossing clear before the core has seen every
  -- popped tag. A tile whose last beat left just before the reset is then sent again.
  DONE_BEFORE_CLEAR: true;

  -- Set false to pop the tag when beat 47 is read from the FIFO into the output
  -- register. A reset then loses that beat while the tile is freed.
  POP_AT_TRANSFER: true;

  -- Set false to leave a tile closed when a cancel takes back a claim after it
  -- closed complete. The tile then leaves as complete with that slot empty.
  REOPEN: true;

type
  Tile: scalarset(TILES);
  Key: scalarset(KEYS);
  Slot: 0..SLOTS-1;
  WriteCount: 0..SLOTS;
  ListCount: 0..UNFREED;
  ListIndex: 0..UNFREED-1;
  DataCount: 0..DATA_DEPTH;
  DataIndex: 0..DATA_DEPTH-1;

  TileState: enum { FREE, OPEN, CLOSING, QUEUED, DRAINING };

  -- one message per claimed PRB, from the claim until the matcher takes it back
  Message: enum { NONE, CLAIM, WRITE, LANDED, CANCEL };

  TileEntry: record
    state: TileState;
    key: Key;
    expired: boolean;
    present: array [Slot] of boolean;
    writes: WriteCount;
    message: array [Slot] of Message;
    landed: array [Slot] of boolean;
    delivered: boolean;
  end;

  Beat: record
    tile: Tile;
    slot: Slot;
  end;

  CrossingState: enum { RUN, STOPPED, CLEARED };

var
  tiles: array [Tile] of TileEntry;
  recent: array [Key] of boolean;

  -- drain port: tiles not yet freed, oldest first, and the one being sent
  unfreed: array [ListIndex] of Tile;
  unfreed_count: ListCount;
  sending: ListCount;
  next_slot: Slot;

  -- L1 crossing
  data: array [DataIndex] of Beat;
  data_count: DataCount;
  tags: array [ListIndex] of Tile;
  tag_count: ListCount;
  output: Beat;
  output_valid: boolean;
  output_popped: boolean;
  popped: ListCount;
  crossing: CrossingState;

  -- L1 receiver
  receive_slot: Slot;

procedure clear_tile(t: Tile);
begin
  tiles[t].state := FREE;
  undefine tiles[t].key;
  undefine tiles[t].expired;
  undefine tiles[t].present;
  undefine tiles[t].writes;
  undefine tiles[t].landed;
  undefine tiles[t].delivered;
  for s: Slot do
    tiles[t].message[s] := NONE;
  end;
end;

procedure claim(t: Tile; s: Slot);
begin
  tiles[t].present[s] := true;
  tiles[t].writes := tiles[t].writes + 1;
  tiles[t].message[s] := CLAIM;
end;

function writes_in_lanes(): 0..TILES * SLOTS;
var
  n: 0..TILES * SLOTS;
begin
  n := 0;
  for t: Tile do
    for s: Slot do
      if tiles[t].message[s] = WRITE then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function messages_of(t: Tile): WriteCount;
var
  n: WriteCount;
begin
  n := 0;
  for s: Slot do
    if tiles[t].message[s] != NONE then
      n := n + 1;
    end;
  end;
  return n;
end;

function complete(t: Tile): boolean;
begin
  return forall s: Slot do tiles[t].present[s] end;
end;

function is_live(t: Tile): boolean;
begin
  return tiles[t].state != FREE;
end;

procedure clear_crossing();
begin
  data_count := 0;
  undefine data;
  tag_count := 0;
  undefine tags;
  output_valid := false;
  undefine output;
  output_popped := false;
  popped := 0;
  receive_slot := 0;
end;

startstate
begin
  for t: Tile do
    clear_tile(t);
  end;
  for k: Key do
    recent[k] := false;
  end;
  undefine unfreed;
  unfreed_count := 0;
  sending := 0;
  next_slot := 0;
  clear_crossing();
  crossing := RUN;
end;

-- Matcher: a PRB for key k in slot s
ruleset k: Key; s: Slot do
  rule "prb"
    true
  ==>
  var
    found: boolean;
  begin
    found := false;
    for t: Tile do
      if is_live(t) & tiles[t].key = k then
        found := true;
        switch tiles[t].state
          case OPEN:
            -- present: duplicate PRB, dropped
            if !tiles[t].present[s] then
              claim(t, s);
            end;
          case CLOSING, QUEUED, DRAINING:
            -- late PRB, dropped
        else
          error "PRB for a free tile";
        end;
      end;
    end;
    if !found & !recent[k] then
      -- allocate the first free tile; none free: overflow, dropped
      for t: Tile do
        if !found & !is_live(t) then
          found := true;
          for slot: Slot do
            assert tiles[t].message[slot] = NONE "tile reused with a message in flight";
            tiles[t].present[slot] := false;
            tiles[t].landed[slot] := false;
          end;
          tiles[t].state := OPEN;
          tiles[t].key := k;
          tiles[t].expired := false;
          tiles[t].writes := 0;
          tiles[t].delivered := false;
          claim(t, s);
        end;
      end;
    end;
  end;
end;

-- Matcher: close an open tile
ruleset t: Tile do
  rule "complete"
    tiles[t].state = OPEN & complete(t)
  ==>
  begin
    tiles[t].state := CLOSING;
  end;

  rule "expire"
    tiles[t].state = OPEN
  ==>
  begin
    tiles[t].state := CLOSING;
    tiles[t].expired := true;
  end;

  rule "queue"
    tiles[t].state = CLOSING & tiles[t].writes = 0
  ==>
  begin
    for s: Slot do
      assert tiles[t].message[s] = NONE "tile queued with a write in flight";
    end;
    assert tiles[t].expired | complete(t) "tile queued complete with a slot empty";
    tiles[t].state := QUEUED;
  end;
end;

-- Recently freed key ages out, or is pushed out by newer ones
ruleset k: Key do
  rule "forget key"
    recent[k]
  ==>
  begin
    recent[k] := false;
  end;
end;

-- Dispatcher, lanes and grid
ruleset t: Tile; s: Slot do
  rule "issue write"
    tiles[t].message[s] = CLAIM & writes_in_lanes() < LANES
  ==>
  begin
    switch tiles[t].state
      case OPEN, CLOSING:
        tiles[t].message[s] := WRITE;
    else
      error "write issued for a tile that is not open or closing";
    end;
  end;

  rule "cancel"
    tiles[t].message[s] = CLAIM
  ==>
  begin
    tiles[t].message[s] := CANCEL;
  end;

  rule "write lands"
    tiles[t].message[s] = WRITE
  ==>
  begin
    switch tiles[t].state
      case OPEN, CLOSING:
        assert tiles[t].present[s] "write into a slot that is not claimed";
        tiles[t].landed[s] := true;
        tiles[t].message[s] := LANDED;
    else
      error "write lands in a tile that is not open or closing";
    end;
  end;

  rule "write ack"
    tiles[t].message[s] = LANDED
  ==>
  begin
    switch tiles[t].state
      case OPEN, CLOSING:
        assert tiles[t].writes > 0 "write ack with no write counted";
        tiles[t].writes := tiles[t].writes - 1;
        tiles[t].message[s] := NONE;
    else
      error "write ack for a tile that is not open or closing";
    end;
  end;

  rule "cancel taken"
    tiles[t].message[s] = CANCEL
  ==>
  begin
    switch tiles[t].state
      case OPEN, CLOSING:
        assert tiles[t].present[s] & tiles[t].writes > 0 "cancel of a PRB that is not claimed";
        tiles[t].present[s] := false;
        tiles[t].writes := tiles[t].writes - 1;
        tiles[t].message[s] := NONE;
        if REOPEN & !tiles[t].expired then
          tiles[t].state := OPEN;
        end;
    else
      error "cancel for a tile that is not open or closing";
    end;
  end;
end;

-- Drain: take a queued tile once every unfreed tile has been sent
ruleset t: Tile do
  rule "drain start"
    tiles[t].state = QUEUED & crossing = RUN
    & sending = unfreed_count & unfreed_count < UNFREED
  ==>
  begin
    tiles[t].state := DRAINING;
    unfreed[unfreed_count] := t;
    unfreed_count := unfreed_count + 1;
    next_slot := 0;
  end;
end;

-- Drain: one beat, with the tag on the first
rule "drain beat"
  crossing = RUN & sending < unfreed_count & data_count < DATA_DEPTH
  & (next_slot != 0 | tag_count < UNFREED)
==>
var
  t: Tile;
begin
  t := unfreed[sending];
  assert tiles[t].state = DRAINING "beat of a tile that is not draining";
  if tiles[t].present[next_slot] then
    assert tiles[t].landed[next_slot] "slot read before its write landed";
  end;

  if next_slot = 0 then
    tags[tag_count] := t;
    tag_count := tag_count + 1;
  end;

  data[data_count].tile := t;
  data[data_count].slot := next_slot;
  data_count := data_count + 1;

  if next_slot = SLOTS - 1 then
    sending := sending + 1;
    next_slot := 0;
  else
    next_slot := next_slot + 1;
  end;
end;

-- L1 side: tag pop with the last beat
procedure pop_tag(t: Tile);
begin
  assert tag_count > 0 & tags[0] = t "last beat under another tile's tag";
  assert !tiles[t].delivered "tile delivered twice";
  tiles[t].delivered := true;
  for i: ListIndex do
    if i < tag_count - 1 then
      tags[i] := tags[i + 1];
    end;
  end;
  undefine tags[tag_count - 1];
  tag_count := tag_count - 1;
  popped := popped + 1;
end;

rule "fifo read"
  crossing = RUN & data_count > 0 & !output_valid
==>
begin
  output := data[0];
  output_valid := true;
  for i: DataIndex do
    if i < data_count - 1 then
      data[i] := data[i + 1];
    end;
  end;
  undefine data[data_count - 1];
  data_count := data_count - 1;
  if !POP_AT_TRANSFER & output.slot = SLOTS - 1 then
    pop_tag(output.tile);
    output_popped := true;
  end;
end;

-- L1 side: transfer to the receiver, which checks tag and beat order
rule "transfer"
  crossing = RUN & output_valid
==>
var
  t: Tile;
begin
  t := output.tile;
  assert output.slot = receive_slot "beats out of order";
  if output.slot != SLOTS - 1 then
    assert tag_count > 0 & tags[0] = t "beat under another tile's tag";
    receive_slot := receive_slot + 1;
  elsif output_popped then
    -- tag popped on the FIFO read, tile may be released already
    receive_slot := 0;
  else
    receive_slot := 0;
    pop_tag(t);
  end;
  output_valid := false;
  output_popped := false;
  undefine output;
end;

-- Drain: free the oldest unfreed tile when the core sees its tag popped
rule "tile done"
  popped > 0
==>
var
  t: Tile;
begin
  assert unfreed_count > 0 & sending > 0 "tag popped for a tile not sent";
  t := unfreed[0];
  switch tiles[t].state
    case DRAINING:
      assert tiles[t].delivered "tile freed before its tag popped";
      recent[tiles[t].key] := true;
      clear_tile(t);
  else
    error "free of a tile that is not draining";
  end;
  for i: ListIndex do
    if i < unfreed_count - 1 then
      unfreed[i] := unfreed[i + 1];
    end;
  end;
  undefine unfreed[unfreed_count - 1];
  unfreed_count := unfreed_count - 1;
  sending := sending - 1;
  popped := popped - 1;
end;

-- L1 reset: both sides stop, then clear, then run
rule "l1 reset"
  crossing = RUN
==>
begin
  crossing := STOPPED;
end;

rule "l1 clear"
  crossing = STOPPED & (popped = 0 | !DONE_BEFORE_CLEAR)
==>
begin
  assert !output_popped "last beat cleared after its tile was released";
  clear_crossing();
  sending := 0;
  next_slot := 0;
  crossing := CLEARED;
end;

rule "l1 run"
  crossing = CLEARED
==>
begin
  crossing := RUN;
end;

invariant "one live tile per key"
  forall a: Tile do forall b: Tile do
    (a != b & is_live(a) & is_live(b)) -> tiles[a].key != tiles[b].key
  end end;

invariant "write count matches the claims in flight"
  forall t: Tile do
    is_live(t) ->
      tiles[t].writes = messages_of(t)
  end;

invariant "draining tiles are on the port"
  forall t: Tile do
    tiles[t].state = DRAINING ->
      exists i: ListIndex do i < unfreed_count & unfreed[i] = t end
  end;

liveness "every tile can be freed"
  forall t: Tile do tiles[t].state = FREE end
  & unfreed_count = 0 & crossing = RUN;
