-- Matcher pipeline

const
  LINKS: 2;
  KEYS: 2;
  TILES: 2;
  SLOTS: 2;

  -- One command credit a link instead of four keeps the run to a few minutes.
  -- A link then never has two headers in the pipeline, and the two links give
  -- the same collisions.
  CREDITS: 1;

  -- Set false to drop the comparison with allocations made ahead in the pipeline.
  -- Two headers of one block a cycle apart then allocate two tiles for one key.
  BYPASS: true;

  -- Cycle 3 check of the tile found in cycle 1: 0 trusts the cycle 1 state,
  -- 1 reads the state again, 2 reads the state and the key again.
  RECHECK: 2;

  -- Set false to let a request killed in stages 0 to 3 keep its command credit.
  KILL_RETURNS_CREDIT: true;

  -- Set false to let the command register of a killed link reach the dispatcher.
  KILL_TAKES_COMMAND: true;

type
  Link: 0..LINKS-1;
  LinkOrNone: 0..LINKS;
  Key: scalarset(KEYS);
  Tile: 0..TILES-1;
  Slot: 0..SLOTS-1;
  Mask: array [Slot] of boolean;
  WriteCount: 0..TILES * SLOTS;
  Credit: 0..CREDITS;
  QueueIndex: 0..CREDITS-1;
  Age: 0..3;
  Block: 0..1;

  TileState: enum { FREE, OPEN, CLOSING, QUEUED };

  TileEntry: record
    state: TileState;
    key: Key;
    present: Mask;
    writes: WriteCount;
  end;

  -- section header staged by the dispatcher
  Header: record
    valid: boolean;
    key: array [Block] of Key;
    slots: Mask;
    blocks: 1..2;
  end;

  -- block request in stages 0 to 3
  Request: record
    valid: boolean;
    link: Link;
    key: Key;
    slots: Mask;
    age: Age;
    block: Block;
    last: boolean;
    hit: boolean;
    hit_tile: Tile;
    hit_open: boolean;
    recent: boolean;
  end;

  Command: record
    valid: boolean;
    link: Link;
    tile: Tile;
    keep: Mask;
    age: Age;
    block: Block;
    last: boolean;
  end;

var
  tiles: array [Tile] of TileEntry;
  recent: array [Key] of boolean;
  credits: array [Link] of Credit;
  offer: array [Link] of Header;
  priority: Link;

  -- stage 0 holds a header for its later blocks
  iterator: Request;
  stage1: Request;
  stage2: Request;
  stage3: Request;
  command: Command;

  -- dispatcher command FIFOs
  queue: array [Link] of array [QueueIndex] of Command;
  queue_count: array [Link] of Credit;

  -- next command each link expects, as headers accepted since its own (3: the next header)
  expect_age: array [Link] of Age;
  expect_block: array [Link] of Block;

procedure clear_request(var r: Request);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_command(var c: Command);
begin
  undefine c;
  c.valid := false;
end;

procedure clear_offer(l: Link);
begin
  undefine offer[l];
  offer[l].valid := false;
end;

procedure free_tile(t: Tile);
begin
  undefine tiles[t];
  tiles[t].state := FREE;
end;

function claimed(c: Command): WriteCount;
var
  n: WriteCount;
begin
  n := 0;
  if c.valid then
    for s: Slot do
      if c.keep[s] then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function claims_on(t: Tile): WriteCount;
var
  n: WriteCount;
begin
  n := 0;
  if command.valid & claimed(command) > 0 & command.tile = t then
    n := n + claimed(command);
  end;
  for l: Link do
    for i: QueueIndex do
      if i < queue_count[l] then
        if claimed(queue[l][i]) > 0 & queue[l][i].tile = t then
          n := n + claimed(queue[l][i]);
        end;
      end;
    end;
  end;
  return n;
end;

function in_flight(l: Link): 0..CREDITS + 8;
var
  n: 0..CREDITS + 8;
begin
  n := queue_count[l];
  if stage1.valid & stage1.link = l then n := n + 1; end;
  if stage2.valid & stage2.link = l then n := n + 1; end;
  if stage3.valid & stage3.link = l then n := n + 1; end;
  if command.valid & command.link = l then n := n + 1; end;
  return n;
end;

function busy(l: Link): boolean;
begin
  return offer[l].valid | in_flight(l) > 0 | (iterator.valid & iterator.link = l);
end;

-- Dispatcher: return the claims of a command that will never be consumed
procedure cancel(c: Command);
begin
  if claimed(c) > 0 then
    switch tiles[c.tile].state
      case OPEN, CLOSING:
        for s: Slot do
          if c.keep[s] then
            tiles[c.tile].present[s] := false;
            tiles[c.tile].writes := tiles[c.tile].writes - 1;
          end;
        end;
    else
      error "cancel for a tile that is not open or closing";
    end;
  end;
end;

-- Dispatcher: take a command from the matcher and check its order
procedure take_command(c: Command);
var
  l: Link;
begin
  l := c.link;
  assert c.age = expect_age[l] & c.block = expect_block[l]
    "command lost, repeated or from a killed section";
  if c.last then
    expect_age[l] := (expect_age[l] + 3) % 4;
    expect_block[l] := 0;
  else
    expect_block[l] := expect_block[l] + 1;
  end;
  assert queue_count[l] < CREDITS "command FIFO overflow";
  queue[l][queue_count[l]] := c;
  queue_count[l] := queue_count[l] + 1;
end;

procedure age_request(var r: Request; l: Link);
begin
  if r.valid & r.link = l then
    r.age := (r.age + 1) % 4;
  end;
end;

procedure age_command(var c: Command; l: Link);
begin
  if c.valid & c.link = l then
    c.age := (c.age + 1) % 4;
  end;
end;

-- Count every item of link l as one header older, except the header just accepted
procedure age_link(l: Link);
begin
  age_request(stage2, l);
  age_request(stage3, l);
  age_command(command, l);
  for i: QueueIndex do
    if i < queue_count[l] then
      queue[l][i].age := (queue[l][i].age + 1) % 4;
    end;
  end;
  expect_age[l] := (expect_age[l] + 1) % 4;
end;

startstate
begin
  for t: Tile do
    free_tile(t);
  end;
  for k: Key do
    recent[k] := false;
  end;
  for l: Link do
    credits[l] := CREDITS;
    clear_offer(l);
    undefine queue[l];
    queue_count[l] := 0;
    expect_age[l] := 3;
    expect_block[l] := 0;
  end;
  priority := 0;
  clear_request(iterator);
  clear_request(stage1);
  clear_request(stage2);
  clear_request(stage3);
  clear_command(command);
end;

-- Link: stage a header of one PRB
ruleset l: Link; k: Key; s: Slot do
  rule "offer one block"
    !offer[l].valid
  ==>
  begin
    offer[l].valid := true;
    offer[l].key[0] := k;
    for i: Slot do
      offer[l].slots[i] := i = s;
    end;
    offer[l].blocks := 1;
  end;
end;

-- Link: stage a header of two blocks, the last PRB of one and the first of the next
ruleset l: Link; k0: Key; k1: Key do
  rule "offer two blocks"
    !offer[l].valid & k0 != k1
  ==>
  begin
    offer[l].valid := true;
    offer[l].key[0] := k0;
    offer[l].key[1] := k1;
    offer[l].slots[0] := false;
    offer[l].slots[1] := true;
    offer[l].blocks := 2;
  end;
end;

-- One core cycle, with link_kill raised for one link or none
ruleset kill: LinkOrNone do
  rule "cycle"
    true
  ==>
  var
    next1: Request;
    next2: Request;
    next3: Request;
    next_command: Command;
    chosen: LinkOrNone;
    allocated: boolean;
    allocated_tile: Tile;
    use_hit: boolean;
    t: Tile;
    l: Link;
    closes: array [Tile] of boolean;
    queues: array [Tile] of boolean;
  begin
    -- complete tiles close, closed tiles with no write in flight queue
    for i: Tile do
      closes[i] := tiles[i].state = OPEN & forall s: Slot do tiles[i].present[s] end;
      queues[i] := tiles[i].state = CLOSING & tiles[i].writes = 0;
    end;

    -- stage 1: tile table and recently freed keys compared
    next2 := stage1;
    if next2.valid & next2.link = kill then
      if KILL_RETURNS_CREDIT then
        credits[next2.link] := credits[next2.link] + 1;
      end;
      clear_request(next2);
    end;
    if next2.valid then
      next2.hit := false;
      next2.recent := recent[next2.key];
      for i: Tile do
        if tiles[i].state != FREE & tiles[i].key = next2.key then
          next2.hit := true;
          next2.hit_tile := i;
          next2.hit_open := tiles[i].state = OPEN;
        end;
      end;
    end;

    -- stage 2 to 3
    next3 := stage2;
    if next3.valid & next3.link = kill then
      if KILL_RETURNS_CREDIT then
        credits[next3.link] := credits[next3.link] + 1;
      end;
      clear_request(next3);
    end;

    -- stage 0: the held header's next block, else a new header
    clear_request(next1);
    chosen := LINKS;
    if iterator.valid & iterator.link = kill then
      clear_request(iterator);
    end;
    if iterator.valid then
      if credits[iterator.link] > 0 then
        next1 := iterator;
        clear_request(iterator);
      end;
    else
      for j: Link do
        l := (priority + j) % LINKS;
        if chosen = LINKS & offer[l].valid & credits[l] > 0 & l != kill then
          chosen := l;
        end;
      end;
      if chosen != LINKS then
        l := chosen;
        next1.valid := true;
        next1.link := l;
        next1.key := offer[l].key[0];
        next1.age := 0;
        next1.block := 0;
        next1.last := offer[l].blocks = 1;
        if offer[l].blocks = 1 then
          next1.slots := offer[l].slots;
        else
          next1.slots[0] := false;
          next1.slots[1] := true;
          iterator := next1;
          iterator.key := offer[l].key[1];
          iterator.slots[0] := true;
          iterator.slots[1] := false;
          iterator.block := 1;
          iterator.last := true;
        end;
        clear_offer(l);
        priority := (l + 1) % LINKS;
      end;
    end;
    if next1.valid then
      credits[next1.link] := credits[next1.link] - 1;
    end;

    -- stage 3: tile hit, allocation and claims
    clear_command(next_command);
    allocated := false;
    undefine allocated_tile;
    if stage3.valid & stage3.link = kill then
      if KILL_RETURNS_CREDIT then
        credits[stage3.link] := credits[stage3.link] + 1;
      end;
    elsif stage3.valid then
      next_command.valid := true;
      next_command.link := stage3.link;
      next_command.age := stage3.age;
      next_command.block := stage3.block;
      next_command.last := stage3.last;
      for s: Slot do
        next_command.keep[s] := false;
      end;

      if stage3.hit then
        t := stage3.hit_tile;
        switch RECHECK
          case 0:
            use_hit := stage3.hit_open;
          case 1:
            use_hit := tiles[t].state = OPEN;
        else
          use_hit := tiles[t].state = OPEN & tiles[t].key = stage3.key;
        end;
        if use_hit then
          assert tiles[t].state = OPEN "claim on a tile that is not open";
          assert tiles[t].key = stage3.key "claim on a tile of another key";
          next_command.tile := t;
          for s: Slot do
            -- present: duplicate PRB
            if stage3.slots[s] & !tiles[t].present[s] then
              tiles[t].present[s] := true;
              tiles[t].writes := tiles[t].writes + 1;
              next_command.keep[s] := true;
            end;
          end;
        end;
        -- not taken: late PRB
      elsif stage3.recent then
        -- late PRB
      else
        for i: Tile do
          if !allocated & tiles[i].state = FREE then
            allocated := true;
            allocated_tile := i;
          end;
        end;
        if allocated then
          t := allocated_tile;
          tiles[t].state := OPEN;
          tiles[t].key := stage3.key;
          tiles[t].present := stage3.slots;
          tiles[t].writes := 0;
          for s: Slot do
            if stage3.slots[s] then
              tiles[t].writes := tiles[t].writes + 1;
            end;
          end;
          next_command.tile := t;
          next_command.keep := stage3.slots;
        end;
        -- no free tile: overflow
      end;
      if claimed(next_command) = 0 then
        undefine next_command.tile;
      end;
    end;

    -- allocation bypass to the two requests behind
    if BYPASS & allocated then
      if next3.valid & next3.key = stage3.key then
        next3.hit := true;
        next3.hit_tile := allocated_tile;
        next3.hit_open := true;
      end;
      if next2.valid & next2.key = stage3.key then
        next2.hit := true;
        next2.hit_tile := allocated_tile;
        next2.hit_open := true;
      end;
    end;
    if next3.valid & !next3.hit then
      undefine next3.hit_tile;
    end;
    if next2.valid & !next2.hit then
      undefine next2.hit_tile;
    end;
    if RECHECK != 0 then
      undefine next3.hit_open;
      undefine next2.hit_open;
    end;

    -- dispatcher: cancels of the killed link, then the command register
    if kill != LINKS then
      l := kill;
      for i: QueueIndex do
        if i < queue_count[l] then
          cancel(queue[l][i]);
          credits[l] := credits[l] + 1;
        end;
      end;
      undefine queue[l];
      queue_count[l] := 0;
      clear_offer(l);
      expect_age[l] := 3;
      expect_block[l] := 0;
    end;
    if command.valid & command.link = kill & KILL_TAKES_COMMAND then
      cancel(command);
      credits[command.link] := credits[command.link] + 1;
    elsif command.valid then
      take_command(command);
    end;

    -- tile states from this cycle's registers
    for i: Tile do
      if closes[i] then
        tiles[i].state := CLOSING;
      elsif queues[i] then
        tiles[i].state := QUEUED;
      end;
    end;

    stage1 := next1;
    stage2 := next2;
    stage3 := next3;
    command := next_command;
    if chosen != LINKS then
      age_link(chosen);
    end;
  end;
end;

-- Dispatcher: the PRBs of the oldest command are written, or dropped
ruleset l: Link do
  rule "retire command"
    queue_count[l] > 0
  ==>
  var
    c: Command;
  begin
    c := queue[l][0];
    if claimed(c) > 0 then
      switch tiles[c.tile].state
        case OPEN, CLOSING:
          for s: Slot do
            if c.keep[s] then
              tiles[c.tile].writes := tiles[c.tile].writes - 1;
            end;
          end;
      else
        error "write ack for a tile that is not open or closing";
      end;
    end;
    for i: QueueIndex do
      if i < queue_count[l] - 1 then
        queue[l][i] := queue[l][i + 1];
      end;
    end;
    undefine queue[l][queue_count[l] - 1];
    queue_count[l] := queue_count[l] - 1;
    credits[l] := credits[l] + 1;
  end;
end;

-- Tile closes at a symbol strobe
ruleset t: Tile do
  rule "expire"
    tiles[t].state = OPEN
  ==>
  begin
    tiles[t].state := CLOSING;
  end;

  -- Drain takes the tile and frees it; queued and draining look alike here
  rule "drain and free"
    tiles[t].state = QUEUED
  ==>
  begin
    recent[tiles[t].key] := true;
    free_tile(t);
  end;
end;

ruleset k: Key do
  rule "forget key"
    recent[k]
  ==>
  begin
    recent[k] := false;
  end;
end;

invariant "one live tile per key"
  forall a: Tile do forall b: Tile do
    (a != b & tiles[a].state != FREE & tiles[b].state != FREE)
      -> tiles[a].key != tiles[b].key
  end end;

invariant "write count matches the claims in flight"
  forall t: Tile do
    tiles[t].state != FREE -> tiles[t].writes = claims_on(t)
  end;

invariant "credits match the blocks in flight"
  forall l: Link do
    credits[l] + in_flight(l) = CREDITS
  end;

liveness "every header can be finished"
  forall l: Link do !busy(l) & expect_age[l] = 3 end
  & !iterator.valid
  & forall t: Tile do tiles[t].state = FREE end;
