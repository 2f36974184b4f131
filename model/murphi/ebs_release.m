const
  SOURCES: 2;
  WINDOW: 2;
  SEQ_SPAN: 4;
  MAX_CELLS: 3;
  OUTPUT_WORDS: 8;

type
  source_t: 0..SOURCES-1;
  pos_t: 0..WINDOW-1;
  seq_t: 0..SEQ_SPAN-1;
  word_t: 0..3;
  credit_t: 0..WINDOW;

  entry_t: record
    valid: boolean;
    first: boolean;
    last: boolean;
  end;

  flight_t: record
    sent: boolean;
    seq: seq_t;
    first: boolean;
    last: boolean;
  end;

  source_side_t: record
    credit: credit_t;
    next_seq: seq_t;
    open: boolean;
    open_cells: 0..MAX_CELLS;
    flight: array [pos_t] of flight_t;
  end;

  arrival_t: record
    active: boolean;
    src: source_t;
    pos: pos_t;
    seq: seq_t;
    first: boolean;
    last: boolean;
  end;

  read_t: record
    active: boolean;
    src: source_t;
    pos: pos_t;
    word: word_t;
    seq: seq_t;
    first: boolean;
    last: boolean;
  end;

var
  phase: word_t;
  entry: array [source_t] of array [pos_t] of entry_t;
  sram: array [source_t] of array [pos_t] of array [word_t] of seq_t;
  next_pos: array [source_t] of pos_t;
  locked: boolean;
  lock_src: source_t;
  last_pick: source_t;
  reading: read_t;
  read_data_valid: boolean;
  output_words: 0..OUTPUT_WORDS;
  arrival: arrival_t;
  source: array [source_t] of source_side_t;
  expect_seq: array [source_t] of seq_t;
  out_open: boolean;
  out_src: source_t;

function complete_or_full(s: source_t): boolean;
var p: pos_t;
begin
  p := next_pos[s];
  for k: 0..WINDOW-1 do
    if !entry[s][p].valid then
      return false;
    end;
    if entry[s][p].last then
      return true;
    end;
    p := (p + 1) % WINDOW;
  end;
  return true;
end;

function room(): boolean;
begin
  return output_words + (read_data_valid ? 1 : 0) + 4 <= OUTPUT_WORDS;
end;

function pick(): source_t;
var s: source_t;
begin
  s := last_pick;
  for k: 1..SOURCES do
    s := (s + 1) % SOURCES;
    if complete_or_full(s) then
      return s;
    end;
  end;
  error "pick without an eligible source";
end;

function outstanding(s: source_t): 0..4*WINDOW;
var n: 0..4*WINDOW;
begin
  n := source[s].credit;
  for p: pos_t do
    if source[s].flight[p].sent then n := n + 1; end;
    if entry[s][p].valid then n := n + 1; end;
  end;
  if arrival.active & arrival.src = s then n := n + 1; end;
  return n;
end;

startstate
begin
  phase := 0;
  for s: source_t do
    for p: pos_t do
      entry[s][p].valid := false;
      undefine entry[s][p].first;
      undefine entry[s][p].last;
      undefine sram[s][p];
      source[s].flight[p].sent := false;
      undefine source[s].flight[p].seq;
      undefine source[s].flight[p].first;
      undefine source[s].flight[p].last;
    end;
    next_pos[s] := 0;
    source[s].credit := WINDOW;
    source[s].next_seq := 0;
    source[s].open := false;
    source[s].open_cells := 0;
    expect_seq[s] := 0;
  end;
  locked := false;
  undefine lock_src;
  last_pick := SOURCES-1;
  reading.active := false;
  undefine reading.src;
  undefine reading.pos;
  undefine reading.word;
  undefine reading.seq;
  undefine reading.first;
  undefine reading.last;
  read_data_valid := false;
  output_words := 0;
  arrival.active := false;
  undefine arrival.src;
  undefine arrival.pos;
  undefine arrival.seq;
  undefine arrival.first;
  undefine arrival.last;
  out_open := false;
  undefine out_src;
end;

-- one core cycle; start picks the cell whose word 0 the deliver path brings in
-- this slot, issue is a cell that a source sends on a credit, ready is tx_ready
ruleset start: 0..SOURCES*WINDOW; issue: 0..2*SOURCES; ready: boolean do
  rule "cycle"
    (start = 0 | (phase = 0 & !arrival.active
                  & source[(start-1) / WINDOW].flight[(start-1) % WINDOW].sent))
    & (issue = 0 | (source[(issue-1) / 2].credit > 0
                    & ((issue-1) % 2 = 1 | source[(issue-1) / 2].open_cells < MAX_CELLS-1)))
  ==>
  var s: source_t;
      p: pos_t;
      w: word_t;
      read_now: boolean;
      read_src: source_t;
      read_pos: pos_t;
      read_word: word_t;
      write_now: boolean;
      write_src: source_t;
      write_pos: pos_t;
      has_room: boolean;
  begin
    has_room := room();

    -- framer and output buffer
    if ready & output_words > 0 then
      output_words := output_words - 1;
    end;
    if read_data_valid then
      if output_words = OUTPUT_WORDS then
        error "output buffer overflow";
      end;
      output_words := output_words + 1;
    end;
    read_data_valid := false;

    -- release decision, only when the read port is free this cycle
    if !reading.active & has_room then
      if locked then
        s := lock_src;
        p := next_pos[s];
        if entry[s][p].valid then
          if entry[s][p].first then
            error "first cell inside an open fragment";
          end;
          reading.active := true;
          reading.src := s;
          reading.pos := p;
          reading.word := 0;
          reading.seq := sram[s][p][0];
          reading.first := false;
          reading.last := entry[s][p].last;
          if entry[s][p].last then
            locked := false;
            undefine lock_src;
          end;
        end;
      elsif exists k: source_t do complete_or_full(k) endexists then
        s := pick();
        p := next_pos[s];
        if !entry[s][p].first then
          error "fragment picked without its first cell";
        end;
        reading.active := true;
        reading.src := s;
        reading.pos := p;
        reading.word := 0;
        reading.seq := sram[s][p][0];
        reading.first := true;
        reading.last := entry[s][p].last;
        last_pick := s;
        if !entry[s][p].last then
          locked := true;
          lock_src := s;
        end;
      end;
    end;

    -- sram read, one word a cycle
    read_now := reading.active;
    if read_now then
      read_src := reading.src;
      read_pos := reading.pos;
      read_word := reading.word;
      if !entry[read_src][read_pos].valid then
        error "read from a freed window entry";
      end;
      if isundefined(sram[read_src][read_pos][read_word]) then
        error "read of a word never written";
      end;
      if sram[read_src][read_pos][read_word] != reading.seq then
        error "word read is not the one written";
      end;
      if reading.seq != expect_seq[read_src] then
        error "cell released out of sequence";
      end;
      if read_word = 0 then
        if out_open & (out_src != read_src | reading.first) then
          error "fragments of two sources interleaved";
        end;
        if !out_open & !reading.first then
          error "fragment continued without its first cell";
        end;
      end;
      read_data_valid := true;
      if read_word = 3 then
        expect_seq[read_src] := (expect_seq[read_src] + 1) % SEQ_SPAN;
        out_open := !reading.last;
        if out_open then
          out_src := read_src;
        else
          undefine out_src;
        end;
        entry[read_src][read_pos].valid := false;
        undefine entry[read_src][read_pos].first;
        undefine entry[read_src][read_pos].last;
        undefine sram[read_src][read_pos];
        next_pos[read_src] := (read_pos + 1) % WINDOW;
        if source[read_src].credit = WINDOW then
          error "credit returned to a full counter";
        end;
        source[read_src].credit := source[read_src].credit + 1;
        reading.active := false;
        undefine reading.src;
        undefine reading.pos;
        undefine reading.word;
        undefine reading.seq;
        undefine reading.first;
        undefine reading.last;
      else
        reading.word := read_word + 1;
      end;
    end;

    -- deliver path writes one word a cycle
    if start != 0 then
      s := (start-1) / WINDOW;
      p := (start-1) % WINDOW;
      if entry[s][p].valid then
        error "cell arrives into a valid window entry";
      end;
      if reading.active & reading.src = s & reading.pos = p then
        error "window entry overwritten while in use";
      end;
      arrival.active := true;
      arrival.src := s;
      arrival.pos := p;
      arrival.seq := source[s].flight[p].seq;
      arrival.first := source[s].flight[p].first;
      arrival.last := source[s].flight[p].last;
      source[s].flight[p].sent := false;
      undefine source[s].flight[p].seq;
      undefine source[s].flight[p].first;
      undefine source[s].flight[p].last;
    end;
    write_now := arrival.active;
    if write_now then
      write_src := arrival.src;
      write_pos := arrival.pos;
      if read_now & read_src = write_src & read_pos = write_pos & read_word = phase then
        error "read and write of one sram address in a cycle";
      end;
      if entry[write_src][write_pos].valid then
        error "window entry overwritten while in use";
      end;
      sram[write_src][write_pos][phase] := arrival.seq;
      if phase = 3 then
        entry[write_src][write_pos].valid := true;
        entry[write_src][write_pos].first := arrival.first;
        entry[write_src][write_pos].last := arrival.last;
        arrival.active := false;
        undefine arrival.src;
        undefine arrival.pos;
        undefine arrival.seq;
        undefine arrival.first;
        undefine arrival.last;
      end;
    end;
    phase := (phase + 1) % 4;

    -- a source sends a cell on one of its credits
    if issue != 0 then
      s := (issue-1) / 2;
      p := source[s].next_seq % WINDOW;
      if source[s].flight[p].sent | entry[s][p].valid | (arrival.active & arrival.src = s & arrival.pos = p) then
        error "window position reused while its cell is outstanding";
      end;
      source[s].flight[p].sent := true;
      source[s].flight[p].seq := source[s].next_seq;
      source[s].flight[p].first := !source[s].open;
      source[s].flight[p].last := (issue-1) % 2 = 1;
      source[s].next_seq := (source[s].next_seq + 1) % SEQ_SPAN;
      source[s].credit := source[s].credit - 1;
      if (issue-1) % 2 = 1 then
        source[s].open := false;
        source[s].open_cells := 0;
      else
        source[s].open := true;
        source[s].open_cells := source[s].open_cells + 1;
      end;
    end;
  end;
end;

invariant "credits never exceed the window"
  forall s: source_t do outstanding(s) = WINDOW endforall;

liveness "every cell in the window can leave"
  forall s: source_t do
    source[s].credit = WINDOW
  endforall
  & !reading.active & !read_data_valid & output_words = 0;
