-- SIZES
const
  PORTS   : 3;          -- row ports, standing in for the eight
  ROWS    : 5;          -- picture rows, so ports 0 and 1 hold two
  COLS    : 4;          -- CTU columns
  LAG_MAX : 3;
  VARIANT : 0;          -- 0 is the design, 1 to 3 put back a rejected rule

-- LATENCIES IN CYCLES
  BEATS         : 3;    -- header, top block row, bottom block row
  RECEIVE_DELAY : 3;    -- last beat to received
  READ_DELAY    : 2;    -- read address register to SRAM read
  WRITE_TAP     : 3;    -- enabled stages from drain to the line-store write port
  WRITE_DELAY   : 5;    -- write port to SRAM write, never stalled
  OUTPUT        : 6;    -- enabled stages from drain to stream accept

  PARTS : 3 * COLS;

type
  port_t    : 0..PORTS-1;
  row_t     : 0..ROWS-1;
  held_t    : 0..ROWS+PORTS-1;
  ctu_t     : 0..COLS-1;
  count_t   : 0..COLS;
  picture_t : 0..1;
  lag_t     : 1..LAG_MAX;
  beat_t    : 0..BEATS-1;
  part_t    : 0..PARTS-1;
  reads_t   : 0..2;
  choice_t  : 0..PORTS;         -- PORTS keeps the pick register as it is

  slot_t : record
    valid   : boolean;
    picture : picture_t;
    row     : row_t;
    ctu     : ctu_t;
  end;

  core_t : record
    picture : picture_t;
    row     : row_t;
    ctu     : ctu_t;
  end;

  port_state_t : record
    row       : held_t;
    issued    : count_t;        -- headers drained in this row
    received  : count_t;        -- last beats counted through the pulse path
    completed : count_t;
  end;

  grant_t : record
    active : boolean;
    port   : port_t;
    beat   : beat_t;
  end;

  pick_t : record
    valid : boolean;
    port  : port_t;
  end;

  pulse_t : record
    valid : boolean;
    port  : port_t;
  end;

  cell_t : record
    picture : picture_t;
    row     : row_t;
    reads   : reads_t;
  end;

var
  picture    : picture_t;
  lag        : lag_t;
  core       : array [port_t] of core_t;
  header     : array [port_t] of slot_t;
  scheduler  : array [port_t] of port_state_t;
  grant      : grant_t;
  pick       : pick_t;
  pulse      : array [1..RECEIVE_DELAY] of pulse_t;
  read_path  : array [1..READ_DELAY] of slot_t;
  write_path : array [1..WRITE_DELAY] of slot_t;
  stage      : array [1..OUTPUT] of slot_t;   -- bottom beats in the pipeline
  landed     : slot_t;                        -- last write done in the previous cycle
  line       : array [part_t] of cell_t;
  written    : array [row_t] of count_t;      -- slots whose last write is in the SRAM
  drained    : array [row_t] of count_t;      -- slots whose last beat has drained

-- WINDOWS
function read_first(c : ctu_t) : part_t;
begin
  if c = 0 then return 0; endif;
  return 3 * c - 2;
end;

function read_last(c : ctu_t) : part_t;
begin
  if c = COLS - 1 then return PARTS - 1; endif;
  return 3 * c + 1;
end;

function write_first(c : ctu_t) : part_t;
begin
  if c = 0 then return 0; endif;
  return 3 * c - 2;
end;

function write_last(c : ctu_t) : part_t;
begin
  if c = COLS - 1 then return PARTS - 1; endif;
  return 3 * c;
end;

function reads_owed(x : part_t) : reads_t;
begin
  if x % 3 = 1 & x < PARTS - 3 then return 2; endif;
  return 1;
end;

function port_of(r : row_t) : port_t;
begin
  return r % PORTS;
end;

-- LAG COMPARE
function index_of(p : port_t) : count_t;
begin
  if VARIANT = 1 then return scheduler[p].received; endif;
  return scheduler[p].issued;
end;

function above_done(r : row_t; k : count_t) : boolean;
var q : port_t;
begin
  q := port_of(r - 1);
  if scheduler[q].row > r - 1 then return true; endif;
  assert scheduler[q].row = r - 1 "row above not on its port";
  return scheduler[q].completed >= k + lag + 1;
end;

-- The grant logic takes the pick register in this cycle.
function taking(stall : boolean) : boolean;
begin
  if !pick.valid then return false; endif;
  if !grant.active then return true; endif;
  return !stall & grant.beat = BEATS - 1;
end;

-- A port is masked while its granted header waits, and in the cycle in
-- which the grant logic takes it from the pick register.
function masked(p : port_t; stall : boolean) : boolean;
begin
  if grant.active & grant.port = p & grant.beat = 0 then return true; endif;
  if VARIANT = 3 then return false; endif;
  return taking(stall) & pick.port = p;
end;

function candidate(p : port_t; stall : boolean) : boolean;
begin
  if !header[p].valid | scheduler[p].row >= ROWS | masked(p, stall) then
    return false;
  endif;
  if index_of(p) >= COLS then return false; endif;
  if scheduler[p].row = 0 then return true; endif;
  return above_done(scheduler[p].row, index_of(p));
end;

-- REFERENCE
function truly_eligible(r : row_t; k : ctu_t) : boolean;
begin
  if r = 0 then return true; endif;
  return written[r - 1] = COLS | written[r - 1] >= k + lag + 1;
end;

function idle() : boolean;
begin
  return !landed.valid
       & forall i : 1..READ_DELAY do !read_path[i].valid endforall
       & forall i : 1..WRITE_DELAY do !write_path[i].valid endforall
       & forall i : 1..OUTPUT do !stage[i].valid endforall
       & forall i : 1..RECEIVE_DELAY do !pulse[i].valid endforall;
end;

function picture_done() : boolean;
begin
  return idle() & forall p : port_t do scheduler[p].row >= ROWS endforall;
end;

-- LINE STORE
procedure sram_read(s : slot_t);
begin
  for x : part_t do
    if x >= read_first(s.ctu) & x <= read_last(s.ctu) then
      assert !isundefined(line[x].picture) "line-store read before any write";
      assert line[x].picture = s.picture & line[x].row = s.row - 1 "line-store read of wrong row";
      assert line[x].reads > 0 "line-store read too often";
      line[x].reads := line[x].reads - 1;
    endif;
  endfor;
end;

procedure sram_write(s : slot_t);
begin
  if s.row < ROWS - 1 then
    for x : part_t do
      if x >= write_first(s.ctu) & x <= write_last(s.ctu) then
        assert isundefined(line[x].picture) | line[x].reads = 0
          "line-store data overwritten before read";
        line[x].picture := s.picture;
        line[x].row := s.row;
        line[x].reads := reads_owed(x);
      endif;
    endfor;
  endif;
  written[s.row] := written[s.row] + 1;
end;

-- COUNTERS
procedure complete(s : slot_t);
var p : port_t;
begin
  p := port_of(s.row);
  assert scheduler[p].row = s.row "slot completes on a port that moved on";
  assert scheduler[p].completed = s.ctu "slots of a row complete out of order";
  scheduler[p].completed := scheduler[p].completed + 1;

  if scheduler[p].completed = COLS then
    assert scheduler[p].received = COLS "row changes with a last-beat pulse in flight";
    scheduler[p].row := scheduler[p].row + PORTS;
    scheduler[p].issued := 0;
    scheduler[p].received := 0;
    scheduler[p].completed := 0;
  endif;
end;

-- ONE CYCLE
procedure clock(stall : boolean; choice : choice_t);
var s : slot_t; p : port_t; tap : slot_t; last : boolean; take : boolean;
begin
  take := taking(stall);

  -- SRAM port, reads before writes
  if read_path[READ_DELAY].valid then sram_read(read_path[READ_DELAY]); endif;
  s := write_path[WRITE_DELAY];

  -- completion a cycle after the write
  if landed.valid & VARIANT != 2 then complete(landed); endif;
  if s.valid then
    sram_write(s);
    landed := s;
  else
    undefine landed;
    landed.valid := false;
  endif;

  -- last-beat pulse path
  if pulse[RECEIVE_DELAY].valid then
    p := pulse[RECEIVE_DELAY].port;
    scheduler[p].received := scheduler[p].received + 1;
  endif;
  for i := RECEIVE_DELAY to 2 by -1 do pulse[i] := pulse[i - 1]; endfor;
  undefine pulse[1];
  pulse[1].valid := false;

  -- read and write paths
  for i := READ_DELAY to 2 by -1 do read_path[i] := read_path[i - 1]; endfor;
  undefine read_path[1];
  read_path[1].valid := false;
  for i := WRITE_DELAY to 2 by -1 do write_path[i] := write_path[i - 1]; endfor;
  undefine write_path[1];
  write_path[1].valid := false;

  -- enabled stages
  last := false;
  if !stall then
    tap := stage[WRITE_TAP];
    if tap.valid then
      if VARIANT = 2 then complete(tap); endif;
      write_path[1] := tap;
    endif;
    for i := OUTPUT to 2 by -1 do stage[i] := stage[i - 1]; endfor;
    undefine stage[1];
    stage[1].valid := false;

    if grant.active then
      p := grant.port;
      s.valid := true;
      s.picture := picture;
      s.row := scheduler[p].row;

      if grant.beat = 0 then
        assert header[p].valid "granted port has no header";
        assert header[p].picture = picture "header from another picture";
        assert header[p].row = scheduler[p].row "header from another row";
        assert header[p].ctu = scheduler[p].issued "header out of order";
        assert truly_eligible(scheduler[p].row, scheduler[p].issued) "ineligible transfer issued";
        scheduler[p].issued := scheduler[p].issued + 1;
        undefine header[p];
        header[p].valid := false;
      endif;

      s.ctu := scheduler[p].issued - 1;
      if grant.beat = 1 & s.row > 0 then
        read_path[1] := s;
      endif;
      if grant.beat = BEATS - 1 then
        stage[1] := s;
        pulse[1].valid := true;
        pulse[1].port := p;
        drained[s.row] := drained[s.row] + 1;
        last := true;
      else
        grant.beat := grant.beat + 1;
      endif;
    endif;
  endif;

  -- grant and pick registers
  if take then
    grant.active := true;
    grant.port := pick.port;
    grant.beat := 0;
  elsif last then
    undefine grant;
    grant.active := false;
  endif;

  if choice < PORTS then
    pick.valid := true;
    pick.port := choice;
  elsif take then
    undefine pick;
    pick.valid := false;
  endif;
end;

-- RESET
ruleset new_lag : lag_t do
  startstate "reset"
    picture := 0;
    lag := new_lag;
    undefine line;
    for p : port_t do
      core[p].picture := 0;
      core[p].row := p;
      core[p].ctu := 0;
      undefine header[p];
      header[p].valid := false;
      scheduler[p].row := p;
      scheduler[p].issued := 0;
      scheduler[p].received := 0;
      scheduler[p].completed := 0;
    endfor;
    undefine grant;
    grant.active := false;
    undefine pick;
    pick.valid := false;
    undefine pulse;
    undefine read_path;
    undefine write_path;
    undefine stage;
    for i : 1..RECEIVE_DELAY do pulse[i].valid := false; endfor;
    for i : 1..READ_DELAY do read_path[i].valid := false; endfor;
    for i : 1..WRITE_DELAY do write_path[i].valid := false; endfor;
    for i : 1..OUTPUT do stage[i].valid := false; endfor;
    undefine landed;
    landed.valid := false;
    for r : row_t do
      written[r] := 0;
      drained[r] := 0;
    endfor;
  endstartstate;
endruleset;

-- ROW CORES
ruleset p : port_t do
  rule "row core sends header"
    !header[p].valid
  ==>
  begin
    header[p].valid := true;
    header[p].picture := core[p].picture;
    header[p].row := core[p].row;
    header[p].ctu := core[p].ctu;

    if core[p].ctu < COLS - 1 then
      core[p].ctu := core[p].ctu + 1;
    else
      core[p].ctu := 0;
      if core[p].row + PORTS < ROWS then
        core[p].row := core[p].row + PORTS;
      else
        core[p].row := p;
        core[p].picture := 1 - core[p].picture;
      endif;
    endif;
  endrule;
endruleset;

-- CLOCK
ruleset stall : boolean; choice : choice_t do
  rule "clock"
    (choice = PORTS | candidate(choice, stall)) & !picture_done()
  ==>
  begin
    clock(stall, choice);
  endrule;
endruleset;

-- PICTURE BARRIER
ruleset new_lag : lag_t do
  rule "next picture"
    picture_done()
  ==>
  begin
    assert !grant.active & !pick.valid "grant or pick left at picture end";
    picture := 1 - picture;
    lag := new_lag;
    for p : port_t do
      scheduler[p].row := p;
      scheduler[p].issued := 0;
      scheduler[p].received := 0;
      scheduler[p].completed := 0;
    endfor;
    for r : row_t do
      written[r] := 0;
      drained[r] := 0;
    endfor;
  endrule;
endruleset;

-- PROPERTIES
invariant "completed never ahead of the SRAM"
  forall p : port_t do
    scheduler[p].row >= ROWS | scheduler[p].completed <= written[scheduler[p].row]
  endforall;

invariant "received never ahead of the drain"
  forall p : port_t do
    scheduler[p].row >= ROWS | scheduler[p].received <= drained[scheduler[p].row]
  endforall;

liveness "every picture finishes"
  idle() & !grant.active
  & forall p : port_t do scheduler[p].row = p & scheduler[p].issued = 0 endforall;

cover "a read lands while the row above still writes"
  read_path[READ_DELAY].valid
  & exists i : 1..WRITE_DELAY do
      write_path[i].valid & write_path[i].row + 1 = read_path[READ_DELAY].row
    endexists;

cover "a header drains with a last-beat pulse of its port in flight"
  grant.active & grant.beat = 0
  & exists i : 1..RECEIVE_DELAY do pulse[i].valid & pulse[i].port = grant.port endexists;
