const
  HISTORY_STAGES : 2;
  MATCH_SET : true;
  DRAIN_CYCLES : 4;
  ADDRESSES : 2;
  BITS : 2;

  -- the scanner clears each address two edges after its read
  SWAP_TO_CLEAR : DRAIN_CYCLES + ADDRESSES + 2;

type
  set_t : scalarset(2);
  address_t : 0..ADDRESSES - 1;
  bit_t : scalarset(BITS);
  word_t : array [bit_t] of boolean;
  owner_t : enum { ACTIVE, DRAINING, SCANNING, CLEARED };

  -- fields other than valid are undefined in an empty stage
  stage_t : record
    valid : boolean;
    set : set_t;
    address : address_t;
    bit : bit_t;
    data : word_t;
  end;

  clear_t : record
    valid : boolean;
    address : address_t;
  end;

var
  memory : array [set_t] of array [address_t] of word_t;
  owner : array [set_t] of owner_t;
  drain : 0..DRAIN_CYCLES;
  swap_age : 0..SWAP_TO_CLEAR - 1;

  -- writer
  decode : stage_t;
  macro_out : stage_t;
  read_data : stage_t;
  write_data : stage_t;
  history : array [1..HISTORY_STAGES] of stage_t;

  -- scanner
  scanning : boolean;
  scan_set : set_t;
  scan_read : 0..ADDRESSES;
  clears : array [1..2] of clear_t;

  -- every bit decoded into a set since the scanner last cleared its word
  expected : array [set_t] of array [address_t] of word_t;

procedure empty_word(var word : word_t);
begin
  for b : bit_t do
    word[b] := false;
  endfor;
end;

procedure empty_stage(var stage : stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure empty_clear(var entry : clear_t);
begin
  undefine entry;
  entry.valid := false;
end;

function covers(outer : word_t; inner : word_t) : boolean;
begin
  for b : bit_t do
    if inner[b] & !outer[b] then
      return false;
    endif;
  endfor;
  return true;
end;

function is_zero(word : word_t) : boolean;
begin
  for b : bit_t do
    if word[b] then
      return false;
    endif;
  endfor;
  return true;
end;

function holds(stage : stage_t; set : set_t; address : address_t) : boolean;
begin
  if !stage.valid then
    return false;
  endif;
  return stage.set = set & stage.address = address;
end;

function matches(stage : stage_t; set : set_t; address : address_t) : boolean;
begin
  if !stage.valid then
    return false;
  endif;
  return (stage.set = set | !MATCH_SET) & stage.address = address;
end;

function active_set() : set_t;
var
  found : set_t;
begin
  for s : set_t do
    if owner[s] = ACTIVE then
      found := s;
    endif;
  endfor;
  return found;
end;

function idle_set() : set_t;
var
  found : set_t;
begin
  for s : set_t do
    if owner[s] != ACTIVE then
      found := s;
    endif;
  endfor;
  return found;
end;

function idle_clear() : boolean;
begin
  return owner[idle_set()] = CLEARED;
end;

-- port B writes landing at the coming edge
function port_b_hits(set : set_t; address : address_t) : boolean;
begin
  if holds(write_data, set, address) then
    return true;
  endif;
  if !clears[2].valid then
    return false;
  endif;
  return scan_set = set & clears[2].address = address;
end;

function pipeline_empty() : boolean;
begin
  return !decode.valid & !macro_out.valid & !read_data.valid & !write_data.valid;
end;

function collides() : boolean;
begin
  if !decode.valid then
    return false;
  endif;
  return port_b_hits(decode.set, decode.address);
end;

-- everything that happens at one clock edge except the decode of a new event
procedure advance(swap : boolean; junk : 0..(1 << BITS) - 1);
var
  read : word_t;
  merged : word_t;
  found : boolean;
  position : 0..BITS;
  stage : 1..HISTORY_STAGES;
  old_set : set_t;
  last : boolean;
begin
  -- port B
  if write_data.valid then
    assert owner[write_data.set] = ACTIVE | owner[write_data.set] = DRAINING
      "writer writes a set it does not own";
    assert covers(write_data.data, memory[write_data.set][write_data.address])
      "write drops a bit already in memory";
    assert covers(expected[write_data.set][write_data.address], write_data.data)
      "write sets a bit that no event set";
  endif;
  if clears[2].valid then
    assert owner[scan_set] = SCANNING "scanner clears a set it does not own";
    assert !(write_data.valid & write_data.set = scan_set) "writer and scanner share port B";
  endif;

  -- port A
  if decode.valid then
    assert owner[decode.set] = ACTIVE | owner[decode.set] = DRAINING
      "writer reads a set it does not own";
    if collides() then
      position := 0;
      for b : bit_t do
        read[b] := ((junk >> position) & 1) = 1;
        position := position + 1;
      endfor;
    else
      read := memory[decode.set][decode.address];
    endif;
  endif;
  if scanning & scan_read < ADDRESSES then
    assert owner[scan_set] = SCANNING "scanner reads a set it does not own";
    assert !(decode.valid & decode.set = scan_set) "writer and scanner share port A";
    assert !port_b_hits(scan_set, scan_read) "scanner reads a word written at the same edge";
    assert memory[scan_set][scan_read] = expected[scan_set][scan_read]
      "scanned word differs from the events of its window";
  endif;

  -- merge, newest match first
  if read_data.valid then
    found := false;
    if matches(write_data, read_data.set, read_data.address) then
      merged := write_data.data;
      found := true;
    endif;
    for h : 1..HISTORY_STAGES do
      if !found & matches(history[h], read_data.set, read_data.address) then
        merged := history[h].data;
        found := true;
      endif;
    endfor;
    if !found then
      merged := read_data.data;
    endif;
    merged[read_data.bit] := true;
  endif;

  -- memory
  if write_data.valid then
    memory[write_data.set][write_data.address] := write_data.data;
  endif;
  if clears[2].valid then
    empty_word(memory[scan_set][clears[2].address]);
    empty_word(expected[scan_set][clears[2].address]);
  endif;

  -- writer stages
  stage := HISTORY_STAGES;
  while stage > 1 do
    history[stage] := history[stage - 1];
    stage := stage - 1;
  end;
  history[1] := write_data;

  write_data := read_data;
  if read_data.valid then
    undefine write_data.bit;
    write_data.data := merged;
  endif;

  read_data := macro_out;

  macro_out := decode;
  if decode.valid then
    macro_out.data := read;
  endif;

  -- scanner
  if scanning then
    last := clears[2].valid & clears[2].address = ADDRESSES - 1;
    clears[2] := clears[1];
    empty_clear(clears[1]);
    if scan_read < ADDRESSES then
      clears[1].valid := true;
      clears[1].address := scan_read;
      scan_read := scan_read + 1;
    endif;
    if last then
      owner[scan_set] := CLEARED;
      scanning := false;
      undefine scan_set;
      undefine scan_read;
    endif;
  endif;

  -- drain and swap
  if drain > 0 then
    drain := drain - 1;
    if drain = 0 then
      for s : set_t do
        if owner[s] = DRAINING then
          owner[s] := SCANNING;
          scanning := true;
          scan_set := s;
          scan_read := 0;
        endif;
      endfor;
    endif;
  endif;
  if swap then
    old_set := active_set();
    owner[idle_set()] := ACTIVE;
    owner[old_set] := DRAINING;
    drain := DRAIN_CYCLES;
  endif;

  -- bounded wait for the idle set
  if swap then
    swap_age := 0;
  elsif !isundefined(swap_age) then
    if idle_clear() then
      undefine swap_age;
    else
      assert swap_age + 1 < SWAP_TO_CLEAR "idle set not clear in time after a swap";
      swap_age := swap_age + 1;
    endif;
  endif;
end;

ruleset first : set_t do
startstate
begin
  for s : set_t do
    for a : address_t do
      empty_word(memory[s][a]);
      empty_word(expected[s][a]);
    endfor;
    owner[s] := CLEARED;
  endfor;
  owner[first] := ACTIVE;
  drain := 0;
  undefine swap_age;

  empty_stage(decode);
  empty_stage(macro_out);
  empty_stage(read_data);
  empty_stage(write_data);
  for h : 1..HISTORY_STAGES do
    empty_stage(history[h]);
  endfor;

  scanning := false;
  undefine scan_set;
  undefine scan_read;
  empty_clear(clears[1]);
  empty_clear(clears[2]);
end;
end;

-- one rule firing is one clock edge, junk is the word read at a port collision
ruleset swap : boolean; junk : 0..(1 << BITS) - 1 do

rule "edge"
  (!swap | idle_clear()) & (junk = 0 | collides())
==>
begin
  advance(swap, junk);
  empty_stage(decode);
end;

ruleset address : address_t; bit : bit_t do
rule "edge with event"
  (!swap | idle_clear()) & (junk = 0 | collides())
==>
begin
  advance(swap, junk);
  decode.valid := true;
  decode.set := active_set();
  decode.address := address;
  decode.bit := bit;
  expected[decode.set][address][bit] := true;
end;
end;

end;

invariant "exactly one set is active"
  exists s : set_t do
    owner[s] = ACTIVE & forall t : set_t do t = s | owner[t] != ACTIVE endforall
  endexists;

invariant "a clear set holds zeros"
  forall s : set_t do
    owner[s] = CLEARED -> forall a : address_t do is_zero(memory[s][a]) endforall
  endforall;

invariant "memory holds every event once the writer is empty"
  pipeline_empty() -> memory = expected;
