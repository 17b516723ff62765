-- Bank slice pipeline

const
  FORWARD_DEPTH : 2;
  QUEUE_DEPTH : 2;
  COUNT_LIMIT : 3;

type
  address_t : 0..1;
  count_t : 0..COUNT_LIMIT;
  kind_t : enum { update, read_clear };

  operation_t : record
    valid : boolean;
    kind : kind_t;
    address : address_t;
  end;

  word_t : record
    valid : boolean;
    address : address_t;
    value : count_t;
  end;

var
  queue : array [0..QUEUE_DEPTH - 1] of operation_t;
  transport : operation_t;
  reading : operation_t;
  writing : operation_t;
  read_data : count_t;
  match_newer : boolean;
  match_older : boolean;
  forward : array [0..1] of word_t;
  port0 : word_t;
  memory : array [address_t] of count_t;
  unreturned : array [address_t] of count_t;

procedure clear_operation(var operation : operation_t);
begin
  operation.valid := false;
  undefine operation.kind;
  undefine operation.address;
end;

procedure clear_word(var word : word_t);
begin
  word.valid := false;
  undefine word.address;
  undefine word.value;
end;

function queue_count() : 0..QUEUE_DEPTH;
var count : 0..QUEUE_DEPTH;
begin
  count := 0;
  for i : 0..QUEUE_DEPTH - 1 do
    if queue[i].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function updates_to(operation : operation_t; address : address_t) : 0..1;
begin
  if operation.valid & operation.kind = update & operation.address = address then
    return 1;
  end;
  return 0;
end;

-- Count updates not yet written
function in_flight(address : address_t) : 0..QUEUE_DEPTH + 3;
var count : 0..QUEUE_DEPTH + 3;
begin
  count := updates_to(transport, address) + updates_to(reading, address)
           + updates_to(writing, address);
  for i : 0..QUEUE_DEPTH - 1 do
    count := count + updates_to(queue[i], address);
  end;
  return count;
end;

-- Newest value of a word, including a write latched on port 0
function stored(address : address_t) : count_t;
begin
  if port0.valid & port0.address = address then
    return port0.value;
  end;
  return memory[address];
end;

function matches(word : word_t; address : address_t) : boolean;
begin
  return word.valid & word.address = address;
end;

function pipeline_empty() : boolean;
begin
  return queue_count() = 0 & !transport.valid & !reading.valid
         & !writing.valid & !port0.valid;
end;

startstate "after the initialization sweep"
begin
  for i : 0..QUEUE_DEPTH - 1 do
    clear_operation(queue[i]);
  end;
  clear_operation(transport);
  clear_operation(reading);
  clear_operation(writing);
  undefine read_data;
  match_newer := false;
  match_older := false;
  clear_word(forward[0]);
  clear_word(forward[1]);
  clear_word(port0);
  for a : address_t do
    memory[a] := 0;
    unreturned[a] := 0;
  end;
end;

-- One clock cycle of the slice. An arrival (0 none, 1 word 0, 2 word 1)
-- enters the queue, a read-clear from the sequencer takes the slot ahead of
-- the queue head, and junk is what port 1 returns when it reads the word
-- that port 0 writes in the same cycle.
ruleset arrival : 0..2; sequencer : 0..2; junk : count_t do
rule "cycle"
  (arrival = 0
   | (unreturned[arrival - 1] < COUNT_LIMIT
      & (queue_count() < QUEUE_DEPTH | (sequencer = 0 & queue[0].valid))))
  & (junk = 0
     | (reading.valid & port0.valid & port0.address = reading.address))
==>
var
  next_read_data : count_t;
  next_newer : boolean;
  next_older : boolean;
  selected : operation_t;
  source : count_t;
  result : word_t;
  tail : 0..QUEUE_DEPTH;
begin
  -- Read port 1 and compare against the words being written
  undefine next_read_data;
  next_newer := false;
  next_older := false;
  if reading.valid then
    if port0.valid & port0.address = reading.address then
      next_read_data := junk;
    else
      next_read_data := memory[reading.address];
    end;
    -- The word in the write stage becomes the newer forward register next
    -- cycle, so compare against it ahead of the forward registers.
    if writing.valid then
      next_newer := writing.address = reading.address;
      next_older := matches(forward[0], reading.address);
    else
      next_newer := matches(forward[0], reading.address);
      next_older := matches(forward[1], reading.address);
    end;
    if FORWARD_DEPTH = 1 then
      next_older := false;
    end;
  end;

  -- Modify the word and latch it on port 0
  clear_word(result);
  if writing.valid then
    if match_newer then
      source := forward[0].value;
    elsif match_older then
      source := forward[1].value;
    else
      source := read_data;
    end;
    result.valid := true;
    result.address := writing.address;
    if writing.kind = update then
      assert source < COUNT_LIMIT "update counted twice";
      result.value := source + 1;
    else
      assert source <= unreturned[writing.address]
        "read-clear returns an update twice";
      unreturned[writing.address] := unreturned[writing.address] - source;
      result.value := 0;
    end;
    forward[1] := forward[0];
    forward[0] := result;
  end;

  -- Write the word latched in the previous cycle
  if port0.valid then
    memory[port0.address] := port0.value;
  end;
  port0 := result;

  -- Select a read-clear ahead of the queue head
  clear_operation(selected);
  if sequencer != 0 then
    selected.valid := true;
    selected.kind := read_clear;
    selected.address := sequencer - 1;
  elsif queue[0].valid then
    selected := queue[0];
    for i : 0..QUEUE_DEPTH - 2 do
      queue[i] := queue[i + 1];
    end;
    clear_operation(queue[QUEUE_DEPTH - 1]);
  end;

  -- Advance the stages
  writing := reading;
  if reading.valid then
    read_data := next_read_data;
  else
    undefine read_data;
  end;
  match_newer := next_newer;
  match_older := next_older;
  reading := transport;
  transport := selected;

  -- Append the arriving update
  if arrival != 0 then
    tail := queue_count();
    queue[tail].valid := true;
    queue[tail].kind := update;
    queue[tail].address := arrival - 1;
    unreturned[arrival - 1] := unreturned[arrival - 1] + 1;
  end;
end;
end;

invariant "every unreturned update is stored or in flight"
  forall a : address_t do
    unreturned[a] = stored(a) + in_flight(a)
  end;

invariant "queue entries are packed towards the head"
  forall i : 1..QUEUE_DEPTH - 1 do
    queue[i].valid -> queue[i - 1].valid
  end;

liveness "pipeline drains" pipeline_empty();

liveness "every update is returned by a read-clear"
  pipeline_empty() & unreturned[0] = 0 & unreturned[1] = 0;
