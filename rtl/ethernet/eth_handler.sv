// Frame and request handler

module eth_handler
  import eth_pkg::*;
#(
  parameter int BUS_TIMEOUT_CYCLES = 65536
)(
  input  logic                 clk_eth,
  input  logic                 rst_eth,

  // Receive slot queue
  input  logic [2:0]           commit_gray,
  output logic [2:0]           commit_arrived,
  output logic [2:0]           release_gray,
  input  logic [RX_SLOTS-1:0][SLOT_BITS-1:0] frame_length,
  output logic [SLOT_BITS+1:0] rx_read_address,
  input  logic [7:0]           rx_read_data,

  // Transmit buffer and transmitter
  output logic                 tx_write,
  output logic [SLOT_BITS:0]   tx_write_address,
  output logic [7:0]           tx_write_data,
  output logic                 tx_start,
  output logic                 tx_start_slot,
  output logic [SLOT_BITS-1:0] tx_start_length,
  input  logic                 tx_busy,

  // Card addresses
  input  logic [47:0]          card_mac,
  input  logic [31:0]          card_ip,

  // Register bus
  output logic                 reg_request,
  output logic                 reg_write,
  output logic [15:0]          reg_address,
  output logic [31:0]          reg_write_data,
  input  logic                 reg_done,
  input  logic [31:0]          reg_read_data,
  input  logic [2:0]           reg_status,

  // MDIO master
  output logic                 mdio_start,
  output logic                 mdio_write,
  output logic [4:0]           mdio_phy,
  output logic [4:0]           mdio_register,
  output logic [15:0]          mdio_write_data,
  input  logic                 mdio_done,
  input  logic [15:0]          mdio_read_data,
  input  logic                 phy_reset_n,
  input  logic                 phy_setup_done,

  // Receive clock monitor
  input  logic                 rx_clock_stopped,
  input  logic                 rx_clock_slow,

  // Counters
  output logic [COUNTERS-1:0]  count_event,
  output logic [3:0]           counter_select,
  input  logic [31:0]          counter_value,

  output logic                 session_active
);

  typedef enum logic [4:0] {
    IDLE, SCAN, FOLD, VERDICT, CLASSIFY, DECIDE,
    EXECUTE_WORD, FETCH, ACCESS_BUS, ACCESS_LOCAL, ACCESS_MDIO, ACCESS_DONE, STORE_DATA,
    REPLY_HEADER, COMMIT, COPY, HEADER, HEADER_SUM, CHECKSUM, SEND, DROP
  } handler_state_t;

  typedef enum logic [1:0] {KIND_ARP, KIND_ICMP, KIND_UDP} reply_kind_t;

  typedef enum logic [2:0] {
    ANSWER_ARP, ANSWER_ICMP, ANSWER_UDP, DROP_ADDRESS, DROP_PROTOCOL, DROP_HEADER
  } verdict_t;

  typedef enum logic [2:0] {
    REJECT_MALFORMED, EXECUTE, REPLAY, REJECT_SEQUENCE, REJECT_SESSION
  } decision_t;

  handler_state_t state;

  // Receive queue
  logic [2:0]           commit_sync;
  logic [2:0]           release_count = '0;
  logic [2:0]           release_pointer = '0;
  logic [2:0]           drain_count;
  logic [1:0]           rx_slot;
  logic [SLOT_BITS-1:0] frame_bytes;

  eth_sync #(.WIDTH(3)) commit_sync_bits (
    .clk (clk_eth),
    .in  (commit_gray),
    .out (commit_sync)
  );

  assign commit_arrived = commit_sync;
  assign rx_slot        = release_count[1:0];
  assign release_gray   = release_pointer;

  // Receive buffer reads, data three cycles after the address
  logic [SLOT_BITS-1:0] read_offset;
  logic                 read_issue;
  logic [2:0]           read_valid_pipe;
  logic [SLOT_BITS-1:0] read_offset_pipe [3];
  logic                 byte_valid;
  logic [SLOT_BITS-1:0] byte_offset;
  logic [63:0]          arrived;
  logic                 byte_ip, byte_l4;
  logic [SLOT_BITS-1:0] read_end;
  logic                 read_ended, read_drained;
  logic [16:0]          ip_end;
  logic                 datagram_short;
  logic [2:0]           fetch_issued;
  logic [1:0]           fetch_count;

  assign rx_read_address = {rx_slot, read_offset};
  assign byte_valid      = read_valid_pipe[2];
  assign byte_offset     = read_offset_pipe[2];

  // The end comparison is registered, with read_offset_ahead kept at
  // read_offset + 1, so it sees a cut of read_end one cycle late. At most one
  // byte more is read then, and only from a frame that is dropped or whose
  // new end still lies ahead. Every scan and copy starts below its end, so
  // the flag is set in the states before them.
  logic                 read_below_end;
  logic [SLOT_BITS:0]   read_offset_ahead;

  always_ff @(posedge clk_eth)
    if (state == IDLE || state == CLASSIFY)
      read_below_end <= 1'b1;
    else
      read_below_end <= read_issue ? read_offset_ahead < {1'b0, read_end} : read_offset < read_end;

  always_comb
    case (state)
      SCAN, COPY: read_issue = read_below_end;
      FETCH:      read_issue = !fetch_issued[2];
      default:    read_issue = 1'b0;
    endcase

  // Parsed fields
  logic [39:0] window;
  logic [47:0] shifted;
  logic        mac_match, mac_broadcast;
  logic [47:0] peer_mac;
  logic        ethertype_ipv4, ethertype_arp;
  logic        arp_head_first, arp_head_second, arp_target_match;
  logic        ip_version_ok, ip_fragment, ip_target_match;
  logic [15:0] ip_total;
  logic        protocol_udp, protocol_icmp;
  logic [31:0] peer_ip, local_ip;
  logic [15:0] peer_port, udp_port, udp_length;
  logic        udp_checksum_zero;
  logic [15:0] magic;
  logic [7:0]  version, opcode;
  logic [31:0] client;
  logic [15:0] request_sequence, word_count;
  logic [31:0] address;

  assign shifted = {window, rx_read_data};

  // The card's addresses arrive over long nets, so every byte read is
  // compared with each of their bytes and registered, and the results of a
  // field are collected a cycle later. The last byte of a field is compared
  // in the cycle the field arrives, as before. The other bytes of card_mac and
  // card_ip change only at rst_eth or by a bus write of this handler, never
  // in a scan. mac_match and mac_broadcast are taken a cycle later than the
  // field, so the cut at byte 6 uses mac_now and broadcast_now.
  logic [5:0]  mac_equal;
  logic [3:0]  ip_equal;
  logic        ones_equal;
  logic [13:0] checked;
  logic [3:0]  mac_bytes, ones_bytes;
  logic [1:0]  ip_bytes;
  logic        mac_prefix, broadcast_prefix, ip_prefix;
  logic        mac_now, broadcast_now;

  assign mac_now       = mac_prefix && mac_equal[5];
  assign broadcast_now = broadcast_prefix && ones_equal;

  // The header constants are checked the same way, and the cut at byte 14
  // uses ipv4_now and arp_now
  logic       byte_is_00, byte_is_01, byte_is_04, byte_is_06, byte_is_08, byte_is_udp, byte_low_set;
  logic [9:0] header_checked;
  logic       protocol_checked;
  logic       type_high, arp_first_prefix, arp_second_prefix, fragment_high, checksum_high_zero;
  logic       ipv4_now, arp_now;

  assign ipv4_now = type_high && byte_is_00;
  assign arp_now  = type_high && byte_is_06;

  // Session
  // The identifier has no reset and keeps its value through rst_eth, which
  // only closes the session. A resent open of the closed session would
  // otherwise run again after a lock loss of PLL_ETH, and with it a delayed
  // duplicate of the request that followed.
  logic [31:0]          session = '0;
  logic                 session_closed = 1'b1;
  logic [15:0]          last_sequence;
  logic [SLOT_BITS-1:0] stored_length;
  logic [15:0]          stored_sum;

  assign session_active = !session_closed;

  // Reply under construction
  reply_kind_t          kind;
  logic                 tx_slot;
  logic [SLOT_BITS-1:0] frame_out_length;
  logic [SLOT_BITS-1:0] write_offset;
  logic [5:0]           reply_before_last;
  logic [2:0]           reply_status;
  logic [15:0]          reply_count;
  logic [31:0]          reply_extra;
  logic                 executing;
  logic [1:0]           checksum_step;
  logic [31:0]          checksum_bytes;

  // Execution
  logic [8:0]  words_done;
  logic [8:0]  words_left;
  logic        words_finished;
  logic [16:0] word_address;
  logic        word_beyond, word_local;
  logic [7:0]  local_index;
  logic        local_mdio, local_phy, local_session, local_sequence, local_link, local_counter;
  logic        local_known;
  logic [31:0] local_data;
  logic        slow_seen, slow_seen_clear;
  logic [31:0] write_word;
  logic [31:0] access_data;
  logic [2:0]  access_status;
  logic        access_failed;
  logic [$clog2(BUS_TIMEOUT_CYCLES+1)-1:0] watchdog;
  logic        watchdog_expired;
  logic [15:0] mdio_last_read;

  assign word_beyond    = word_address[16];
  assign word_local     = word_address[15:8] == LOCAL_BASE[15:8];
  assign local_index    = word_address[7:0];

  // Read the unit registers as an AND-OR, because at most one local flag is set
  always_comb
    local_data = ({32{local_mdio}} & {16'h0, mdio_last_read})
               | ({32{local_phy}} & {31'h0, !phy_reset_n})
               | ({32{local_session}} & session)
               | ({32{local_sequence}} & {16'h0, last_sequence})
               | ({32{local_link}} & {28'h0, phy_setup_done, slow_seen, rx_clock_slow, rx_clock_stopped})
               | ({32{local_counter}} & counter_value);

  // The counter value is registered, so the select leads the local access by a cycle
  assign counter_select = word_address[3:0];

  // Header bytes
  logic [15:0] header_ip_length;
  logic [15:0] header_udp_length;
  logic [7:0]  copy_byte;

  // The lengths follow frame_out_length a cycle late, well before bytes 16 and 38
  always_ff @(posedge clk_eth) begin
    header_ip_length  <= 16'(frame_out_length) - 16'(IP_OFFSET);
    header_udp_length <= 16'(frame_out_length) - 16'(L4_OFFSET);
  end

  // Transmit buffer writes go through two register stages. Table writes take
  // their byte from the table below, looked up a quarter at a time, and direct
  // writes bring their own.
  logic                 table_write, table_slot, table_ip, table_l4;
  logic [5:0]           table_offset;
  logic                 direct_write, direct_l4;
  logic [SLOT_BITS:0]   direct_address;
  logic [7:0]           direct_data;
  logic                 stage_table, stage_direct, stage_slot, stage_ip, stage_l4;
  logic [5:0]           stage_offset;
  logic [SLOT_BITS:0]   stage_address;
  logic [7:0]           stage_data;
  logic [3:0][7:0]      stage_quarter;
  logic [3:0][7:0]      quarter_byte;
  logic [63:0][7:0]     table_bytes;
  logic [15:0][7:0]     table_pre;

  // One flat table over the first 64 bytes of a reply: the headers of every
  // kind up to byte 41, and the control reply header from byte 42
  logic arp;

  assign arp = kind == KIND_ARP;

  assign table_bytes[0]  = peer_mac[47:40];
  assign table_bytes[1]  = peer_mac[39:32];
  assign table_bytes[2]  = peer_mac[31:24];
  assign table_bytes[3]  = peer_mac[23:16];
  assign table_bytes[4]  = peer_mac[15:8];
  assign table_bytes[5]  = peer_mac[7:0];
  assign table_bytes[6]  = card_mac[47:40];
  assign table_bytes[7]  = card_mac[39:32];
  assign table_bytes[8]  = card_mac[31:24];
  assign table_bytes[9]  = card_mac[23:16];
  assign table_bytes[10] = card_mac[15:8];
  assign table_bytes[11] = card_mac[7:0];
  assign table_bytes[12] = 8'h08;
  assign table_bytes[13] = arp ? 8'h06 : 8'h00;
  assign table_bytes[14] = arp ? 8'h00 : 8'h45;
  assign table_bytes[15] = arp ? 8'h01 : 8'h00;
  assign table_bytes[16] = arp ? 8'h08 : header_ip_length[15:8];
  assign table_bytes[17] = arp ? 8'h00 : header_ip_length[7:0];
  assign table_bytes[18] = arp ? 8'h06 : 8'h00;
  assign table_bytes[19] = arp ? 8'h04 : 8'h00;
  assign table_bytes[20] = arp ? 8'h00 : 8'h40;
  assign table_bytes[21] = arp ? 8'h02 : 8'h00;
  assign table_bytes[22] = arp ? card_mac[47:40] : IP_TTL;
  assign table_bytes[23] = arp ? card_mac[39:32] : kind == KIND_ICMP ? PROTOCOL_ICMP : PROTOCOL_UDP;
  assign table_bytes[24] = arp ? card_mac[31:24] : 8'h00;
  assign table_bytes[25] = arp ? card_mac[23:16] : 8'h00;
  assign table_bytes[26] = arp ? card_mac[15:8] : local_ip[31:24];
  assign table_bytes[27] = arp ? card_mac[7:0] : local_ip[23:16];
  assign table_bytes[28] = arp ? card_ip[31:24] : local_ip[15:8];
  assign table_bytes[29] = arp ? card_ip[23:16] : local_ip[7:0];
  assign table_bytes[30] = arp ? card_ip[15:8] : peer_ip[31:24];
  assign table_bytes[31] = arp ? card_ip[7:0] : peer_ip[23:16];
  assign table_bytes[32] = arp ? peer_mac[47:40] : peer_ip[15:8];
  assign table_bytes[33] = arp ? peer_mac[39:32] : peer_ip[7:0];
  assign table_bytes[34] = arp ? peer_mac[31:24] : CONTROL_PORT[15:8];
  assign table_bytes[35] = arp ? peer_mac[23:16] : CONTROL_PORT[7:0];
  assign table_bytes[36] = arp ? peer_mac[15:8] : peer_port[15:8];
  assign table_bytes[37] = arp ? peer_mac[7:0] : peer_port[7:0];
  assign table_bytes[38] = arp ? peer_ip[31:24] : header_udp_length[15:8];
  assign table_bytes[39] = arp ? peer_ip[23:16] : header_udp_length[7:0];
  assign table_bytes[40] = arp ? peer_ip[15:8] : 8'h00;
  assign table_bytes[41] = arp ? peer_ip[7:0] : 8'h00;
  assign table_bytes[42] = CONTROL_MAGIC[15:8];
  assign table_bytes[43] = CONTROL_MAGIC[7:0];
  assign table_bytes[44] = CONTROL_VERSION;
  assign table_bytes[45] = opcode | OPCODE_REPLY;
  assign table_bytes[46] = client[31:24];
  assign table_bytes[47] = client[23:16];
  assign table_bytes[48] = client[15:8];
  assign table_bytes[49] = client[7:0];
  assign table_bytes[50] = request_sequence[15:8];
  assign table_bytes[51] = request_sequence[7:0];
  assign table_bytes[52] = {5'b0, reply_status};
  assign table_bytes[53] = 8'h00;
  assign table_bytes[54] = reply_count[15:8];
  assign table_bytes[55] = reply_count[7:0];
  assign table_bytes[56] = address[31:24];
  assign table_bytes[57] = address[23:16];
  assign table_bytes[58] = address[15:8];
  assign table_bytes[59] = address[7:0];
  assign table_bytes[60] = reply_extra[31:24];
  assign table_bytes[61] = reply_extra[23:16];
  assign table_bytes[62] = reply_extra[15:8];
  assign table_bytes[63] = reply_extra[7:0];

  // The lookup takes two cycles. In the cycle that issues an offset,
  // table_pre takes the four bytes of each quarter that share its two low
  // bits, from the offset itself; in the next, the offset's register picks
  // one of them. Every source of the table is settled in the cycle that
  // issues its offset: the reply's fields are set on entry to the state that
  // writes them, and the lengths, a cycle behind frame_out_length, are issued
  // as bytes 16 and 38.
  // Keep table_pre flat, because Icarus takes a variable index only in the
  // last dimension of a packed array
  always_ff @(posedge clk_eth)
    for (int quarter = 0; quarter < 4; quarter++)
      for (int group = 0; group < 4; group++)
        table_pre[4 * quarter + group] <= table_bytes[16 * quarter + 4 * group + int'(write_offset[1:0])];

  always_comb
    for (int quarter = 0; quarter < 4; quarter++)
      quarter_byte[quarter] = table_pre[4 * quarter + int'(table_offset[3:2])];

  // Echo reply type 0, checksum zero until it is filled in
  logic byte_zero;

  assign copy_byte = byte_zero ? 8'h00 : rx_read_data;

  // Checksums, summed from the received bytes while scanning and from the
  // registered transmit buffer writes otherwise
  logic [26:0] sum_ip, sum_l4;
  logic        tx_write_ip, tx_write_l4;
  logic        ip_add, l4_add, add_odd;
  logic [7:0]  add_byte;
  logic        ip_add_q, l4_add_q;
  logic [26:0] add_term_q;

  always_comb
    if (state == SCAN) begin
      add_byte = rx_read_data;
      add_odd  = byte_offset[0];
      ip_add   = byte_valid && byte_ip;
      l4_add   = byte_valid && byte_l4;
    end else begin
      add_byte = tx_write_data;
      add_odd  = tx_write_address[0];
      ip_add   = tx_write && tx_write_ip;
      l4_add   = tx_write && tx_write_l4;
    end

  always_ff @(posedge clk_eth)
    if (rst_eth) begin
      ip_add_q <= 1'b0;
      l4_add_q <= 1'b0;
    end else begin
      ip_add_q   <= ip_add;
      l4_add_q   <= l4_add;
      add_term_q <= sum_term(add_byte, add_odd);
    end

  // Fold in four registered steps, the UDP pseudo header's protocol and length
  // added first. The addresses of the pseudo header are summed in place.
  logic [16:0] pseudo;
  logic [26:0] l4_total;
  logic [16:0] ip_partial, l4_partial;
  logic [15:0] ip_fold, l4_fold;
  logic [3:0]  settle;
  logic        settled;

  always_ff @(posedge clk_eth) begin
    if (state == FOLD && protocol_udp)
      pseudo <= 17'(udp_length) + 17'(PROTOCOL_UDP);
    else if (state == HEADER_SUM && kind == KIND_UDP)
      pseudo <= 17'(header_udp_length) + 17'(PROTOCOL_UDP);
    else
      pseudo <= '0;
    l4_total   <= sum_l4 + 27'(pseudo);
    ip_partial <= {1'b0, sum_ip[15:0]} + {6'b0, sum_ip[26:16]};
    l4_partial <= {1'b0, l4_total[15:0]} + {6'b0, l4_total[26:16]};
    ip_fold    <= ip_partial[15:0] + {15'b0, ip_partial[16]};
    l4_fold    <= l4_partial[15:0] + {15'b0, l4_partial[16]};
  end

  // Request checks
  logic        opcode_open, opcode_read, opcode_write;
  logic        count_ok, header_only;
  logic [16:0] write_length;
  logic [31:0] client_distance;

  assign client_distance = client - session;

  // Compare the request with the session in two steps ahead of the fold,
  // which leaves the fields unchanged for all of its cycles
  logic [31:0] distance_q;
  logic        client_zero, session_zero, distance_zero, distance_negative;
  logic [15:0] sequence_expected;
  logic        next_low, next_high, last_low, last_high;
  logic [15:0] datagram_room, ip_payload;
  logic        ip_total_long, ip_total_fits;
  logic        room_short;
  logic [15:0] room_unused;
  logic [SLOT_BITS-1:0] icmp_length;

  // Subtract to keep the compare on the carry chain
  assign {room_short, room_unused} = {1'b0, datagram_room} - {1'b0, ip_total};

  always_ff @(posedge clk_eth) begin
    distance_q        <= client_distance;
    distance_zero     <= distance_q == '0;
    distance_negative <= distance_q[31];
    client_zero       <= client == '0;
    session_zero      <= session == '0;
    sequence_expected <= last_sequence + 16'd1;
    next_low          <= request_sequence[7:0] == sequence_expected[7:0];
    next_high         <= request_sequence[15:8] == sequence_expected[15:8];
    last_low          <= request_sequence[7:0] == last_sequence[7:0];
    last_high         <= request_sequence[15:8] == last_sequence[15:8];
    datagram_room     <= 16'(frame_bytes) - 16'(IP_OFFSET);
    ip_payload        <= ip_total - 16'd20;
    ip_total_long     <= ip_total >= 16'd28;
    ip_total_fits     <= !room_short;
    icmp_length       <= SLOT_BITS'(IP_OFFSET) + ip_total[SLOT_BITS-1:0];
  end

  // Register every verdict while the sums fold, so the decisions see only
  // flags. Some use flags of the cycle before, which the fold leaves time for.
  logic ip_sum_ok, l4_sum_ok, ip_length_ok, udp_length_ok, request_ok, echo_request;
  logic malformed, client_newer, client_holds, sequence_next, sequence_last;
  logic length_low, length_high, version_ok, count_zero;
  verdict_t verdict, arp_verdict, ip_verdict, verdict_next;
  logic     address_ok, header_ok;
  logic     verdict_drop, answer_arp, answer_icmp, answer_udp;
  logic     ip_frame_ok, arp_answer, icmp_answer, udp_answer;
  decision_t decision_next;
  logic     decision_replay, decision_refused, decision_words;

  // Decode the verdict and the decision into flags as they are registered,
  // so that the states after them test single bits
  always_comb begin
    if (!address_ok)
      verdict_next = DROP_ADDRESS;
    else if (ethertype_arp)
      verdict_next = arp_verdict;
    else if (!ethertype_ipv4 || !ip_version_ok)
      verdict_next = DROP_PROTOCOL;
    else if (!header_ok)
      verdict_next = DROP_HEADER;
    else
      verdict_next = ip_verdict;

    if (malformed)
      decision_next = REJECT_MALFORMED;
    else if (opcode_open ? client_newer : client_holds && sequence_next)
      decision_next = EXECUTE;
    else if (client_holds && sequence_last)
      decision_next = REPLAY;
    else if (client_holds)
      decision_next = REJECT_SEQUENCE;
    else
      decision_next = REJECT_SESSION;
  end
  decision_t decision;

  always_ff @(posedge clk_eth)
    if (state == FOLD) begin
      opcode_open   <= opcode == OPCODE_OPEN;
      opcode_read   <= opcode == OPCODE_READ;
      opcode_write  <= opcode == OPCODE_WRITE;
      ip_sum_ok     <= ip_fold == 16'hFFFF;
      l4_sum_ok     <= l4_fold == 16'hFFFF || (protocol_udp && udp_checksum_zero);
      ip_length_ok  <= ip_total_long && ip_total_fits;
      udp_length_ok <= udp_length == ip_payload;
      request_ok    <= udp_port == CONTROL_PORT && udp_length >= 16'(8 + REQUEST_BYTES)
                    && magic == CONTROL_MAGIC;
      // The ICMP type and code sit where the UDP source port does
      echo_request  <= peer_port == 16'h0800;
      count_ok      <= word_count != '0 && word_count <= 16'(MAX_REQUEST_WORDS);
      header_only   <= udp_length == 16'(8 + REQUEST_BYTES);
      write_length  <= 17'(8 + REQUEST_BYTES) + {word_count[14:0], 2'b00};
      length_low    <= udp_length[8:0] == write_length[8:0];
      length_high   <= 8'(udp_length[15:9]) == write_length[16:9];
      version_ok    <= version == CONTROL_VERSION;
      count_zero    <= word_count == '0;
      malformed     <= !version_ok
                    || !(opcode_open || opcode_read || opcode_write)
                    || (opcode_open && (!header_only || !count_zero))
                    || (opcode_read && (!header_only || !count_ok))
                    || (opcode_write && (!count_ok || !length_low || !length_high));

      // Serial-number order on identifiers, 0 is never a session
      client_newer  <= !client_zero && (session_zero || (!distance_zero && !distance_negative));
      client_holds  <= !client_zero && distance_zero && !session_closed;
      sequence_next <= next_low && next_high;
      sequence_last <= last_low && last_high;

      // Judge ARP and IP frames apart, from the flags of the cycle before
      address_ok  <= mac_match || (mac_broadcast && ethertype_arp);
      header_ok   <= ip_length_ok && ip_sum_ok;
      ip_frame_ok <= !ethertype_arp && ethertype_ipv4 && ip_version_ok && header_ok;
      arp_answer  <= arp_head_first && arp_head_second && arp_target_match;
      icmp_answer <= ip_verdict == ANSWER_ICMP;
      udp_answer  <= ip_verdict == ANSWER_UDP;
      if (!(arp_head_first && arp_head_second))
        arp_verdict <= DROP_PROTOCOL;
      else if (!arp_target_match)
        arp_verdict <= DROP_ADDRESS;
      else
        arp_verdict <= ANSWER_ARP;
      if (!ip_target_match)
        ip_verdict <= DROP_ADDRESS;
      else if (ip_fragment)
        ip_verdict <= DROP_PROTOCOL;
      else if (protocol_icmp && !l4_sum_ok)
        ip_verdict <= DROP_HEADER;
      else if (protocol_icmp && !echo_request)
        ip_verdict <= DROP_PROTOCOL;
      else if (protocol_icmp)
        ip_verdict <= ANSWER_ICMP;
      else if (protocol_udp && (!udp_length_ok || !l4_sum_ok))
        ip_verdict <= DROP_HEADER;
      else if (protocol_udp && request_ok)
        ip_verdict <= ANSWER_UDP;
      else
        ip_verdict <= DROP_PROTOCOL;
    end

  // Close the session on reset, open it at a commit
  always_ff @(posedge clk_eth)
    if (rst_eth)
      session_closed <= 1'b1;
    else if (state == COMMIT && settled)
      session_closed <= 1'b0;

  // Take the identifier at every commit, also one cut short by a reset, so
  // that an open which reached its commit is never executed again
  always_ff @(posedge clk_eth)
    if (state == COMMIT && settled)
      session <= client;

  // Keep the slow receive clock seen until a write clears it. A clear in
  // the same cycle as a slow flag leaves it set.
  always_ff @(posedge clk_eth)
    if (rst_eth)
      slow_seen <= 1'b0;
    else if (rx_clock_slow)
      slow_seen <= 1'b1;
    else if (slow_seen_clear)
      slow_seen <= 1'b0;

  // Only this unit starts the transmitter, so its busy flag may arrive a cycle late
  logic transmitter_busy;

  always_ff @(posedge clk_eth)
    transmitter_busy <= tx_busy;

  // Read pipeline. read_drained is read_ended with the pipeline empty, formed
  // from the values both will take, so a reset empties the pipeline and
  // leaves it equal to read_ended. In SCAN and COPY read_issue is
  // read_below_end.
  always_ff @(posedge clk_eth)
    if (rst_eth) begin
      read_valid_pipe <= '0;
      read_drained    <= read_ended;
    end else begin
      read_valid_pipe     <= {read_valid_pipe[1:0], read_issue};
      read_offset_pipe[0] <= read_offset;
      read_offset_pipe[1] <= read_offset_pipe[0];
      read_offset_pipe[2] <= read_offset_pipe[1];
      byte_ip <= read_offset_pipe[1] >= SLOT_BITS'(IP_OFFSET)
              && read_offset_pipe[1] < SLOT_BITS'(L4_OFFSET);
      byte_l4 <= read_offset_pipe[1] >= SLOT_BITS'(L4_OFFSET)
              || (read_offset_pipe[1] >= SLOT_BITS'(26) && protocol_udp);
      read_ended <= (state == SCAN || state == COPY) && !read_issue;
      read_drained <= (state == SCAN || state == COPY) && !read_below_end && read_valid_pipe[1:0] == '0;
      byte_zero  <= read_offset_pipe[1] == SLOT_BITS'(L4_OFFSET) || read_offset_pipe[1] == SLOT_BITS'(L4_OFFSET + 2)
                 || read_offset_pipe[1] == SLOT_BITS'(L4_OFFSET + 3);
    end

  // Decode the position of each of the first 64 bytes a stage early, so
  // that every field capture is enabled straight from a register. Only bytes
  // of a scan are decoded, so the captures need not test the state. A byte
  // read in SCAN arrives in SCAN, which waits for the read pipeline to empty,
  // and a byte that arrives in SCAN was read in SCAN, because the state before
  // it reads nothing.
  always_ff @(posedge clk_eth)
    if (rst_eth) begin
      arrived <= '0;
    end else begin
      arrived <= '0;
      if (state == SCAN && read_valid_pipe[1] && read_offset_pipe[1][SLOT_BITS-1:6] == '0)
        arrived[read_offset_pipe[1][5:0]] <= 1'b1;
    end

  // Compare every byte read with each byte of the card's addresses
  always_ff @(posedge clk_eth) begin
    for (int index = 0; index < 6; index++)
      mac_equal[index] <= rx_read_data == card_mac[47 - 8 * index -: 8];
    for (int index = 0; index < 4; index++)
      ip_equal[index] <= rx_read_data == card_ip[31 - 8 * index -: 8];
    ones_equal <= rx_read_data == 8'hFF;
  end

  // Classify every byte read against the header constants
  always_ff @(posedge clk_eth) begin
    byte_is_00   <= rx_read_data == 8'h00;
    byte_is_01   <= rx_read_data == 8'h01;
    byte_is_04   <= rx_read_data == 8'h04;
    byte_is_06   <= rx_read_data == 8'h06;
    byte_is_08   <= rx_read_data == 8'h08;
    byte_is_udp  <= rx_read_data == PROTOCOL_UDP;
    byte_low_set <= rx_read_data[5:0] != '0;
  end

  // Collect the address checks a cycle after each byte. Only checked is
  // reset, so that a reset in the cycle after a field keeps its result as
  // it did when the field was judged in its own cycle.
  always_ff @(posedge clk_eth)
    if (rst_eth) begin
      checked          <= '0;
      header_checked   <= '0;
      protocol_checked <= 1'b0;
    end else begin
      checked          <= {arrived[41:38], arrived[33:30], arrived[5:0]};
      header_checked   <= arrived[21:12];
      protocol_checked <= arrived[23];
    end

  always_ff @(posedge clk_eth) begin
    for (int index = 0; index < 4; index++)
      if (checked[index]) begin
        mac_bytes[index]   <= mac_equal[index];
        ones_bytes[index]  <= ones_equal;
      end
    if (checked[4]) begin
      mac_prefix       <= mac_bytes == '1 && mac_equal[4];
      broadcast_prefix <= ones_bytes == '1 && ones_equal;
    end
    if (checked[5]) begin
      mac_match     <= mac_now;
      mac_broadcast <= broadcast_now;
    end

    for (int index = 0; index < 2; index++)
      if (checked[6 + index] || checked[10 + index])
        ip_bytes[index] <= ip_equal[index];
    if (checked[8] || checked[12])
      ip_prefix <= ip_bytes == '1 && ip_equal[2];
    if (checked[9])
      ip_target_match <= ip_prefix && ip_equal[3];
    if (checked[13])
      arp_target_match <= ip_prefix && ip_equal[3];

    if (header_checked[0])
      type_high <= byte_is_08;
    if (header_checked[1]) begin
      ethertype_ipv4 <= ipv4_now;
      ethertype_arp  <= arp_now;
    end

    if (header_checked[2])
      arp_first_prefix <= byte_is_00;
    if (header_checked[3])
      arp_first_prefix <= arp_first_prefix && byte_is_01;
    if (header_checked[4])
      arp_first_prefix <= arp_first_prefix && byte_is_08;
    if (header_checked[5])
      arp_head_first <= arp_first_prefix && byte_is_00;

    if (header_checked[6])
      arp_second_prefix <= byte_is_06;
    if (header_checked[7])
      arp_second_prefix <= arp_second_prefix && byte_is_04;
    if (header_checked[8]) begin
      arp_second_prefix <= arp_second_prefix && byte_is_00;
      fragment_high     <= byte_low_set;
    end
    if (header_checked[9]) begin
      arp_head_second <= arp_second_prefix && byte_is_01;
      ip_fragment     <= fragment_high || !byte_is_00;
    end

    // Take the protocol a cycle after byte 23, still before byte_l4 is
    // formed for byte 26
    if (protocol_checked) begin
      protocol_udp  <= byte_is_udp;
      protocol_icmp <= byte_is_01;
    end

    if (checked[12])
      checksum_high_zero <= byte_is_00;
    if (checked[13])
      udp_checksum_zero <= checksum_high_zero && byte_is_00;
  end

  // Capture the fields of a scan
  always_ff @(posedge clk_eth)
    if (!rst_eth) begin
      if (arrived[11]) peer_mac <= shifted;
      if (arrived[14]) ip_version_ok <= shifted[7:0] == 8'h45;
      if (arrived[17]) ip_total <= shifted[15:0];
      if (arrived[18]) ip_end <= 17'(IP_OFFSET) + 17'(ip_total);
      if (arrived[19]) datagram_short <= ip_end < 17'(frame_bytes);
      if (arrived[27] && ethertype_arp)
        peer_mac <= shifted;
      if (arrived[29] && ethertype_ipv4)
        peer_ip <= shifted[31:0];
      if (arrived[31] && ethertype_arp)
        peer_ip <= shifted[31:0];
      if (arrived[33]) local_ip <= shifted[31:0];
      if (arrived[35]) peer_port  <= shifted[15:0];
      if (arrived[37]) udp_port   <= shifted[15:0];
      if (arrived[39]) udp_length <= shifted[15:0];
      if (arrived[43]) magic            <= shifted[15:0];
      if (arrived[44]) version          <= shifted[7:0];
      if (arrived[45]) opcode           <= shifted[7:0];
      if (arrived[49]) client           <= shifted[31:0];
      if (arrived[51]) request_sequence <= shifted[15:0];
      if (arrived[53]) word_count       <= shifted[15:0];
      if (arrived[57]) address          <= shifted[31:0];
    end

  // Count the four bytes of a write word
  always_ff @(posedge clk_eth)
    if (!rst_eth) begin
      if (state == EXECUTE_WORD) begin
        fetch_issued <= '0;
        fetch_count  <= '0;
      end
      if (state == FETCH && !fetch_issued[2])
        fetch_issued <= fetch_issued + 1'b1;
      if (state == FETCH && byte_valid)
        fetch_count <= fetch_count + 1'b1;
    end

  // Reply kind
  always_ff @(posedge clk_eth)
    if (!rst_eth && state == CLASSIFY && !transmitter_busy && !verdict_drop) begin
      if (answer_arp)
        kind <= KIND_ARP;
      else if (answer_icmp)
        kind <= KIND_ICMP;
      else
        kind <= KIND_UDP;
    end

  // Flag the last offset of each header loop a cycle ahead. Both loops
  // step write_offset by one every cycle, and enter at an offset that is not
  // their last (0 and 42), so a flag from the offset before equals the
  // compare of the offset itself.
  logic header_at_icmp_end, header_at_end, reply_at_last;

  always_ff @(posedge clk_eth) begin
    header_at_icmp_end <= state == HEADER && write_offset == SLOT_BITS'(L4_OFFSET - 2);
    header_at_end      <= state == HEADER && write_offset == SLOT_BITS'(PAYLOAD_OFFSET - 2);
    reply_at_last      <= state == REPLY_HEADER && write_offset[5:0] == reply_before_last;
  end

  // Decode the loads of the reply length and write offset. In each group at
  // most one is set, because each comes from its own state.
  logic length_arp, length_icmp, length_stored, length_refused, length_reply, length_offset;
  logic offset_step, offset_zero, offset_words, offset_payload;

  always_comb begin
    length_arp     = state == CLASSIFY && answer_arp && !transmitter_busy;
    length_icmp    = state == CLASSIFY && answer_icmp && !transmitter_busy;
    length_stored  = state == DECIDE && decision_replay;
    length_refused = state == DECIDE && decision_refused;
    length_reply   = state == DECIDE && !decision_replay && !decision_refused;
    length_offset  = (state == EXECUTE_WORD && (words_finished || word_beyond))
                  || (state == ACCESS_DONE && access_failed);

    offset_step    = state == STORE_DATA || state == HEADER || (state == REPLY_HEADER && !reply_at_last);
    offset_zero    = (state == CLASSIFY && answer_arp && !transmitter_busy) || (state == DECIDE && decision_replay)
                  || (state == REPLY_HEADER && reply_at_last) || (state == COPY && read_drained);
    offset_words   = state == DECIDE && decision_words;
    offset_payload = (state == DECIDE && !decision_replay && !decision_words)
                  || (state == EXECUTE_WORD && (words_finished || word_beyond))
                  || (state == ACCESS_DONE && access_failed);
  end

  // Reply length
  always_ff @(posedge clk_eth)
    if (!rst_eth) begin
      if (length_arp)     frame_out_length <= SLOT_BITS'(PAYLOAD_OFFSET);
      if (length_icmp)    frame_out_length <= icmp_length;
      if (length_stored)  frame_out_length <= stored_length;
      if (length_refused) frame_out_length <= SLOT_BITS'(PAYLOAD_OFFSET + REPLY_BYTES + 4);
      if (length_reply)   frame_out_length <= SLOT_BITS'(PAYLOAD_OFFSET + REPLY_BYTES);
      if (length_offset)  frame_out_length <= write_offset;
    end

  // Reply write offset
  always_ff @(posedge clk_eth)
    if (!rst_eth) begin
      if (offset_step)    write_offset <= write_offset + 1'b1;
      if (offset_zero)    write_offset <= '0;
      if (offset_words)   write_offset <= SLOT_BITS'(PAYLOAD_OFFSET + REPLY_BYTES);
      if (offset_payload) write_offset <= SLOT_BITS'(PAYLOAD_OFFSET);
    end

  // Handler
  always_ff @(posedge clk_eth)
    if (rst_eth) begin
      // Neither pointer is reset, because the receive side may have no clock
      // to reset its own. Every slot published before the end of the reset
      // is released unread instead.
      state          <= IDLE;
      drain_count    <= binary3(commit_sync) - release_count;
      last_sequence  <= '0;
      stored_length  <= '0;
      stored_sum     <= '0;
      tx_write       <= 1'b0;
      table_write    <= 1'b0;
      direct_write   <= 1'b0;
      stage_table    <= 1'b0;
      stage_direct   <= 1'b0;
      tx_start       <= 1'b0;
      reg_request    <= 1'b0;
      reg_write      <= 1'b0;
      reg_address    <= '0;
      reg_write_data <= '0;
      write_word     <= '0;
      mdio_start     <= 1'b0;
      mdio_last_read <= '0;
      slow_seen_clear <= 1'b0;
      count_event    <= '0;
    end else begin
      // Step the transmit buffer writes through their two stages
      table_write      <= 1'b0;
      direct_write     <= 1'b0;
      direct_l4        <= 1'b0;
      stage_table      <= table_write;
      stage_direct     <= direct_write;
      stage_slot       <= table_slot;
      stage_offset     <= table_offset;
      stage_quarter    <= quarter_byte;
      stage_ip         <= table_write && table_ip;
      stage_l4         <= table_write ? table_l4 : direct_l4;
      stage_address    <= direct_address;
      stage_data       <= direct_data;
      tx_write         <= stage_table || stage_direct;
      tx_write_address <= stage_table ? {stage_slot, SLOT_BITS'(stage_offset)} : stage_address;
      tx_write_data    <= stage_table ? stage_quarter[stage_offset[5:4]] : stage_data;
      tx_write_ip      <= stage_ip;
      tx_write_l4      <= stage_l4;
      tx_start         <= 1'b0;
      mdio_start       <= 1'b0;
      slow_seen_clear  <= 1'b0;
      count_event      <= '0;
      settle           <= '0;
      settled          <= 1'b0;

      // Add the checksum terms and step the read address
      if (ip_add_q)
        sum_ip <= sum_ip + add_term_q;
      if (l4_add_q)
        sum_l4 <= sum_l4 + add_term_q;
      if (read_issue) begin
        read_offset       <= read_offset + 1'b1;
        read_offset_ahead <= read_offset_ahead + 1'b1;
      end

      case (state)
        IDLE: begin
          read_offset <= '0;
          read_offset_ahead <= (SLOT_BITS + 1)'(1);
          sum_ip      <= '0;
          sum_l4      <= '0;
          frame_bytes <= frame_length[rx_slot];
          read_end    <= frame_length[rx_slot];
          if (commit_sync != release_gray) begin
            if (drain_count != '0) begin
              drain_count <= drain_count - 1'b1;
              state       <= DROP;
            end else begin
              state <= SCAN;
            end
          end
        end

        // Read the frame once, capturing fields and summing. Bytes already
        // requested when the scan is cut short still arrive, which is harmless
        // because such a frame is dropped.
        SCAN: begin
          if (read_drained)
            state <= FOLD;

          if (byte_valid)
            window <= shifted[39:0];

          if (arrived[6] && !mac_now && !broadcast_now)
            read_end <= SLOT_BITS'(7);
          if (arrived[14] && !ipv4_now && !arp_now)
            read_end <= SLOT_BITS'(IP_OFFSET + 1);

          // Stop at the end of the IP datagram when it ends before the frame
          if (arrived[20] && ethertype_ipv4 && datagram_short)
            read_end <= ip_end[SLOT_BITS-1:0];
        end

        FOLD: begin
          settle  <= settle + 1'b1;
          settled <= settle == 4'd7;
          if (settled)
            state <= VERDICT;
        end

        // Judge the frame and the request from the registered checks
        VERDICT: begin
          state <= CLASSIFY;
          decision         <= decision_next;
          decision_replay  <= decision_next == REPLAY;
          decision_refused <= decision_next == REJECT_SEQUENCE || decision_next == REJECT_SESSION;
          decision_words   <= decision_next == EXECUTE && !opcode_open;
          verdict          <= verdict_next;
          verdict_drop     <= !(address_ok && (ethertype_arp ? arp_answer : ip_frame_ok && (icmp_answer || udp_answer)));
          answer_arp       <= address_ok && ethertype_arp && arp_answer;
          answer_icmp      <= address_ok && ip_frame_ok && icmp_answer;
          answer_udp       <= address_ok && ip_frame_ok && udp_answer;
        end

        // Answer, or drop and count. Exactly one of the four flags is set.
        CLASSIFY: begin
          if (verdict_drop) begin
            count_event[COUNT_DROP_ADDRESS]  <= verdict == DROP_ADDRESS;
            count_event[COUNT_DROP_PROTOCOL] <= verdict == DROP_PROTOCOL;
            count_event[COUNT_DROP_HEADER]   <= verdict == DROP_HEADER;
            state <= DROP;
          end
          if (answer_arp && !transmitter_busy) begin
            tx_slot <= 1'b1;
            state   <= HEADER;
          end
          if (answer_icmp && !transmitter_busy) begin
            tx_slot           <= 1'b1;
            sum_ip            <= '0;
            sum_l4            <= '0;
            read_offset       <= SLOT_BITS'(L4_OFFSET);
            read_offset_ahead <= (SLOT_BITS + 1)'(L4_OFFSET + 1);
            state             <= COPY;
          end
          if (answer_udp && !transmitter_busy)
            state <= DECIDE;
        end

        // Apply the session rules
        DECIDE: begin
          sum_ip            <= '0;
          sum_l4            <= '0;
          reply_before_last <= 6'(PAYLOAD_OFFSET + REPLY_BYTES - 2);
          executing         <= 1'b0;
          reply_count       <= '0;
          reply_extra       <= '0;
          tx_slot           <= 1'b1;
          words_done        <= '0;
          words_left        <= word_count[8:0];
          words_finished    <= 1'b0;
          word_address      <= {address[31:16] != '0, address[15:0]};
          read_offset       <= SLOT_BITS'(PAYLOAD_OFFSET + REQUEST_BYTES);
          read_offset_ahead <= (SLOT_BITS + 1)'(PAYLOAD_OFFSET + REQUEST_BYTES + 1);
          state             <= REPLY_HEADER;

          case (decision)
            REJECT_MALFORMED: begin
              reply_status <= STATUS_MALFORMED;
              count_event[COUNT_REJECTED] <= 1'b1;
            end
            EXECUTE: begin
              reply_status <= STATUS_DONE;
              executing    <= 1'b1;
              tx_slot      <= 1'b0;
              if (!opcode_open)
                state <= EXECUTE_WORD;
            end
            REPLAY: begin
              tx_slot          <= 1'b0;
              sum_l4           <= 27'(stored_sum);
              state            <= HEADER;
              count_event[COUNT_REPLAYED] <= 1'b1;
            end
            default: begin
              reply_status     <= decision == REJECT_SEQUENCE ? STATUS_SEQUENCE : STATUS_NO_SESSION;
              reply_count      <= 16'd1;
              reply_extra      <= decision == REJECT_SEQUENCE ? {16'h0, last_sequence} : session;
              reply_before_last <= 6'(PAYLOAD_OFFSET + REPLY_BYTES + 2);
              count_event[COUNT_REJECTED] <= 1'b1;
            end
          endcase
        end

        // Run a read or write one word at a time, stopping at the first error
        EXECUTE_WORD: begin
          local_mdio     <= local_index == LOCAL_MDIO;
          local_phy      <= local_index == LOCAL_PHY;
          local_session  <= local_index == LOCAL_SESSION;
          local_sequence <= local_index == LOCAL_SEQUENCE;
          local_link     <= local_index == LOCAL_LINK;
          local_counter  <= local_index >= LOCAL_COUNTERS && local_index < LOCAL_COUNTERS + 8'(COUNTERS);
          local_known    <= local_index == LOCAL_MDIO || local_index == LOCAL_LINK
                         || (!opcode_write && (local_index == LOCAL_PHY || local_index == LOCAL_SESSION
                                               || local_index == LOCAL_SEQUENCE || (local_index >= LOCAL_COUNTERS
                                               && local_index < LOCAL_COUNTERS + 8'(COUNTERS))));
          reply_count  <= 16'(words_done);
          watchdog     <= '0;
          watchdog_expired <= 1'b0;
          if (words_finished || word_beyond) begin
            reply_status     <= words_finished ? STATUS_DONE : STATUS_UNKNOWN;
            state            <= REPLY_HEADER;
          end else if (opcode_write) begin
            state <= FETCH;
          end else if (word_local) begin
            state <= ACCESS_LOCAL;
          end else begin
            state <= ACCESS_BUS;
          end
        end

        FETCH: begin
          if (byte_valid) begin
            write_word  <= {write_word[23:0], rx_read_data};
            if (fetch_count == 2'd3 && word_local)
              state <= ACCESS_LOCAL;
            else if (fetch_count == 2'd3)
              state <= ACCESS_BUS;
          end
        end

        ACCESS_BUS: begin
          reg_request    <= 1'b1;
          reg_write      <= opcode_write;
          reg_address    <= word_address[15:0];
          reg_write_data <= write_word;
          watchdog         <= watchdog + 1'b1;
          watchdog_expired <= watchdog == $bits(watchdog)'(BUS_TIMEOUT_CYCLES - 1);
          if (reg_request && reg_done) begin
            reg_request   <= 1'b0;
            access_status <= reg_status;
            access_failed <= reg_status != STATUS_DONE;
            access_data   <= reg_read_data;
            state         <= ACCESS_DONE;
          end else if (watchdog_expired) begin
            reg_request   <= 1'b0;
            access_status <= STATUS_NO_ANSWER;
            access_failed <= 1'b1;
            state         <= ACCESS_DONE;
            count_event[COUNT_BUS_TIMEOUT] <= 1'b1;
          end
        end

        ACCESS_LOCAL: begin
          access_status <= local_known ? STATUS_DONE : STATUS_UNKNOWN;
          access_failed <= !local_known;
          access_data   <= opcode_write ? '0 : local_data;
          state         <= ACCESS_DONE;
          if (opcode_write) begin
            if (local_mdio) begin
              mdio_start      <= 1'b1;
              mdio_write      <= write_word[26];
              mdio_phy        <= write_word[25:21];
              mdio_register   <= write_word[20:16];
              mdio_write_data <= write_word[15:0];
              state           <= ACCESS_MDIO;
            end else if (local_link) begin
              slow_seen_clear <= write_word[2];
            end
          end
        end

        // Hold the request until the management frame is out
        ACCESS_MDIO:
          if (mdio_done) begin
            if (!mdio_write)
              mdio_last_read <= mdio_read_data;
            state <= ACCESS_DONE;
          end

        ACCESS_DONE:
          if (access_failed) begin
            reply_status     <= access_status;
            state            <= REPLY_HEADER;
          end else if (opcode_read) begin
            checksum_step <= '0;
            state         <= STORE_DATA;
          end else begin
            words_done     <= words_done + 1'b1;
            words_left     <= words_left - 1'b1;
            words_finished <= words_left == 9'd1;
            word_address   <= word_address + 1'b1;
            state          <= EXECUTE_WORD;
          end

        // Append a read word to the stored reply
        STORE_DATA: begin
          direct_write     <= 1'b1;
          direct_l4        <= 1'b1;
          direct_address   <= {1'b0, write_offset};
          direct_data      <= access_data[31:24];
          access_data      <= {access_data[23:0], 8'h00};
          checksum_step    <= checksum_step + 1'b1;
          if (checksum_step == 2'd3) begin
            words_done     <= words_done + 1'b1;
            words_left     <= words_left - 1'b1;
            words_finished <= words_left == 9'd1;
            word_address   <= word_address + 1'b1;
            state          <= EXECUTE_WORD;
          end
        end

        REPLY_HEADER: begin
          table_write  <= 1'b1;
          table_slot   <= tx_slot;
          table_offset <= write_offset[5:0];
          table_ip     <= 1'b0;
          table_l4     <= 1'b1;
          if (reply_at_last) begin
            state <= HEADER;
            if (executing)
              state <= COMMIT;
          end
        end

        // Keep the reply of an executed request once its sum has folded
        COMMIT: begin
          settle  <= settle + 1'b1;
          settled <= settle == 4'd7;
          if (settled) begin
            last_sequence <= request_sequence;
            stored_length <= frame_out_length;
            stored_sum    <= l4_fold;
            state         <= HEADER;
            count_event[COUNT_EXECUTED] <= 1'b1;
          end
        end

        COPY: begin
          if (read_drained)
            state <= HEADER;
          if (byte_valid) begin
            direct_write   <= 1'b1;
            direct_l4      <= 1'b1;
            direct_address <= {1'b1, byte_offset};
            direct_data    <= copy_byte;
          end
        end

        HEADER: begin
          table_write  <= 1'b1;
          table_slot   <= tx_slot;
          table_offset <= write_offset[5:0];
          table_ip     <= write_offset >= SLOT_BITS'(IP_OFFSET) && write_offset < SLOT_BITS'(L4_OFFSET);
          table_l4     <= kind == KIND_UDP && write_offset >= SLOT_BITS'(26);
          if (kind == KIND_ICMP ? header_at_icmp_end : header_at_end)
            state <= HEADER_SUM;
          if (header_at_end && arp)
            state <= SEND;
        end

        HEADER_SUM: begin
          settle        <= settle + 1'b1;
          settled       <= settle == 4'd7;
          checksum_step <= '0;
          checksum_bytes <= {~ip_fold, kind == KIND_UDP && l4_fold == '1 ? 16'hFFFF : ~l4_fold};
          if (settled)
            state <= CHECKSUM;
        end

        // Fill in the IP checksum, then the UDP or ICMP one, a byte a cycle
        // from the top of checksum_bytes. A UDP checksum that comes out as
        // zero is sent as all ones, zero means none.
        CHECKSUM: begin
          direct_write   <= 1'b1;
          direct_data    <= checksum_bytes[31:24];
          checksum_bytes <= {checksum_bytes[23:0], 8'h00};
          checksum_step  <= checksum_step + 1'b1;
          case (checksum_step)
            2'd0: direct_address <= {tx_slot, SLOT_BITS'(24)};
            2'd1: direct_address <= {tx_slot, SLOT_BITS'(25)};
            2'd2: direct_address <= {tx_slot, SLOT_BITS'(kind == KIND_UDP ? 40 : 36)};
            default: begin
              direct_address <= {tx_slot, SLOT_BITS'(kind == KIND_UDP ? 41 : 37)};
              state          <= SEND;
            end
          endcase
        end

        SEND: begin
          tx_start        <= 1'b1;
          tx_start_slot   <= tx_slot;
          tx_start_length <= frame_out_length;
          release_count   <= release_count + 1'b1;
          release_pointer <= gray3(release_count + 3'd1);
          state           <= IDLE;
          if (kind == KIND_ARP)
            count_event[COUNT_ARP] <= 1'b1;
          if (kind == KIND_ICMP)
            count_event[COUNT_ICMP] <= 1'b1;
        end

        default: begin
          release_count   <= release_count + 1'b1;
          release_pointer <= gray3(release_count + 3'd1);
          state           <= IDLE;
        end
      endcase
    end

`ifndef SYNTHESIS
  // Check the registered compares against the expressions they replace
  verdict_t verdict_check;

  always_comb
    if (!(mac_match || (mac_broadcast && ethertype_arp)))
      verdict_check = DROP_ADDRESS;
    else if (ethertype_arp && !(arp_head_first && arp_head_second))
      verdict_check = DROP_PROTOCOL;
    else if (ethertype_arp && !arp_target_match)
      verdict_check = DROP_ADDRESS;
    else if (ethertype_arp)
      verdict_check = ANSWER_ARP;
    else if (!ethertype_ipv4 || !ip_version_ok)
      verdict_check = DROP_PROTOCOL;
    else if (!ip_length_ok || !ip_sum_ok)
      verdict_check = DROP_HEADER;
    else if (!ip_target_match)
      verdict_check = DROP_ADDRESS;
    else if (ip_fragment)
      verdict_check = DROP_PROTOCOL;
    else if (protocol_icmp && !l4_sum_ok)
      verdict_check = DROP_HEADER;
    else if (protocol_icmp && !echo_request)
      verdict_check = DROP_PROTOCOL;
    else if (protocol_icmp)
      verdict_check = ANSWER_ICMP;
    else if (protocol_udp && (!udp_length_ok || !l4_sum_ok))
      verdict_check = DROP_HEADER;
    else if (protocol_udp && request_ok)
      verdict_check = ANSWER_UDP;
    else
      verdict_check = DROP_PROTOCOL;

  always_ff @(posedge clk_eth)
    if (!rst_eth && state == CLASSIFY && verdict != verdict_check)
      $error("eth_handler: verdict differs from the flag chain");

  logic [63:0] arrived_all;
  logic        mac_check, broadcast_check, ip_target_check, arp_target_check;
  logic        udp_check, icmp_check;
  logic        ipv4_check, arp_check, arp_first_check, arp_second_check, fragment_check, checksum_zero_check;

  always_ff @(posedge clk_eth)
    if (!rst_eth && state == SCAN) begin
      if (arrived[5]) begin
        mac_check       <= shifted == card_mac;
        broadcast_check <= shifted == '1;
      end
      if (arrived[33]) ip_target_check  <= shifted[31:0] == card_ip;
      if (arrived[41]) arp_target_check <= shifted[31:0] == card_ip;
      if (arrived[13]) begin
        ipv4_check <= shifted[15:0] == ETHERTYPE_IPV4;
        arp_check  <= shifted[15:0] == ETHERTYPE_ARP;
      end
      if (arrived[17]) arp_first_check     <= shifted[31:0] == 32'h0001_0800;
      if (arrived[21]) arp_second_check    <= shifted[31:0] == 32'h0604_0001;
      if (arrived[21]) fragment_check      <= shifted[13:0] != '0;
      if (arrived[41]) checksum_zero_check <= shifted[15:0] == '0;
      if (arrived[23]) begin
        udp_check  <= shifted[7:0] == PROTOCOL_UDP;
        icmp_check <= shifted[7:0] == PROTOCOL_ICMP;
      end
    end

  always_ff @(posedge clk_eth)
    if (rst_eth) begin
      arrived_all <= '0;
    end else begin
      arrived_all <= '0;
      if (read_valid_pipe[1] && read_offset_pipe[1][SLOT_BITS-1:6] == '0)
        arrived_all[read_offset_pipe[1][5:0]] <= 1'b1;
    end

  always_ff @(posedge clk_eth)
    if (!rst_eth) begin
      if (state == SCAN && read_valid_pipe[1] && read_offset_pipe[1] >= SLOT_BITS'(26) && protocol_udp != udp_check)
        $error("eth_handler: protocol_udp not yet taken for the UDP checksum bytes");
      if (state == FOLD && malformed != (version != CONTROL_VERSION || !(opcode_open || opcode_read || opcode_write)
          || (opcode_open && (!header_only || word_count != '0)) || (opcode_read && (!header_only || !count_ok))
          || (opcode_write && (!count_ok || 17'(udp_length) != write_length))) && settle > 4'd4)
        $error("eth_handler: malformed differs from the request fields");
      if (state == FOLD && settle > 4'd1 && (sequence_next != (request_sequence == last_sequence + 16'd1)
          || sequence_last != (request_sequence == last_sequence)))
        $error("eth_handler: sequence flags differ from the sequence numbers");
      if (!$onehot0({length_arp, length_icmp, length_stored, length_refused, length_reply, length_offset})
          || !$onehot0({offset_step, offset_zero, offset_words, offset_payload}))
        $error("eth_handler: more than one load of the reply length or write offset");
      if (read_drained != (read_ended && read_valid_pipe == '0))
        $error("eth_handler: read_drained differs from the read pipeline");
      if (settled != (settle == 4'd8))
        $error("eth_handler: settled differs from the settle count");
      if (state == ACCESS_DONE && access_failed != (access_status != STATUS_DONE))
        $error("eth_handler: access_failed differs from the access status");
      if (state == CLASSIFY && (verdict_drop != (verdict == DROP_ADDRESS || verdict == DROP_PROTOCOL
          || verdict == DROP_HEADER) || answer_arp != (verdict == ANSWER_ARP) || answer_icmp != (verdict == ANSWER_ICMP)
          || answer_udp != (verdict == ANSWER_UDP)))
        $error("eth_handler: verdict flags differ from the verdict");
      if (state == DECIDE && (decision_replay != (decision == REPLAY) || decision_words != (decision == EXECUTE
          && !opcode_open) || decision_refused != (decision == REJECT_SEQUENCE || decision == REJECT_SESSION)))
        $error("eth_handler: decision flags differ from the decision");
      if (state == SCAN && arrived != arrived_all)
        $error("eth_handler: a byte of the scan was not decoded");
      if (state != SCAN && arrived != '0)
        $error("eth_handler: a byte was decoded outside a scan");
      if (state == ACCESS_LOCAL && !$onehot0({local_mdio, local_phy, local_session, local_sequence, local_link,
                                              local_counter}))
        $error("eth_handler: more than one local register selected");
      if (state == ACCESS_LOCAL && local_known != (opcode_write ? local_mdio || local_link
          : local_mdio || local_phy || local_session || local_sequence || local_link || local_counter))
        $error("eth_handler: local_known differs from the local flags");
      if (state == SCAN && arrived[6] && (mac_now != mac_check || broadcast_now != broadcast_check))
        $error("eth_handler: bytewise MAC compare differs from the whole address at the cut");
      if (state == VERDICT && (mac_match != mac_check || mac_broadcast != broadcast_check
          || ip_target_match != ip_target_check || arp_target_match != arp_target_check))
        $error("eth_handler: bytewise address compares differ from the whole addresses");
      if (state == SCAN && arrived[14] && (ipv4_now != (window[15:0] == ETHERTYPE_IPV4)
          || arp_now != (window[15:0] == ETHERTYPE_ARP)))
        $error("eth_handler: bytewise EtherType compare differs at the cut");
      if (state == VERDICT && (ethertype_ipv4 != ipv4_check || ethertype_arp != arp_check
          || arp_head_first != arp_first_check || arp_head_second != arp_second_check
          || ip_fragment != fragment_check || udp_checksum_zero != checksum_zero_check
          || protocol_udp != udp_check || protocol_icmp != icmp_check))
        $error("eth_handler: bytewise header compares differ from the whole fields");
      if (byte_zero != (byte_offset == SLOT_BITS'(L4_OFFSET) || byte_offset == SLOT_BITS'(L4_OFFSET + 2)
                        || byte_offset == SLOT_BITS'(L4_OFFSET + 3)))
        $error("eth_handler: byte_zero differs from the offset compare");
      if (state == HEADER && header_at_icmp_end != (write_offset == SLOT_BITS'(L4_OFFSET - 1)))
        $error("eth_handler: header_at_icmp_end differs from the offset compare");
      if (state == HEADER && header_at_end != (write_offset == SLOT_BITS'(PAYLOAD_OFFSET - 1)))
        $error("eth_handler: header_at_end differs from the offset compare");
      if (state == REPLY_HEADER && reply_at_last != (write_offset[5:0] == reply_before_last + 6'd1))
        $error("eth_handler: reply_at_last differs from the offset compare");
    end
`endif

endmodule
