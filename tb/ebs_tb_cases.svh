  // directed cases from tests/cases, one command a line
  int case_mark [string];
  int case_tag [string];
  int case_trigger_of_event [int];
  string case_name;
  int case_line;
  logic [15:0] case_base_event;

  function automatic void split_words(string line, ref string words [$]);
    int first;
    words.delete();
    first = -1;
    for (int i = 0; i <= line.len(); i++) begin
      byte character;
      bit blank;
      character = (i < line.len()) ? line[i] : 8'h20;
      blank = (character == 8'h20 || character == 8'h09 || character == 8'h0A || character == 8'h0D || character == "#");
      if (blank && first >= 0) begin
        words.push_back(line.substr(first, i - 1));
        first = -1;
      end
      if (character == "#") break;
      if (!blank && first < 0) first = i;
    end
  endfunction

  function automatic int case_factor(string word);
    if (word == "WINDOW") return window;
    if (word == "E") return int'(case_base_event);
    if (word.len() > 2 && (word.substr(0, 1) == "0x" || word.substr(0, 1) == "0X")) return int'(word.substr(2, word.len() - 1).atohex());
    return word.atoi();
  endfunction

  // products of factors, left to right
  function automatic int case_term(string word);
    int product;
    int start;
    product = 1;
    start = 0;
    for (int i = 0; i <= word.len(); i++) begin
      if (i == word.len() || word[i] == "*") begin
        product = product * case_factor(word.substr(start, i - 1));
        start = i + 1;
      end
    end
    return product;
  endfunction

  // a number, WINDOW, or sums and products of them (4*WINDOW+4)
  function automatic int case_number(string word);
    int sum;
    int start;
    sum = 0;
    start = 0;
    for (int i = 0; i <= word.len(); i++) begin
      if (i == word.len() || word[i] == "+") begin
        sum = sum + case_term(word.substr(start, i - 1));
        start = i + 1;
      end
    end
    return sum;
  endfunction

  // LOW..HIGH or a single value
  function automatic void case_range(string word, output int low, output int high);
    for (int i = 0; i + 1 < word.len(); i++) begin
      if (word[i] == "." && word[i + 1] == ".") begin
        low = case_number(word.substr(0, i - 1));
        high = case_number(word.substr(i + 2, word.len() - 1));
        return;
      end
    end
    low = case_number(word);
    high = low;
  endfunction

  function automatic void case_error(string message);
    fail($sformatf("case %s line %0d: %s", case_name, case_line, message));
  endfunction

  function automatic int case_label(string label);
    if (!case_mark.exists(label)) begin
      case_error($sformatf("unknown label %s", label));
      return -1;
    end
    return case_mark[label];
  endfunction

  task automatic case_command(string words [$]);
    string command;
    command = words[0];
    case (command)
      "lag": source_lag[case_number(words[1])] = case_number(words[2]);
      "ready": begin
        int port;
        port = case_number(words[1]);
        ready_force[port] = -1;
        if (words[2] == "on") ready_force[port] = 1;
        else if (words[2] == "off") ready_force[port] = 0;
        else if (words[2] == "random") begin
          ready_mode[port] = READY_RANDOM;
          ready_percent[port] = case_number(words[3]);
        end else if (words[2] == "bursts") begin
          ready_mode[port] = READY_BURSTS;
          ready_percent[port] = case_number(words[3]);
        end else case_error($sformatf("ready %s", words[2]));
      end
      "stall": begin
        int port;
        port = case_number(words[1]);
        stall_position[port] = case_number(words[2]);
        stall_length[port] = case_number(words[3]);
        stall_count[port] = case_number(words[4]);
      end
      "dest_enable": apb_write(ADDR_DEST_ENABLE, 32'(case_number(words[1])));
      "idle_limit": apb_write(ADDR_IDLE_LIMIT, 32'(case_number(words[1])));
      "trigger": begin
        int dependency;
        int offset;
        int event_number;
        dependency = -1;
        offset = 0;
        event_number = case_number(words[2]);
        for (int i = 3; i + 2 < words.size(); i++) begin
          if (words[i] == "after") begin
            dependency = case_label(words[i + 1]);
            offset = case_number(words[i + 2]);
          end
        end
        case_mark[words[1]] = push_trigger(16'(event_number), dependency, offset);
        case_trigger_of_event[event_number] = case_mark[words[1]];
      end
      "fragment": begin
        shape_t shape;
        int mark;
        int event_number;
        int source;
        source = case_number(words[2]);
        event_number = case_number(words[3]);
        shape = plain_shape(case_number(words[4]));
        if (case_trigger_of_event.exists(event_number)) begin
          shape.dependency = case_trigger_of_event[event_number];
          shape.offset = TRIG_LEAD_MIN;
        end
        for (int i = 5; i < words.size(); i++) begin
          if (words[i] == "after" && i + 2 < words.size()) begin
            shape.dependency = case_label(words[i + 1]);
            shape.offset = case_number(words[i + 2]);
            i += 2;
          end else if (words[i] == "error" && i + 1 < words.size()) begin
            shape.error_mask[case_number(words[i + 1])] = 1'b1;
            i += 1;
          end else if (words[i] == "badcrc") begin
            shape.bad_crc = 1'b1;
          end else if (words[i] == "noeof") begin
            shape.omit_eof = 1'b1;
          end else if (words[i] == "pause" && i + 2 < words.size()) begin
            shape.pause_word = case_number(words[i + 1]);
            shape.pause_cycles = case_number(words[i + 2]);
            i += 2;
          end else begin
            case_error($sformatf("fragment option %s", words[i]));
          end
        end
        case_tag[words[1]] = push_fragment(source, 16'(event_number), shape, mark);
        case_mark[words[1]] = mark;
      end
      "stray": push_stray(case_number(words[1]), case_number(words[2]), 1'b0);
      "events": begin
        int low;
        int high;
        case_range(words[3], low, high);
        for (int e = 0; e < case_number(words[1]); e++) begin
          MarkSet marks;
          marks = push_event(next_event, 8'(case_number(words[2])), random_range(low, high));
          next_event++;
        end
      end
      "reset": core_reset(100.0, 1'b0, $sformatf("case %s line %0d", case_name, case_line));
      "pending": begin
        checks++;
        if (!case_tag.exists(words[1])) case_error($sformatf("unknown fragment %s", words[1]));
        else if (tag_delivered.exists(case_tag[words[1]])) case_error($sformatf("fragment %s left the switch", words[1]));
      end
      "wait": wait_cycles(case_number(words[1]));
      "drain": drain($sformatf("case %s line %0d", case_name, case_line));
      "counters": check_counters($sformatf("case %s line %0d", case_name, case_line));
      "expect": begin
        string what;
        what = $sformatf("case %s line %0d", case_name, case_line);
        if (!case_tag.exists(words[1])) case_error($sformatf("unknown fragment %s", words[1]));
        else if (words[2] == "hit") expect_outcome(case_tag[words[1]], OUTCOME_HIT, words.size() > 3 ? case_number(words[3]) : -1, what);
        else if (words[2] == "miss") expect_outcome(case_tag[words[1]], OUTCOME_MISS, -1, what);
        else if (words[2] == "reject") expect_outcome(case_tag[words[1]], OUTCOME_REJECT, -1, what);
        else if (words[2] == "optional") expect_outcome(case_tag[words[1]], OUTCOME_OPTIONAL, -1, what);
        else case_error($sformatf("expect %s", words[2]));
      end
      default: case_error($sformatf("unknown command %s", command));
    endcase
  endtask

  task automatic run_case(string file_name);
    int handle;
    string line;
    string words [$];
    case_name = file_name;
    case_line = 0;
    case_mark.delete();
    case_tag.delete();
    case_trigger_of_event.delete();
    case_base_event = next_event;
    next_event += 16'd512;
    handle = $fopen({"tests/cases/", file_name}, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read tests/cases/%s", file_name));
      return;
    end
    note($sformatf("case %s", file_name));
    while (!$feof(handle)) begin
      line = "";
      if ($fgets(line, handle) == 0) break;
      case_line++;
      split_words(line, words);
      if (words.size() == 0) continue;
      case_command(words);
    end
    $fclose(handle);
    drain($sformatf("end of case %s", file_name));
    check_counters($sformatf("end of case %s", file_name));
    for (int p = 0; p < PORTS; p++) begin
      source_lag[p] = LINK_LAG;
      ready_force[p] = -1;
      ready_mode[p] = READY_ALWAYS;
    end
    if (dest_enable_model != 8'hFF) apb_write(ADDR_DEST_ENABLE, 32'h0000_00FF);
    if (idle_limit_model != 8'(IDLE_LIMIT_RESET)) apb_write(ADDR_IDLE_LIMIT, 32'(IDLE_LIMIT_RESET));
  endtask

  task automatic test_cases();
    int handle;
    string line;
    string words [$];
    string files [$];
    begin_run();
    handle = $fopen("tests/cases/bench_cases.txt", "r");
    if (handle == 0) begin
      fail("cannot read tests/cases/bench_cases.txt");
      return;
    end
    while (!$feof(handle)) begin
      line = "";
      if ($fgets(line, handle) == 0) break;
      split_words(line, words);
      if (words.size() > 0) files.push_back(words[0]);
    end
    $fclose(handle);
    if (files.size() == 0) fail("tests/cases/bench_cases.txt names no case");
    foreach (files[i]) run_case(files[i]);
  endtask
