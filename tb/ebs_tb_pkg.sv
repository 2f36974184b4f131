package ebs_tb_pkg;

  // sizes of the specification
  localparam int PORTS = 8;
  localparam int MIN_WORDS = 2;
  localparam int MAX_WORDS = 256;
  localparam int LINK_LAG = 16;
  localparam int INGRESS_PLACES = 33;
  localparam int TRIG_LEAD_MIN = 16;
  localparam int TABLE_DEPTH = 64;
  localparam int IDLE_LIMIT_RESET = 64;
  localparam int COUNTERS = 6;
  localparam logic [31:0] ID_VALUE = 32'hEB5C_0102;

  // port word
  localparam int BIT_SOF = 34;
  localparam int BIT_EOF = 33;
  localparam int BIT_ERR = 32;

  // counters of a port
  localparam int CELLS_IN = 0;
  localparam int CELLS_OUT = 1;
  localparam int THROTTLE_CYCLES = 2;
  localparam int FRAG_ERRORS = 3;
  localparam int CRC_ERRORS = 4;
  localparam int ASG_MISSES = 5;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_SCRATCH = 12'h008;
  localparam logic [11:0] ADDR_DEST_ENABLE = 12'h100;
  localparam logic [11:0] ADDR_IDLE_LIMIT = 12'h104;
  localparam logic [11:0] ADDR_COUNTER_CLEAR = 12'h108;
  localparam logic [11:0] ADDR_ERROR_FLAGS = 12'h10C;
  localparam logic [11:0] ADDR_COUNT = 12'h200;

  function automatic logic [11:0] count_address(int port, int counter);
    return ADDR_COUNT + 12'(32 * port + 4 * counter);
  endfunction

  function automatic bit address_mapped(logic [11:0] address);
    if (address == ADDR_ID || address == ADDR_STATUS || address == ADDR_SCRATCH) return 1'b1;
    if (address == ADDR_DEST_ENABLE || address == ADDR_IDLE_LIMIT || address == ADDR_COUNTER_CLEAR) return 1'b1;
    if (address == ADDR_ERROR_FLAGS) return 1'b1;
    if (address >= ADDR_COUNT && address < ADDR_COUNT + 12'h100) begin
      if (address[1:0] == 2'b00 && address[4:2] < 3'd6) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit address_in_core(logic [11:0] address);
    return address >= ADDR_DEST_ENABLE;
  endfunction

  // crc-32 of ieee 802.3, reflected, each word as four bytes with the low byte first
  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++) begin
      if (value[0] ^ data[i]) value = (value >> 1) ^ 32'hEDB8_8320;
      else value = value >> 1;
    end
    return value;
  endfunction

  function automatic logic [31:0] crc_word(logic [31:0] crc, logic [31:0] data);
    logic [31:0] value;
    value = crc;
    for (int b = 0; b < 4; b++) value = crc_byte(value, data[8*b +: 8]);
    return value;
  endfunction

  function automatic logic [34:0] make_word(bit sof, bit eof, bit err, logic [31:0] data);
    return {sof, eof, err, data};
  endfunction

  function automatic string word_text(logic [34:0] word);
    return $sformatf("{sof %0b eof %0b err %0b data %08h}", word[BIT_SOF], word[BIT_EOF], word[BIT_ERR], word[31:0]);
  endfunction

  // first-word marks and tags of the fragments of one event
  class MarkSet;
    int trigger;
    int marks[$];
    int tags[$];
  endclass

  // one fragment as the reference expects it at the egress
  class Fragment;
    int serial;
    int source;
    int tag;
    int event_number;
    longint start_cycle;
    bit closed;
    bit finalized;
    bit optional;
    bit was_optional;
    bit may_miss;
    bit done;
    int dests[$];
    int excluded;
    int cells;
    logic [34:0] received[$];
    logic [34:0] words[$];
    logic [31:0] crc;
    bit any_err;

    function new(int serial, int source, int tag, int event_number, longint start_cycle);
      this.serial = serial;
      this.source = source;
      this.tag = tag;
      this.event_number = event_number;
      this.start_cycle = start_cycle;
      this.closed = 1'b0;
      this.finalized = 1'b0;
      this.optional = 1'b0;
      this.was_optional = 1'b0;
      this.may_miss = 1'b0;
      this.done = 1'b0;
      this.excluded = 0;
      this.cells = 0;
      this.crc = 32'hFFFF_FFFF;
      this.any_err = 1'b0;
    endfunction

    function bit has_dest(int dest);
      foreach (dests[i]) if (dests[i] == dest) return 1'b1;
      return 1'b0;
    endfunction

    // the previous word is now known not to be the last
    function void add_word(logic [34:0] word);
      if (received.size() > 0) begin
        words.push_back(received[received.size() - 1]);
        crc = crc_word(crc, received[received.size() - 1][31:0]);
      end
      received.push_back(word);
      any_err = any_err | word[BIT_ERR];
    endfunction

    // the last word carries eof, the crc of the words before it and err of the whole fragment
    function void close(bit abnormal, bit crc_bad);
      logic [34:0] last;
      last = received[received.size() - 1];
      last[BIT_EOF] = 1'b1;
      if (abnormal || crc_bad) last[BIT_ERR] = 1'b1;
      any_err = any_err | last[BIT_ERR];
      last[BIT_ERR] = any_err;
      last[31:0] = ~crc;
      words.push_back(last);
      cells = (received.size() + 3) / 4;
      closed = 1'b1;
    endfunction

    function logic [31:0] received_crc();
      return ~crc;
    endfunction
  endclass

endpackage
