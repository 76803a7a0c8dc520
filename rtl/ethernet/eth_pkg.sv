// Ethernet unit constants

package eth_pkg;

  // Buffers
  localparam int SLOT_BITS         = 11;
  localparam int RX_SLOTS          = 4;
  localparam int MIN_FRAME_BYTES   = 60;
  localparam int MAX_REQUEST_WORDS = 256;

  // Frame offsets
  localparam int IP_OFFSET      = 14;
  localparam int L4_OFFSET      = 34;
  localparam int PAYLOAD_OFFSET = 42;
  localparam int REQUEST_BYTES  = 16;
  localparam int REPLY_BYTES    = 18;

  // Ethernet and IP numbers
  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] ETHERTYPE_ARP  = 16'h0806;
  localparam logic [7:0]  PROTOCOL_ICMP  = 8'd1;
  localparam logic [7:0]  PROTOCOL_UDP   = 8'd17;
  localparam logic [7:0]  IP_TTL         = 8'd64;
  localparam logic [31:0] CRC_RESIDUE    = 32'hDEBB20E3;

  // Control protocol
  localparam logic [15:0] CONTROL_PORT     = 16'd50000;
  localparam logic [15:0] CONTROL_MAGIC    = 16'h4454;
  localparam logic [7:0]  CONTROL_VERSION  = 8'd1;
  localparam logic [7:0]  OPCODE_OPEN      = 8'h01;
  localparam logic [7:0]  OPCODE_READ      = 8'h02;
  localparam logic [7:0]  OPCODE_WRITE     = 8'h03;
  localparam logic [7:0]  OPCODE_REPLY     = 8'h80;

  localparam logic [2:0] STATUS_DONE          = 3'd0;
  localparam logic [2:0] STATUS_SEQUENCE      = 3'd1;
  localparam logic [2:0] STATUS_NO_SESSION    = 3'd2;
  localparam logic [2:0] STATUS_NO_ANSWER     = 3'd4;
  localparam logic [2:0] STATUS_UNKNOWN       = 3'd5;
  localparam logic [2:0] STATUS_MALFORMED     = 3'd7;

  // Unit registers, served without the register bus
  localparam logic [15:0] LOCAL_BASE      = 16'h2000;
  localparam logic [7:0]  LOCAL_MDIO      = 8'h00;
  localparam logic [7:0]  LOCAL_PHY       = 8'h01;
  localparam logic [7:0]  LOCAL_SESSION   = 8'h02;
  localparam logic [7:0]  LOCAL_SEQUENCE  = 8'h03;
  localparam logic [7:0]  LOCAL_LINK      = 8'h04;
  localparam logic [7:0]  LOCAL_COUNTERS  = 8'h10;

  // Counters
  localparam int COUNT_RX_FRAMES        = 0;
  localparam int COUNT_RX_FCS           = 1;
  localparam int COUNT_RX_LENGTH        = 2;
  localparam int COUNT_RX_CODE          = 3;
  localparam int COUNT_RX_OVERFLOW      = 4;
  localparam int COUNT_DROP_ADDRESS     = 5;
  localparam int COUNT_DROP_PROTOCOL    = 6;
  localparam int COUNT_DROP_HEADER      = 7;
  localparam int COUNT_ARP              = 8;
  localparam int COUNT_ICMP             = 9;
  localparam int COUNT_EXECUTED         = 10;
  localparam int COUNT_REPLAYED         = 11;
  localparam int COUNT_REJECTED         = 12;
  localparam int COUNT_TX_FRAMES        = 13;
  localparam int COUNT_BUS_TIMEOUT      = 14;
  localparam int COUNTERS               = 15;

  // Add one byte to the CRC-32 of IEEE 802.3, reflected, register not inverted
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++)
      next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return next;
  endfunction

  // Weight a byte by its place in a 16-bit word
  function automatic logic [26:0] sum_term(input logic [7:0] data, input logic odd);
    return odd ? {19'b0, data} : {11'b0, data, 8'b0};
  endfunction

  function automatic logic [2:0] gray3(input logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] binary3(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

endpackage
