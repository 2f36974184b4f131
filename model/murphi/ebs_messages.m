const
  PORTS: 2;
  WINDOW: 2;
  SEQ_SPAN: 4;
  QUEUE_CELLS: 2;
  AF_LEVEL: 1;
  INGRESS_CELLS: 1;
  MAX_CELLS: 3;
  OUTPUT_CELLS: 1;
  DESTS: 1;

type
  port_t: 0..PORTS-1;
  pos_t: 0..WINDOW-1;
  seq_t: 0..SEQ_SPAN-1;
  credit_t: 0..WINDOW;

  cell_t: record
    src: port_t;
    dest: port_t;
    seq: seq_t;
    first: boolean;
    last: boolean;
  end;

  buffered_t: record
    dest: port_t;
    first: boolean;
    last: boolean;
  end;

  ingress_t: record
    fifo: array [0..0] of buffered_t;
    count: 0..INGRESS_CELLS;
    open: boolean;
    open_dest: port_t;
    open_cells: 0..MAX_CELLS;
    credit: array [port_t] of credit_t;
    next_seq: array [port_t] of seq_t;
  end;

  queue_t: record
    cells: array [0..QUEUE_CELLS-1] of cell_t;
    count: 0..QUEUE_CELLS;
  end;

  middle_t: record
    queue: array [port_t] of queue_t;
  end;

  entry_state_t: enum { EMPTY, VALID, READING };

  entry_t: record
    state: entry_state_t;
    seq: seq_t;
    first: boolean;
    last: boolean;
  end;

  output_t: record
    src: port_t;
    pos: pos_t;
    seq: seq_t;
    first: boolean;
    last: boolean;
    read: boolean;
  end;

  egress_t: record
    window: array [port_t] of array [pos_t] of entry_t;
    next_pos: array [port_t] of pos_t;
    release_pos: array [port_t] of pos_t;
    locked: boolean;
    lock_src: port_t;
    last_pick: port_t;
    output: array [0..OUTPUT_CELLS-1] of output_t;
    output_count: 0..OUTPUT_CELLS;
    tx_open: boolean;
    tx_src: port_t;
    expect_seq: array [port_t] of seq_t;
  end;

var
  slot: port_t;
  ingress: array [port_t] of ingress_t;
  middle: array [port_t] of middle_t;
  status_now: array [port_t] of array [port_t] of boolean;
  status_next: array [port_t] of array [port_t] of boolean;
  egress: array [port_t] of egress_t;

function pos_of(seq: seq_t): pos_t;
begin
  return seq % WINDOW;
end;

function can_send(i: port_t): boolean;
var m: port_t;
begin
  m := (i + slot) % PORTS;
  return ingress[i].count > 0
       & ingress[i].credit[ingress[i].fifo[0].dest] > 0
       & !status_now[m][ingress[i].fifo[0].dest];
end;

function can_deliver(j: port_t): boolean;
begin
  return middle[j].queue[(j + slot) % PORTS].count > 0;
end;

function eligible(e: port_t; s: port_t): boolean;
var p: pos_t;
begin
  p := egress[e].release_pos[s];
  for k: 0..WINDOW-1 do
    switch egress[e].window[s][p].state
    case EMPTY:
      return false;
    case READING:
      return false;
    case VALID:
      if egress[e].window[s][p].last then
        return true;
      end;
    end;
    p := (p + 1) % WINDOW;
  end;
  return true;
end;

function outstanding(i: port_t; d: port_t): 0..4*WINDOW;
var n: 0..4*WINDOW;
begin
  n := 0;
  for m: port_t do
    for k: 0..QUEUE_CELLS-1 do
      if k < middle[m].queue[d].count & middle[m].queue[d].cells[k].src = i then
        n := n + 1;
      end;
    end;
  end;
  for p: pos_t do
    if egress[d].window[i][p].state != EMPTY then
      n := n + 1;
    end;
  end;
  return n;
end;

function round_robin_pick(e: port_t): port_t;
var s: port_t;
begin
  s := egress[e].last_pick;
  for k: 1..PORTS do
    s := (s + 1) % PORTS;
    if eligible(e, s) then
      return s;
    end;
  end;
  error "no eligible source";
end;

procedure push_held(i: port_t; last: boolean);
var n: 0..INGRESS_CELLS;
begin
  n := ingress[i].count;
  assert n < INGRESS_CELLS "ingress buffer overflow";
  ingress[i].fifo[n].dest := ingress[i].open_dest;
  ingress[i].fifo[n].first := ingress[i].open_cells = 1;
  ingress[i].fifo[n].last := last;
  ingress[i].count := n + 1;
end;

procedure close_fragment(i: port_t);
begin
  ingress[i].open := false;
  undefine ingress[i].open_dest;
  ingress[i].open_cells := 0;
end;

startstate
begin
  slot := 0;
  for i: port_t do
    undefine ingress[i].fifo;
    ingress[i].count := 0;
    ingress[i].open := false;
    undefine ingress[i].open_dest;
    ingress[i].open_cells := 0;
      for d: port_t do
      ingress[i].credit[d] := WINDOW;
      ingress[i].next_seq[d] := 0;
    end;

    for q: port_t do
      undefine middle[i].queue[q].cells;
      middle[i].queue[q].count := 0;
      status_now[i][q] := false;
      status_next[i][q] := false;
    end;

    for s: port_t do
      for p: pos_t do
        egress[i].window[s][p].state := EMPTY;
        undefine egress[i].window[s][p].seq;
        undefine egress[i].window[s][p].first;
        undefine egress[i].window[s][p].last;
      end;
      egress[i].next_pos[s] := 0;
      egress[i].release_pos[s] := 0;
      egress[i].expect_seq[s] := 0;
    end;
    egress[i].locked := false;
    undefine egress[i].lock_src;
    egress[i].last_pick := PORTS-1;
    undefine egress[i].output;
    egress[i].output_count := 0;
    egress[i].tx_open := false;
    undefine egress[i].tx_src;
  end;
end;

-- source link
ruleset i: port_t; d: 0..DESTS-1 do
  rule "link starts a fragment"
    !ingress[i].open
  ==>
  begin
    ingress[i].open := true;
    ingress[i].open_dest := d;
    ingress[i].open_cells := 1;
  end;
end;

ruleset i: port_t do
  rule "link sends the next cell"
    ingress[i].open
    & ingress[i].open_cells < MAX_CELLS
    & ingress[i].count < INGRESS_CELLS
  ==>
  begin
    push_held(i, false);
    ingress[i].open_cells := ingress[i].open_cells + 1;
  end;

  -- a link that stops inside a fragment is closed by the idle timeout, which
  -- counts only while rx_throttle is 0, so it too needs room in the buffer
  rule "link ends the fragment or idle timeout closes it"
    ingress[i].open
    & ingress[i].count < INGRESS_CELLS
  ==>
  begin
    push_held(i, true);
    close_fragment(i);
  end;
end;

-- slot

procedure send(i: port_t);
var m: port_t;
    d: port_t;
    n: 0..QUEUE_CELLS;
begin
  m := (i + slot) % PORTS;
  d := ingress[i].fifo[0].dest;
  n := middle[m].queue[d].count;
  if n = QUEUE_CELLS then
    error "virtual output queue overflow";
  end;
  middle[m].queue[d].cells[n].src := i;
  middle[m].queue[d].cells[n].dest := d;
  middle[m].queue[d].cells[n].seq := ingress[i].next_seq[d];
  middle[m].queue[d].cells[n].first := ingress[i].fifo[0].first;
  middle[m].queue[d].cells[n].last := ingress[i].fifo[0].last;
  middle[m].queue[d].count := n + 1;
  ingress[i].next_seq[d] := (ingress[i].next_seq[d] + 1) % SEQ_SPAN;
  ingress[i].credit[d] := ingress[i].credit[d] - 1;
  undefine ingress[i].fifo[0];
  ingress[i].count := ingress[i].count - 1;
end;

procedure deliver(j: port_t);
var e: port_t;
    s: port_t;
    p: pos_t;
    c: cell_t;
begin
  e := (j + slot) % PORTS;
  c := middle[j].queue[e].cells[0];
  for k: 0..QUEUE_CELLS-2 do
    middle[j].queue[e].cells[k] := middle[j].queue[e].cells[k+1];
  end;
  undefine middle[j].queue[e].cells[QUEUE_CELLS-1];
  middle[j].queue[e].count := middle[j].queue[e].count - 1;

  s := c.src;
  p := pos_of(c.seq);
  if c.dest != e then
    error "cell delivered to the wrong egress";
  end;
  if egress[e].window[s][p].state != EMPTY then
    error "window entry overwritten while in use";
  end;
  egress[e].window[s][p].state := VALID;
  egress[e].window[s][p].seq := c.seq;
  egress[e].window[s][p].first := c.first;
  egress[e].window[s][p].last := c.last;
end;

-- a cell sent in a slot reaches its middle stage only after that middle has chosen its own cell for the slot
rule "slot"
  true
==>
begin
  for m: port_t do
    for q: port_t do
      status_now[m][q] := status_next[m][q];
      status_next[m][q] := middle[m].queue[q].count >= AF_LEVEL;
    end;
  end;
  for j: port_t do
    if can_deliver(j) then
      deliver(j);
    end;
  end;
  for i: port_t do
    if can_send(i) then
      send(i);
    end;
  end;
  slot := (slot + 1) % PORTS;
end;

-- release decision
ruleset e: port_t do
  rule "egress releases the next cell of the locked source"
    egress[e].locked & egress[e].output_count < OUTPUT_CELLS
    & egress[e].window[egress[e].lock_src][egress[e].release_pos[egress[e].lock_src]].state = VALID
  ==>
  var s: port_t;
      p: pos_t;
      n: 0..OUTPUT_CELLS;
  begin
    s := egress[e].lock_src;
    p := egress[e].release_pos[s];
    n := egress[e].output_count;
    if egress[e].window[s][p].first then
      error "first cell inside an open fragment";
    end;
    egress[e].output[n].src := s;
    egress[e].output[n].pos := p;
    egress[e].output[n].first := false;
    egress[e].output[n].last := egress[e].window[s][p].last;
    egress[e].output[n].read := false;
    egress[e].output_count := n + 1;
    egress[e].window[s][p].state := READING;
    egress[e].release_pos[s] := (p + 1) % WINDOW;
    if egress[e].window[s][p].last then
      egress[e].locked := false;
      undefine egress[e].lock_src;
    end;
  end;
end;

ruleset e: port_t do
  rule "egress picks a source"
    !egress[e].locked & egress[e].output_count < OUTPUT_CELLS
    & exists s: port_t do eligible(e, s) endexists
  ==>
  var s: port_t;
      p: pos_t;
      n: 0..OUTPUT_CELLS;
  begin
    s := round_robin_pick(e);
    p := egress[e].release_pos[s];
    n := egress[e].output_count;
    if !egress[e].window[s][p].first then
      error "fragment picked without its first cell";
    end;
    egress[e].output[n].src := s;
    egress[e].output[n].pos := p;
    egress[e].output[n].first := true;
    egress[e].output[n].last := egress[e].window[s][p].last;
    egress[e].output[n].read := false;
    egress[e].output_count := n + 1;
    egress[e].window[s][p].state := READING;
    egress[e].release_pos[s] := (p + 1) % WINDOW;
    egress[e].last_pick := s;
    if !egress[e].window[s][p].last then
      egress[e].locked := true;
      egress[e].lock_src := s;
    end;
  end;
end;

-- fourth read of the oldest released cell
ruleset e: port_t do
  rule "egress reads the fourth word"
    exists k: 0..OUTPUT_CELLS-1 do k < egress[e].output_count & !egress[e].output[k].read endexists
  ==>
  var k: 0..OUTPUT_CELLS;
      s: port_t;
      p: pos_t;
  begin
    k := 0;
    while egress[e].output[k].read do
      k := k + 1;
    end;
    s := egress[e].output[k].src;
    p := egress[e].output[k].pos;
    if egress[e].window[s][p].state != READING then
      error "released cell read from a freed entry";
    end;
    egress[e].output[k].seq := egress[e].window[s][p].seq;
    egress[e].output[k].read := true;
    if egress[e].next_pos[s] != p then
      error "entry freed out of order";
    end;
    egress[e].window[s][p].state := EMPTY;
    undefine egress[e].window[s][p].seq;
    undefine egress[e].window[s][p].first;
    undefine egress[e].window[s][p].last;
    egress[e].next_pos[s] := (p + 1) % WINDOW;
    if ingress[s].credit[e] = WINDOW then
      error "credit returned to a full counter";
    end;
    ingress[s].credit[e] := ingress[s].credit[e] + 1;
  end;
end;

-- framer with tx_ready; no rule firing is tx_ready low
ruleset e: port_t do
  rule "framer sends a cell"
    egress[e].output_count > 0 & egress[e].output[0].read
  ==>
  var s: port_t;
  begin
    s := egress[e].output[0].src;
    if egress[e].output[0].seq != egress[e].expect_seq[s] then
      error "cell out of sequence or not the one written";
    end;
    egress[e].expect_seq[s] := (egress[e].expect_seq[s] + 1) % SEQ_SPAN;
    if egress[e].tx_open then
      if egress[e].tx_src != s then
        error "fragments of two sources interleaved";
      end;
      if egress[e].output[0].first then
        error "fragment started before the previous one ended";
      end;
    else
      if !egress[e].output[0].first then
        error "fragment continued without its first cell";
      end;
    end;
    egress[e].tx_open := !egress[e].output[0].last;
    if egress[e].tx_open then
      egress[e].tx_src := s;
    else
      undefine egress[e].tx_src;
    end;
    for k: 0..OUTPUT_CELLS-1 do
      if k + 1 < OUTPUT_CELLS then
        egress[e].output[k] := egress[e].output[k+1];
      end;
    end;
    undefine egress[e].output[OUTPUT_CELLS-1];
    egress[e].output_count := egress[e].output_count - 1;
  end;
end;

invariant "credits never exceed the window"
  forall i: port_t do forall d: port_t do
    ingress[i].credit[d] + outstanding(i, d) = WINDOW
  endforall endforall;

invariant "every entry being read has its released cell"
  forall e: port_t do forall s: port_t do
    forall p: pos_t do
      egress[e].window[s][p].state = READING
      -> exists k: 0..OUTPUT_CELLS-1 do
           k < egress[e].output_count & egress[e].output[k].src = s & egress[e].output[k].pos = p
         endexists
    endforall
  endforall endforall;

liveness "every buffered cell can leave"
  forall i: port_t do
    ingress[i].count = 0
    & forall d: port_t do ingress[i].credit[d] = WINDOW endforall
  endforall
  & forall e: port_t do egress[e].output_count = 0 endforall;
