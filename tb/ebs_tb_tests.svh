  // reset edges kept clear of both clocks' edges, so that the reference and the switch agree on the cycle
  real pclk_phase;

  function automatic bit near_edge(real at);
    real half;
    real rest;
    half = period_ns / 2.0;
    rest = at - half * $floor(at / half);
    if (rest < 0.4 || rest > half - 0.4) return 1'b1;
    if (at > pclk_phase) begin
      half = pclk_period_ns / 2.0;
      rest = (at - pclk_phase) - half * $floor((at - pclk_phase) / half);
      if (rest < 0.4 || rest > half - 0.4) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic clear_of_edges(real length_ns);
    real delay;
    delay = 0.0;
    while (near_edge($realtime + delay) || near_edge($realtime + delay + length_ns)) delay = delay + 0.29;
    #(delay);
  endtask


  // power-on: with test_mode at 1 the pins drive the reset nets, so the fall of both resets before the first
  // clock edge reaches every flop, also where a two-state simulator started a synchronizer at 0; test_mode
  // then returns to 0 while the resets are held, and they end through the synchronizers at minimum length
  task automatic begin_run();
    power_on_done = 1'b1;
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #0.1;
    test_mode = 1'b0;
    #99.8;
    clear_of_edges(0.0);
    rst_n = 1'b1;
    presetn = 1'b1;
    resets_applied++;
    wait_core_ready("first reset");
    wait_apb_core_ready("first reset");
    check_identity();
    apb_expect_config("reset values");
    check_counters("after the first reset");
  endtask

  // rst_n alone; apb_checks tries a core register during the reset and in the first pclk cycle after it
  task automatic core_reset(real length_ns, bit apb_checks, string what);
    logic [31:0] data;
    bit error;
    bit aborted;
    int access_cycles;
    logic [31:0] scratch_before;
    scratch_before = scratch_model;
    clear_of_edges(length_ns);
    rst_n = 1'b0;
    fork
      begin
        #(length_ns);
        rst_n = 1'b1;
      end
      if (apb_checks) begin
        apb_access(1'b0, ADDR_IDLE_LIMIT, 32'h0, data, error, aborted, access_cycles);
        checks++;
        if (!error) fail($sformatf("%s: IDLE_LIMIT read during the core reset ended without pslverr", what));
        if (access_cycles > 2) fail($sformatf("%s: core register access during the core reset took %0d access cycles", what, access_cycles));
        if (length_ns >= 200.0) begin
          apb_read(ADDR_STATUS, data);
          if (data[0] !== 1'b1) fail($sformatf("%s: STATUS bit 0 is 0 during the core reset", what));
          apb_expect(ADDR_SCRATCH, scratch_before, {what, ": SCRATCH during the core reset"});
          apb_access(1'b1, ADDR_DEST_ENABLE, 32'h0000_0003, data, error, aborted, access_cycles);
          if (!error) fail($sformatf("%s: DEST_ENABLE write during the core reset ended without pslverr", what));
        end
      end
    join
    resets_applied++;
    if (apb_checks) begin
      // first pclk cycle after rst_n rises: the copy of the core reset may still be set
      apb_access(1'b0, ADDR_IDLE_LIMIT, 32'h0, data, error, aborted, access_cycles);
      checks++;
      if (!error && data !== 32'(IDLE_LIMIT_RESET))
        fail($sformatf("%s: first IDLE_LIMIT read after the core reset returned %08h without pslverr", what, data));
      wait_apb_core_ready(what);
      apb_expect(ADDR_DEST_ENABLE, 32'h0000_00FF, {what, ": DEST_ENABLE after the core reset"});
      apb_expect(ADDR_IDLE_LIMIT, 32'(IDLE_LIMIT_RESET), {what, ": IDLE_LIMIT after the core reset"});
      apb_expect(ADDR_SCRATCH, scratch_before, {what, ": SCRATCH kept over the core reset"});
    end
    wait_core_ready(what);
  endtask

  // rst_n alone with clk stopped and test_mode at 1, so the pin drives every core reset: each flop must take its
  // reset value from the pin alone, as no clock edge flushes what the traffic left in the pipeline registers
  task automatic stopped_clock_reset(string what);
    MarkSet marks;
    traffic_stop();
    flush_sources();
    wait_cycles(2);
    clk_hold = 1'b1;
    if (clk) @(negedge clk);
    #(period_ns);
    test_mode = 1'b1;
    clear_of_edges(100.0);
    rst_n = 1'b0;
    #(100.0);
    rst_n = 1'b1;
    resets_applied++;
    reset_reference();
    for (int p = 0; p < PORTS; p++) source_quiet[p] = 1'b1;
    marks = first_cycle_stimulus();
    #(period_ns);
    clk_hold = 1'b0;

    // test_mode returns to 0 once every synchronizer holds the released reset
    wait_cycles(20);
    test_mode = 1'b0;
    wait_core_ready(what);
    check_first_cycle(marks, what);
    wait_apb_core_ready(what);
    apb_expect(ADDR_DEST_ENABLE, 32'h0000_00FF, {what, ": DEST_ENABLE after the core reset"});
    apb_expect(ADDR_IDLE_LIMIT, 32'(IDLE_LIMIT_RESET), {what, ": IDLE_LIMIT after the core reset"});
    wait_cycles(100);
    check_first_outcomes(marks, what);
  endtask

  // presetn alone, with a core register read left pending when it falls
  task automatic apb_reset(real length_ns, bit pending_read, string what);
    logic [31:0] data;
    bit error;
    bit aborted;
    int access_cycles;
    fork
      if (pending_read) apb_access(1'b0, ADDR_IDLE_LIMIT, 32'h0, data, error, aborted, access_cycles);
      begin
        if (pending_read) begin
          @(posedge apb_psel);
          #(real'(random_range(10, 60)));
        end
        clear_of_edges(length_ns);
        presetn = 1'b0;
        #(length_ns);
        presetn = 1'b1;
      end
    join
    resets_applied++;
    // first pclk cycle after presetn rises
    apb_write(ADDR_SCRATCH, 32'h5EED_0000 | 32'(resets_applied));
    apb_expect(ADDR_SCRATCH, scratch_model, {what, ": SCRATCH written in the first cycle after presetn"});
    apb_expect(ADDR_DEST_ENABLE, {24'h0, dest_enable_model}, {what, ": DEST_ENABLE after presetn"});
    apb_expect(ADDR_IDLE_LIMIT, {24'h0, idle_limit_model}, {what, ": IDLE_LIMIT after presetn"});
  endtask

  // both resets, the apb one shifted by offset_ns
  task automatic both_resets(real core_ns, real apb_ns, real offset_ns, string what);
    real start_delay;
    clear_of_edges(core_ns);
    fork
      begin
        if (offset_ns < 0.0) #(-offset_ns);
        rst_n = 1'b0;
        #(core_ns);
        rst_n = 1'b1;
      end
      begin
        if (offset_ns > 0.0) #(offset_ns);
        presetn = 1'b0;
        #(apb_ns);
        presetn = 1'b1;
      end
    join
    resets_applied++;
    wait_apb_core_ready(what);
    apb_expect(ADDR_SCRATCH, 32'h0, {what, ": SCRATCH after both resets"});
    apb_expect(ADDR_DEST_ENABLE, 32'h0000_00FF, {what, ": DEST_ENABLE after both resets"});
    apb_expect(ADDR_IDLE_LIMIT, 32'(IDLE_LIMIT_RESET), {what, ": IDLE_LIMIT after both resets"});
    wait_core_ready(what);
  endtask

  function automatic void random_traffic_mix();
    traffic_defaults();
    traffic_length_low = 2;
    traffic_length_high = 48;
    traffic_gap_percent = 5;
    traffic_error_percent = 5;
    traffic_lead_events = 4;
  endfunction

  // sources that restart from their own reset: queues emptied, a fresh fragment next
  function automatic void flush_sources();
    for (int p = 0; p < PORTS; p++) begin
      source_queue[p].delete();
      source_head_loaded[p] = 1'b0;
    end
    trigger_queue.delete();
  endfunction

  // an access of each port right after the core reset: a trigger, a fragment that must hit and one that must miss
  function automatic MarkSet first_cycle_stimulus();
    MarkSet marks;
    shape_t shape;
    int mark;
    logic [15:0] event_number;
    marks = new();
    event_number = next_event + 16'd1000;
    source_queue[7].delete();
    source_head_loaded[7] = 1'b0;
    shape = plain_shape(6);
    marks.tags.push_back(push_fragment(7, event_number, shape, mark));
    event_number = next_event;
    next_event++;
    source_queue[6].delete();
    source_head_loaded[6] = 1'b0;
    begin
      trigger_item_t item;
      item.event_number = event_number;
      item.dependency = -1;
      item.offset = 0;
      item.mark = new_mark();
      trigger_queue.push_front(item);
      marks.trigger = item.mark;
    end
    shape = plain_shape(9);
    shape.dependency = marks.trigger;
    shape.offset = TRIG_LEAD_MIN;
    marks.tags.push_back(push_fragment(6, event_number, shape, mark));
    return marks;
  endfunction

  // the directed sources wait out the reset, so their first word goes in the first cycle after it
  task automatic held_first_cycle_stimulus(output MarkSet marks);
    wait (rst_n === 1'b0);
    source_hold[6] = 1'b1;
    source_hold[7] = 1'b1;
    marks = first_cycle_stimulus();
    wait (rst_n === 1'b1);
    source_hold[6] = 1'b0;
    source_hold[7] = 1'b0;
  endtask

  task automatic check_first_cycle(MarkSet marks, string what);
    wait_cycles(TRIG_LEAD_MIN + 4);
    checks++;
    if (!mark_time.exists(marks.trigger)) fail($sformatf("%s: the trigger was not sent after the reset", what));
    else if (mark_time[marks.trigger] != core_ready_cycle + 1)
      fail($sformatf("bench: %s: the trigger went %0d cycles after the reset ended, not in the first", what, mark_time[marks.trigger] - core_ready_cycle));
  endtask

  task automatic check_first_outcomes(MarkSet marks, string what);
    expect_outcome(marks.tags[0], OUTCOME_MISS, -1, {what, ": untriggered fragment in the first cycle after the core reset"});
    expect_outcome(marks.tags[1], OUTCOME_HIT, 0, {what, ": fragment of the first trigger after the core reset"});
  endtask

  task automatic test_resets();
    MarkSet marks;
    begin_run();
    set_lag_random();
    set_ready_all(READY_RANDOM, 85);
    random_traffic_mix();
    traffic_on = 1'b1;
    wait_cycles(600);
    apb_write(ADDR_DEST_ENABLE, 32'h0000_007E);
    apb_write(ADDR_IDLE_LIMIT, 32'h0000_0050);
    apb_write(ADDR_SCRATCH, 32'hA5A5_0001);
    wait_cycles(400);

    // core reset alone in mid-traffic, long enough for every check inside it
    traffic_stop();
    fork
      core_reset(250.0, 1'b1, "rst_n alone in mid-traffic");
      held_first_cycle_stimulus(marks);
    join
    check_first_cycle(marks, "rst_n alone in mid-traffic");
    traffic_on = 1'b1;
    wait_cycles(800);
    check_first_outcomes(marks, "rst_n alone in mid-traffic");

    // core reset alone at its minimum length
    traffic_stop();
    fork
      core_reset(100.0, 1'b1, "rst_n alone at 100 ns");
      held_first_cycle_stimulus(marks);
    join
    check_first_cycle(marks, "rst_n alone at 100 ns");
    traffic_on = 1'b1;
    wait_cycles(800);
    check_first_outcomes(marks, "rst_n alone at 100 ns");

    // core resets with the clock stopped, under a load that keeps every crossbar path busy
    traffic_defaults();
    traffic_length_low = 24;
    traffic_length_high = 64;
    traffic_lead_events = 8;
    for (int i = 0; i < 3; i++) begin
      traffic_on = 1'b1;
      wait_cycles(random_range(300, 400));
      stopped_clock_reset("rst_n with clk stopped in mid-traffic");
    end
    check_counters("after the resets with clk stopped");
    test_mode_reset("rst_n in test mode under a stream of triggers");
    random_traffic_mix();
    apb_write(ADDR_DEST_ENABLE, 32'h0000_007E);
    traffic_on = 1'b1;
    wait_cycles(800);

    // apb reset alone at its minimum length, traffic goes on untouched
    apb_write(ADDR_DEST_ENABLE, 32'h0000_00DB);
    wait_cycles(300);
    apb_reset(100.0, 1'b1, "presetn alone at 100 ns in mid-traffic");
    wait_cycles(500);
    apb_reset(100.0, 1'b0, "presetn alone at 100 ns, idle bus");
    wait_cycles(500);
    apb_reset(300.0, 1'b1, "presetn alone at 300 ns in mid-traffic");
    wait_cycles(500);

    // both at their minimum length, together and shifted
    traffic_stop();
    both_resets(100.0, 100.0, 0.0, "both resets together at 100 ns");
    traffic_on = 1'b1;
    wait_cycles(600);
    traffic_stop();
    both_resets(100.0, 100.0, 40.0, "rst_n 40 ns ahead of presetn");
    traffic_on = 1'b1;
    wait_cycles(600);
    traffic_stop();
    both_resets(100.0, 100.0, -40.0, "presetn 40 ns ahead of rst_n");
    traffic_on = 1'b1;
    wait_cycles(600);

    // core resets at random moments of the traffic, sources still in their fragments
    for (int i = 0; i < 3; i++) begin
      wait_cycles(random_range(100, 500));
      core_reset(real'(random_range(100, 180)), 1'b0, "rst_n at a random moment");
      wait_cycles(300);
    end
    traffic_stop();
    drain("resets");
    check_counters("resets");
  endtask

  // each reset at every clk cycle of a core register access
  task automatic sweep_iteration(int mode, int k, real step_ns, string what);
    logic [31:0] before_value;
    logic [31:0] new_value;
    logic [31:0] data;
    bit error;
    bit aborted;
    int access_cycles;
    bit core;
    bit apb;
    bit write;
    bit pending_at_reset;
    realtime reset_at;
    realtime ended_at;
    core = (mode == 0 || mode == 1 || mode == 4 || mode == 5);
    apb = (mode == 2 || mode == 3 || mode == 4 || mode == 5);
    write = (mode == 1 || mode == 3 || mode == 5);
    before_value = {24'h0, idle_limit_model};
    do new_value = 32'(random_range(1, 255)); while (new_value == before_value || new_value == 32'(IDLE_LIMIT_RESET));
    pending_at_reset = 1'b0;
    fork
      begin
        apb_access(write, ADDR_IDLE_LIMIT, new_value, data, error, aborted, access_cycles);
        ended_at = $realtime;
      end
      begin
        @(posedge apb_psel);
        #(real'(k) * step_ns);
        clear_of_edges(100.0);
        if (core) rst_n = 1'b0;
        if (apb) presetn = 1'b0;
        reset_at = $realtime;
        pending_at_reset = apb_psel === 1'b1 && apb_pready !== 1'b1;
        #(100.0);
        if (core) rst_n = 1'b1;
        if (apb) presetn = 1'b1;
      end
    join
    resets_applied++;
    checks++;
    if (!apb && aborted) fail($sformatf("%s: the access was not answered", what));
    // an access still waiting for pready when the core reset falls ends at the next pclk edges, with pslverr
    if (!apb && pending_at_reset && !aborted) begin
      checks++;
      if (!error) fail($sformatf("%s: the access pending when rst_n fell ended without pslverr", what));
      if (ended_at - reset_at > 2.5 * pclk_period_ns + 1.0)
        fail($sformatf("%s: the access pending when rst_n fell ended %0.1f ns later, not at once", what, ended_at - reset_at));
    end
    if (!write && !aborted && !error && data !== before_value)
      fail($sformatf("%s: IDLE_LIMIT read returned %08h without pslverr, expected %08h", what, data, before_value));

    // first access after the resets
    if (apb) begin
      apb_access(1'b0, ADDR_DEST_ENABLE, 32'h0, data, error, aborted, access_cycles);
      checks++;
      if (aborted) fail($sformatf("%s: first access after presetn was not answered", what));
      else if (core) begin
        if (!error && data !== 32'h0000_00FF) fail($sformatf("%s: first DEST_ENABLE read after both resets returned %08h", what, data));
      end else begin
        if (error) fail($sformatf("%s: first DEST_ENABLE read after presetn ended with pslverr", what));
        else if (data !== {24'h0, dest_enable_model}) fail($sformatf("%s: first DEST_ENABLE read after presetn returned %08h, expected %02h", what, data, dest_enable_model));
      end
    end else begin
      apb_access(1'b0, ADDR_DEST_ENABLE, 32'h0, data, error, aborted, access_cycles);
      checks++;
      if (!error && data !== 32'h0000_00FF) fail($sformatf("%s: first DEST_ENABLE read after rst_n returned %08h", what, data));
    end
    if (core) wait_apb_core_ready(what);
    apb_read(ADDR_IDLE_LIMIT, data);
    if (core) begin
      if (data !== 32'(IDLE_LIMIT_RESET)) fail($sformatf("%s: IDLE_LIMIT reads %08h after the core reset", what, data));
    end else if (write) begin
      if (data !== before_value && data !== new_value)
        fail($sformatf("%s: IDLE_LIMIT reads %08h, neither the old %08h nor the new %08h", what, data, before_value, new_value));
      idle_limit_model = data[7:0];
    end else begin
      if (data !== before_value) fail($sformatf("%s: IDLE_LIMIT reads %08h after presetn, expected %08h", what, data, before_value));
    end
    if (apb) apb_expect(ADDR_SCRATCH, 32'h0, {what, ": SCRATCH after presetn"});
    if (core) wait_core_ready(what);
    new_value = 32'(random_range(1, 255));
    apb_write(ADDR_IDLE_LIMIT, new_value);
    apb_expect(ADDR_IDLE_LIMIT, new_value, {what, ": IDLE_LIMIT written after the resets"});
  endtask

  task automatic test_reset_sweep();
    logic [31:0] data;
    bit error;
    bit aborted;
    int access_cycles;
    realtime started_at;
    real duration;
    int steps;
    string names [6];
    names = '{"rst_n in a read", "rst_n in a write", "presetn in a read", "presetn in a write",
              "both in a read", "both in a write"};
    begin_run();
    apb_write(ADDR_IDLE_LIMIT, 32'h0000_0021);
    started_at = $realtime;
    apb_access(1'b0, ADDR_IDLE_LIMIT, 32'h0, data, error, aborted, access_cycles);
    duration = $realtime - started_at;
    steps = int'((duration + 4.0 * pclk_period_ns) / period_ns) + 2;
    note($sformatf("a core register read takes %0.1f ns; the resets sweep %0d clk cycles", duration, steps));
    for (int mode = 0; mode < 6; mode++) begin
      for (int k = 0; k <= steps; k++) begin
        sweep_iteration(mode, k, period_ns, $sformatf("%s at cycle %0d", names[mode], k));
      end
    end
    // a light load of traffic checks that nothing was left behind
    set_lag_random();
    traffic_defaults();
    traffic_on = 1'b1;
    wait_cycles(500);
    traffic_stop();
    drain("reset sweep");
    check_counters("reset sweep");
  endtask

  task automatic test_workload();
    int length;
    longint words_start;
    longint words_end;
    longint cycle_start;
    longint cycle_end;
    realtime time_start;
    realtime time_end;
    real throughput;
    longint throttled;
    begin_run();
    set_lag_all(LINK_LAG);
    set_ready_all(READY_ALWAYS, 100);
    length = (window / 2) * 4;
    traffic_defaults();
    traffic_length_low = length;
    traffic_length_high = length;
    traffic_lead_events = 3;
    traffic_on = 1'b1;

    // a core reset in mid-traffic, after which full rate must hold
    wait_cycles(random_range(400, 700));
    traffic_stop();
    flush_sources();
    core_reset(100.0, 1'b0, "rst_n in the workload");
    traffic_on = 1'b1;
    wait_cycles(600);
    stopped_clock_reset("rst_n with clk stopped in the workload");
    traffic_on = 1'b1;
    wait_cycles(1200);
    words_start = 0;
    for (int p = 0; p < PORTS; p++) words_start += words_accepted[p];
    cycle_start = cycle;
    time_start = $realtime;
    throttled = 0;
    for (int p = 0; p < PORTS; p++) throttled -= count_high[p][THROTTLE_CYCLES];
    wait_cycles(5000);
    words_end = 0;
    for (int p = 0; p < PORTS; p++) words_end += words_accepted[p];
    for (int p = 0; p < PORTS; p++) throttled += count_high[p][THROTTLE_CYCLES];
    cycle_end = cycle;
    time_end = $realtime;
    traffic_stop();
    throughput = real'(words_end - words_start) / real'(cycle_end - cycle_start);
    note($sformatf("steady window %0d cycles, %0d words accepted, %0d throttled port-cycles, fragments of %0d words",
                   cycle_end - cycle_start, words_end - words_start, throttled, length));
    $display("FIGURE throughput_words_per_cycle %0.4f", throughput);
    checks++;
    if (throughput < 0.99 * real'(PORTS))
      fail($sformatf("workload: %0.4f words a cycle over %0d ports, below full rate", throughput, PORTS));
    $display("FIGURE steady_start_ns %0.1f", time_start);
    $display("FIGURE steady_end_ns %0.1f", time_end);
    drain("workload");
    check_counters("workload");
  endtask

  // tx_ready held low past the credit loop at every word position of a cell
  task automatic test_backpressure();
    int hot;
    longint start;
    begin_run();
    set_lag_all(LINK_LAG);
    traffic_defaults();
    traffic_length_low = 8;
    traffic_length_high = 60;
    traffic_on = 1'b1;
    for (int round = 0; round < 4; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        stall_position[p] = (p + round) % 4;
        stall_length[p] = random_range(100, 160);
        stall_count[p] = 2;
      end
      start = cycle;
      forever begin
        int remaining;
        wait_cycles(10);
        remaining = 0;
        for (int p = 0; p < PORTS; p++) remaining += stall_count[p];
        if (remaining == 0) break;
        if (cycle - start > 12000) begin
          fail($sformatf("backpressure round %0d: stalls not reached in 12000 cycles", round));
          break;
        end
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < 4; q++) begin
        checks++;
        if (stalls_done[p][q] == 0) fail($sformatf("bench: no stall of tx%0d before word position %0d", p, q));
      end
    end

    // random and bursty ready
    set_ready_all(READY_RANDOM, 40);
    wait_cycles(1500);
    set_ready_all(READY_BURSTS, 60);
    wait_cycles(1500);

    // one hot destination: queues and then windows fill
    traffic_stop();
    drain("backpressure random ready");
    hot = random_range(0, PORTS - 1);
    apb_write(ADDR_DEST_ENABLE, 32'(1 << hot));
    traffic_length_low = 4;
    traffic_length_high = 64;
    traffic_on = 1'b1;
    wait_cycles(1500);
    ready_force[hot] = 0;
    wait_cycles(700);
    checks++;
    for (int p = 0; p < PORTS; p++) begin
      if (rx_throttle[p] !== 1'b1) fail($sformatf("hot egress %0d stopped 700 cycles: rx%0d_throttle is not 1", hot, p));
    end
    ready_force[hot] = -1;
    ready_mode[hot] = READY_RANDOM;
    ready_percent[hot] = 50;
    wait_cycles(1500);
    traffic_stop();
    drain("hot destination");
    apb_write(ADDR_DEST_ENABLE, 32'h0000_00FF);
    check_counters("backpressure");
  endtask

  // fragment lengths, the window and beyond
  task automatic test_lengths();
    int lengths [$];
    MarkSet marks;
    begin_run();
    set_lag_random();
    lengths = '{2, 3, 5, 6, 1, 4, 7, 8, 9, 255, 256, 257, 300, 2, 1, 3};
    foreach (lengths[i]) begin
      marks = push_event(next_event, 8'hFF, lengths[i]);
      next_event++;
    end
    drain("lengths in turn");
    foreach (marks.tags[i]) expect_outcome(marks.tags[i], OUTCOME_HIT, -1, "3-word fragment after the longest");
    check_counters("lengths in turn");

    // every source sends one event together: as long as the window, longer, and the maximum
    lengths = '{4 * window, 4 * window + 4, 4 * window + 1, 8 * window, MAX_WORDS};
    foreach (lengths[i]) begin
      marks = push_event(next_event, 8'hFF, lengths[i]);
      next_event++;
      drain($sformatf("all sources together, %0d words", lengths[i]), 20000);
      foreach (marks.tags[j]) expect_outcome(marks.tags[j], OUTCOME_HIT, -1, $sformatf("%0d-word fragment", lengths[i]));
    end
    // two such events back to back
    void'(push_event(next_event, 8'hFF, 4 * window));
    next_event++;
    void'(push_event(next_event, 8'hFF, 4 * window));
    next_event++;
    drain("two window-long events", 20000);

    // one-word fragments among the rest
    set_ready_all(READY_RANDOM, 70);
    traffic_defaults();
    traffic_length_low = 1;
    traffic_length_high = 7;
    traffic_on = 1'b1;
    wait_cycles(1500);
    traffic_length_low = 2;
    traffic_length_high = MAX_WORDS;
    traffic_lead_events = 2;
    wait_cycles(3000);
    traffic_stop();
    drain("random lengths", 30000);
    check_counters("lengths");
  endtask

  // error words and crc
  task automatic test_errors();
    int lengths [$];
    shape_t shape;
    int mark;
    int trigger_mark;
    int tag;
    begin_run();
    set_lag_random();
    lengths = '{2, 3, 4, 5, 7, 8, 9, 12, 13, 16, 17};
    foreach (lengths[i]) begin
      for (int group = 0; group * PORTS < lengths[i]; group++) begin
        trigger_mark = push_trigger(next_event);
        for (int s = 0; s < PORTS; s++) begin
          int position;
          position = group * PORTS + s;
          if (position >= lengths[i]) break;
          shape = plain_shape(lengths[i]);
          shape.dependency = trigger_mark;
          shape.offset = TRIG_LEAD_MIN;
          shape.error_mask[position] = 1'b1;
          void'(push_fragment(s, next_event, shape, mark));
        end
        next_event++;
      end
    end
    drain("one error word at each position");
    check_counters("one error word at each position");

    // crc mismatches, alone and with error words; every word in error
    for (int i = 0; i < 4; i++) begin
      trigger_mark = push_trigger(next_event);
      for (int s = 0; s < PORTS; s++) begin
        shape = plain_shape(random_range(2, 40));
        shape.dependency = trigger_mark;
        shape.offset = TRIG_LEAD_MIN;
        shape.bad_crc = (s % 2 == i % 2);
        if (s == 3) shape.error_mask[random_range(0, shape.length - 1)] = 1'b1;
        if (s == 5) shape.error_mask = {MAX_WORDS+64{1'b1}};
        void'(push_fragment(s, next_event, shape, mark));
      end
      next_event++;
    end
    drain("crc mismatches");
    check_counters("crc mismatches");

    // fragments without eof closed by the next sof, and stray words
    for (int s = 0; s < PORTS; s++) begin
      int lengths_open [4];
      lengths_open = '{1, 2, 5, 8};
      for (int i = 0; i < 4; i++) begin
        trigger_mark = push_trigger(next_event);
        shape = plain_shape(lengths_open[(i + s) % 4]);
        shape.omit_eof = 1'b1;
        shape.dependency = trigger_mark;
        shape.offset = TRIG_LEAD_MIN;
        if (i == 2) shape.error_mask[0] = 1'b1;
        void'(push_fragment(s, next_event, shape, mark));
        next_event++;
      end
      trigger_mark = push_trigger(next_event);
      shape = plain_shape(6);
      shape.dependency = trigger_mark;
      shape.offset = TRIG_LEAD_MIN;
      void'(push_fragment(s, next_event, shape, mark));
      next_event++;
      push_stray(s, 1 + s % 3, 1'b0);
      push_stray(s, 2, 1'b1);
      push_stray(s, 1, 1'b1);
    end
    drain("open fragments and stray words");
    check_counters("open fragments and stray words");

    // errors at random among random traffic
    set_ready_all(READY_RANDOM, 80);
    traffic_defaults();
    traffic_error_percent = 30;
    traffic_length_high = 70;
    traffic_on = 1'b1;
    wait_cycles(3000);
    traffic_stop();
    drain("random errors");
    check_counters("errors");
    lost_sof();
  endtask

  // assignment misses, aliasing of E and E+64, late triggers, DEST_ENABLE
  task automatic test_assign();
    shape_t shape;
    int mark;
    int trigger_e;
    int trigger_alias;
    int tags [$];
    int late_tags [$];
    int offsets [$];
    logic [15:0] event_e;
    int masks [$];
    MarkSet marks;
    begin_run();
    set_lag_random();

    // untriggered events
    for (int s = 0; s < PORTS; s++) begin
      shape = plain_shape(random_range(2, 20));
      tags.push_back(push_fragment(s, next_event + 16'(s), shape, mark));
    end
    next_event += 16'd8;
    drain("untriggered fragments");
    foreach (tags[i]) expect_outcome(tags[i], OUTCOME_MISS, -1, "untriggered fragment");
    check_counters("untriggered fragments");

    // E and E+64
    tags.delete();
    event_e = next_event;
    next_event += 16'd1;
    trigger_e = push_trigger(event_e);
    for (int s = 0; s < 3; s++) begin
      shape = plain_shape(12);
      shape.dependency = trigger_e;
      shape.offset = TRIG_LEAD_MIN;
      tags.push_back(push_fragment(s, event_e, shape, mark));
    end
    trigger_alias = push_trigger(event_e + 16'd64, trigger_e, 40);
    shape = plain_shape(10);
    shape.dependency = trigger_alias;
    shape.offset = TRIG_LEAD_MIN;
    tags.push_back(push_fragment(3, event_e, shape, mark));
    shape.offset = 3 * TRIG_LEAD_MIN;
    tags.push_back(push_fragment(4, event_e, shape, mark));
    shape.offset = TRIG_LEAD_MIN;
    tags.push_back(push_fragment(5, event_e + 16'd64, shape, mark));
    tags.push_back(push_fragment(6, event_e + 16'd64, shape, mark));
    drain("event E and E+64");
    for (int i = 0; i < 3; i++) expect_outcome(tags[i], OUTCOME_HIT, -1, "fragment of E before E+64's trigger");
    expect_outcome(tags[3], OUTCOME_MISS, -1, "fragment of E 16 cycles after E+64's trigger");
    expect_outcome(tags[4], OUTCOME_MISS, -1, "fragment of E 48 cycles after E+64's trigger");
    expect_outcome(tags[5], OUTCOME_HIT, -1, "fragment of E+64");
    expect_outcome(tags[6], OUTCOME_HIT, -1, "fragment of E+64");
    check_counters("event E and E+64");
    next_event += 16'd128;

    // triggers around the first word: negative offsets lead the fragment
    offsets = '{-16, -17, -15, -8, -1, 0, 1, 8, 15, 16, 40};
    late_tags.delete();
    foreach (offsets[i]) begin
      logic [15:0] event_late;
      int source;
      event_late = next_event;
      next_event++;
      source = i % PORTS;
      shape = plain_shape(random_range(2, 24));
      if (offsets[i] < 0) begin
        trigger_e = push_trigger(event_late);
        shape.dependency = trigger_e;
        shape.offset = -offsets[i];
        late_tags.push_back(push_fragment(source, event_late, shape, mark));
      end else begin
        late_tags.push_back(push_fragment(source, event_late, shape, mark));
        void'(push_trigger(event_late, mark, offsets[i]));
      end
      drain($sformatf("trigger %0d cycles from the first word", offsets[i]));
    end
    foreach (offsets[i]) begin
      outcome_t expected;
      if (offsets[i] <= -TRIG_LEAD_MIN) expected = OUTCOME_HIT;
      else if (offsets[i] >= TRIG_LEAD_MIN) expected = OUTCOME_MISS;
      else expected = OUTCOME_OPTIONAL;
      expect_outcome(late_tags[i], expected, -1, $sformatf("trigger %0d cycles from the first word", offsets[i]));
    end
    check_counters("late triggers");

    // DEST_ENABLE patterns, none enabled, and a burst of triggers
    masks = '{8'h01, 8'h80, 8'h81, 8'h5A, 8'h3C, 8'h00, 8'hFF};
    foreach (masks[i]) begin
      apb_write(ADDR_DEST_ENABLE, 32'(masks[i]));
      tags.delete();
      for (int e = 0; e < 10; e++) begin
        marks = push_event(next_event, 8'(random32()) | 8'h01, random_range(2, 12));
        next_event++;
        foreach (marks.tags[j]) tags.push_back(marks.tags[j]);
      end
      drain($sformatf("DEST_ENABLE %02h", masks[i]));
      if (masks[i] == 0) foreach (tags[j]) expect_outcome(tags[j], OUTCOME_MISS, -1, "DEST_ENABLE 0");
    end
    for (int e = 0; e < 40; e++) begin
      void'(push_event(next_event, 8'hFF, random_range(2, 8)));
      next_event++;
    end
    drain("burst of triggers");
    check_counters("DEST_ENABLE");

    // random traffic with misses
    set_ready_all(READY_RANDOM, 80);
    traffic_defaults();
    traffic_miss_percent = 15;
    traffic_on = 1'b1;
    wait_cycles(2500);
    traffic_stop();
    drain("random misses");
    check_counters("assign");
  endtask

  // link behaviour: LINK_LAG after throttle, a link that stops, the idle timeout
  task automatic test_link();
    shape_t shape;
    int mark;
    int trigger_mark;
    int tag;
    int hold_mark;
    int hot;
    int source;
    int dest;
    longint start;
    int pauses [$];
    int limits [$];
    begin_run();

    link_lag_rounds();
    set_lag_all(LINK_LAG);

    // a link that stops inside a fragment longer than the window, after its release has begun
    source = random_range(0, PORTS - 1);
    hold_mark = new_mark();
    trigger_mark = push_trigger(next_event);
    shape = plain_shape(200);
    shape.dependency = trigger_mark;
    shape.offset = TRIG_LEAD_MIN;
    shape.hold_word = 120;
    shape.hold_mark = hold_mark;
    tag = push_fragment(source, next_event, shape, mark);
    next_event++;
    traffic_defaults();
    traffic_sources = ~(8'(1) << source);
    traffic_length_high = 40;
    traffic_on = 1'b1;
    start = cycle;
    while (source_queue[source].size() > 80 || driven_mark[source] >= 0 || rx_valid[source]) begin
      wait_cycles(1);
      if (cycle - start > 5000) break;
    end
    wait_cycles(4);
    dest = -1;
    if (ingress_fragment[source] != null && ingress_fragment[source].tag == tag && ingress_fragment[source].dests.size() == 1)
      dest = ingress_fragment[source].dests[0];
    checks++;
    if (dest < 0 || !(egress_open[dest] && egress_started_tag[dest] == tag))
      fail($sformatf("bench: the long fragment's release had not begun when its link stopped (egress %0d open %0b tag %0d, expected %0d, %0d words left)",
                     dest, dest >= 0 ? egress_open[dest] : 0, dest >= 0 ? egress_started_tag[dest] : -1, tag, source_queue[source].size()));
    wait_cycles(300);
    mark_time[hold_mark] = cycle;
    wait_cycles(500);
    traffic_stop();
    drain("link stopped in a long fragment");
    expect_outcome(tag, OUTCOME_HIT, dest, "fragment closed by the idle timeout");
    check_counters("link stopped in a long fragment");
    traffic_on = 1'b1;
    wait_cycles(800);
    traffic_stop();
    drain("after the idle timeout");

    // the idle timeout at its limit and one cycle short of it
    limits = '{20, 1, 255, 0, 64};
    pauses = '{19, 20, 0, 1, 254, 255, 300, 63, 64};
    foreach (limits[l]) begin
      apb_write(ADDR_IDLE_LIMIT, 32'(limits[l]));
      foreach (pauses[i]) begin
        if (limits[l] == 20 && i > 1) break;
        if (limits[l] == 1 && (i < 2 || i > 3)) continue;
        if (limits[l] == 255 && (i < 4 || i > 5)) continue;
        if (limits[l] == 0 && i != 6) continue;
        if (limits[l] == 64 && i < 7) continue;
        source = random_range(0, PORTS - 1);
        trigger_mark = push_trigger(next_event);
        shape = plain_shape(random_range(8, 30));
        shape.dependency = trigger_mark;
        shape.offset = TRIG_LEAD_MIN;
        shape.pause_word = random_range(1, shape.length - 1);
        shape.pause_cycles = pauses[i];
        void'(push_fragment(source, next_event, shape, mark));
        next_event++;
        drain($sformatf("pause of %0d cycles with IDLE_LIMIT %0d", pauses[i], limits[l]));
      end
      check_counters($sformatf("idle timeout %0d", limits[l]));
    end
  endtask

  // Egress dest stops. A filler source's long fragment is picked for release and fills the egress's output, so no
  // credit returns to the other sources. Each of them fills its own window with WINDOW cells and then, with its
  // buffer empty, can send nothing on: every word it takes stays, and the bench knows which word has no place.
  // A full-lag source sends a short fragment and a long one and keeps to LINK_LAG. The short one's length sets
  // the word of a cell and its start the slot cycle at which the throttle rises. A lossy source ignores the
  // throttle: it loses a word inside a fragment, or the sof of the fragment after one that fills the buffer.
  task automatic held_round(held_mode_t modes [PORTS], int combos [PORTS], string what);
    int dest;
    int filler;
    int trigger_mark;
    int filler_mark;
    int start_mark;
    int release_mark [PORTS];
    int tags [PORTS];
    int lost_tags [PORTS];
    int mark;
    int settled;
    longint start;
    shape_t shape;
    dest = random_range(0, PORTS - 1);
    filler = -1;
    for (int s = 0; s < PORTS; s++) if (modes[s] == HELD_NONE) filler = s;
    if (filler < 0) begin
      fail({what, ": bench: no filler source"});
      return;
    end
    set_lag_all(LINK_LAG);
    apb_write(ADDR_DEST_ENABLE, 32'(1 << dest));
    ready_force[dest] = 0;
    trigger_mark = push_trigger(next_event);
    shape = plain_shape(64);
    shape.dependency = trigger_mark;
    shape.offset = TRIG_LEAD_MIN;
    void'(push_fragment(filler, next_event, shape, filler_mark));
    start_mark = new_mark();
    for (int s = 0; s < PORTS; s++) begin
      if (s == filler) continue;
      release_mark[s] = new_mark();
      lost_tags[s] = -1;
      shape = plain_shape(4 * window);
      shape.dependency = filler_mark;
      shape.offset = 200;
      void'(push_fragment(s, next_event, shape, mark));
      case (modes[s])
        HELD_FULL_LAG: begin
          shape = plain_shape(2 + combos[s] % 4);
          shape.dependency = start_mark;
          shape.offset = 2 + combos[s] / 4;
          void'(push_fragment(s, next_event, shape, mark));
          tags[s] = push_fragment(s, next_event, plain_shape(48), mark);
        end
        HELD_LOSE_WORD: begin
          shape = plain_shape(48);
          shape.dependency = start_mark;
          tags[s] = push_fragment(s, next_event, shape, mark);
        end
        default: begin
          shape = plain_shape(INGRESS_PLACES);
          shape.dependency = start_mark;
          tags[s] = push_fragment(s, next_event, shape, mark);
          lost_tags[s] = push_fragment(s, next_event, plain_shape(12), mark);
        end
      endcase
      if (modes[s] != HELD_FULL_LAG) begin
        shape = plain_shape(10);
        shape.dependency = release_mark[s];
        void'(push_fragment(s, next_event, shape, mark));
      end
    end
    next_event++;

    // every window is full and every buffer empty; start on the first cycle of a slot
    start = cycle;
    forever begin
      settled = 0;
      for (int s = 0; s < PORTS; s++) settled += (s == filler || (source_queue[s].size() > 0 && source_queue[s][0].dependency == start_mark));
      if (settled == PORTS) break;
      if (cycle - start > 2000) begin
        fail({what, ": the window fragments were not sent in 2000 cycles"});
        break;
      end
      wait_cycles(1);
    end
    wait_cycles(150);
    while ((cycle - core_ready_cycle) % 4 != 0) wait_cycles(1);
    for (int s = 0; s < PORTS; s++) begin
      if (s == filler) continue;
      held_active[s] = 1'b1;
      held_full_lag[s] = (modes[s] == HELD_FULL_LAG);
      held_places[s] = 0;
      held_lost[s] = 0;
      held_lost_after[s] = 0;
      rise_open[s] = 1'b0;
      source_lag[s] = (modes[s] == HELD_FULL_LAG) ? LINK_LAG : 1 << 20;
    end
    mark_time[start_mark] = cycle;

    // every source has used its lag or sent up to its held fragment
    start = cycle;
    forever begin
      settled = 0;
      for (int s = 0; s < PORTS; s++) begin
        if (s == filler) settled++;
        else if (modes[s] == HELD_FULL_LAG) settled += (throttle_run[s] > LINK_LAG + 8);
        else settled += (!rx_valid[s] && source_queue[s].size() > 0 && source_queue[s][0].dependency == release_mark[s]);
      end
      if (settled == PORTS) break;
      if (cycle - start > 1000) begin
        fail({what, ": the held sources did not settle in 1000 cycles"});
        break;
      end
      wait_cycles(1);
    end
    wait_cycles(8);
    for (int s = 0; s < PORTS; s++) begin
      if (s == filler) continue;
      held_active[s] = 1'b0;
      checks++;
      if (modes[s] == HELD_FULL_LAG) begin
        if (held_lost[s] != 0)
          fail($sformatf("%s: held source %0d lost its word sent %0d words after the throttle rose", what, s, held_lost_after[s]));
        else if (held_places[s] != INGRESS_PLACES || words_after_throttle[s] != LINK_LAG || !rise_open[s])
          fail($sformatf("%s: held source %0d took %0d of %0d places with %0d words after the throttle rose, not the worst point",
                         what, s, held_places[s], INGRESS_PLACES, words_after_throttle[s]));
        else begin
          full_lag_reached[rise_position[s]][rise_phase[s]]++;
          note($sformatf("%s: source %0d rose at word %0d slot cycle %0d", what, s, rise_position[s], rise_phase[s]));
        end
      end else begin
        if (held_lost[s] != 1 || held_lost_after[s] <= LINK_LAG)
          fail($sformatf("%s: bench: held source %0d lost %0d words, the first %0d words after the throttle rose",
                         what, s, held_lost[s], held_lost_after[s]));
      end
    end

    // the egress resumes; a lossy source sends its held fragment once its throttle falls
    ready_force[dest] = -1;
    start = cycle;
    forever begin
      settled = 0;
      for (int s = 0; s < PORTS; s++) begin
        if (s != filler && source_lag[s] > LINK_LAG && rx_throttle[s] === 1'b0) begin
          mark_time[release_mark[s]] = cycle;
          source_lag[s] = LINK_LAG;
        end
        settled += (source_lag[s] == LINK_LAG);
      end
      if (settled == PORTS) break;
      if (cycle - start > 3000) begin
        for (int s = 0; s < PORTS; s++)
          if (source_lag[s] != LINK_LAG) fail($sformatf("%s: the throttle of held source %0d stayed 1 for 3000 cycles after the egress resumed", what, s));
        break;
      end
      wait_cycles(1);
    end
    drain(what);
    for (int s = 0; s < PORTS; s++) begin
      Fragment fragment;
      if (s == filler) continue;
      expect_outcome(tags[s], OUTCOME_HIT, dest, $sformatf("%s: fragment of held source %0d", what, s));
      fragment = tag_fragment.exists(tags[s]) ? tag_fragment[tags[s]] : null;
      checks++;
      if (fragment == null || !fragment.done) begin
        fail($sformatf("%s: the fragment of held source %0d never left", what, s));
        continue;
      end
      if (modes[s] == HELD_LOSE_WORD && fragment.words.size() != INGRESS_PLACES)
        fail($sformatf("%s: bench: the fragment of held source %0d left with %0d words", what, s, fragment.words.size()));
      if (lost_tags[s] >= 0) begin
        expect_outcome(lost_tags[s], OUTCOME_LOST, -1, $sformatf("%s: fragment of held source %0d whose sof was lost", what, s));
        checks++;
        if (tag_delivered.exists(lost_tags[s])) fail($sformatf("%s: the fragment of held source %0d whose sof was lost left", what, s));
      end
    end
    apb_write(ADDR_DEST_ENABLE, 32'h0000_00FF);
    check_counters(what);
  endtask

  // the full LINK_LAG at every word position of a cell and every cycle of a slot, then the words past it
  task automatic link_lag_rounds();
    held_mode_t modes [PORTS];
    int combos [PORTS];
    int combo;
    int reached;
    combo = 0;
    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < PORTS; s++) begin
        modes[s] = HELD_FULL_LAG;
        if (s == round) modes[s] = HELD_NONE;
        if (round == 2 && s >= 3) modes[s] = (s % 2 == 0) ? HELD_LOSE_SOF : HELD_LOSE_WORD;
        combos[s] = (modes[s] == HELD_FULL_LAG) ? combo % 16 : 0;
        if (modes[s] == HELD_FULL_LAG) combo++;
      end
      held_round(modes, combos, $sformatf("held round %0d", round));
    end
    reached = 0;
    for (int w = 0; w < 4; w++) begin
      for (int c = 0; c < 4; c++) begin
        checks++;
        if (full_lag_reached[w][c] > 0) reached++;
        else fail($sformatf("bench: no throttle rise at word %0d of a cell in slot cycle %0d used the full LINK_LAG", w, c));
      end
    end
    note($sformatf("full LINK_LAG at %0d of 16 word positions and slot cycles, %0d of %0d places at each",
                   reached, INGRESS_PLACES, INGRESS_PLACES));
  endtask

  // every register, unmapped addresses, counters read while they count
  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] patterns [$];
    logic [11:0] unmapped [$];
    bit error;
    bit aborted;
    int access_cycles;
    int hot;
    longint low_bound;
    longint previous;
    begin_run();

    apb_write(ADDR_ID, 32'h1234_5678);
    apb_expect(ADDR_ID, ID_VALUE, "ID after a write");
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_read(ADDR_STATUS, data);
    if (data !== {19'h0, 5'(window), 8'h00}) fail($sformatf("STATUS reads %08h after a write", data));
    patterns = '{32'h0000_0000, 32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    for (int b = 0; b < 32; b++) patterns.push_back(32'h1 << b);
    foreach (patterns[i]) begin
      apb_write(ADDR_SCRATCH, patterns[i]);
      apb_expect(ADDR_SCRATCH, patterns[i], "SCRATCH");
    end
    for (int i = 0; i < 6; i++) begin
      logic [31:0] value;
      value = random32();
      apb_write(ADDR_DEST_ENABLE, value);
      apb_expect(ADDR_DEST_ENABLE, {24'h0, value[7:0]}, "DEST_ENABLE");
      value = random32();
      apb_write(ADDR_IDLE_LIMIT, value);
      apb_expect(ADDR_IDLE_LIMIT, {24'h0, value[7:0]}, "IDLE_LIMIT");
    end
    apb_write(ADDR_DEST_ENABLE, 32'hFFFF_FFFF);
    apb_write(ADDR_IDLE_LIMIT, 32'(IDLE_LIMIT_RESET));
    apb_expect(ADDR_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR reads 0");
    for (int p = 0; p < PORTS; p++) apb_write(count_address(p, p % COUNTERS), random32());
    check_counters("counters after writes to them");

    // unmapped addresses
    unmapped = '{12'h00C, 12'h010, 12'h0FC, 12'h001, 12'h002, 12'h003, 12'h005, 12'h00B, 12'h10D, 12'h110,
                 12'h1FC, 12'h101, 12'h106, 12'h218, 12'h21C, 12'h23C, 12'h2F8, 12'h2FC, 12'h201, 12'h2E2,
                 12'h300, 12'h400, 12'h800, 12'hFFC, 12'hFFF, 12'h0F0, 12'h180};
    for (int i = 0; i < 12; i++) begin
      logic [11:0] address;
      address = 12'(random32());
      if (!address_mapped(address)) unmapped.push_back(address);
    end
    apb_write(ADDR_SCRATCH, 32'hC0DE_0001);
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, 1'b1);
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end
    apb_expect_config("registers after accesses to unmapped addresses");
    check_counters("counters after accesses to unmapped addresses");

    // back-to-back accesses, each setup phase right after the last access cycle
    begin
      int ids [$];
      logic [31:0] expected [$];
      for (int i = 0; i < 8; i++) begin
        ids.push_back(apb_post(1'b1, ADDR_SCRATCH, 32'(i) * 32'h1111_1111));
        expected.push_back(32'h0);
        ids.push_back(apb_post(1'b0, ADDR_SCRATCH, 32'h0));
        expected.push_back(32'(i) * 32'h1111_1111);
        ids.push_back(apb_post(1'b0, ADDR_IDLE_LIMIT, 32'h0));
        expected.push_back({24'h0, idle_limit_model});
        ids.push_back(apb_post(1'b0, ADDR_ID, 32'h0));
        expected.push_back(ID_VALUE);
        ids.push_back(apb_post(1'b1, ADDR_IDLE_LIMIT, 32'(idle_limit_model)));
        expected.push_back(32'h0);
      end
      foreach (ids[i]) begin
        apb_wait(ids[i], data, error, aborted, access_cycles);
        checks++;
        if (error || aborted) fail($sformatf("back-to-back access %0d ended with pslverr %0b, aborted %0b", i, error, aborted));
        else if (i % 5 != 0 && i % 5 != 4 && data !== expected[i])
          fail($sformatf("back-to-back access %0d read %08h, expected %08h", i, data, expected[i]));
      end
      scratch_model = 32'h7777_7777;
    end

    // counters read while they count
    set_lag_all(LINK_LAG);
    hot = random_range(0, PORTS - 1);
    apb_write(ADDR_DEST_ENABLE, 32'(1 << hot));
    traffic_defaults();
    traffic_length_low = 16;
    traffic_length_high = 64;
    traffic_on = 1'b1;
    ready_force[hot] = 0;
    wait_cycles(200);
    for (int p = 0; p < PORTS; p++) begin
      previous = -1;
      for (int i = 0; i < 3; i++) begin
        longint high_bound;
        low_bound = count_low[p][THROTTLE_CYCLES];
        apb_read(count_address(p, THROTTLE_CYCLES), data);
        high_bound = count_high[p][THROTTLE_CYCLES];
        checks++;
        if (longint'(data) < low_bound - 8 || longint'(data) > high_bound)
          fail($sformatf("throttle_cycles of port %0d read while counting: %0d, expected %0d to %0d", p, data, low_bound - 8, high_bound));
        if (longint'(data) < previous) fail($sformatf("throttle_cycles of port %0d went back from %0d to %0d", p, previous, data));
        previous = longint'(data);
      end
    end
    ready_force[hot] = -1;
    previous = -1;
    for (int i = 0; i < 8; i++) begin
      apb_read(count_address(hot, CELLS_OUT), data);
      checks++;
      if (longint'(data) < previous) fail($sformatf("cells_out of port %0d went back from %0d to %0d", hot, previous, data));
      if (longint'(data) > count_high[hot][CELLS_OUT] + 64) fail($sformatf("cells_out of port %0d read %0d while counting, more than sent", hot, data));
      previous = longint'(data);
    end
    traffic_stop();
    drain("counters while counting");
    apb_write(ADDR_DEST_ENABLE, 32'h0000_00FF);
    check_counters("counters after the load");

    // counter clear by port
    clear_counters(8'h08);
    check_counters("after clearing port 3");
    clear_counters(8'hF0);
    check_counters("after clearing ports 4 to 7");
    traffic_on = 1'b1;
    wait_cycles(500);
    traffic_stop();
    drain("after clears");
    check_counters("counting again after clears");
    clear_counters(8'hFF);
    check_counters("after clearing all");
    check_error_flags();
  endtask

  // a long random mix of everything that needs no reset
  task automatic test_random();
    int cycles_left;
    begin_run();
    traffic_defaults();
    traffic_on = 1'b1;
    for (int phase = 0; phase < 6; phase++) begin
      set_lag_random();
      for (int p = 0; p < PORTS; p++) begin
        ready_mode[p] = ready_mode_t'(random_range(0, 2));
        ready_percent[p] = random_range(30, 95);
      end
      traffic_length_low = random_range(1, 6);
      traffic_length_high = random_range(8, phase == 3 ? MAX_WORDS : 64);
      traffic_gap_percent = random_range(0, 20);
      traffic_error_percent = random_range(0, 15);
      traffic_miss_percent = random_range(0, 8);
      traffic_sources = 8'(random32()) | 8'(1 << phase);
      traffic_lead_events = random_range(1, 6);
      wait_cycles(1500);
      if (phase == 2) begin
        traffic_stop();
        drain("random mix before a DEST_ENABLE change");
        apb_write(ADDR_DEST_ENABLE, 32'(8'(random32()) | 8'h10));
        traffic_on = 1'b1;
      end
    end
    traffic_stop();
    drain("random mix", 60000);
    check_counters("random mix");
  endtask

  // rst_n with clk stopped and test_mode at 1, in the cycle after a run of triggers: the broadcast registers must
  // not write a table entry once the clock resumes, and with test_mode kept at 1 every reset branch and counter
  // must follow the pin
  task automatic test_mode_reset(string what);
    int stop_mark;
    int mark;
    int tags [$];
    shape_t shape;
    MarkSet marks;
    traffic_stop();
    flush_sources();
    wait_cycles(2);
    if (dest_enable_model == 8'h00) apb_write(ADDR_DEST_ENABLE, 32'h0000_00FF);

    // a trigger in each of the last 20 cycles before the stop
    for (int i = 0; i < 24; i++) begin
      mark = push_trigger(next_event);
      next_event++;
      if (i == 19) stop_mark = mark;
    end
    while (!mark_time.exists(stop_mark)) wait_cycles(1);
    trigger_queue.delete();
    wait_cycles(1);
    clk_hold = 1'b1;
    if (clk) @(negedge clk);
    #(period_ns);
    test_mode = 1'b1;
    clear_of_edges(100.0);
    rst_n = 1'b0;
    #(100.0);
    rst_n = 1'b1;
    resets_applied++;
    reset_reference();
    for (int p = 0; p < PORTS; p++) source_quiet[p] = 1'b1;

    // event 0 untriggered at every port, a stray word, then a triggered event
    for (int p = 0; p < PORTS; p++) begin
      shape = plain_shape(5);
      tags.push_back(push_fragment(p, 16'h0000, shape, mark));
      push_stray(p, 1, 1'b0);
    end
    if (next_event % TABLE_DEPTH == 0) next_event++;
    marks = push_event(next_event, 8'hFF, 6);
    next_event++;
    #(period_ns);
    clk_hold = 1'b0;

    drain(what);
    foreach (tags[i]) expect_outcome(tags[i], OUTCOME_MISS, -1, {what, ": untriggered fragment of event 0"});
    foreach (marks.tags[i]) expect_outcome(marks.tags[i], OUTCOME_HIT, 0, {what, ": fragment of the first trigger"});
    check_counters({what, ": counters with test_mode at 1"});
    test_mode = 1'b0;
  endtask

  // sources that break the throttle rule: a word lost inside a fragment, and a sof lost after a fragment that
  // fills the buffer
  task automatic lost_sof();
    held_mode_t modes [PORTS];
    int combos [PORTS];
    for (int s = 0; s < PORTS; s++) begin
      modes[s] = (s % 2 == 0) ? HELD_LOSE_SOF : HELD_LOSE_WORD;
      combos[s] = 0;
    end
    modes[random_range(0, PORTS - 1)] = HELD_NONE;
    held_round(modes, combos, "words and sofs lost past LINK_LAG");
  endtask

  // cells_in and cells_out carried past 0xFFFF at every port; this takes 262,144 cycles or more, beyond the
  // bench's time budget, so it is run on its own and is not one of the design's bench runs
  task automatic test_counter_carry();
    bit reached;
    begin_run();
    set_lag_all(LINK_LAG);
    set_ready_all(READY_ALWAYS, 100);
    traffic_defaults();
    traffic_length_low = (window / 2) * 4;
    traffic_length_high = (window / 2) * 4;
    traffic_lead_events = 3;
    traffic_on = 1'b1;
    do begin
      wait_cycles(1000);
      reached = 1'b1;
      for (int p = 0; p < PORTS; p++) reached &= (count_low[p][CELLS_OUT] > 65600 && count_low[p][CELLS_IN] > 65600);
    end while (!reached);
    traffic_stop();
    drain("counters past 0xFFFF");
    check_counters("counters past 0xFFFF");
  endtask

  `include "ebs_tb_flags.svh"
  `include "ebs_tb_cases.svh"

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "backpressure": test_backpressure();
      "lengths": test_lengths();
      "errors": test_errors();
      "assign": test_assign();
      "link": test_link();
      "apb": test_apb();
      "random": test_random();
      "counter_carry": test_counter_carry();
      "cases": test_cases();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask
