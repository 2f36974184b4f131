`timescale 1ns/1ps

module ebs_tb;

  import ebs_tb_pkg::*;

  // run settings
  string test_name;
  int seed;
  real period_ns;
  real pclk_period_ns;
  real watchdog_ns;
  logic [63:0] random_state;
  int window;
  int errors;
  int max_errors;
  int checks;
  longint cycle;
  bit started;
  bit finishing;

  // pins
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic rx_valid [PORTS];
  logic [34:0] rx_data [PORTS];
  wire rx_throttle [PORTS];
  wire tx_valid [PORTS];
  wire [34:0] tx_data [PORTS];
  logic tx_ready [PORTS];
  logic trig_valid;
  logic [15:0] trig_event;
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  ebs_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx0_valid(rx_valid[0]), .rx0_data(rx_data[0]), .rx0_throttle(rx_throttle[0]),
    .rx1_valid(rx_valid[1]), .rx1_data(rx_data[1]), .rx1_throttle(rx_throttle[1]),
    .rx2_valid(rx_valid[2]), .rx2_data(rx_data[2]), .rx2_throttle(rx_throttle[2]),
    .rx3_valid(rx_valid[3]), .rx3_data(rx_data[3]), .rx3_throttle(rx_throttle[3]),
    .rx4_valid(rx_valid[4]), .rx4_data(rx_data[4]), .rx4_throttle(rx_throttle[4]),
    .rx5_valid(rx_valid[5]), .rx5_data(rx_data[5]), .rx5_throttle(rx_throttle[5]),
    .rx6_valid(rx_valid[6]), .rx6_data(rx_data[6]), .rx6_throttle(rx_throttle[6]),
    .rx7_valid(rx_valid[7]), .rx7_data(rx_data[7]), .rx7_throttle(rx_throttle[7]),
    .tx0_valid(tx_valid[0]), .tx0_data(tx_data[0]), .tx0_ready(tx_ready[0]),
    .tx1_valid(tx_valid[1]), .tx1_data(tx_data[1]), .tx1_ready(tx_ready[1]),
    .tx2_valid(tx_valid[2]), .tx2_data(tx_data[2]), .tx2_ready(tx_ready[2]),
    .tx3_valid(tx_valid[3]), .tx3_data(tx_data[3]), .tx3_ready(tx_ready[3]),
    .tx4_valid(tx_valid[4]), .tx4_data(tx_data[4]), .tx4_ready(tx_ready[4]),
    .tx5_valid(tx_valid[5]), .tx5_data(tx_data[5]), .tx5_ready(tx_ready[5]),
    .tx6_valid(tx_valid[6]), .tx6_data(tx_data[6]), .tx6_ready(tx_ready[6]),
    .tx7_valid(tx_valid[7]), .tx7_data(tx_data[7]), .tx7_ready(tx_ready[7]),
    .trig_valid(trig_valid),
    .trig_event(trig_event),
    .pclk(pclk),
    .presetn(presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // random numbers of the bench's own, so that every simulator sees one stimulus
  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span;
    if (high <= low) return low;
    span = int'(high - low + 1);
    return low + int'(random32() % span);
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // reporting
  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $time, message);
    if (errors >= max_errors && !finishing) begin
      finishing = 1'b1;
      $display("test %s: too many errors", test_name);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  // state of the stimulus and of the reference
  typedef struct {
    logic [34:0] word;
    int dependency;
    int offset;
    int mark;
    int tag;
    int gap;
  } source_item_t;

  typedef struct {
    logic [15:0] event_number;
    int dependency;
    int offset;
    int mark;
  } trigger_item_t;

  typedef struct {
    longint cycle;
    int event_number;
    int dest;
  } table_write_t;

  typedef enum int {INGRESS_IDLE, INGRESS_OPEN, INGRESS_DISCARD} ingress_state_t;
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_BURSTS} ready_mode_t;
  typedef enum int {OUTCOME_NONE, OUTCOME_HIT, OUTCOME_MISS, OUTCOME_OPTIONAL, OUTCOME_REJECT, OUTCOME_LOST} outcome_t;
  typedef enum int {HELD_NONE, HELD_FULL_LAG, HELD_LOSE_WORD, HELD_LOSE_SOF} held_mode_t;

  event stepped;

  // sources
  source_item_t source_queue [PORTS][$];
  int source_lag [PORTS];
  int source_gap_left [PORTS];
  bit source_head_loaded [PORTS];
  bit source_hold [PORTS];
  bit source_quiet [PORTS];
  int throttle_run [PORTS];
  int driven_mark [PORTS];
  int driven_tag [PORTS];
  longint words_accepted [PORTS];
  int words_after_throttle [PORTS];
  int most_words_after_throttle;
  longint mark_time [int];
  int next_mark;

  // triggers
  trigger_item_t trigger_queue [$];
  bit trigger_hold;
  int driven_trigger_mark;
  bit core_open [PORTS];
  bit core_ready;
  longint core_ready_cycle;

  // reference of the spine's configuration and table
  logic [7:0] dest_enable_model;
  logic [7:0] idle_limit_model;
  logic [31:0] scratch_model;
  int last_dest;
  table_write_t table_writes [TABLE_DEPTH][$];
  bit dest_enable_writing;

  // reference of each ingress
  ingress_state_t ingress_state [PORTS];
  Fragment ingress_fragment [PORTS];
  int ingress_idle [PORTS];
  Fragment recent [$];
  Fragment optional_list [$];
  int next_serial;
  outcome_t tag_outcome [int];
  int tag_dest [int];
  bit tag_delivered [int];
  Fragment tag_fragment [int];

  // ingresses that can send nothing on: each place taken is known, so is the word lost
  bit held_active [PORTS];
  bit held_full_lag [PORTS];
  int held_places [PORTS];
  int held_lost [PORTS];
  int held_lost_after [PORTS];
  bit rise_open [PORTS];
  int rise_position [PORTS];
  int rise_phase [PORTS];
  int full_lag_reached [4][4];

  // expected flows and the egress monitors
  Fragment flow [PORTS][PORTS][$];
  Fragment candidate [PORTS][$];
  bit egress_open [PORTS];
  bit egress_resync [PORTS];
  int egress_index [PORTS];
  bit tx_waiting [PORTS];
  logic [34:0] tx_waiting_data [PORTS];
  longint words_delivered [PORTS];
  longint fragments_delivered;
  longint last_delivery_cycle;
  int egress_started_tag [PORTS];

  // egress ready patterns
  ready_mode_t ready_mode [PORTS];
  int ready_percent [PORTS];
  int ready_burst [PORTS];
  bit ready_burst_state [PORTS];
  int ready_force [PORTS];
  int stall_position [PORTS];
  int stall_length [PORTS];
  int stall_count [PORTS];
  int stall_left [PORTS];
  int stalls_done [PORTS][4];

  // expected counters as bounds
  longint count_low [PORTS][COUNTERS];
  longint count_high [PORTS][COUNTERS];

  // reset bookkeeping
  bit rst_at_drive;
  bit reset_seen;
  bit power_on_done;
  int resets_applied;

  // clocks; clk_hold stops clk low on its own grid
  bit clk_hold;

  task automatic run_clk();
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      if (clk || !clk_hold) clk = ~clk;
    end
  endtask

  task automatic run_pclk(real phase);
    pclk = 1'b0;
    #(phase);
    forever begin
      #(pclk_period_ns / 2.0);
      pclk = ~pclk;
    end
  endtask

  always @(posedge clk) begin
    if (started) begin
      cycle = cycle + 1;
      step();
      ->stepped;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(stepped);
  endtask

  // asynchronous reset outcome at the pins
  always @(negedge rst_n) begin
    if (started && power_on_done) begin
      #0.5;
      for (int p = 0; p < PORTS; p++) begin
        if (rx_throttle[p] !== 1'b1) fail($sformatf("rx%0d_throttle is not 1 at once when rst_n falls", p));
        if (tx_valid[p] !== 1'b0) fail($sformatf("tx%0d_valid is not 0 at once when rst_n falls", p));
      end
      checks++;
    end
  end

  always @(negedge presetn) begin
    if (started) scratch_model = 32'h0;
  end

  // table and assignment reference
  function automatic void reset_reference();
    for (int p = 0; p < PORTS; p++) begin
      ingress_state[p] = INGRESS_IDLE;
      ingress_fragment[p] = null;
      ingress_idle[p] = 0;
      egress_open[p] = 1'b0;
      egress_resync[p] = 1'b0;
      egress_index[p] = 0;
      candidate[p].delete();
      tx_waiting[p] = 1'b0;
      core_open[p] = 1'b0;
      for (int d = 0; d < PORTS; d++) flow[p][d].delete();
      for (int k = 0; k < COUNTERS; k++) begin
        count_low[p][k] = 0;
        count_high[p][k] = 0;
      end
    end
    for (int i = 0; i < TABLE_DEPTH; i++) table_writes[i].delete();
    recent.delete();
    optional_list.delete();
    dest_enable_model = 8'hFF;
    idle_limit_model = 8'(IDLE_LIMIT_RESET);
    last_dest = 7;
    core_ready = 1'b0;
  endfunction

  function automatic int next_destination();
    for (int step_count = 1; step_count <= PORTS; step_count++) begin
      int candidate_dest;
      candidate_dest = (last_dest + step_count) % PORTS;
      if (dest_enable_model[candidate_dest]) return candidate_dest;
    end
    return -1;
  endfunction

  function automatic int table_outcome(table_write_t entry, int event_number);
    if (entry.event_number == event_number) return entry.dest;
    return -1;
  endfunction

  function automatic void add_outcome(Fragment fragment, int dest);
    if (dest < 0) begin
      fragment.may_miss = 1'b1;
      return;
    end
    if (fragment.has_dest(dest)) return;
    fragment.dests.push_back(dest);
    begin
      int position;
      position = flow[fragment.source][dest].size();
      for (int i = 0; i < flow[fragment.source][dest].size(); i++) begin
        if (flow[fragment.source][dest][i].serial > fragment.serial) begin
          position = i;
          break;
        end
      end
      flow[fragment.source][dest].insert(position, fragment);
    end
  endfunction

  function automatic void update_optional(Fragment fragment);
    int outcomes;
    outcomes = fragment.dests.size() + (fragment.may_miss ? 1 : 0);
    fragment.optional = (outcomes > 1);
    if (fragment.optional) fragment.was_optional = 1'b1;
  endfunction

  function automatic void lookup(Fragment fragment);
    int index;
    int found;
    index = fragment.event_number % TABLE_DEPTH;
    found = -1;
    for (int i = 0; i < table_writes[index].size(); i++) begin
      if (table_writes[index][i].cycle <= fragment.start_cycle - TRIG_LEAD_MIN) found = i;
    end
    if (found < 0) add_outcome(fragment, -1);
    else add_outcome(fragment, table_outcome(table_writes[index][found], fragment.event_number));
    for (int i = 0; i < table_writes[index].size(); i++) begin
      if (table_writes[index][i].cycle > fragment.start_cycle - TRIG_LEAD_MIN) begin
        add_outcome(fragment, table_outcome(table_writes[index][i], fragment.event_number));
      end
    end
    update_optional(fragment);
  endfunction

  function automatic void accept_trigger(logic [15:0] event_number);
    int dest;
    int index;
    table_write_t entry;
    if (dest_enable_writing) fail("bench: a trigger was taken while DEST_ENABLE was being written");
    dest = next_destination();
    if (dest < 0) return;
    last_dest = dest;
    index = event_number % TABLE_DEPTH;
    entry.cycle = cycle;
    entry.event_number = event_number;
    entry.dest = dest;
    table_writes[index].push_back(entry);
    while (table_writes[index].size() > 1 && table_writes[index][1].cycle <= cycle - 4 * TRIG_LEAD_MIN) begin
      void'(table_writes[index].pop_front());
    end
    // fragments that started within the lead may see the new entry or not
    for (int i = 0; i < recent.size(); i++) begin
      if (recent[i].done) continue;
      if (recent[i].event_number % TABLE_DEPTH == index && recent[i].start_cycle > cycle - TRIG_LEAD_MIN) begin
        add_outcome(recent[i], table_outcome(entry, recent[i].event_number));
        update_optional(recent[i]);
      end
    end
  endfunction

  // counter bounds: a definite event moves both bounds, a possible one only the upper
  function automatic void count_event(int port, int counter, int amount, bit definite);
    count_high[port][counter] += amount;
    if (definite) count_low[port][counter] += amount;
  endfunction

  function automatic void finalize(Fragment fragment);
    bit hit;
    fragment.finalized = 1'b1;
    if (!fragment.optional) begin
      hit = (fragment.dests.size() == 1);
      if (hit) begin
        count_event(fragment.source, CELLS_IN, fragment.cells, 1'b1);
        count_event(fragment.dests[0], CELLS_OUT, fragment.cells, 1'b1);
      end else begin
        count_event(fragment.source, ASG_MISSES, 1, 1'b1);
      end
      if (fragment.tag >= 0) begin
        tag_outcome[fragment.tag] = fragment.was_optional ? OUTCOME_OPTIONAL : (hit ? OUTCOME_HIT : OUTCOME_MISS);
        tag_dest[fragment.tag] = hit ? fragment.dests[0] : -1;
      end
    end else begin
      if (fragment.tag >= 0) tag_outcome[fragment.tag] = OUTCOME_OPTIONAL;
      count_event(fragment.source, CELLS_IN, fragment.cells, 1'b0);
      for (int i = 0; i < fragment.dests.size(); i++) count_event(fragment.dests[i], CELLS_OUT, fragment.cells, 1'b0);
      if (fragment.may_miss) count_event(fragment.source, ASG_MISSES, 1, 1'b0);
      optional_list.push_back(fragment);
    end
  endfunction

  // an optional fragment that left at one egress
  function automatic void resolve_delivered(Fragment fragment, int dest);
    count_low[fragment.source][CELLS_IN] += fragment.cells;
    count_low[dest][CELLS_OUT] += fragment.cells;
    for (int i = 0; i < fragment.dests.size(); i++) begin
      if (fragment.dests[i] != dest) count_high[fragment.dests[i]][CELLS_OUT] -= fragment.cells;
    end
    if (fragment.may_miss) count_high[fragment.source][ASG_MISSES] -= 1;
    for (int i = 0; i < optional_list.size(); i++) begin
      if (optional_list[i] == fragment) begin
        optional_list.delete(i);
        break;
      end
    end
  endfunction

  // an optional fragment that never left: it was an assignment miss
  function automatic void resolve_missed();
    for (int i = 0; i < optional_list.size(); i++) begin
      Fragment fragment;
      fragment = optional_list[i];
      if (!fragment.may_miss) begin
        fail($sformatf("fragment of source %0d event %0d (serial %0d) never left at any of its egresses",
                       fragment.source, fragment.event_number, fragment.serial));
        continue;
      end
      fragment.done = 1'b1;
      count_low[fragment.source][ASG_MISSES] += 1;
      count_high[fragment.source][CELLS_IN] -= fragment.cells;
      for (int j = 0; j < fragment.dests.size(); j++) count_high[fragment.dests[j]][CELLS_OUT] -= fragment.cells;
      for (int d = 0; d < PORTS; d++) begin
        for (int j = flow[fragment.source][d].size() - 1; j >= 0; j--) begin
          if (flow[fragment.source][d][j] == fragment) flow[fragment.source][d].delete(j);
        end
      end
    end
    optional_list.delete();
  endfunction

  // ingress reference, one word taken by the switch
  function automatic void close_fragment(int port, bit abnormal);
    Fragment fragment;
    bit crc_bad;
    fragment = ingress_fragment[port];
    crc_bad = 1'b0;
    if (!abnormal) crc_bad = (fragment.received[fragment.received.size() - 1][31:0] != fragment.received_crc());
    fragment.close(abnormal, crc_bad);
    if (abnormal) count_event(port, FRAG_ERRORS, 1, fragment.dests.size() > 0 && !fragment.optional);
    if (crc_bad) count_event(port, CRC_ERRORS, 1, fragment.dests.size() > 0 && !fragment.optional);
    if (fragment.start_cycle <= cycle - TRIG_LEAD_MIN && !fragment.finalized) finalize(fragment);
    ingress_fragment[port] = null;
    ingress_state[port] = INGRESS_IDLE;
    ingress_idle[port] = 0;
  endfunction

  function automatic void start_fragment(int port, logic [34:0] word, int tag);
    Fragment fragment;
    fragment = new(next_serial, port, tag, int'(word[15:0]), cycle);
    next_serial++;
    if (tag >= 0) tag_fragment[tag] = fragment;
    lookup(fragment);
    fragment.add_word(word);
    recent.push_back(fragment);
    ingress_fragment[port] = fragment;
    ingress_state[port] = INGRESS_OPEN;
    ingress_idle[port] = 0;
  endfunction

  function automatic void ingress_word(int port, logic [34:0] word, int tag);
    bit sof;
    bit eof;
    sof = word[BIT_SOF];
    eof = word[BIT_EOF];
    if (sof && ingress_state[port] == INGRESS_OPEN) close_fragment(port, 1'b1);
    if (sof) begin
      if (eof) begin
        count_event(port, FRAG_ERRORS, 1, 1'b1);
        if (tag >= 0) tag_outcome[tag] = OUTCOME_REJECT;
        ingress_state[port] = INGRESS_IDLE;
        return;
      end
      start_fragment(port, word, tag);
      return;
    end
    case (ingress_state[port])
      INGRESS_IDLE: count_event(port, FRAG_ERRORS, 1, 1'b1);
      INGRESS_DISCARD: ;
      INGRESS_OPEN: begin
        Fragment fragment;
        fragment = ingress_fragment[port];
        fragment.add_word(word);
        ingress_idle[port] = 0;
        if (eof) close_fragment(port, 1'b0);
        else if (fragment.received.size() == MAX_WORDS) begin
          close_fragment(port, 1'b1);
          ingress_state[port] = INGRESS_DISCARD;
        end
      end
    endcase
  endfunction

  // A held ingress has no place for the word after its INGRESS_PLACES-th: that word is lost, and so is the rest of
  // its fragment. A lost sof loses the whole fragment.
  function automatic void held_word(int port, logic [34:0] word, int tag);
    bit takes;
    takes = word[BIT_SOF] ? !word[BIT_EOF] : (ingress_state[port] == INGRESS_OPEN);
    if (!takes || held_places[port] < INGRESS_PLACES) begin
      ingress_word(port, word, tag);
      if (takes) held_places[port]++;
      return;
    end
    held_lost[port]++;
    held_lost_after[port] = words_after_throttle[port];
    if (word[BIT_SOF]) begin
      if (ingress_state[port] == INGRESS_OPEN) close_fragment(port, 1'b1);
      count_event(port, FRAG_ERRORS, 1, 1'b1);
      if (tag >= 0) tag_outcome[tag] = OUTCOME_LOST;
    end else begin
      close_fragment(port, 1'b1);
    end
    ingress_state[port] = INGRESS_DISCARD;
  endfunction

  // where in its fragment and in the slot the throttle of a held ingress rose; the slot counter starts with the
  // core, so the cycles since the core opened, modulo 4, follow the slot cycle
  function automatic void held_rise(int port);
    rise_open[port] = rx_valid[port] && ingress_fragment[port] != null;
    if (!rise_open[port]) return;
    rise_position[port] = (ingress_fragment[port].received.size() - 1) % 4;
    rise_phase[port] = int'((cycle - core_ready_cycle) % 4);
  endfunction

  // a throttle cycle holds the idle count, a word restarts it
  function automatic void ingress_idle_cycle(int port, bit throttle);
    if (ingress_state[port] != INGRESS_OPEN) return;
    if (throttle) return;
    ingress_idle[port]++;
    if (idle_limit_model != 0 && ingress_idle[port] >= int'(idle_limit_model)) close_fragment(port, 1'b1);
  endfunction

  function automatic void age_recent();
    while (recent.size() > 0 && recent[0].start_cycle <= cycle - TRIG_LEAD_MIN) begin
      Fragment fragment;
      fragment = recent.pop_front();
      if (fragment.closed && !fragment.finalized) finalize(fragment);
    end
  endfunction

  // egress monitor: fragments of different sources never interleave
  function automatic void egress_word(int dest, logic [34:0] word);
    int index;
    Fragment kept [$];
    words_delivered[dest]++;
    last_delivery_cycle = cycle;
    if (egress_resync[dest]) begin
      if (word[BIT_EOF]) egress_resync[dest] = 1'b0;
      return;
    end
    if (!egress_open[dest]) begin
      if (!word[BIT_SOF]) begin
        fail($sformatf("tx%0d: word without sof outside a fragment %s", dest, word_text(word)));
        if (!word[BIT_EOF]) egress_resync[dest] = 1'b1;
        return;
      end
      candidate[dest].delete();
      for (int s = 0; s < PORTS; s++) begin
        for (int j = 0; j < flow[s][dest].size(); j++) begin
          Fragment fragment;
          fragment = flow[s][dest][j];
          if (fragment.done) continue;
          if (fragment.words.size() > 0 && fragment.words[0] == word) candidate[dest].push_back(fragment);
          if (!fragment.optional) break;
        end
      end
      if (candidate[dest].size() == 0) begin
        string heads;
        heads = "";
        for (int s = 0; s < PORTS; s++) begin
          for (int j = 0; j < flow[s][dest].size(); j++) begin
            if (flow[s][dest][j].done) continue;
            if (flow[s][dest][j].words.size() > 0)
              heads = {heads, $sformatf(" src%0d:%s", s, word_text(flow[s][dest][j].words[0]))};
            else
              heads = {heads, $sformatf(" src%0d:(first word still open)", s)};
            break;
          end
        end
        fail($sformatf("tx%0d: fragment %s is not the next of any source; next expected:%s", dest, word_text(word), heads));
        if (!word[BIT_EOF]) egress_resync[dest] = 1'b1;
        return;
      end
      egress_open[dest] = 1'b1;
      egress_index[dest] = 0;
      egress_started_tag[dest] = candidate[dest][0].tag;
    end else begin
      index = egress_index[dest];
      for (int i = 0; i < candidate[dest].size(); i++) begin
        Fragment fragment;
        fragment = candidate[dest][i];
        if (fragment.words.size() > index) begin
          if (fragment.words[index] == word) kept.push_back(fragment);
        end else if (!fragment.closed) begin
          fail($sformatf("tx%0d: word %0d of source %0d left before the ingress had closed it", dest, index, fragment.source));
        end
      end
      if (kept.size() == 0) begin
        Fragment first;
        first = candidate[dest][0];
        if (first.words.size() > index)
          fail($sformatf("tx%0d: word %0d of fragment from source %0d event %0d is %s, expected %s (%0d words expected)",
                         dest, index, first.source, first.event_number, word_text(word), word_text(first.words[index]),
                         first.closed ? first.words.size() : -1));
        else
          fail($sformatf("tx%0d: fragment from source %0d event %0d goes on past its %0d words with %s",
                         dest, first.source, first.event_number, first.words.size(), word_text(word)));
        egress_open[dest] = 1'b0;
        if (!word[BIT_EOF]) egress_resync[dest] = 1'b1;
        return;
      end
      candidate[dest] = kept;
    end
    egress_index[dest]++;
    if (word[BIT_EOF]) begin
      Fragment chosen;
      kept.delete();
      for (int i = 0; i < candidate[dest].size(); i++) begin
        if (candidate[dest][i].closed && candidate[dest][i].words.size() == egress_index[dest]) kept.push_back(candidate[dest][i]);
      end
      egress_open[dest] = 1'b0;
      if (kept.size() == 0) begin
        fail($sformatf("tx%0d: fragment from source %0d event %0d ends after %0d words, expected %0d",
                       dest, candidate[dest][0].source, candidate[dest][0].event_number, egress_index[dest],
                       candidate[dest][0].closed ? candidate[dest][0].words.size() : -1));
        return;
      end
      chosen = kept[0];
      for (int j = 0; j < flow[chosen.source][dest].size(); j++) begin
        if (flow[chosen.source][dest][j] == chosen) begin
          for (int r = 0; r <= j; r++) void'(flow[chosen.source][dest].pop_front());
          break;
        end
      end
      chosen.done = 1'b1;
      fragments_delivered++;
      checks++;
      if (chosen.tag >= 0) begin
        tag_dest[chosen.tag] = dest;
        tag_delivered[chosen.tag] = 1'b1;
      end
      if (chosen.optional) begin
        if (chosen.finalized) resolve_delivered(chosen, dest);
        else begin
          chosen.dests.delete();
          chosen.dests.push_back(dest);
          chosen.may_miss = 1'b0;
          chosen.optional = 1'b0;
        end
      end
    end
  endfunction

  // egress ready patterns
  function automatic bit next_ready(int port);
    if (ready_force[port] >= 0) return ready_force[port] != 0;
    if (stall_left[port] > 0) begin
      stall_left[port]--;
      return 1'b0;
    end
    case (ready_mode[port])
      READY_RANDOM: return chance(ready_percent[port]);
      READY_BURSTS: begin
        if (ready_burst[port] <= 0) begin
          ready_burst_state[port] = ~ready_burst_state[port];
          ready_burst[port] = ready_burst_state[port] ? random_range(1, 40) : random_range(1, ready_percent[port]);
        end
        ready_burst[port]--;
        return ready_burst_state[port];
      end
      default: return 1'b1;
    endcase
  endfunction

  function automatic bit dependency_met(int dependency, int offset);
    if (dependency < 0) return 1'b1;
    if (!mark_time.exists(dependency)) return 1'b0;
    return cycle + 1 >= mark_time[dependency] + offset;
  endfunction

  // one clock edge: take what the switch saw, check what it sent, drive the next cycle
  task automatic step();
    bit in_reset;
    bit accept;
    in_reset = (rst_n !== 1'b1);
    accept = reset_seen && !in_reset && rst_at_drive;
    rst_at_drive = !in_reset;

    if (in_reset) begin
      reset_reference();
      reset_seen = 1'b1;
      if (power_on_done) for (int p = 0; p < PORTS; p++) begin
        if (rx_throttle[p] !== 1'b1) fail($sformatf("rx%0d_throttle is not 1 in reset", p));
        if (tx_valid[p] !== 1'b0) fail($sformatf("tx%0d_valid is not 0 in reset", p));
      end
    end

    // ingress side as the switch took it
    for (int p = 0; p < PORTS; p++) begin
      bit throttle;
      throttle = (rx_throttle[p] !== 1'b0);
      if (reset_seen && !in_reset && $isunknown(rx_throttle[p])) fail($sformatf("rx%0d_throttle is unknown", p));
      if (rx_valid[p] && driven_mark[p] >= 0) mark_time[driven_mark[p]] = cycle;
      if (accept) begin
        if (rx_valid[p]) begin
          if (throttle) begin
            words_after_throttle[p]++;
            if (words_after_throttle[p] > most_words_after_throttle) most_words_after_throttle = words_after_throttle[p];
          end
          if (held_active[p]) held_word(p, rx_data[p], driven_tag[p]);
          else ingress_word(p, rx_data[p], driven_tag[p]);
          words_accepted[p]++;
        end else begin
          ingress_idle_cycle(p, throttle);
        end
        if (held_active[p] && held_full_lag[p] && throttle && throttle_run[p] == 0) held_rise(p);
        if (throttle) count_event(p, THROTTLE_CYCLES, 1, core_open[p]);
        if (!throttle) core_open[p] = 1'b1;
      end
      if (throttle) throttle_run[p]++;
      else begin
        throttle_run[p] = 0;
        words_after_throttle[p] = 0;
      end
      if (in_reset) source_quiet[p] = 1'b1;
      else if (!throttle) source_quiet[p] = 1'b0;
    end
    if (!core_ready && !in_reset) begin
      bit all_open;
      all_open = 1'b1;
      for (int p = 0; p < PORTS; p++) all_open &= core_open[p];
      if (all_open) begin
        core_ready = 1'b1;
        core_ready_cycle = cycle;
      end
    end

    // trigger taken this edge
    if (trig_valid) begin
      if (driven_trigger_mark >= 0) mark_time[driven_trigger_mark] = cycle;
      if (accept) accept_trigger(trig_event);
    end
    age_recent();

    // egress side
    for (int p = 0; p < PORTS; p++) begin
      bit transfer;
      if (reset_seen && !in_reset && $isunknown(tx_valid[p])) fail($sformatf("tx%0d_valid is unknown", p));
      transfer = accept && tx_valid[p] === 1'b1 && tx_ready[p] === 1'b1;
      if (accept && tx_waiting[p]) begin
        if (tx_valid[p] !== 1'b1) fail($sformatf("tx%0d_valid fell before its word was taken", p));
        else if (tx_data[p] !== tx_waiting_data[p])
          fail($sformatf("tx%0d_data changed from %s to %s while waiting for ready", p, word_text(tx_waiting_data[p]), word_text(tx_data[p])));
      end
      tx_waiting[p] = accept && tx_valid[p] === 1'b1 && !transfer;
      tx_waiting_data[p] = tx_data[p];
      if (transfer) begin
        int index;
        bit last;
        index = egress_open[p] ? egress_index[p] : 0;
        last = tx_data[p][BIT_EOF];
        egress_word(p, tx_data[p]);
        if (stall_count[p] > 0 && !last && (index + 1) % 4 == stall_position[p]) begin
          stall_left[p] = stall_length[p];
          stall_count[p]--;
          stalls_done[p][stall_position[p]]++;
        end
      end
    end

    // drive the next cycle
    for (int p = 0; p < PORTS; p++) begin
      bit send;
      send = 1'b0;
      if (source_queue[p].size() > 0 && !source_hold[p]) begin
        source_item_t head;
        head = source_queue[p][0];
        if (!source_head_loaded[p]) begin
          source_gap_left[p] = head.gap;
          source_head_loaded[p] = 1'b1;
        end
        if (source_gap_left[p] > 0) source_gap_left[p]--;
        else if (throttle_run[p] < source_lag[p] && (!source_quiet[p] || in_reset) && dependency_met(head.dependency, head.offset)) begin
          send = 1'b1;
          void'(source_queue[p].pop_front());
          source_head_loaded[p] = 1'b0;
          rx_valid[p] <= 1'b1;
          rx_data[p] <= head.word;
          driven_mark[p] = head.mark;
          driven_tag[p] = head.tag;
        end
      end
      if (!send) begin
        rx_valid[p] <= 1'b0;
        rx_data[p] <= '0;
        driven_mark[p] = -1;
        driven_tag[p] = -1;
      end
      tx_ready[p] <= next_ready(p);
    end

    driven_trigger_mark = -1;
    if (trigger_queue.size() > 0 && core_ready && !in_reset && !trigger_hold
        && dependency_met(trigger_queue[0].dependency, trigger_queue[0].offset)) begin
      trigger_item_t head;
      head = trigger_queue.pop_front();
      trig_valid <= 1'b1;
      trig_event <= head.event_number;
      driven_trigger_mark = head.mark;
    end else begin
      trig_valid <= 1'b0;
      trig_event <= '0;
    end
  endtask

  // stimulus builders
  function automatic int new_mark();
    next_mark++;
    return next_mark;
  endfunction

  function automatic int push_trigger(logic [15:0] event_number, int dependency = -1, int offset = 0);
    trigger_item_t item;
    item.event_number = event_number;
    item.dependency = dependency;
    item.offset = offset;
    item.mark = new_mark();
    trigger_queue.push_back(item);
    return item.mark;
  endfunction

  typedef struct {
    int length;
    logic [MAX_WORDS+63:0] error_mask;
    bit bad_crc;
    bit omit_eof;
    int gap_before;
    int gap_percent;
    int dependency;
    int offset;
    int hold_word;
    int hold_mark;
    int pause_word;
    int pause_cycles;
  } shape_t;

  function automatic shape_t plain_shape(int length);
    shape_t shape;
    shape.length = length;
    shape.error_mask = '0;
    shape.bad_crc = 1'b0;
    shape.omit_eof = 1'b0;
    shape.gap_before = 0;
    shape.gap_percent = 0;
    shape.dependency = -1;
    shape.offset = 0;
    shape.hold_word = -1;
    shape.hold_mark = -1;
    shape.pause_word = -1;
    shape.pause_cycles = 0;
    return shape;
  endfunction

  int next_tag;

  // a fragment as the source sends it; returns the tag of its first word
  function automatic int push_fragment(int source, logic [15:0] event_number, shape_t shape, output int first_mark);
    logic [31:0] crc;
    int tag;
    int pause_mark;
    tag = next_tag;
    next_tag++;
    crc = 32'hFFFF_FFFF;
    first_mark = new_mark();
    pause_mark = (shape.pause_word == 1) ? first_mark : new_mark();
    for (int i = 0; i < shape.length; i++) begin
      source_item_t item;
      logic [31:0] data;
      bit last;
      last = (i == shape.length - 1);
      data = random32();
      if (i == 0) data[15:0] = event_number;
      if (last && !shape.omit_eof && shape.length > 1) begin
        data = ~crc;
        if (shape.bad_crc) data = data ^ (32'h1 << random_range(0, 31));
      end
      crc = crc_word(crc, data);
      item.word = make_word(i == 0, last && !shape.omit_eof, shape.error_mask[i], data);
      item.dependency = -1;
      item.offset = 0;
      item.mark = -1;
      item.tag = -1;
      item.gap = 0;
      if (i == 0) begin
        item.dependency = shape.dependency;
        item.offset = shape.offset;
        item.mark = first_mark;
        item.tag = tag;
        item.gap = shape.gap_before;
      end else if (shape.gap_percent > 0 && chance(shape.gap_percent)) begin
        item.gap = random_range(1, 4);
      end
      if (i == shape.hold_word) begin
        item.dependency = shape.hold_mark;
        item.offset = 0;
      end
      if (i > 0 && i == shape.pause_word - 1) item.mark = pause_mark;
      if (i == shape.pause_word) begin
        item.dependency = pause_mark;
        item.offset = shape.pause_cycles + 1;
        item.gap = 0;
      end
      source_queue[source].push_back(item);
    end
    return tag;
  endfunction

  function automatic void push_stray(int source, int count, bit with_eof);
    for (int i = 0; i < count; i++) begin
      source_item_t item;
      item.word = make_word(1'b0, with_eof && i == count - 1, chance(30), random32());
      item.dependency = -1;
      item.offset = 0;
      item.mark = -1;
      item.tag = -1;
      item.gap = 0;
      source_queue[source].push_back(item);
    end
  endfunction

  // one event: a trigger and a fragment from each source in the mask
  logic [15:0] next_event;

  function automatic MarkSet push_event(logic [15:0] event_number, logic [7:0] sources, int length, int gap_percent = 0);
    MarkSet marks;
    int trigger_mark;
    int mark;
    marks = new();
    trigger_mark = push_trigger(event_number);
    for (int s = 0; s < PORTS; s++) begin
      if (sources[s]) begin
        shape_t shape;
        shape = plain_shape(length);
        shape.dependency = trigger_mark;
        shape.offset = TRIG_LEAD_MIN;
        shape.gap_percent = gap_percent;
        marks.tags.push_back(push_fragment(s, event_number, shape, mark));
        marks.marks.push_back(mark);
      end
    end
    marks.trigger = trigger_mark;
    return marks;
  endfunction

  // apb master: a static process on pclk, like the core-side drivers, so that its drives never race the switch
  typedef struct {
    int id;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
  } apb_request_t;

  typedef struct {
    logic [31:0] data;
    bit error;
    bit aborted;
    int cycles;
  } apb_result_t;

  apb_request_t apb_requests [$];
  apb_result_t apb_results [int];
  apb_request_t apb_current;
  int apb_phase;
  int apb_access_cycles;
  int apb_next_id;
  bit apb_trace;

  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      if (apb_phase != 0) begin
        apb_result_t result;
        result.data = '0;
        result.error = 1'b0;
        result.aborted = 1'b1;
        result.cycles = 0;
        apb_results[apb_current.id] = result;
        apb_phase = 0;
      end
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end else begin
      if (apb_phase == 2) begin
        apb_access_cycles++;
        if (apb_pready === 1'b1) begin
          apb_result_t result;
          result.data = apb_prdata;
          result.error = (apb_pslverr === 1'b1);
          result.aborted = 1'b0;
          result.cycles = apb_access_cycles;
          if ($isunknown(apb_pslverr)) fail($sformatf("apb_pslverr unknown at the end of an access to %03h", apb_current.address));
          if (!apb_current.write && !result.error && $isunknown(apb_prdata))
            fail($sformatf("apb_prdata unknown on a read of %03h", apb_current.address));
          if (apb_trace) $display("%0t apb %s %03h %08h pslverr %0b after %0d cycles", $time, apb_current.write ? "write" : "read",
                                  apb_current.address, apb_current.write ? apb_current.data : result.data, result.error, result.cycles);
          apb_results[apb_current.id] = result;
          apb_phase = 0;
        end else begin
          if ($isunknown(apb_pready)) fail($sformatf("apb_pready unknown in an access to %03h", apb_current.address));
          if (apb_access_cycles > 400) begin
            result_timeout();
            apb_phase = 0;
          end
        end
      end
      if (apb_phase == 1) begin
        apb_penable <= 1'b1;
        apb_phase = 2;
        apb_access_cycles = 0;
      end else if (apb_phase == 0) begin
        if (apb_requests.size() > 0) begin
          apb_current = apb_requests.pop_front();
          apb_psel <= 1'b1;
          apb_penable <= 1'b0;
          apb_pwrite <= apb_current.write;
          apb_paddr <= apb_current.address;
          apb_pwdata <= apb_current.write ? apb_current.data : 32'h0;
          apb_phase = 1;
        end else begin
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
        end
      end
    end
  end

  function automatic void result_timeout();
    apb_result_t result;
    fail($sformatf("apb access to %03h not answered in 400 pclk cycles", apb_current.address));
    result.data = '0;
    result.error = 1'b0;
    result.aborted = 1'b1;
    result.cycles = apb_access_cycles;
    apb_results[apb_current.id] = result;
  endfunction

  function automatic int apb_post(bit write, logic [11:0] address, logic [31:0] write_data);
    apb_request_t request;
    apb_next_id++;
    request.id = apb_next_id;
    request.write = write;
    request.address = address;
    request.data = write_data;
    apb_requests.push_back(request);
    return request.id;
  endfunction

  task automatic apb_wait(int id, output logic [31:0] read_data, output bit error, output bit aborted, output int access_cycles);
    while (!apb_results.exists(id)) @(posedge pclk or negedge pclk);
    read_data = apb_results[id].data;
    error = apb_results[id].error;
    aborted = apb_results[id].aborted;
    access_cycles = apb_results[id].cycles;
    apb_results.delete(id);
  endtask

  // the access starts at the next rising pclk edge on which presetn is high
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error, output bit aborted,
                            output int access_cycles);
    int id;
    id = apb_post(write, address, write_data);
    apb_wait(id, read_data, error, aborted, access_cycles);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    int access_cycles;
    bit dest_enable;
    dest_enable = (address == ADDR_DEST_ENABLE);
    if (dest_enable) begin
      trigger_hold = 1'b1;
      wait_cycles(2);
      dest_enable_writing = 1'b1;
    end
    if (address == ADDR_IDLE_LIMIT) begin
      for (int p = 0; p < PORTS; p++)
        if (ingress_state[p] == INGRESS_OPEN) note($sformatf("bench: IDLE_LIMIT written while ingress %0d holds an open fragment", p));
    end
    apb_access(1'b1, address, data, read_data, error, aborted, access_cycles);
    if (!aborted) begin
      checks++;
      if (error != expect_error) fail($sformatf("apb write of %08h to %03h: pslverr %0b, expected %0b", data, address, error, expect_error));
      if (!error) begin
        if (address == ADDR_SCRATCH) scratch_model = data;
        if (address == ADDR_DEST_ENABLE) dest_enable_model = data[7:0];
        if (address == ADDR_IDLE_LIMIT) idle_limit_model = data[7:0];
      end
    end
    if (dest_enable) begin
      wait_cycles(2);
      dest_enable_writing = 1'b0;
      trigger_hold = 1'b0;
    end
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    bit aborted;
    int access_cycles;
    apb_access(1'b0, address, 32'h0, data, error, aborted, access_cycles);
    if (!aborted) begin
      checks++;
      if (error != expect_error) fail($sformatf("apb read of %03h: pslverr %0b, expected %0b", address, error, expect_error));
      if (error && data !== 32'h0) fail($sformatf("apb read of %03h with pslverr returned %08h, not 0", address, data));
    end
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) fail($sformatf("%s: read %08h from %03h, expected %08h", what, data, address, expected));
  endtask

  task automatic apb_expect_config(string what);
    apb_expect(ADDR_DEST_ENABLE, {24'h0, dest_enable_model}, what);
    apb_expect(ADDR_IDLE_LIMIT, {24'h0, idle_limit_model}, what);
    apb_expect(ADDR_SCRATCH, scratch_model, what);
  endtask

  // counters read back against the reference's bounds
  task automatic check_counters(string what, int port_mask = 8'hFF, int counter_mask = 6'h3F);
    for (int p = 0; p < PORTS; p++) begin
      if (!port_mask[p]) continue;
      for (int k = 0; k < COUNTERS; k++) begin
        logic [31:0] value;
        if (!counter_mask[k]) continue;
        apb_read(count_address(p, k), value);
        if (longint'(value) < count_low[p][k] || longint'(value) > count_high[p][k]) begin
          if (count_low[p][k] == count_high[p][k])
            fail($sformatf("%s: counter %0d of port %0d reads %0d, expected %0d", what, k, p, value, count_low[p][k]));
          else
            fail($sformatf("%s: counter %0d of port %0d reads %0d, expected %0d to %0d", what, k, p, value, count_low[p][k], count_high[p][k]));
        end
      end
    end
    check_flags_by_counts(what, port_mask);
  endtask

  // ERR_FLAGS from the same bounds: bit n is set once counter 3, 4 or 5 of port n has counted since the last clear
  task automatic check_flags_by_counts(string what, int port_mask);
    logic [31:0] value;
    apb_read(ADDR_ERROR_FLAGS, value);
    if (value[31:8] !== 24'h0) fail($sformatf("%s: ERR_FLAGS bits 31:8 read %06h", what, value[31:8]));
    for (int p = 0; p < PORTS; p++) begin
      longint low;
      longint high;
      if (!port_mask[p]) continue;
      low = count_low[p][FRAG_ERRORS] + count_low[p][CRC_ERRORS] + count_low[p][ASG_MISSES];
      high = count_high[p][FRAG_ERRORS] + count_high[p][CRC_ERRORS] + count_high[p][ASG_MISSES];
      checks++;
      if (value[p] !== 1'b1 && low > 0)
        fail($sformatf("%s: ERR_FLAGS bit %0d reads %0b, while counters 3 to 5 of its port counted %0d since the clear", what, p, value[p], low));
      if (value[p] !== 1'b0 && high == 0)
        fail($sformatf("%s: ERR_FLAGS bit %0d reads %0b, while counters 3 to 5 of its port counted nothing since the clear", what, p, value[p]));
    end
  endtask

  task automatic clear_counters(logic [7:0] ports);
    apb_write(ADDR_COUNTER_CLEAR, {24'h0, ports});
    for (int p = 0; p < PORTS; p++) begin
      if (!ports[p]) continue;
      for (int k = 0; k < COUNTERS; k++) begin
        count_low[p][k] = 0;
        count_high[p][k] = 0;
      end
    end
  endtask

  // traffic state
  function automatic bit sources_empty();
    for (int p = 0; p < PORTS; p++) if (source_queue[p].size() > 0) return 1'b0;
    return trigger_queue.size() == 0;
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (ingress_state[p] == INGRESS_OPEN) count++;
      for (int d = 0; d < PORTS; d++) begin
        for (int j = 0; j < flow[p][d].size(); j++) if (!flow[p][d][j].done && !flow[p][d][j].optional) count++;
      end
    end
    return count + recent.size();
  endfunction

  function automatic void set_ready_all(ready_mode_t mode, int percent);
    for (int p = 0; p < PORTS; p++) begin
      ready_mode[p] = mode;
      ready_percent[p] = percent;
      ready_force[p] = -1;
    end
  endfunction

  // wait until every sent word has left or been dropped, and the counters have settled
  task automatic drain(string what, int limit_cycles = 40000);
    longint start;
    longint quiet_since;
    start = cycle;
    set_ready_all(READY_ALWAYS, 100);
    quiet_since = -1;
    forever begin
      wait_cycles(1);
      // A word still inside the switch reaches its egress within about 60 cycles once the queues are empty: a slot
      // to its middle, eight slots at most to its queue's turn, the crossbars, the SRAM and the output buffer.
      if (sources_empty() && outstanding() == 0 && cycle - last_delivery_cycle > 40) begin
        if (quiet_since < 0) quiet_since = cycle;
        if (cycle - quiet_since >= 64) break;
      end else begin
        quiet_since = -1;
      end
      if (cycle - start > limit_cycles) begin
        string open;
        int shown;
        open = "";
        shown = 0;
        for (int p = 0; p < PORTS; p++) begin
          for (int d = 0; d < PORTS; d++) begin
            for (int j = 0; j < flow[p][d].size() && shown < 12; j++) begin
              if (!flow[p][d][j].done && !flow[p][d][j].optional) begin
                open = {open, $sformatf(" %0d->%0d(event %0d, %0d words)", p, d, flow[p][d][j].event_number, flow[p][d][j].received.size())};
                shown++;
              end
            end
          end
        end
        fail($sformatf("%s: the switch did not drain in %0d cycles; waiting:%s", what, limit_cycles, open));
        return;
      end
    end
    resolve_missed();
  endtask

  task automatic wait_core_ready(string what);
    int waited;
    waited = 0;
    while (!core_ready) begin
      wait_cycles(1);
      waited++;
      if (waited > 200) begin
        fail($sformatf("%s: rx*_throttle still 1 200 cycles after the core reset", what));
        return;
      end
    end
  endtask

  task automatic wait_apb_core_ready(string what);
    logic [31:0] status;
    for (int i = 0; i < 50; i++) begin
      apb_read(ADDR_STATUS, status);
      if (status[0] == 1'b0) return;
    end
    fail($sformatf("%s: STATUS still shows the core in reset", what));
  endtask

  task automatic check_identity();
    logic [31:0] value;
    apb_expect(ADDR_ID, ID_VALUE, "ID");
    apb_read(ADDR_STATUS, value);
    window = int'(value[12:8]);
    if (value[0] !== 1'b0) fail("STATUS bit 0 set after the core left reset");
    if (window != ebs_pkg::WINDOW) fail($sformatf("STATUS gives WINDOW %0d, the package %0d", window, ebs_pkg::WINDOW));
    if (window < 4 || window > 16) fail($sformatf("WINDOW %0d outside 4 to 16", window));
    if (value & ~32'h0000_1F01) fail($sformatf("STATUS unused bits set: %08h", value));
  endtask

  // event traffic in the background
  bit traffic_on;
  int traffic_length_low;
  int traffic_length_high;
  logic [7:0] traffic_sources;
  int traffic_gap_percent;
  int traffic_error_percent;
  int traffic_lead_events;
  int traffic_whole_cells;
  int traffic_miss_percent;
  longint traffic_events;

  task automatic traffic_process();
    MarkSet marks;
    MarkSet pending [$];
    forever begin
      wait (traffic_on);
      forever begin
        int waiting;
        waiting = 0;
        for (int p = 0; p < PORTS; p++) if (source_queue[p].size() > 2 * MAX_WORDS) waiting = 1;
        while (pending.size() > 0) begin
          bit all_sent;
          all_sent = 1'b1;
          for (int i = 0; i < pending[0].marks.size(); i++) if (!mark_time.exists(pending[0].marks[i])) all_sent = 1'b0;
          if (!all_sent) break;
          void'(pending.pop_front());
        end
        if (pending.size() >= traffic_lead_events) waiting = 1;
        if (!traffic_on) begin
          pending.delete();
          break;
        end
        if (waiting) begin
          wait_cycles(1);
          continue;
        end
        marks = traffic_event();
        pending.push_back(marks);
      end
    end
  endtask

  function automatic int traffic_length();
    int length;
    length = random_range(traffic_length_low, traffic_length_high);
    if (traffic_whole_cells) length = ((length + 3) / 4) * 4;
    return length;
  endfunction

  function automatic MarkSet traffic_event();
    MarkSet marks;
    int trigger_mark;
    int mark;
    bit miss;
    logic [15:0] event_number;
    marks = new();
    event_number = next_event;
    next_event++;
    traffic_events++;
    miss = chance(traffic_miss_percent);
    trigger_mark = miss ? -1 : push_trigger(event_number);
    for (int s = 0; s < PORTS; s++) begin
      shape_t shape;
      if (!traffic_sources[s]) continue;
      shape = plain_shape(traffic_length());
      shape.dependency = trigger_mark;
      shape.offset = TRIG_LEAD_MIN;
      shape.gap_percent = traffic_gap_percent;
      if (chance(traffic_error_percent)) begin
        case (random_range(0, 3))
          0: shape.error_mask[random_range(0, shape.length - 1)] = 1'b1;
          1: shape.bad_crc = 1'b1;
          2: shape.error_mask = {MAX_WORDS+64{1'b1}};
          default: begin
            shape.error_mask[random_range(0, shape.length - 1)] = 1'b1;
            shape.bad_crc = 1'b1;
          end
        endcase
      end
      void'(push_fragment(s, event_number, shape, mark));
      marks.marks.push_back(mark);
    end
    return marks;
  endfunction

  function automatic void traffic_defaults();
    traffic_length_low = 2;
    traffic_length_high = 32;
    traffic_sources = 8'hFF;
    traffic_gap_percent = 0;
    traffic_error_percent = 0;
    traffic_lead_events = 4;
    traffic_whole_cells = 0;
    traffic_miss_percent = 0;
  endfunction

  task automatic traffic_stop();
    traffic_on = 1'b0;
    wait_cycles(2);
  endtask

  function automatic void set_lag_all(int lag);
    for (int p = 0; p < PORTS; p++) source_lag[p] = lag;
  endfunction

  function automatic void set_lag_random();
    for (int p = 0; p < PORTS; p++) source_lag[p] = random_range(1, LINK_LAG);
  endfunction

  // check that a directed case reached the outcome it was built for
  function automatic void expect_outcome(int tag, outcome_t outcome, int dest, string what);
    checks++;
    if (!tag_outcome.exists(tag)) begin
      fail($sformatf("%s: the fragment was never taken by the switch", what));
      return;
    end
    if (tag_outcome[tag] != outcome) begin
      fail($sformatf("%s: the reference gives outcome %s, the case was built for %s", what, tag_outcome[tag].name(), outcome.name()));
      return;
    end
    if (outcome == OUTCOME_HIT && dest >= 0 && tag_dest[tag] != dest)
      fail($sformatf("%s: the fragment went to egress %0d, expected %0d", what, tag_dest[tag], dest));
  endfunction

  `include "ebs_tb_tests.svh"

  // run
  initial begin
    errors = 0;
    max_errors = 25;
    checks = 0;
    started = 1'b0;
    finishing = 1'b0;
    cycle = 0;
    rst_n = 1'b1;
    presetn = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b1;
    scan_in = '0;
    trig_valid = 1'b0;
    trig_event = '0;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    for (int p = 0; p < PORTS; p++) begin
      rx_valid[p] = 1'b0;
      rx_data[p] = '0;
      tx_ready[p] = 1'b0;
      source_lag[p] = LINK_LAG;
      source_gap_left[p] = 0;
      source_head_loaded[p] = 1'b0;
      source_hold[p] = 1'b0;
      source_quiet[p] = 1'b1;
      throttle_run[p] = 0;
      driven_mark[p] = -1;
      driven_tag[p] = -1;
      words_accepted[p] = 0;
      words_after_throttle[p] = 0;
      words_delivered[p] = 0;
      ready_mode[p] = READY_ALWAYS;
      ready_percent[p] = 100;
      ready_burst[p] = 0;
      ready_burst_state[p] = 1'b1;
      ready_force[p] = -1;
      stall_position[p] = 0;
      stall_length[p] = 0;
      stall_count[p] = 0;
      stall_left[p] = 0;
      egress_started_tag[p] = -1;
      for (int q = 0; q < 4; q++) stalls_done[p][q] = 0;
      held_active[p] = 1'b0;
      held_full_lag[p] = 1'b0;
      rise_open[p] = 1'b0;
    end
    for (int w = 0; w < 4; w++) for (int c = 0; c < 4; c++) full_lag_reached[w][c] = 0;
    most_words_after_throttle = 0;
    next_mark = 0;
    next_serial = 0;
    next_tag = 0;
    driven_trigger_mark = -1;
    trigger_hold = 1'b0;
    dest_enable_writing = 1'b0;
    scratch_model = 32'h0;
    fragments_delivered = 0;
    last_delivery_cycle = 0;
    rst_at_drive = 1'b0;
    reset_seen = 1'b0;
    clk_hold = 1'b0;
    power_on_done = 1'b0;
    resets_applied = 0;
    traffic_on = 1'b0;
    traffic_events = 0;
    traffic_defaults();
    reset_reference();

    apb_trace = $test$plusargs("apb_trace");
    apb_phase = 0;
    apb_next_id = 0;
    apb_access_cycles = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 25;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.81;
    pclk_period_ns = 25.0;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    if (random_state == 0) random_state = 64'h1;
    void'(random32());
    next_event = 16'(random32());
    pclk_phase = real'(random_range(0, 2499)) / 100.0;
    watchdog_ns = 3.0e6;

    started = 1'b1;
    fork
      run_clk();
      run_pclk(pclk_phase);
      traffic_process();
      watchdog();
    join_none

    crc_self_test();
    note($sformatf("test %s seed %0d period %0.3f ns", test_name, seed, period_ns));
    run_test(test_name);
    finish_run();
  end

  task automatic watchdog();
    #(watchdog_ns);
    if (!finishing) begin
      finishing = 1'b1;
      $display("ERROR watchdog: test %s still running at %0t", test_name, $time);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic void crc_self_test();
    logic [31:0] crc;
    string text;
    text = "123456789";
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < text.len(); i++) crc = crc_byte(crc, text[i]);
    if (~crc != 32'hCBF4_3926) fail($sformatf("bench crc of 123456789 is %08h", ~crc));
  endfunction

  task automatic finish_run();
    finishing = 1'b1;
    $display("test %s seed %0d: %0d cycles, %0d fragments delivered, %0d checks, %0d errors, %0d resets",
             test_name, seed, cycle, fragments_delivered, checks, errors, resets_applied);
    if (checks == 0) fail("no check was made");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

endmodule
