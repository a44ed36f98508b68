// Line format constants and check functions shared by the shell and the role.
package lane_pkg;

  // VARIANT SIZES
  function automatic int slots_of(input int variant);
    return variant == 0 ? 20 : 80;
  endfunction

  // Most streams of one client. In variant A, clients 0 to 15 carry a ninth
  // stream and clients 16 to 19 carry eight.
  function automatic int per_client_of(input int variant);
    return variant == 0 ? 9 : 2;
  endfunction

  function automatic int streams_of(input int variant);
    return variant == 0 ? 176 : 160;
  endfunction

  // STREAM MEMBERSHIP
  // Streams 0 to 159 are (s / 8, s mod 8) in A and (s / 2, s mod 2) in B.
  // Stream 160 + c is the ninth stream (index 8) of client c in A.
  localparam int BASE_STREAMS = 160;
  localparam int INDEX_BITS   = 4;  // stream index within a client

  function automatic int base_per_client_of(input int variant);
    return variant == 0 ? 8 : 2;
  endfunction

  function automatic int streams_in_client(input int variant, input int client);
    return variant == 0 && client < streams_of(variant) - BASE_STREAMS ? 9 : base_per_client_of(variant);
  endfunction

  function automatic int client_of_stream(input int variant, input int stream);
    return stream < BASE_STREAMS ? stream / base_per_client_of(variant) : stream - BASE_STREAMS;
  endfunction

  function automatic int index_of_stream(input int variant, input int stream);
    return stream < BASE_STREAMS ? stream % base_per_client_of(variant) : base_per_client_of(variant);
  endfunction

  function automatic int stream_of(input int variant, input int client, input int index);
    return index < base_per_client_of(variant) ? client * base_per_client_of(variant) + index
                                               : BASE_STREAMS + client;
  endfunction

  // The same map on signals. Only clients 0 to 15 have index 8, so 160 + c
  // is {4'b1010, c[3:0]} and the map is one select per bit.
  function automatic logic [7:0] stream_number_of(input int variant, input logic [6:0] client,
                                               input logic [INDEX_BITS-1:0] index);
    if (variant != 0)
      return {client, index[0]};
    else if (index[3])
      return {4'b1010, client[3:0]};
    else
      return {client[4:0], index[2:0]};
  endfunction

  function automatic int template_bytes_of(input int variant);
    return variant == 0 ? 128 : 64;
  endfunction

  localparam int FRAME_DATA      = 10240;  // data cycles per frame
  localparam int MULTIFRAME      = 40;     // frames per multiframe
  localparam int LINK_FRAME      = 32;     // words per link frame
  localparam int PAIRS           = 19;

  // BLOCK CODES
  localparam logic [1:0] SYNC_DATA    = 2'b10;  // bit 0 = 0, bit 1 = 1
  localparam logic [1:0] SYNC_CONTROL = 2'b01;

  localparam logic [7:0] TYPE_IDLE      = 8'h1E;
  localparam logic [7:0] TYPE_START     = 8'h78;
  localparam logic [7:0] TYPE_OVERHEAD  = 8'h4B;
  localparam logic [7:0] OH0_MARKER     = 8'hC5;
  localparam logic [7:0] OH1_MARKER     = 8'h3A;
  localparam logic [6:0] NO_CLIENT      = 7'h7F;
  localparam int         CHOICE_GROUP_BITS = 3;  // clients per group of the builders' choice select, as bits

  localparam logic [63:0] PREAMBLE_BYTES = 64'hD555_5555_5555_5578;  // type then 0x55 x 6, 0xD5

  localparam logic [31:0] SIGNATURE_PATTERN = 32'hD1BB_1E66;
  localparam int          SIGNATURE_BYTES   = 18;

  localparam logic [7:0] LINK_SYNC = 8'hA7;

  localparam logic [6:0] TRAIN_WORD  = 7'b0001111;  // 1111000 on the line, bit 0 first
  localparam logic [6:0] TRAIN_MARK  = 7'b1010101;

  // RECEIVE EVENTS
  localparam logic [1:0] EVENT_PACKET = 2'd0;  // one stream packet with a valid signature
  localparam logic [1:0] EVENT_CLIENT = 2'd1;  // error counts of one client since its last event

  typedef struct packed {
    logic [1:0]  kind;
    logic [7:0]  id;      // stream or client
    logic [31:0] a;       // sequence, or header errors [31:16] and order errors [15:0]
    logic [31:0] b;       // latency (saturated), or foreign frames [31:16] and FCS errors [15:0]
    logic        fcs_ok;
  } rx_event_t;

  function automatic logic [7:0] terminate_type(input logic [2:0] bytes);
    case (bytes)
      3'd0: return 8'h87;
      3'd1: return 8'h99;
      3'd2: return 8'hAA;
      3'd3: return 8'hB4;
      3'd4: return 8'hCC;
      3'd5: return 8'hD2;
      3'd6: return 8'hE1;
      default: return 8'hFF;
    endcase
  endfunction

  // Terminate byte count, or -1 when the type is no terminate.
  function automatic int terminate_bytes(input logic [7:0] block_type);
    case (block_type)
      8'h87: return 0;
      8'h99: return 1;
      8'hAA: return 2;
      8'hB4: return 3;
      8'hCC: return 4;
      8'hD2: return 5;
      8'hE1: return 6;
      8'hFF: return 7;
      default: return -1;
    endcase
  endfunction

  // CRC-16 BIT STEP
  function automatic logic [15:0] crc16_bit(input logic [15:0] crc, input logic data);
    logic feedback;
    feedback = crc[15] ^ data;
    return {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
  endfunction

  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] result;
    result = crc;
    for (int i = 0; i < 8; i++) result = crc16_bit(result, data[i]);
    return result;
  endfunction

  // CRC-32 BYTE STEP (Ethernet, reflected)
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] result;
    result = crc ^ {24'h0, data};
    for (int i = 0; i < 8; i++) result = (result >> 1) ^ (result[0] ? 32'hEDB8_8320 : 32'h0);
    return result;
  endfunction

endpackage
