-- SIZES
const
  PORTS   : 3;          -- row ports, standing in for the eight
  ROWS    : 5;          -- picture rows, so ports 0 and 1 hold two
  COLS    : 4;          -- CTU columns
  DEPTH   : 3;          -- slots between issue and retirement
  LAG_MAX : 3;
  VARIANT : 0;          -- 0 is the design, 1 to 8 put back a rejected rule

  PARTS    : 3 * COLS;
  PER_PORT : ((ROWS + PORTS - 1) / PORTS) * COLS;

type
  port_t    : 0..PORTS-1;
  row_t     : 0..ROWS-1;
  held_t    : 0..ROWS+PORTS-1;   -- ROWS and above once a port is done for the picture
  ctu_t     : 0..COLS-1;
  count_t   : 0..COLS;
  picture_t : 0..1;
  lag_t     : 1..LAG_MAX;
  depth_t   : 0..DEPTH;
  entry_t   : 0..DEPTH-1;
  reads_t   : 0..2;
  total_t   : 0..PER_PORT;

  -- Part 3c is block columns 0 to S/4-3 of CTU c, part 3c+1 is block
  -- column S/4-2 and part 3c+2 is block column S/4-1.
  part_t    : 0..PARTS-1;
  limit_t   : 0..PARTS;

  header_t : record
    valid   : boolean;
    picture : picture_t;
    row     : row_t;
    ctu     : ctu_t;
  end;

  core_t : record               -- next header the row core sends
    picture : picture_t;
    row     : row_t;
    ctu     : ctu_t;
  end;

  port_state_t : record
    row          : held_t;
    received     : count_t;
    completed    : count_t;
    draining     : boolean;
    left_picture : picture_t;   -- deblocked-above samples left of the window
    left_row     : row_t;
    left_ctu     : ctu_t;
  end;

  cell_t : record
    picture : picture_t;
    row     : row_t;
    reads   : reads_t;          -- reads still owed by the row below
  end;

  slot_t : record
    port       : port_t;
    picture    : picture_t;
    row        : row_t;
    ctu        : ctu_t;
    next_read  : limit_t;
    drained    : boolean;
    next_write : limit_t;
    written    : boolean;
    accepted   : boolean;
  end;

var
  picture   : picture_t;
  lag       : lag_t;
  core      : array [port_t] of core_t;
  header    : array [port_t] of header_t;
  scheduler : array [port_t] of port_state_t;
  line      : array [part_t] of cell_t;
  above     : array [part_t] of cell_t;
  pipeline  : array [entry_t] of slot_t;
  in_flight : depth_t;
  accepted  : array [row_t] of count_t;
  progress  : array [port_t] of total_t;
  held_back : array [port_t] of count_t;

-- WINDOWS
function read_first(c : ctu_t) : part_t;
begin
  if c = 0 then return 0; endif;
  return 3 * c - 2;
end;

function line_first(c : ctu_t) : part_t;
begin
  if c = 0 then return 0; endif;
  return 3 * c - 1;
end;

function read_last(c : ctu_t) : part_t;
begin
  if c = COLS - 1 then return PARTS - 1; endif;
  return 3 * c + 1;
end;

function write_first(c : ctu_t) : part_t;
begin
  if VARIANT = 7 then return line_first(c); endif;
  if c = 0 then return 0; endif;
  return 3 * c - 2;
end;

function write_last(c : ctu_t) : part_t;
begin
  if VARIANT = 7 then return read_last(c); endif;
  if c = COLS - 1 then return PARTS - 1; endif;
  return 3 * c;
end;

-- Block column S/4-2 of the line above is read by two slots of the row below.
function above_reads(x : part_t) : reads_t;
begin
  if x % 3 = 1 & x < PARTS - 3 then return 2; endif;
  return 1;
end;

function reads_done(e : entry_t) : boolean;
begin
  return pipeline[e].next_read = PARTS | pipeline[e].next_read > read_last(pipeline[e].ctu);
end;

function writes_done(e : entry_t) : boolean;
begin
  return pipeline[e].next_write = PARTS | pipeline[e].next_write > write_last(pipeline[e].ctu);
end;

-- ROW ORDER
function rows_of(p : port_t) : total_t;
begin
  return (ROWS - 1 - p) / PORTS + 1;
end;

function before_last(p : port_t) : total_t;
begin
  return (rows_of(p) - 1) * COLS;
end;

function port_of(r : row_t) : port_t;
begin
  return r % PORTS;
end;

-- ELIGIBILITY
function above_done(r : row_t; k : count_t) : boolean;
var q : port_t;
begin
  q := port_of(r - 1);

  if VARIANT = 1 then
    return scheduler[q].row >= ROWS
         | ((scheduler[q].row - q) / PORTS) * COLS + scheduler[q].completed >= k + lag + 1;
  endif;

  if scheduler[q].row > r - 1 then return true; endif;
  assert scheduler[q].row = r - 1 "row above not on its port";

  if VARIANT = 2 & scheduler[q].received = COLS then return true; endif;
  if VARIANT = 4 then
    return scheduler[q].completed >= k + lag;
  endif;
  return scheduler[q].completed >= k + lag + 1;
end;

function eligible(p : port_t) : boolean;
begin
  if !header[p].valid | scheduler[p].draining | scheduler[p].row >= ROWS then
    return false;
  endif;
  if scheduler[p].received = COLS & VARIANT != 6 then return false; endif;
  if scheduler[p].row = 0 then return true; endif;
  return above_done(scheduler[p].row, scheduler[p].received);
end;

function none_draining() : boolean;
begin
  return forall p : port_t do !scheduler[p].draining endforall;
end;

-- REFERENCE
function ctu_out(r : row_t; c : ctu_t) : boolean;
var need : count_t;
begin
  if c + 2 <= COLS then need := c + 2; else need := COLS; endif;
  if accepted[r] < need then return false; endif;
  if r = ROWS - 1 then return true; endif;
  return accepted[r + 1] >= need;
end;

function claims_ok(p : port_t) : boolean;
begin
  return forall i : total_t do
    i >= progress[p] | ctu_out(p + (i / COLS) * PORTS, i % COLS)
  endforall;
end;

-- ROW COUNTERS
procedure count_ctus(p : port_t; n : count_t; last : boolean);
begin
  if last & progress[p] < before_last(p) & VARIANT != 5 then
    held_back[p] := held_back[p] + n;
  else
    progress[p] := progress[p] + n;
  endif;

  if held_back[p] > 0 & progress[p] = before_last(p) then
    progress[p] := progress[p] + held_back[p];
    held_back[p] := 0;
  endif;
end;

-- PIPELINE
procedure retire();
begin
  while in_flight > 0 & pipeline[0].written & pipeline[0].accepted do
    for e : entry_t do
      if e + 1 < in_flight then
        pipeline[e] := pipeline[e + 1];
      endif;
    endfor;
    in_flight := in_flight - 1;
    undefine pipeline[in_flight];
  endwhile;
end;

procedure start_picture(new_lag : lag_t);
begin
  lag := new_lag;
  for p : port_t do
    scheduler[p].row := p;
    scheduler[p].received := 0;
    scheduler[p].completed := 0;
    scheduler[p].draining := false;
    undefine scheduler[p].left_picture;
    undefine scheduler[p].left_row;
    undefine scheduler[p].left_ctu;
    progress[p] := 0;
    held_back[p] := 0;
  endfor;
  for r : row_t do
    accepted[r] := 0;
  endfor;
end;

-- RESET
ruleset new_lag : lag_t do
  startstate "reset"
    picture := 0;
    in_flight := 0;
    undefine pipeline;
    undefine line;
    undefine above;
    for p : port_t do
      core[p].picture := 0;
      core[p].row := p;
      core[p].ctu := 0;
      undefine header[p];
      header[p].valid := false;
    endfor;
    start_picture(new_lag);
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

-- ISSUE
ruleset p : port_t do
  rule "issue"
    none_draining() & in_flight < DEPTH & eligible(p)
  ==>
  var r : row_t; k : ctu_t;
  begin
    assert header[p].picture = picture "header from another picture";
    assert header[p].row = scheduler[p].row "header from another row";
    assert header[p].ctu = scheduler[p].received "header out of order";
    r := scheduler[p].row;
    k := scheduler[p].received;

    pipeline[in_flight].port := p;
    pipeline[in_flight].picture := picture;
    pipeline[in_flight].row := r;
    pipeline[in_flight].ctu := k;
    pipeline[in_flight].drained := false;
    pipeline[in_flight].written := false;
    pipeline[in_flight].accepted := false;

    -- row 0 reads nothing, the last row writes nothing
    if r = 0 then
      pipeline[in_flight].next_read := PARTS;
    else
      pipeline[in_flight].next_read := read_first(k);
    endif;
    if r = ROWS - 1 then
      pipeline[in_flight].next_write := PARTS;
    else
      pipeline[in_flight].next_write := write_first(k);
    endif;

    in_flight := in_flight + 1;
    scheduler[p].draining := true;
  endrule;
endruleset;

-- LINE-STORE READ
ruleset e : entry_t do
  rule "line-store read"
    e < in_flight & !reads_done(e)
    & forall o : entry_t do o >= e | reads_done(o) endforall
  ==>
  var x : part_t; c : ctu_t; r : row_t; p : port_t;
  begin
    x := pipeline[e].next_read;
    c := pipeline[e].ctu;
    r := pipeline[e].row;
    p := pipeline[e].port;

    -- left neighbour of the output window
    if x = read_first(c) & c > 0 & VARIANT = 8 then
      assert above[3 * c - 3].picture = picture & above[3 * c - 3].row = r - 1
        "deblocked-above read of wrong row";
    elsif x = read_first(c) & c > 0 then
      assert scheduler[p].left_picture = picture & scheduler[p].left_row = r - 1
           & scheduler[p].left_ctu = c - 1 "stale left register";
    endif;

    assert !isundefined(above[x].picture) "deblocked-above read before any write";
    assert above[x].picture = picture & above[x].row = r - 1 "deblocked-above read of wrong row";
    assert above[x].reads > 0 "deblocked-above read too often";
    above[x].reads := above[x].reads - 1;

    if x >= line_first(c) then
      assert !isundefined(line[x].picture) "line-store read before any write";
      assert line[x].picture = picture & line[x].row = r - 1 "line-store read of wrong row";
      assert line[x].reads > 0 "line-store read too often";
      line[x].reads := line[x].reads - 1;
    endif;

    if x = 3 * c then
      scheduler[p].left_picture := above[x].picture;
      scheduler[p].left_row := above[x].row;
      scheduler[p].left_ctu := c;
    endif;

    pipeline[e].next_read := x + 1;
  endrule;
endruleset;

-- DRAIN END
ruleset e : entry_t do
  rule "last beat drained"
    e < in_flight & !pipeline[e].drained
  ==>
  var p : port_t;
  begin
    p := pipeline[e].port;
    pipeline[e].drained := true;
    scheduler[p].draining := false;
    scheduler[p].received := scheduler[p].received + 1;
    undefine header[p];
    header[p].valid := false;
  endrule;
endruleset;

-- LINE-STORE WRITE
ruleset e : entry_t do
  rule "line-store write"
    e < in_flight & pipeline[e].drained & reads_done(e) & !writes_done(e)
    & forall o : entry_t do o >= e | pipeline[o].written endforall
  ==>
  var x : part_t;
  begin
    x := pipeline[e].next_write;

    assert isundefined(line[x].picture) | line[x].reads = 0
      "line-store data overwritten before read";
    assert isundefined(above[x].picture) | above[x].reads = 0
      "deblocked-above data overwritten before read";

    line[x].picture := pipeline[e].picture;
    line[x].row := pipeline[e].row;
    line[x].reads := 1;
    above[x].picture := pipeline[e].picture;
    above[x].row := pipeline[e].row;
    above[x].reads := above_reads(x);

    pipeline[e].next_write := x + 1;
  endrule;
endruleset;

-- SLOT COMPLETE
ruleset e : entry_t do
  rule "slot complete"
    e < in_flight & pipeline[e].drained & !pipeline[e].written
    & reads_done(e) & writes_done(e)
    & forall o : entry_t do o >= e | pipeline[o].written endforall
  ==>
  var p : port_t;
  begin
    p := pipeline[e].port;
    assert scheduler[p].row = pipeline[e].row "slot completes on a port that moved on";
    assert scheduler[p].completed = pipeline[e].ctu "slots of a row complete out of order";
    pipeline[e].written := true;
    scheduler[p].completed := scheduler[p].completed + 1;

    if scheduler[p].completed = COLS then
      scheduler[p].row := scheduler[p].row + PORTS;
      scheduler[p].received := 0;
      scheduler[p].completed := 0;
      undefine scheduler[p].left_picture;
      undefine scheduler[p].left_row;
      undefine scheduler[p].left_ctu;
    endif;

    retire();
  endrule;
endruleset;

-- STREAM ACCEPT
ruleset e : entry_t do
  rule "last beat accepted"
    e < in_flight & pipeline[e].drained & !pipeline[e].accepted & reads_done(e)
    & forall o : entry_t do o >= e | pipeline[o].accepted endforall
  ==>
  var r : row_t; c : ctu_t; n : count_t;
  begin
    r := pipeline[e].row;
    c := pipeline[e].ctu;
    assert pipeline[e].picture = picture "slot of the previous picture accepted";
    assert accepted[r] = c "stream order";
    accepted[r] := accepted[r] + 1;

    if c = COLS - 1 then n := 2; elsif c > 0 then n := 1; else n := 0; endif;
    if r > 0 then
      count_ctus(port_of(r - 1), n, r - 1 = ROWS - 1);
    endif;
    if r = ROWS - 1 then
      count_ctus(port_of(r), n, true);
    endif;

    pipeline[e].accepted := true;
    retire();
  endrule;
endruleset;

-- PICTURE BARRIER
ruleset new_lag : lag_t do
  rule "next picture"
    forall p : port_t do scheduler[p].row >= ROWS endforall
    & (in_flight = 0 | VARIANT = 3)
  ==>
  begin
    for p : port_t do
      assert progress[p] = rows_of(p) * COLS "row counter short at picture end";
      assert held_back[p] = 0 "held-back count left at picture end";
    endfor;
    picture := 1 - picture;
    start_picture(new_lag);
  endrule;
endruleset;

-- PROPERTIES
invariant "one row drains at a time"
  forall p : port_t do
    forall q : port_t do p = q | !scheduler[p].draining | !scheduler[q].draining endforall
  endforall;

invariant "row counter claims only finished CTUs"
  forall p : port_t do
    progress[p] <= rows_of(p) * COLS & claims_ok(p)
  endforall;

liveness "every picture finishes"
  in_flight = 0
  & forall p : port_t do scheduler[p].row = p & scheduler[p].received = 0 endforall;

cover "a row reads while the row above still writes"
  exists e : entry_t do
    exists o : entry_t do
      o < e & e < in_flight & !pipeline[o].written
      & pipeline[o].row + 1 = pipeline[e].row & !reads_done(e)
    endexists
  endexists;

cover "stream accept trails the last write"
  exists e : entry_t do
    e < in_flight & pipeline[e].written & !pipeline[e].accepted
  endexists;
