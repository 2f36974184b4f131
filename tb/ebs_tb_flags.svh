  // error flags
  function automatic void push_timed_stray(int port, int gap);
    source_item_t item;
    item.word = make_word(1'b0, 1'b0, 1'b0, random32());
    item.dependency = -1;
    item.offset = 0;
    item.mark = -1;
    item.tag = -1;
    item.gap = gap;
    source_queue[port].push_back(item);
  endfunction

  // one word without sof on each port of the mask, each a fragment error
  task automatic send_fragment_errors(logic [7:0] ports);
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p]) push_timed_stray(p, 0);
    end
    wait_cycles(40);
  endtask

  // one fragment with a wrong crc on each port of the mask, each a crc error
  task automatic send_crc_errors(logic [7:0] ports);
    shape_t shape;
    int trigger_mark;
    int mark;
    trigger_mark = push_trigger(next_event);
    for (int p = 0; p < PORTS; p++) begin
      if (!ports[p]) continue;
      shape = plain_shape(random_range(2, 12));
      shape.bad_crc = 1'b1;
      shape.dependency = trigger_mark;
      shape.offset = TRIG_LEAD_MIN;
      void'(push_fragment(p, next_event, shape, mark));
    end
    next_event++;
    drain("crc errors for the error flags");
  endtask

  // one fragment of an event that was never triggered on each port of the mask, each an assignment miss
  task automatic send_misses(logic [7:0] ports);
    shape_t shape;
    int mark;
    int tags [$];
    for (int p = 0; p < PORTS; p++) begin
      if (!ports[p]) continue;
      shape = plain_shape(random_range(2, 12));
      tags.push_back(push_fragment(p, next_event, shape, mark));
      next_event++;
    end
    drain("assignment misses for the error flags");
    foreach (tags[i]) expect_outcome(tags[i], OUTCOME_MISS, -1, "fragment for the error flags");
  endtask

  function automatic void push_timed_miss(int port, int gap);
    shape_t shape;
    int mark;
    shape = plain_shape(2);
    shape.gap_before = gap;
    void'(push_fragment(port, next_event, shape, mark));
    next_event++;
  endfunction

  task automatic expect_error_flags(logic [7:0] expected, string what);
    apb_expect(ADDR_ERROR_FLAGS, {24'h0, expected}, {what, ": ERR_FLAGS"});
  endtask

  // CNT_CLR of one port at a time, in a random order, from every flag set
  task automatic clear_flags_by_port(string what);
    logic [7:0] expected;
    int order [$];
    expected = 8'hFF;
    for (int p = 0; p < PORTS; p++) order.push_back(p);
    for (int i = PORTS - 1; i > 0; i--) begin
      int j;
      int kept;
      j = random_range(0, i);
      kept = order[i];
      order[i] = order[j];
      order[j] = kept;
    end
    foreach (order[i]) begin
      clear_counters(8'(1 << order[i]));
      expected[order[i]] = 1'b0;
      expect_error_flags(expected, $sformatf("CNT_CLR of port %0d after %s", order[i], what));
    end
  endtask

  // A clear of every port is written while one error word, or one fragment that misses its assignment, goes
  // in on each port, one cycle apart, from port first on. Every ingress takes the same number of cycles from
  // its pins to its counters, so where the count of one port reads 0 and that of the next port in the order
  // reads 1, the first of them had its error or miss in the cycle of the clear. The clear also resets what
  // an earlier try left in every count and flag, so a try needs no clear before it.
  task automatic clear_meets_event(int counter, int first, int lead, output int zeros, inout logic [7:0] met);
    logic [31:0] data;
    bit error;
    bit aborted;
    int access_cycles;
    int id;
    int port;
    logic [7:0] flags;
    logic [7:0] counts;
    string name;
    string words;
    name = (counter == ASG_MISSES) ? "asg_misses" : "frag_errors";
    words = (counter == ASG_MISSES) ? "fragments that miss" : "error words";
    id = apb_post(1'b1, ADDR_COUNTER_CLEAR, 32'h0000_00FF);
    @(posedge apb_psel);
    wait_cycles(1);
    for (int i = 0; i < PORTS; i++) begin
      if (counter == ASG_MISSES) push_timed_miss((first + i) % PORTS, lead + i);
      else push_timed_stray((first + i) % PORTS, lead + i);
    end
    apb_wait(id, data, error, aborted, access_cycles);
    if (error || aborted) fail($sformatf("CNT_CLR write beside %s ended with pslverr", words));
    wait_cycles(lead + PORTS + 20);
    apb_read(ADDR_ERROR_FLAGS, data);
    flags = data[7:0];
    if (data[31:8] !== 24'h0) fail($sformatf("ERR_FLAGS bits 31:8 read %06h", data[31:8]));
    for (int p = 0; p < PORTS; p++) begin
      apb_read(count_address(p, counter), data);
      if (data > 1) fail($sformatf("%s of port %0d reads %0d after one of %s", name, p, data, words));
      counts[p] = data[0];
    end

    zeros = 0;
    while (zeros < PORTS && counts[(first + zeros) % PORTS] == 1'b0) zeros++;
    for (int i = zeros; i < PORTS; i++) begin
      if (counts[(first + i) % PORTS] != 1'b1)
        fail($sformatf("%s after a clear beside %s: %02h is not in the order of the words from port %0d", name, words, counts, first));
    end
    for (int i = 0; i < PORTS; i++) begin
      bit expected;
      port = (first + i) % PORTS;
      checks++;
      if (zeros == PORTS && i == PORTS - 1) continue;
      expected = (i >= zeros - 1);
      if (flags[port] != expected) begin
        if (i == zeros - 1)
          fail($sformatf("ERR_FLAGS bit %0d is 0 after its %s met the clear in one cycle", port,
                         counter == ASG_MISSES ? "assignment miss" : "error"));
        else fail($sformatf("ERR_FLAGS bit %0d is %0b after a clear beside %s, expected %0b", port, flags[port], words, expected));
      end
    end
    note($sformatf("clear beside %s from port %0d at lead %0d: %s %02h, ERR_FLAGS %02h", words, first, lead, name, counts, flags));
    if (zeros > 0 && zeros < PORTS) met[(first + zeros - 1) % PORTS] = 1'b1;
  endtask

  // a clear and an error or a miss in one cycle, on every port
  // The crossing of the clear moves it by a cycle from one try to the next, so the order puts a port
  // still to be met at the place of the last meeting, and others beside it where it can, and lead moves
  // only when that place nears an end.
  task automatic clear_meets_every_port(int counter);
    logic [7:0] met;
    int lead;
    int guess;
    int zeros;
    int tries;
    int first;
    met = 8'h00;
    lead = 2;
    guess = 3;
    for (tries = 0; tries < 24 && met != 8'hFF; tries++) begin
      int best;
      best = -1;
      for (int f = 0; f < PORTS; f++) begin
        int score;
        score = 0;
        for (int i = guess - 1; i <= guess + 1; i++) begin
          if (!met[(f + i) % PORTS]) score += (i == guess) ? 4 : 1;
        end
        if (score > best) begin
          best = score;
          first = f;
        end
      end
      if (lead < 0) begin
        fail("bench: a clear beside error words or misses comes before any of them can reach the counters");
        break;
      end
      clear_meets_event(counter, first, lead, zeros, met);
      if (zeros < 2 || zeros > PORTS - 2) lead = lead + zeros - 4;
      else guess = zeros - 1;
    end
    checks++;
    if (met != 8'hFF)
      fail($sformatf("bench: clear and %s met in one cycle only on ports %02h in %0d tries",
                     counter == ASG_MISSES ? "assignment miss" : "error", met, tries));
  endtask

  // the first reads after a core reset end with pslverr until the core is out of reset
  task automatic first_flags_after_reset(string what);
    logic [31:0] data;
    bit error;
    bit aborted;
    int access_cycles;
    for (int i = 0; i < 50; i++) begin
      apb_access(1'b0, ADDR_ERROR_FLAGS, 32'h0, data, error, aborted, access_cycles);
      checks++;
      if (aborted) fail($sformatf("%s: ERR_FLAGS read not answered", what));
      if (!error) begin
        if (data !== 32'h0) fail($sformatf("%s: first ERR_FLAGS read returned %08h", what, data));
        return;
      end
    end
    fail($sformatf("%s: ERR_FLAGS read ends with pslverr 50 times", what));
  endtask

  // Every port loses a word inside a fragment, once, in one of two held rounds whose filler sources are the
  // last port and the first; each lost word closes its fragment as one fragment error. held_round checks the
  // lost word, the words kept and every counter exactly.
  task automatic flags_by_lost_words();
    held_mode_t modes [PORTS];
    int combos [PORTS];
    logic [7:0] lossy;
    for (int round = 0; round < 2; round++) begin
      clear_counters(8'hFF);
      lossy = 8'hFF;
      for (int s = 0; s < PORTS; s++) begin
        modes[s] = HELD_LOSE_WORD;
        combos[s] = 0;
      end
      modes[round == 0 ? PORTS - 1 : 0] = HELD_NONE;
      lossy[round == 0 ? PORTS - 1 : 0] = 1'b0;
      held_round(modes, combos, $sformatf("a word lost inside a fragment on ports %02h", lossy));
      expect_error_flags(lossy, $sformatf("words lost inside fragments on ports %02h", lossy));
    end
    clear_counters(8'hFF);
  endtask

  // Every port pauses inside a fragment for one cycle less than IDLE_LIMIT, which keeps the fragment, and then
  // for IDLE_LIMIT cycles, which closes it as one fragment error; at a limit that the idle count's low bits
  // reach and at one that needs its top bit.
  task automatic flags_by_idle_timeouts();
    int limits [2];
    int pause;
    shape_t shape;
    int trigger_mark;
    int mark;
    limits = '{20, 150};
    foreach (limits[l]) begin
      apb_write(ADDR_IDLE_LIMIT, 32'(limits[l]));
      for (int closed = 0; closed < 2; closed++) begin
        pause = limits[l] - 1 + closed;
        clear_counters(8'hFF);
        trigger_mark = push_trigger(next_event);
        for (int p = 0; p < PORTS; p++) begin
          shape = plain_shape(random_range(6, 20));
          shape.dependency = trigger_mark;
          shape.offset = TRIG_LEAD_MIN;
          shape.pause_word = random_range(1, shape.length - 1);
          shape.pause_cycles = pause;
          void'(push_fragment(p, next_event, shape, mark));
        end
        next_event++;
        drain($sformatf("a pause of %0d cycles on every port with IDLE_LIMIT %0d", pause, limits[l]));
        check_counters($sformatf("a pause of %0d cycles on every port with IDLE_LIMIT %0d", pause, limits[l]));
        expect_error_flags(closed ? 8'hFF : 8'h00,
                           $sformatf("a pause of %0d cycles on every port with IDLE_LIMIT %0d", pause, limits[l]));
      end
    end
    apb_write(ADDR_IDLE_LIMIT, 32'(IDLE_LIMIT_RESET));
    clear_counters(8'hFF);
  endtask

  task automatic check_error_flags();
    logic [7:0] expected;

    // set by fragment errors, held over clean traffic, and never written
    expect_error_flags(8'h00, "before any error");
    apb_write(ADDR_ERROR_FLAGS, 32'hFFFF_FFFF);
    expect_error_flags(8'h00, "after a write of ones");
    send_fragment_errors(8'h55);
    expect_error_flags(8'h55, "fragment errors on even ports");
    apb_write(ADDR_ERROR_FLAGS, 32'h0000_0000);
    traffic_defaults();
    traffic_on = 1'b1;
    wait_cycles(300);
    traffic_stop();
    drain("clean traffic after fragment errors");
    expect_error_flags(8'h55, "clean traffic after fragment errors");
    send_fragment_errors(8'hAA);
    expect_error_flags(8'hFF, "fragment errors on odd ports");
    clear_flags_by_port("fragment errors");

    // set by assignment misses, held over clean traffic, cleared by CNT_CLR
    send_misses(8'h55);
    expect_error_flags(8'h55, "assignment misses on even ports");
    send_misses(8'hAA);
    expect_error_flags(8'hFF, "assignment misses on odd ports");
    check_counters("assignment misses on every port", 8'hFF, 1 << ASG_MISSES);
    traffic_defaults();
    traffic_on = 1'b1;
    wait_cycles(150);
    traffic_stop();
    drain("clean traffic after assignment misses");
    expect_error_flags(8'hFF, "clean traffic after assignment misses");
    clear_flags_by_port("assignment misses");

    // set by crc errors
    send_crc_errors(8'hAA);
    expect_error_flags(8'hAA, "crc errors on odd ports");
    send_crc_errors(8'h55);
    expect_error_flags(8'hFF, "crc errors on even ports");

    // set by a lost word and by the idle timeout, on every port
    flags_by_lost_words();
    flags_by_idle_timeouts();

    // a clear that meets an error or a miss in one cycle, on every port
    clear_meets_every_port(FRAG_ERRORS);
    clear_meets_every_port(ASG_MISSES);

    // kept over presetn, read in the first access after it
    clear_counters(8'hFF);
    expected = 8'(random32()) | 8'h01;
    send_fragment_errors(expected);
    clear_of_edges(100.0);
    presetn = 1'b0;
    #(100.0);
    presetn = 1'b1;
    resets_applied++;
    expect_error_flags(expected, "first access after presetn");

    // cleared by rst_n in mid-traffic, with a miss counted on every port before it
    send_misses(8'hFF);
    expect_error_flags(8'hFF, "assignment misses on every port before rst_n");
    random_traffic_mix();
    traffic_error_percent = 40;
    traffic_miss_percent = 20;
    traffic_on = 1'b1;
    wait_cycles(400);
    traffic_stop();
    flush_sources();
    clear_of_edges(100.0);
    rst_n = 1'b0;
    #(100.0);
    rst_n = 1'b1;
    resets_applied++;
    first_flags_after_reset("rst_n alone in mid-traffic");
    wait_core_ready("error flags after rst_n");
    drain("error flags after rst_n");

    // cleared by both resets together
    send_fragment_errors(8'(random32()) | 8'h80);
    clear_of_edges(100.0);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(100.0);
    rst_n = 1'b1;
    presetn = 1'b1;
    resets_applied++;
    first_flags_after_reset("both resets together");
    wait_core_ready("error flags after both resets");
    clear_counters(8'hFF);
    check_counters("after the error flags");
  endtask
