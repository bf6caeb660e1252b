const
  DRAIN_CYCLES : 4;
  CLEAR_ADDRESSES : 2;
  SCAN_ADDRESSES : 2;
  FLUSH_CYCLES : 1;
  BIST_CYCLES : 2;
  BIST_WAITS_FOR_HOLD : true;
  BIST_STOPS_CLEAR_PASS : true;
  BIST_HOLDS_DATAPATH : true;

  -- the writer reads at the edge after decode and writes four edges after it
  WRITER_STAGES : 4;

  -- each address is cleared two edges after its read
  SCAN_EDGES : SCAN_ADDRESSES + 2 + FLUSH_CYCLES;

  -- reached by a close in the cycle after a swap
  CLOSE_WAIT : DRAIN_CYCLES + SCAN_EDGES - 1;

type
  set_t : 0..1;
  owner_t : enum { DIRTY, CLEARING, ACTIVE, DRAINING, SCANNING, CLEARED };

  -- START_BIST writes CTRL with BIST_START and DP_RST at 1
  host_t : enum { NO_WRITE, SET_DP_RST, CLEAR_DP_RST, START_BIST };

  writer_stage_t : record
    valid : boolean;
    set : set_t;
  end;

var
  owner : array [set_t] of owner_t;
  ready : boolean;
  dp_rst : boolean;
  bist_request : boolean;
  bist : 0..BIST_CYCLES;
  clear_left : 0..CLEAR_ADDRESSES;

  -- datapath
  writer : array [1..WRITER_STAGES] of writer_stage_t;
  drain : 0..DRAIN_CYCLES;
  drain_set : set_t;
  scan_left : 0..SCAN_EDGES;
  scan_set : set_t;
  close_pending : boolean;
  close_wait : 0..CLOSE_WAIT;

function running() : boolean;
begin
  return ready & !dp_rst & (bist = 0 | !BIST_HOLDS_DATAPATH);
end;

function writer_owns(set : set_t) : boolean;
begin
  return owner[set] = ACTIVE | owner[set] = DRAINING;
end;

function active_set() : set_t;
begin
  if owner[0] = ACTIVE then
    return 0;
  endif;
  assert owner[1] = ACTIVE "no active set";
  return 1;
end;

function both(state : owner_t) : boolean;
begin
  return owner[0] = state & owner[1] = state;
end;

procedure mark_dirty();
begin
  owner[0] := DIRTY;
  owner[1] := DIRTY;
  ready := false;
end;

procedure reset_datapath();
begin
  for s : 1..WRITER_STAGES do
    undefine writer[s];
    writer[s].valid := false;
  endfor;
  drain := 0;
  undefine drain_set;
  scan_left := 0;
  undefine scan_set;
  close_pending := false;
  undefine close_wait;
end;

-- in mbist the run starts at the release of rst_n
procedure reset_all(mbist : boolean);
begin
  mark_dirty();
  dp_rst := false;
  bist_request := false;
  bist := 0;
  if mbist then
    bist := BIST_CYCLES;
  endif;
  clear_left := 0;
  reset_datapath();
end;

function sets_dp_rst(host : host_t) : boolean;
begin
  return host = SET_DP_RST | host = START_BIST;
end;

-- a run takes the macros one edge after its write, when DP_RST holds the datapath
function bist_starts(host : host_t) : boolean;
begin
  if BIST_WAITS_FOR_HOLD then
    return bist_request;
  endif;
  return host = START_BIST & bist = 0;
end;

-- whether the datapath runs in the cycle after the coming edge
function runs_after(host : host_t) : boolean;
var
  bit : boolean;
  busy : boolean;
  cleared : boolean;
begin
  bit := (dp_rst | sets_dp_rst(host)) & host != CLEAR_DP_RST;
  busy := bist > 1 | bist_starts(host);
  cleared := (ready | clear_left = 1)
    & !(bist_starts(host) & BIST_HOLDS_DATAPATH)
    & bist != 1
    & !(sets_dp_rst(host) & !dp_rst);
  return cleared & !bit & (!busy | !BIST_HOLDS_DATAPATH);
end;

procedure edge(host : host_t; close : boolean; event : boolean);
var
  rise : boolean;
  bist_start : boolean;
  bist_end : boolean;
  clear_start : boolean;
  clear_done : boolean;
  clear_abort : boolean;
  drain_done : boolean;
  scan_done : boolean;
  swap : boolean;
  old_set : set_t;
  will_run : boolean;
begin
  will_run := runs_after(host);

  -- macro accesses at this edge
  if writer[1].valid then
    assert writer_owns(writer[1].set) "writer reads a set it does not own";
  endif;
  if writer[WRITER_STAGES].valid then
    assert writer_owns(writer[WRITER_STAGES].set) "writer writes a set it does not own";
  endif;
  if scan_left > FLUSH_CYCLES then
    assert owner[scan_set] = SCANNING "scanner reads or clears a set it does not own";
  endif;
  if clear_left > 0 then
    assert both(CLEARING) "clear controller writes a set it does not own";
  endif;

  -- messages, all from the state before the edge
  rise := sets_dp_rst(host) & !dp_rst;
  bist_start := bist_starts(host);
  bist_end := bist = 1;
  clear_abort := rise | (bist_start & BIST_STOPS_CLEAR_PASS);
  clear_done := clear_left = 1;
  clear_start := clear_left = 0 & both(DIRTY) & bist = 0 & !clear_abort;
  drain_done := drain = 1;
  scan_done := scan_left = 1;
  swap := false;
  if (close | close_pending) & running() then
    swap := owner[1 - active_set()] = CLEARED;
  endif;

  -- ownership, a reset overriding everything else
  if clear_done then
    assert both(CLEARING) "clear done while not clearing";
    owner[0] := ACTIVE;
    owner[1] := CLEARED;
    ready := true;
  endif;
  if drain_done then
    assert owner[drain_set] = DRAINING "drain done for a set not draining";
    owner[drain_set] := SCANNING;
  endif;
  if scan_done then
    assert owner[scan_set] = SCANNING "scan done for a set not scanning";
    owner[scan_set] := CLEARED;
  endif;
  if swap then
    old_set := active_set();
    assert owner[1 - old_set] = CLEARED "swap into a set not clear";
    owner[old_set] := DRAINING;
    owner[1 - old_set] := ACTIVE;
  endif;
  if clear_start then
    assert both(DIRTY) "clear start while not dirty";
    owner[0] := CLEARING;
    owner[1] := CLEARING;
  endif;
  if bist_start then
    for s : set_t do
      assert owner[s] != DRAINING & owner[s] != SCANNING "BIST start while a window is in flight";
    endfor;
    if BIST_HOLDS_DATAPATH then
      mark_dirty();
    endif;
  endif;
  if bist_end then
    assert both(DIRTY) | !BIST_HOLDS_DATAPATH "BIST end while not dirty";
    mark_dirty();
  endif;
  if rise then
    mark_dirty();
  endif;

  -- CTRL, a BIST_START while a run is busy being ignored
  if sets_dp_rst(host) then
    dp_rst := true;
  endif;
  if host = CLEAR_DP_RST then
    dp_rst := false;
  endif;
  bist_request := BIST_WAITS_FOR_HOLD & host = START_BIST & bist = 0 & !bist_request;

  -- BIST and clear controller
  if bist > 0 then
    bist := bist - 1;
  endif;
  if bist_start then
    bist := BIST_CYCLES;
  endif;
  if clear_abort then
    clear_left := 0;
  elsif clear_left > 0 then
    clear_left := clear_left - 1;
  elsif clear_start then
    clear_left := CLEAR_ADDRESSES;
  endif;

  -- writer
  for s := WRITER_STAGES to 2 by -1 do
    writer[s] := writer[s - 1];
  endfor;
  if event then
    writer[1].valid := true;
    writer[1].set := active_set();
  else
    undefine writer[1];
    writer[1].valid := false;
  endif;

  -- drain timer and scanner
  if scan_left > 0 then
    scan_left := scan_left - 1;
    if scan_left = 0 then
      undefine scan_set;
    endif;
  endif;
  if drain > 0 then
    drain := drain - 1;
    if drain = 0 then
      scan_set := drain_set;
      scan_left := SCAN_EDGES;
      undefine drain_set;
    endif;
  endif;
  if swap then
    drain := DRAIN_CYCLES;
    drain_set := old_set;
  endif;

  -- window close, deferred while the idle set is not clear
  if swap then
    close_pending := false;
    undefine close_wait;
  elsif close_pending then
    assert close_wait < CLOSE_WAIT "close deferred too long";
    close_wait := close_wait + 1;
  elsif close then
    close_pending := true;
    close_wait := 0;
  endif;

  if !running() then
    reset_datapath();
  endif;
  assert running() = will_run "datapath hold mispredicted";
end;

ruleset mbist : boolean do
  startstate "rst_n"
  begin
    reset_all(mbist);
  end;

  rule "rst_n" true ==>
  begin
    reset_all(mbist);
  end;
end;

ruleset host : host_t; close : boolean; event : boolean do
  rule "edge"
    (host != SET_DP_RST | !dp_rst)
    & (host != CLEAR_DP_RST | dp_rst)
    & (!close | running())
    & (!event | runs_after(host))
  ==>
  begin
    edge(host, close, event);
  end;
end;

invariant "exactly one set is active while the datapath runs"
  running() -> (owner[0] = ACTIVE) != (owner[1] = ACTIVE);

invariant "bitmap ready exactly when no set is dirty or clearing"
  ready = forall s : set_t do owner[s] != DIRTY & owner[s] != CLEARING endforall;

invariant "BIST shares the macros with nobody"
  bist > 0 ->
    clear_left = 0 & scan_left = 0 & !running()
    & forall s : 1..WRITER_STAGES do !writer[s].valid endforall;

invariant "the clear controller runs only on clearing sets"
  clear_left > 0 -> both(CLEARING);

invariant "the scanner runs only on a scanning set"
  scan_left > 0 -> owner[scan_set] = SCANNING;

invariant "the drain timer runs only on a draining set"
  drain > 0 -> owner[drain_set] = DRAINING;

liveness "the datapath can always run again" running();
