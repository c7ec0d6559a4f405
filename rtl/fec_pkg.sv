package fec_pkg;

  // sizing
  localparam int DECODERS_PER_PARTITION = 2;
  localparam int PARTITIONS = 4;

  // The window has two ports a partition at either sizing. Partition k sits on
  // ports 2k and 2k+1, and with one decoder only port 2k is connected.
  localparam int PARTITION_PORTS = 2;
  localparam int PORTS = PARTITIONS * PARTITION_PORTS;
  localparam logic [PORTS-1:0] CONNECTED_PORTS = (DECODERS_PER_PARTITION == 2) ? 8'hFF : 8'h55;

  // soft values and words
  localparam int LLR_BITS = 4;
  localparam int WORD_VALUES = 16;
  localparam int WORD_BITS = WORD_VALUES * LLR_BITS;
  localparam int BEAT_VALUES = 32;
  localparam int BEAT_BITS = BEAT_VALUES * LLR_BITS;
  localparam int SCALE_BITS = 4;

  // window geometry
  localparam int BANKS = 16;
  localparam int SLOTS = 8;
  localparam int BANK_WORDS = 64;
  localparam int BANK_ADDR_BITS = 6;
  localparam int BLOCK_BEATS = 64;
  localparam int BLOCK_WORDS = 128;
  localparam int ROWS = 16;
  localparam int CODEWORD_WORDS = 16;
  localparam int PASS_BEATS = 8;

  // passes per codeword that the sizing supports
  localparam int MAX_PASSES = (DECODERS_PER_PARTITION == 2) ? 3 : 2;

  // decoder occupancy in passes, first sv_rd_ beat to last accepted sv_wb_ beat
  localparam int DECODER_CREDITS = 4;

  // Write-back beats a window port holds. Six keep pace with a decoder that
  // streams back one beat a cycle while every write is granted in time. One
  // decoder a partition runs at full load, and there the port's credit forecast
  // counts a pass as leaving only while the buffer can take its last four beats
  // without a write grant, so the depth is those six plus four.
  localparam int WRITE_BACK_ENTRIES = (DECODERS_PER_PARTITION == 2) ? 6 : 6 + PASS_BEATS / 2;

  // scan chains per level
  localparam int DECODER_CHAINS = 16;
  localparam int WINDOW_CHAINS = 12;
  localparam int TOP_CLK_CHAINS = 4;
  localparam int TOP_SENSOR_CHAINS = 1;
  localparam int POOL_CHAINS = PARTITIONS * DECODER_CHAINS + WINDOW_CHAINS + TOP_CLK_CHAINS + TOP_SENSOR_CHAINS;

endpackage
