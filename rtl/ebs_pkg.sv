package ebs_pkg;

  // sizing
  localparam int WINDOW = 8;
  localparam int POS_W = 4;
  localparam int PORTS = 8;
  localparam int MAX_WORDS = 256;
  localparam int LINK_LAG = 16;
  localparam int INGRESS_WORDS = 32;
  localparam int TABLE_DEPTH = 64;
  localparam int QUEUE_CELLS = 16;
  localparam int AF_LEVEL = 13;
  localparam logic [7:0] IDLE_LIMIT_RESET = 8'd64;

  // port word
  localparam int WORD_W = 35;
  localparam int BIT_SOF = 34;
  localparam int BIT_EOF = 33;
  localparam int BIT_ERR = 32;

  // crossbar path
  localparam int PATH_W = 46;
  localparam int PATH_VALID = 45;
  localparam int PATH_SOF = 44;
  localparam int PATH_EOF = 43;
  localparam int PATH_ERR = 42;
  localparam int PATH_DATA_LSB = 10;
  localparam int TAG_W = 10;

  localparam logic [31:0] CRC_POLY = 32'hEDB8_8320;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  // one data word into a reflected crc-32, lsb first; the result is not inverted
  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 32; i++) begin
      value = (value >> 1) ^ (((value[0] ^ data[i]) == 1'b1) ? CRC_POLY : 32'h0);
    end
    return value;
  endfunction

endpackage
