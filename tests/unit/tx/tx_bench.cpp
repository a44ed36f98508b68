// Self-checking testbench of the transmit role: calendar, overhead, builders and switch.
#include <verilated.h>

#include <algorithm>
#include <array>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <map>
#include <random>
#include <set>
#include <string>
#include <type_traits>
#include <vector>

#include "Vtx_harness.h"
#include "crc.h"
#include "line_format.h"
#include "packet.h"

using namespace lane;

#ifndef TX_VARIANT
#define TX_VARIANT 0
#endif

static const Variant VARIANT = Variant::make(TX_VARIANT, 40);
static const int CLIENTS = VARIANT.clients();
static const int STREAMS = VARIANT.streams();
static const int INDEX_BITS = 4;  // stream index within a client on the choice and take ports
static const int TEMPLATE_BYTES = VARIANT.template_bytes;
static const int FRAME_CYCLES = VARIANT.frame_cycles();
static const int MULTIFRAME_CYCLES = MULTIFRAME * FRAME_CYCLES;

static const uint32_t CALENDAR_BASE = 0x00010000;
static const uint32_t BUILDER_BASE = 0x00030000;
static const uint32_t CAL_CONTROL = CALENDAR_BASE + 0x0;
static const uint32_t CAL_STATUS = CALENDAR_BASE + 0x4;
static const uint32_t RX_CAL_READY = CALENDAR_BASE + 0x8;
static const uint32_t OH_STATUS = CALENDAR_BASE + 0xC;
static const uint32_t CAL_B_OFFSET = VARIANT.slots > 32 ? 0x300 : 0x200;

static uint32_t cal_address(int calendar, int slot) {
  return CALENDAR_BASE + (calendar ? CAL_B_OFFSET : 0x100) + 4 * slot;
}
static uint32_t length_address(int stream) { return BUILDER_BASE + 16 * stream; }
static uint32_t header_address(int stream) { return BUILDER_BASE + 16 * stream + 4; }
static uint32_t seq_address(int stream) { return BUILDER_BASE + 16 * stream + 8; }
static uint32_t template_address(int stream, int word) {
  return BUILDER_BASE + 0x8000 + TEMPLATE_BYTES * stream + 4 * word;
}

// PORT BITS
template <class T>
static uint64_t get_bits(const T &value, int lsb, int count) {
  if constexpr (std::is_integral_v<T>) {
    return (uint64_t(value) >> lsb) & ((count == 64) ? ~0ull : ((1ull << count) - 1));
  } else {
    uint64_t result = 0;
    for (int i = 0; i < count; ++i) result |= uint64_t((value[(lsb + i) / 32] >> ((lsb + i) % 32)) & 1) << i;
    return result;
  }
}

template <class T>
static void set_bits(T &value, int lsb, int count, uint64_t bits) {
  if constexpr (std::is_integral_v<T>) {
    for (int i = 0; i < count; ++i) {
      T mask = T(1) << (lsb + i);
      value = ((bits >> i) & 1) ? T(value | mask) : T(value & ~mask);
    }
  } else {
    for (int i = 0; i < count; ++i) {
      uint32_t mask = 1u << ((lsb + i) % 32);
      if ((bits >> i) & 1) value[(lsb + i) / 32] |= mask;
      else value[(lsb + i) / 32] &= ~mask;
    }
  }
}

// RESULTS
static int failures = 0;
static int passes = 0;
static bool expecting = false;  // errors planted by the error injector are due
static std::map<std::string, int> failure_counts;

static void fail(const char *check, const char *format, ...) {
  ++failures;
  if (failure_counts[check]++ >= 5) return;
  char text[512];
  va_list args;
  va_start(args, format);
  std::vsnprintf(text, sizeof text, format, args);
  va_end(args);
  std::printf("%s %s: %s\n", expecting ? "note injected" : "error", check, text);
}

static void verdict(const char *name, bool good, const char *detail = "") {
  if (good) ++passes;
  else ++failures;
  std::printf("%s %s%s%s\n", good ? "PASS" : "FAIL", name, detail[0] ? " " : "", detail);
}

// BENCH
struct ClientDecoder {
  // LOST_IN and LOST_OUT follow a block with a bad sync header inside or
  // outside a packet, until it is clear whether a packet was lost.
  enum State { READY, IN_PACKET, GAP, LOST_IN, LOST_OUT } state = READY;
  std::vector<uint8_t> bytes;
  uint64_t start_time = 0;
  uint64_t start_cycle = 0;
  uint64_t last_cycle = 0;
  int last_position = -1;
  std::deque<int> taken;  // streams handed to the builder, oldest first
};

struct FarEnd {
  bool ready[2] = {true, true};
  bool answer = true;         // acknowledge the request on the line
  bool stale = false;         // send a fixed acknowledge instead
  bool stale_cal = false;
  int stale_number = 0;
  bool request = false;       // the far end asks us for a switch
  bool request_cal = false;
  int request_number = 0;
  int delay = 100;            // lane cycles from our overhead to its answer
};

struct SwitchWatch {
  enum Phase { IDLE, REQUEST, ANNOUNCE } phase = IDLE;
  bool in_use = false;
  int number = 0;
  bool ack_mode = true;
  int wait = 1;
  uint64_t request_cycle = 0;
  uint64_t ack_cycle = 0;      // first delivery of a matching acknowledge, 0 for none
  int boundaries = 0;          // index-0 overheads seen since the request
  int announce_frames = 0;
  int switches = 0;
};

class Bench {
 public:
  VerilatedContext context;
  Vtx_harness *top;
  std::mt19937 random{12345};

  uint64_t cycle = 0;
  uint64_t time_base = 0x0000'7FFF'FFF0'0000ull;
  double lane_time = 0, rx_time = 0;
  double rx_period = 12800.0 * (1.0 + 150e-6);

  std::vector<StreamSettings> settings;
  std::vector<uint32_t> next_sequence;
  struct SequenceWrite {
    bool pending = false;
    uint64_t request = 0, acknowledge = 0;
    uint32_t value = 0;
  };
  std::vector<SequenceWrite> sequence_writes;
  std::vector<int> packets_of_stream;
  std::map<int, int> packets_of_length;
  std::vector<int> tx_starts_of_stream;
  int packets = 0;
  int lost_packets = 0;
  int returns[2][2] = {{0, 0}, {0, 0}};  // mid-packet returns two or three cycles later, by position

  Calendar calendars[2];
  std::vector<std::vector<int>> enabled;  // streams per client that the pacer stand-in serves
  std::vector<ClientDecoder> decoders;

  // pacer stand-in
  std::vector<bool> choice_valid;
  std::vector<int> choice_stream;
  std::vector<int> holdoff;
  std::vector<size_t> rotation;
  std::deque<std::vector<std::pair<bool, int>>> choice_history;

  // overhead tracking
  std::array<int, 2> previous_side{{NO_CLIENT, NO_CLIENT}};  // sideband leads tx_blocks by the injector's register
  bool frame_locked = false;
  uint64_t next_overhead = 0;
  int frame_index = -1;
  bool calendar_in_use = false;
  int data_cycle = 0;
  Overhead last_overhead;
  uint64_t last_calendar_write = 0;
  uint64_t last_rx_change = 0;
  uint64_t last_delivery = 0;
  int overheads = 0;
  // our own acknowledge as the far end of the line, mirrored here
  bool ready_mirror[2] = {true, false};
  bool reply_expected = false;
  bool reply_cal = false;
  int reply_number = 0;
  int replies_seen = 0;
  bool reply_known = true;

  FarEnd far;
  SwitchWatch watch;
  std::deque<std::pair<uint64_t, uint64_t>> rx_queue;  // lane cycle to deliver, OH0 payload
  bool rx_pulse = false;
  bool rx_locked_input = true;
  bool rx_aligned_input = true;

  std::function<void()> each_cycle;

  Bench() {
    top = new Vtx_harness(&context);
    settings.resize(STREAMS);
    next_sequence.assign(STREAMS, 0);
    sequence_writes.resize(STREAMS);
    packets_of_stream.assign(STREAMS, 0);
    tx_starts_of_stream.assign(STREAMS, 0);
    enabled.resize(CLIENTS);
    decoders.resize(CLIENTS);
    choice_valid.assign(CLIENTS, false);
    choice_stream.assign(CLIENTS, 0);
    holdoff.assign(CLIENTS, 0);
    rotation.assign(CLIENTS, 0);
    for (auto &calendar : calendars) calendar.assign(VARIANT.slots, NO_CLIENT);
    for (int s = 0; s < STREAMS; ++s) settings[s].header.assign(TEMPLATE_BYTES, 0);
  }

  ~Bench() {
    top->final();
    delete top;
  }

  // CLOCKS
  void eval() { top->eval(); }

  // Runs to the next rising edge of clk_lane, with clk_rx edges in between.
  void edge() {
    double lane_edge = lane_time + 12800.0;
    double lane_fall = lane_edge - 6400.0;
    for (;;) {
      double rx_next = top->clk_rx ? rx_time + rx_period / 2 : rx_time + rx_period;
      if (top->clk_lane && lane_fall <= rx_next) {
        top->clk_lane = 0;
        eval();
        continue;
      }
      if (rx_next >= lane_edge) break;
      top->clk_rx = !top->clk_rx;
      eval();
      if (top->clk_rx) {
        rx_time = rx_next;
        after_rx_edge();
      }
    }
    top->clk_lane = 1;
    eval();
    lane_time = lane_edge;
  }

  void after_rx_edge() {
    if (rx_pulse) {
      top->oh_rx_valid = 0;
      rx_pulse = false;
      return;
    }
    if (!rx_queue.empty() && rx_queue.front().first <= cycle) {
      top->oh_rx_valid = 1;
      top->oh_rx_fields = rx_queue.front().second;
      rx_queue.pop_front();
      rx_pulse = true;
      last_delivery = cycle;
      mirror_reply(top->oh_rx_fields);
    }
    top->rx_frame_locked = rx_locked_input;
  }

  void mirror_reply(uint64_t fields) {
    if (!rx_locked_input || !rx_aligned_input) return;
    bool sr = (fields >> 24) & 1, src = (fields >> 25) & 1;
    int srn = int((fields >> 26) & 0xFF);
    reply_expected = sr && ready_mirror[src];
    reply_cal = src;
    reply_number = srn;
    reply_known = true;
  }

  void reset() {
    top->rst_lane = 1;
    top->rst_rx = 1;
    top->clk_lane = 1;
    top->clk_rx = 1;
    top->rx_aligned_lane = 1;
    top->rx_frame_locked = 1;
    top->reg_req = 0;
    eval();
    for (int i = 0; i < 4; ++i) {
      edge();
      // no take or start reaches the pacers and statistics while in reset
      if (top->take_valid || top->tx_start_valid)
        fail("take", "take_valid %d, tx_start_valid %d in reset", int(top->take_valid), int(top->tx_start_valid));
    }
    top->rst_lane = 0;
    top->rst_rx = 0;
    cycle = 0;
    apply_inputs();
  }

  // ONE LANE CYCLE
  void step() {
    edge();
    ++cycle;
    observe();
    if (each_cycle) each_cycle();
    pacer();
    apply_inputs();
  }

  void run(uint64_t cycles) {
    for (uint64_t i = 0; i < cycles; ++i) step();
  }

  void apply_inputs() {
    top->time_count = (time_base + cycle) & 0xFFFF'FFFF'FFFFull;
    top->rx_aligned_lane = rx_aligned_input;
    for (int c = 0; c < CLIENTS; ++c) {
      set_bits(top->choice_valid, c, 1, choice_valid[c]);
      set_bits(top->choice_stream, INDEX_BITS * c, INDEX_BITS, choice_stream[c]);
    }
    std::vector<std::pair<bool, int>> row(CLIENTS);
    for (int c = 0; c < CLIENTS; ++c) row[c] = {choice_valid[c], choice_stream[c]};
    choice_history.push_back(row);
    if (choice_history.size() > 8) choice_history.pop_front();
  }

  // PACER STAND-IN
  // Offers each client one of its enabled streams, withdraws the offer from the
  // cycle after a take and makes a new one one to eight cycles later.
  void pacer() {
    for (int p = 0; p < 2; ++p) {
      if (!get_bits(top->take_valid, p, 1)) continue;
      int client = int(get_bits(top->take_client, 7 * p, 7));
      if (client >= CLIENTS) {
        fail("take", "take of client %d", client);
        continue;
      }
      // the builder sampled the offer four cycles before the take shows
      auto &row = choice_history[choice_history.size() - 4];
      if (!row[client].first) fail("take", "client %d taken without an offer", client);
      int stream = int(get_bits(top->take_stream, INDEX_BITS * p, INDEX_BITS));
      if (stream != row[client].second) fail("take", "client %d took stream %d, offered %d", client, stream, row[client].second);
      decoders[client].taken.push_back(VARIANT.stream_of(client, row[client].second));
      holdoff[client] = -1;
    }
    for (int p = 0; p < 2; ++p) {
      if (!get_bits(top->tx_start_valid, p, 1)) continue;
      int stream = int(get_bits(top->tx_start_stream, 8 * p, 8));
      if (stream < STREAMS) tx_starts_of_stream[stream]++;
      else fail("take", "tx_start of stream %d beyond the last", stream);
    }
    for (int c = 0; c < CLIENTS; ++c) {
      if (holdoff[c] == -1) {
        choice_valid[c] = false;
        holdoff[c] = 1 + int(random() % 8);
      } else if (holdoff[c] > 0) {
        if (--holdoff[c] == 0) offer(c);
      } else if (!choice_valid[c] || random() % 16 == 0) {
        offer(c);  // the pacer can also change its choice while it offers one
      }
    }
  }

  void offer(int client) {
    if (enabled[client].empty()) return;
    rotation[client] = (rotation[client] + 1) % enabled[client].size();
    choice_stream[client] = VARIANT.index_of_stream(enabled[client][rotation[client]]);
    choice_valid[client] = true;
  }

  // REGISTER ACCESS
  bool access(bool write, uint32_t address, uint32_t data, uint32_t &read_data) {
    top->reg_req = 1;
    top->reg_write = write;
    top->reg_addr = address;
    top->reg_wdata = data;
    step();
    top->reg_req = 0;
    for (int i = 0; i < 64; ++i) {
      if (top->reg_ack) {
        read_data = top->reg_rdata;
        bool error = top->reg_err;
        step();
        return !error;
      }
      step();
    }
    fail("register", "no acknowledge within 64 cycles at %08x", address);
    read_data = 0;
    return false;
  }

  bool write(uint32_t address, uint32_t data) {
    uint32_t ignored;
    if ((address & 0xFFFF0000) == CALENDAR_BASE) last_calendar_write = cycle + 2;
    bool good = access(true, address, data, ignored);
    if (good && address == RX_CAL_READY) {
      ready_mirror[0] = data & 1, ready_mirror[1] = (data >> 1) & 1;
      reply_known = false;  // until the next delivery recomputes it
    }
    return good;
  }

  uint32_t read(uint32_t address, bool *good = nullptr) {
    uint32_t data;
    bool ok = access(false, address, 0, data);
    if (good) *good = ok;
    return data;
  }

  void expect_write(uint32_t address, uint32_t data, bool good, const char *what) {
    if (write(address, data) != good)
      fail("register", "%s: write %08x to %08x answered %s", what, data, address, good ? "error" : "done");
  }

  void write_sequence(int stream, uint32_t value) {
    auto &written = sequence_writes[stream];
    written.request = cycle + 1;
    expect_write(seq_address(stream), value, true, "SEQ");
    written.acknowledge = cycle;
    written.value = value;
    written.pending = true;
  }

  // CONFIGURATION
  void set_stream(int stream, int length, int header) {
    auto &s = settings[stream];
    s.length = length;
    s.header_length = header;
    for (int i = 0; i < TEMPLATE_BYTES; ++i) s.header[i] = uint8_t(random());
    s.first_sequence = uint32_t(random());
    next_sequence[stream] = s.first_sequence;
    // the port refuses a pair with H > L - 22, so the header goes to 0 first
    expect_write(header_address(stream), 0, true, "HEADER_LENGTH");
    expect_write(length_address(stream), length, true, "LENGTH");
    expect_write(header_address(stream), header, true, "HEADER_LENGTH");
    expect_write(seq_address(stream), s.first_sequence, true, "SEQ");
    for (int w = 0; w < TEMPLATE_BYTES / 4; ++w) {
      uint32_t word = 0;
      for (int b = 0; b < 4; ++b) word |= uint32_t(s.header[4 * w + b]) << (8 * b);
      expect_write(template_address(stream, w), word, true, "TEMPLATE");
    }
  }

  void set_calendar(int calendar, const Calendar &entries) {
    // clear first so that no client is ever in two slots
    for (int s = 0; s < VARIANT.slots; ++s)
      if (calendars[calendar][s] != NO_CLIENT) {
        if (write(cal_address(calendar, s), NO_CLIENT)) calendars[calendar][s] = NO_CLIENT;
        else fail("register", "calendar %d slot %d clear refused", calendar, s);
      }
    for (int s = 0; s < VARIANT.slots; ++s)
      if (entries[s] != NO_CLIENT) {
        if (write(cal_address(calendar, s), entries[s])) calendars[calendar][s] = entries[s];
        else fail("register", "calendar %d slot %d write refused", calendar, s);
      }
  }

  // The calendar in use cannot be written, so a new one goes in as the
  // standby calendar and a switch without acknowledge puts it in use.
  void install(const Calendar &entries) {
    set_calendar(!watch.in_use, entries);
    request_switch(false, 1);
    run_until_idle(3 * MULTIFRAME_CYCLES);
  }

  // DECODER
  Block block_at(int position) {
    Block block;
    block.sync = uint8_t(get_bits(top->tx_blocks, 66 * position, 2));
    block.payload = get_bits(top->tx_blocks, 66 * position + 2, 64);
    return block;
  }

  void observe() {
    std::array<int, 2> side = previous_side;
    for (int p = 0; p < 2; ++p) previous_side[p] = int(get_bits(top->tx_block_client, 7 * p, 7));
    Block b0 = block_at(0), b1 = block_at(1);
    bool overhead = is_overhead_pair(b0, b1);
    if (!frame_locked) {
      if (overhead) {
        frame_locked = true;
        next_overhead = cycle;
      } else {
        if (b0 != idle_block() || b1 != idle_block()) fail("frame", "blocks before the first overhead");
        return;
      }
    }
    if (cycle == next_overhead) {
      if (!overhead) {
        fail("frame", "no overhead at cycle %llu", (unsigned long long)cycle);
      } else {
        check_overhead(b0, b1);
      }
      next_overhead += FRAME_CYCLES;
      data_cycle = 0;
      return;
    }
    if (overhead || (b0.is_control() && b0.type() == TYPE_OVERHEAD) || (b1.is_control() && b1.type() == TYPE_OVERHEAD))
      fail("frame", "overhead block in a data cycle at %llu", (unsigned long long)cycle);
    for (int p = 0; p < 2; ++p) {
      int slot = VARIANT.slot_of(data_cycle, p);
      int client = calendars[calendar_in_use][slot];
      Block block = p ? b1 : b0;
      if (client == NO_CLIENT) {
        if (block != idle_block()) fail("idle", "slot %d without client carries %s", slot, block.text().c_str());
        if (side[p] != NO_CLIENT) fail("sideband", "slot %d without client names client %d", slot, side[p]);
      } else {
        if (side[p] != client) fail("sideband", "slot %d names client %d, not %d", slot, side[p], client);
        decode(client, p, block);
      }
    }
    ++data_cycle;
  }

  void decode(int client, int position, const Block &block) {
    auto &d = decoders[client];
    if (d.state == ClientDecoder::IN_PACKET && (d.last_cycle + 2 == cycle || d.last_cycle + 3 == cycle))
      returns[cycle - d.last_cycle - 2][position]++;
    d.last_cycle = cycle;
    d.last_position = position;

    if (!block.is_data() && !block.is_control()) {
      fail("header", "client %d block %s has a bad sync header", client, block.text().c_str());
      if (d.state == ClientDecoder::IN_PACKET) d.state = ClientDecoder::LOST_IN;
      else if (d.state != ClientDecoder::LOST_IN) d.state = ClientDecoder::LOST_OUT;
      return;
    }
    if (d.state == ClientDecoder::LOST_OUT) {
      // data after the damaged block means it was a start
      bool in_packet = block.is_data() || terminate_count(block.type()) >= 0;
      d.state = in_packet ? ClientDecoder::LOST_IN : ClientDecoder::READY;
    }
    if (d.state == ClientDecoder::LOST_IN) {
      bool end = block == idle_block() || block == start_block() || block.is_control();
      if (block.is_data()) return;
      if (end) lose_packet(client, d);
      if (terminate_count(block.type()) >= 0 && block.is_control()) {
        d.state = ClientDecoder::GAP;
        return;
      }
      d.state = ClientDecoder::READY;
    }

    if (block == start_block()) {
      if (d.state == ClientDecoder::IN_PACKET || d.state == ClientDecoder::GAP)
        fail("order", "client %d start without idle before it", client);
      d.state = ClientDecoder::IN_PACKET;
      d.bytes.clear();
      // the timestamp belongs to the builders' output, a cycle before the injector's
      d.start_time = (time_base + cycle - 1) & 0xFFFF'FFFF'FFFFull;
      d.start_cycle = cycle;
      return;
    }
    if (block == idle_block() || (block.is_control() && block.type() == 0x00 && block.payload == 0)) {
      if (block != idle_block()) fail("control", "client %d idle block with type 0x00", client);
      if (d.state == ClientDecoder::IN_PACKET) fail("order", "client %d idle inside a packet", client);
      d.state = ClientDecoder::READY;
      return;
    }
    if (d.state != ClientDecoder::IN_PACKET) {
      fail("order", "client %d block %s outside a packet", client, block.text().c_str());
      return;
    }
    if (block.is_data()) {
      for (int k = 0; k < 8; ++k) d.bytes.push_back(block.byte(k));
      if (d.bytes.size() > size_t(MAX_LENGTH)) {
        fail("order", "client %d packet runs past 9216 bytes", client);
        d.state = ClientDecoder::GAP;
      }
      return;
    }
    int count = terminate_count(block.type());
    if (count < 0) {
      fail("order", "client %d unknown block %s", client, block.text().c_str());
      return;
    }
    for (int k = 0; k < count; ++k) d.bytes.push_back(block.byte(k + 1));
    for (int k = count + 1; k < 8; ++k)
      if (block.byte(k)) fail("terminate", "client %d terminate byte %d not zero", client, k);
    d.state = ClientDecoder::GAP;
    check_packet(client, d);
  }

  // A packet lost to a bad sync header still used its number.
  void lose_packet(int client, ClientDecoder &d) {
    ++lost_packets;
    if (d.taken.empty()) return;
    next_sequence[d.taken.front()]++;
    d.taken.pop_front();
  }

  void check_packet(int client, ClientDecoder &d) {
    ++packets;
    const auto &frame = d.bytes;
    int taken = -1;
    if (d.taken.empty()) {
      fail("take", "client %d sent a packet it never took", client);
    } else {
      taken = d.taken.front();
      d.taken.pop_front();
    }
    Signature signature = parse_signature(frame);
    if (!signature.valid) {
      fail("signature", "client %d packet of %zu bytes has no valid signature", client, frame.size());
      if (taken >= 0) next_sequence[taken]++;
      return;
    }
    int stream = signature.stream;
    if (stream < 0 || stream >= STREAMS || VARIANT.client_of_stream(stream) != client) {
      fail("signature", "client %d carries stream %d", client, stream);
      return;
    }
    if (taken >= 0 && taken != stream) fail("take", "client %d took stream %d but sent %d", client, taken, stream);
    // an independent byte-serial FCS over the received frame
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t i = 0; i + 4 < frame.size(); ++i) crc = crc32_byte(crc, frame[i]);
    uint32_t sent = 0;
    for (int i = 0; i < 4; ++i) sent |= uint32_t(frame[frame.size() - 4 + i]) << (8 * i);
    if (sent != ~crc)
      fail("fcs", "stream %d length %zu FCS %08x, expected %08x", stream, frame.size(), sent, ~crc);
    if (int(frame.size()) != settings[stream].length)
      fail("length", "stream %d sent %zu bytes, expected %d", stream, frame.size(), settings[stream].length);
    // A packet that started while SEQ was written may carry either number.
    auto &written = sequence_writes[stream];
    if (written.pending) {
      if (d.start_cycle > written.acknowledge + 6 ||
          (d.start_cycle >= written.request && signature.sequence == written.value)) {
        next_sequence[stream] = written.value;
        written.pending = false;
      }
    }
    if (signature.sequence != next_sequence[stream])
      fail("sequence", "stream %d sequence %u, expected %u (packet %d of the stream)", stream, signature.sequence,
           next_sequence[stream], packets_of_stream[stream]);
    if (signature.timestamp != d.start_time)
      fail("timestamp", "stream %d timestamp %llx, start block at %llx", stream,
           (unsigned long long)signature.timestamp, (unsigned long long)d.start_time);
    // the sequence check above owns the number, so the bytes are compared with the one sent
    auto expected = build_frame(settings[stream], stream, signature.sequence, d.start_time);
    if (expected.size() == frame.size()) {
      for (size_t i = 0; i < frame.size(); ++i)
        if (frame[i] != expected[i]) {
          fail("bytes", "stream %d length %zu byte %zu is %02x, expected %02x", stream, frame.size(), i, frame[i],
               expected[i]);
          break;
        }
    }
    next_sequence[stream] = signature.sequence + 1;
    packets_of_stream[stream]++;
    packets_of_length[int(frame.size())]++;
  }

  // OVERHEAD
  void check_overhead(const Block &b0, const Block &b1) {
    Overhead oh;
    ++overheads;
    if (!decode_overhead(b0, b1, oh)) fail("overhead crc", "bad CRC at cycle %llu", (unsigned long long)cycle);
    if (b0.payload >> 46) fail("overhead", "reserved bits set in OH0 %s", b0.text().c_str());
    if (frame_index >= 0 && oh.frame_index != (frame_index + 1) % MULTIFRAME)
      fail("overhead", "frame index %d after %d", oh.frame_index, frame_index);
    if (frame_index < 0 && oh.frame_index != 0) fail("overhead", "first frame index %d", oh.frame_index);
    frame_index = oh.frame_index;

    // rebuilt with the reference encoder, which also checks every field position
    Overhead expected = oh;
    auto a = calendar_entries(VARIANT, calendars[0], oh.frame_index);
    auto b = calendar_entries(VARIANT, calendars[1], oh.frame_index);
    expected.a0 = a.first, expected.a1 = a.second, expected.b0 = b.first, expected.b1 = b.second;
    if (cycle > last_calendar_write + 16) {
      auto pair = encode_overhead(expected);
      if (pair.first != b0 || pair.second != b1)
        fail("overhead", "frame %d is %s %s, expected %s %s", oh.frame_index, b0.text().c_str(), b1.text().c_str(),
             pair.first.text().c_str(), pair.second.text().c_str());
    }
    // a field whose valid bit is clear is sent as zero
    if ((!oh.sr && (oh.src || oh.srn)) || (!oh.sp && oh.spc) || (!oh.sa && (oh.sac || oh.san)))
      fail("overhead", "frame %d carries fields without their valid bit: %s", oh.frame_index, b0.text().c_str());
    if (cycle > last_rx_change + 24 && oh.rdi != !(rx_locked_input && rx_aligned_input))
      fail("rdi", "RDI %d with lock %d and alignment %d", oh.rdi, rx_locked_input, rx_aligned_input);
    if (reply_known && cycle > last_delivery + 16 && cycle > last_rx_change + 24) {
      bool sa = reply_expected;
      if (oh.sa != sa || (sa && (oh.sac != reply_cal || oh.san != reply_number)))
        fail("far end", "sent SA %d SAC %d SAN %d, expected SA %d SAC %d SAN %d", oh.sa, oh.sac, oh.san, sa,
             reply_cal, reply_number);
      if (oh.sa) ++replies_seen;
    }
    watch_switch(oh);
    calendar_in_use = oh.calendar;
    last_overhead = oh;
    far_end_answer(oh);
  }

  // The far end takes our overhead and answers in its own, after a loop delay.
  void far_end_answer(const Overhead &oh) {
    uint64_t fields = TYPE_OVERHEAD | uint64_t(OH0_MARKER) << 8;
    bool sa = false, sac = false;
    int san = 0;
    if (far.stale) {
      sa = true, sac = far.stale_cal, san = far.stale_number;
    } else if (far.answer && oh.sr && far.ready[oh.src]) {
      sa = true, sac = oh.src, san = oh.srn;
    }
    fields |= uint64_t(sa) << 34 | uint64_t(sac) << 35 | uint64_t(san & 0xFF) << 36;
    fields |= uint64_t(far.request) << 24 | uint64_t(far.request_cal) << 25 | uint64_t(far.request_number & 0xFF) << 26;
    rx_queue.push_back({cycle + far.delay, fields});
  }

  void watch_switch(const Overhead &oh) {
    auto &w = watch;
    bool boundary = oh.frame_index == 0;
    // An overhead leaves about ten cycles after the calendar builds it, so one
    // that shows just after the request was built before it.
    bool before_request = w.phase == SwitchWatch::REQUEST && !oh.sr && cycle <= w.request_cycle + 12;
    if (before_request) {
      if (oh.sp || oh.calendar != w.in_use) fail("switch", "overhead before the request has SP %d C %d", oh.sp, oh.calendar);
      return;
    }
    if (w.phase == SwitchWatch::REQUEST && boundary) w.boundaries++;
    if (w.phase == SwitchWatch::IDLE) {
      if (oh.sr || oh.sp) fail("switch", "SR %d SP %d with no switch under way", oh.sr, oh.sp);
      if (oh.calendar != w.in_use) fail("switch", "C %d while %d is in use", oh.calendar, w.in_use);
      return;
    }
    bool target = !w.in_use;
    if (w.phase == SwitchWatch::ANNOUNCE && boundary) {
      if (w.announce_frames != MULTIFRAME) fail("switch", "announced for %d frames", w.announce_frames);
      if (oh.calendar != target || oh.sr || oh.sp)
        fail("switch", "switch frame has C %d SR %d SP %d", oh.calendar, oh.sr, oh.sp);
      w.in_use = target;
      w.phase = SwitchWatch::IDLE;
      w.switches++;
      return;
    }
    if (oh.calendar != w.in_use) fail("switch", "C changed before the switch frame");
    if (!oh.sr || oh.src != target || oh.srn != w.number)
      fail("switch", "request fields SR %d SRC %d SRN %d, expected 1 %d %d", oh.sr, oh.src, oh.srn, target, w.number);
    if (w.phase == SwitchWatch::REQUEST) {
      bool due;
      if (w.ack_mode) {
        // an acknowledge counts from the first boundary that is clearly after it
        due = w.ack_cycle && boundary && cycle > w.ack_cycle + 24;
        bool possible = w.ack_cycle && boundary && cycle > w.ack_cycle;
        if (oh.sp && !possible) fail("switch", "announce without an acknowledge at frame %d", oh.frame_index);
        if (!oh.sp && due) fail("switch", "no announce at the first boundary after the acknowledge");
      } else {
        due = boundary && w.boundaries == std::max(1, w.wait);
        if (oh.sp != due) fail("switch", "SP %d at boundary %d of %d without acknowledge", oh.sp, w.boundaries, w.wait);
      }
      if (oh.sp) {
        w.phase = SwitchWatch::ANNOUNCE;
        w.announce_frames = 0;
      }
    }
    if (w.phase == SwitchWatch::ANNOUNCE) {
      if (!oh.sp || oh.spc != target) fail("switch", "announce fields SP %d SPC %d", oh.sp, oh.spc);
      w.announce_frames++;
    } else if (oh.sp) {
      fail("switch", "SP during the request");
    }
  }

  // Called for the acknowledges the far end sends, to know when a matching one left.
  void note_acknowledges() {
    if (watch.phase != SwitchWatch::REQUEST || !watch.ack_mode || watch.ack_cycle) return;
    if (rx_pulse && top->oh_rx_valid && rx_locked_input && rx_aligned_input && cycle > last_rx_change + 8) {
      uint64_t f = top->oh_rx_fields;
      bool sa = (f >> 34) & 1, sac = (f >> 35) & 1;
      int san = int((f >> 36) & 0xFF);
      if (sa && sac == !watch.in_use && san == watch.number) watch.ack_cycle = cycle;
    }
  }

  void request_switch(bool ack_mode, int wait) {
    uint32_t control = 1u | (ack_mode ? 2u : 0u) | uint32_t(wait) << 8;
    bool good = write(CAL_CONTROL, control);
    if (!good) {
      fail("switch", "request refused");
      return;
    }
    watch.phase = SwitchWatch::REQUEST;
    watch.number = (watch.number + 1) & 0xFF;
    watch.ack_mode = ack_mode;
    watch.wait = wait;
    watch.request_cycle = cycle;
    watch.ack_cycle = 0;
    watch.boundaries = 0;
  }

  // Runs until just after an overhead with the given frame index.
  void run_to_frame(int index) {
    for (int i = 0; i < 2 * MULTIFRAME_CYCLES; ++i) {
      step();
      if (cycle == next_overhead - FRAME_CYCLES + 3 && frame_index == index) return;
    }
    fail("frame", "frame %d never came", index);
  }

  void run_until_idle(uint64_t limit) {
    for (uint64_t i = 0; i < limit && watch.phase != SwitchWatch::IDLE; ++i) step();
    if (watch.phase != SwitchWatch::IDLE) fail("switch", "switch %d did not finish", watch.number);
  }
};

// SCENARIOS
static Calendar identity() { return identity_calendar(VARIANT); }

// Calendar B reverses A, so every client moves to the other position and the
// clients of the last pair come back two cycles after their last block.
static Calendar reversed(const Calendar &a) {
  Calendar b(a.size());
  for (size_t s = 0; s < a.size(); ++s) b[s] = a[a.size() - 1 - s];
  return b;
}

static void enable_all(Bench &bench) {
  for (int c = 0; c < CLIENTS; ++c) {
    bench.enabled[c].clear();
    for (int k = 0; k < VARIANT.streams_in_client(c); ++k) bench.enabled[c].push_back(VARIANT.stream_of(c, k));
  }
}

static int header_for(Bench &bench, int length) {
  int limit = std::min(TEMPLATE_BYTES, length - 22);
  return int(bench.random() % (limit + 1));
}

static void configure_lengths(Bench &bench, const std::vector<int> &lengths) {
  for (int s = 0; s < STREAMS; ++s) {
    int length = lengths[s % lengths.size()];
    bench.set_stream(s, length, header_for(bench, length));
  }
}

// Every length from 64 to 200 and some long ones, checked byte for byte.
static void test_packets(Bench &bench, int argc_extra) {
  (void)argc_extra;
  std::vector<int> lengths;
  for (int l = 64; l <= 200; ++l) lengths.push_back(l);
  // the tail of the stream list takes long frames
  int long_lengths[] = {201, 255, 511, 594, 1023, 1500, 1518, 1519, 2047, 4093, 8191, 9209, 9215, 9216};
  std::vector<int> all(STREAMS);
  for (int s = 0; s < STREAMS; ++s) all[s] = s < 137 ? 64 + s : long_lengths[(s - 137) % 14];
  // spread so no client holds only long streams
  std::vector<int> order(STREAMS);
  for (int s = 0; s < STREAMS; ++s) order[s] = all[(s * 37) % STREAMS];
  configure_lengths(bench, order);
  enable_all(bench);
  bench.install(identity());

  uint64_t cycles = TX_VARIANT == 0 ? 260000 : 600000;
  bench.run(cycles);

  int missing = 0;
  for (int l = 64; l <= 200; ++l)
    if (!bench.packets_of_length.count(l)) ++missing;
  char detail[160];
  std::snprintf(detail, sizeof detail, "(%d packets, %d of the lengths 64 to 200 missing)", bench.packets, missing);
  verdict("every length 64 to 200 sent and checked", missing == 0 && bench.packets > 1000, detail);
  int long_seen = 0;
  for (int l : long_lengths)
    if (bench.packets_of_length.count(l)) ++long_seen;
  std::snprintf(detail, sizeof detail, "(%d of 14 long lengths)", long_seen);
  verdict("long lengths sent and checked", long_seen >= 12, detail);
  int silent = 0, ninth_packets = 0;
  for (int s = 0; s < STREAMS; ++s) {
    if (!bench.packets_of_stream[s]) ++silent;
    if (s >= BASE_STREAMS) ninth_packets += bench.packets_of_stream[s];
  }
  std::snprintf(detail, sizeof detail, "(%d of %d streams silent, %d packets of streams 160 and up)", silent, STREAMS,
                ninth_packets);
  verdict("every stream sent and checked", silent == 0 && (STREAMS == BASE_STREAMS || ninth_packets > 0), detail);
  int starts = 0;
  bool counts_match = true;
  for (int s = 0; s < STREAMS; ++s) {
    starts += bench.tx_starts_of_stream[s];
    int open = bench.tx_starts_of_stream[s] - bench.packets_of_stream[s];
    if (open < 0 || open > 1) counts_match = false;
  }
  verdict("tx_start pulses match the packets sent", counts_match && starts > 0);
}

static void check_calendar_in_use(Bench &bench) {
  uint32_t status = bench.read(CAL_STATUS);
  if (bool(status & 1) != bench.watch.in_use)
    fail("switch", "CAL_STATUS in use %d, expected %d", status & 1, bench.watch.in_use);
}

static void setup_switch_traffic(Bench &bench) {
  // The longest header each length allows, so that a client moved mid-packet
  // is often still in its template, where a stale block index shows.
  std::vector<int> lengths = {64, 1518, 594, 141, 200, 100, 1500, 333};
  for (int s = 0; s < STREAMS; ++s) {
    int length = lengths[s % lengths.size()];
    bench.set_stream(s, length, std::min(TEMPLATE_BYTES, length - 22));
  }
  enable_all(bench);
  Calendar first = identity();
  first[3] = NO_CLIENT;  // client 3 joins only with the second calendar
  bench.install(first);
  // The clients of the last two pairs come back in the first two pairs three
  // cycles after their last block, at the other position or the same one.
  // Switching back brings the last pair back after two cycles.
  int last = VARIANT.slots - 1;
  Calendar second = reversed(identity());
  second[0] = uint8_t(last - 2);
  second[1] = uint8_t(last - 3);
  second[2] = uint8_t(last);
  second[3] = uint8_t(last - 1);
  second[VARIANT.slots - 6] = NO_CLIENT;  // client 5 leaves with it
  bench.set_calendar(!bench.watch.in_use, second);
  bench.run(2 * MULTIFRAME_CYCLES);
}

// A switch with acknowledge, a second one straight after it with a stale
// acknowledge still on the line, and the far end's own readiness.
static void test_switch_ack(Bench &bench) {
  setup_switch_traffic(bench);
  bench.each_cycle = [&bench] { bench.note_acknowledges(); };
  int switches = bench.watch.switches;
  bool first = bench.watch.in_use;

  // first switch: the far end is not ready for two multiframes
  bench.far.ready[!first] = false;
  bench.run_to_frame(5);
  bench.request_switch(true, 1);
  bench.run(MULTIFRAME_CYCLES / 2);
  uint32_t status = bench.read(CAL_STATUS);
  verdict("CAL_STATUS shows the request", ((status >> 1) & 3) == 1 && ((status >> 8) & 0xFF) == uint32_t(bench.watch.number));
  bench.run(2 * MULTIFRAME_CYCLES);
  verdict("no announce while the far end is not ready", bench.watch.phase == SwitchWatch::REQUEST);
  bench.expect_write(cal_address(!first, 0), NO_CLIENT, false, "calendar write during a switch");
  bench.expect_write(cal_address(first, 0), NO_CLIENT, false, "calendar write during a switch");
  bench.expect_write(CAL_CONTROL, 3, false, "second request during a switch");
  bench.far.ready[!first] = true;
  bench.run_until_idle(5 * MULTIFRAME_CYCLES);
  verdict("switch with acknowledge", bench.watch.switches == switches + 1 && bench.watch.in_use == !first);
  status = bench.read(CAL_STATUS);
  verdict("CAL_STATUS shows the new calendar and the switch done",
          bool(status & 1) == !first && ((status >> 16) & 1) == 1 && ((status >> 1) & 3) == 0);
  status = bench.read(CAL_STATUS);
  verdict("switch-done bit clears on read", ((status >> 16) & 1) == 0);

  // Back to back: the far end keeps sending the acknowledge of the last switch
  // for two multiframes after the new request, which must not count.
  bench.far.stale = true;
  bench.far.stale_cal = bench.watch.in_use;
  bench.far.stale_number = bench.watch.number;
  bench.run_to_frame(20);
  bench.request_switch(true, 1);
  bench.run(2 * MULTIFRAME_CYCLES);
  verdict("old acknowledge ignored by the next switch", bench.watch.phase == SwitchWatch::REQUEST);
  bench.far.stale = false;
  bench.run_until_idle(5 * MULTIFRAME_CYCLES);
  verdict("switch back", bench.watch.switches == switches + 2 && bench.watch.in_use == first);

  // a third one straight away, acknowledged at once
  bench.request_switch(true, 1);
  bench.run_until_idle(5 * MULTIFRAME_CYCLES);
  verdict("third switch back to back", bench.watch.switches == switches + 3 && bench.watch.in_use == !first);
  check_calendar_in_use(bench);

  // eight more, each of which moves the clients of the last pairs mid-packet
  for (int i = 0; i < 8; ++i) {
    bench.request_switch(true, 1);
    bench.run_until_idle(5 * MULTIFRAME_CYCLES);
  }
  verdict("eight more switches back to back", bench.watch.switches == switches + 11 && bench.watch.in_use == !first);
  check_calendar_in_use(bench);
  bench.run(2 * MULTIFRAME_CYCLES);

  char detail[120];
  auto &r = bench.returns;
  std::snprintf(detail, sizeof detail, "(after two cycles to positions 0 and 1: %d %d, after three: %d %d)", r[0][0],
                r[0][1], r[1][0], r[1][1]);
  verdict("clients moved mid-packet returned two and three cycles after their last block",
          r[0][0] > 0 && r[0][1] > 0 && r[1][0] > 0 && r[1][1] > 0, detail);
  verdict("packets carried on across the switches", bench.packets > 200);
}

static void test_switch_no_ack(Bench &bench) {
  setup_switch_traffic(bench);
  int switches = bench.watch.switches;
  bench.far.answer = false;
  bench.run_to_frame(12);
  bench.request_switch(false, 2);
  bench.run_until_idle(6 * MULTIFRAME_CYCLES);
  verdict("switch without acknowledge after two boundaries", bench.watch.switches == switches + 1);
  bench.request_switch(false, 0);  // a wait of 0 counts as 1
  bench.run_until_idle(6 * MULTIFRAME_CYCLES);
  verdict("back-to-back switch without acknowledge", bench.watch.switches == switches + 2);
  check_calendar_in_use(bench);
  bench.run(MULTIFRAME_CYCLES);
  verdict("packets carried on across the switches", bench.packets > 200);
}

// Acknowledges that must not count: old switch number, wrong calendar, taken
// while receive is not aligned or not frame locked.
static void test_stale_ack(Bench &bench) {
  setup_switch_traffic(bench);
  bench.each_cycle = [&bench] { bench.note_acknowledges(); };
  int switches = bench.watch.switches;
  bool target = !bench.watch.in_use;
  bench.far.stale = true;
  bench.run_to_frame(7);
  bench.request_switch(true, 1);
  int number = bench.watch.number;

  bench.far.stale_cal = target;
  bench.far.stale_number = number - 1;
  bench.run(MULTIFRAME_CYCLES + MULTIFRAME_CYCLES / 2);
  uint32_t old_status = bench.read(OH_STATUS);
  bench.far.stale_cal = !target;
  bench.far.stale_number = number;
  bench.run(MULTIFRAME_CYCLES + MULTIFRAME_CYCLES / 2);
  bench.far.stale_cal = target;  // right acknowledge, receive not aligned
  bench.rx_aligned_input = false;
  bench.last_rx_change = bench.cycle;
  bench.run(MULTIFRAME_CYCLES + MULTIFRAME_CYCLES / 2);
  bench.rx_aligned_input = true;  // and then not frame locked
  bench.rx_locked_input = false;
  bench.last_rx_change = bench.cycle;
  bench.run(MULTIFRAME_CYCLES + MULTIFRAME_CYCLES / 2);
  verdict("stale, wrong and unaligned acknowledges ignored", bench.watch.phase == SwitchWatch::REQUEST);
  uint32_t oh_status = bench.read(OH_STATUS);
  verdict("OH_STATUS holds the last good overhead's acknowledge",
          (old_status & 1) == 1 && bool((old_status >> 1) & 1) == target &&
              ((old_status >> 2) & 0xFF) == uint32_t((number - 1) & 0xFF) && (oh_status & 1) == 1 &&
              bool((oh_status >> 1) & 1) == !target && ((oh_status >> 2) & 0xFF) == uint32_t(number));
  bench.rx_locked_input = true;
  bench.last_rx_change = bench.cycle;
  bench.run_until_idle(5 * MULTIFRAME_CYCLES);
  verdict("switch goes on after a good acknowledge", bench.watch.switches == switches + 1);
  bench.run(MULTIFRAME_CYCLES);
  verdict("packets carried on", bench.packets > 100);
}

// Our lane as the far end: acknowledge only the request on the line, and only
// for a receive calendar marked ready. Every overhead is compared with the
// acknowledge the bench expects from the last request it delivered.
static void test_far_end(Bench &bench) {
  setup_switch_traffic(bench);
  bench.far.answer = false;
  bench.expect_write(RX_CAL_READY, 1, true, "RX_CAL_READY");
  bench.run(MULTIFRAME_CYCLES / 4);
  bench.far.request = true;  // asks for B, which is not ready
  bench.far.request_cal = true;
  bench.far.request_number = 7;
  bench.run(MULTIFRAME_CYCLES / 4);
  int before_ready = bench.replies_seen;
  bench.expect_write(RX_CAL_READY, 3, true, "RX_CAL_READY");
  bench.run(MULTIFRAME_CYCLES / 4);
  int after_ready = bench.replies_seen;
  uint32_t ready = bench.read(RX_CAL_READY);
  bench.far.request = false;  // the request leaves the line
  bench.run(MULTIFRAME_CYCLES / 4);
  int after_withdraw = bench.replies_seen;
  bench.run(MULTIFRAME_CYCLES / 4);
  bool quiet = bench.replies_seen == after_withdraw;
  bench.far.request = true;  // asks for A with number 8
  bench.far.request_cal = false;
  bench.far.request_number = 8;
  bench.run(MULTIFRAME_CYCLES / 4);
  verdict("RX_CAL_READY reads back", ready == 3);
  verdict("no acknowledge for a calendar that is not ready", before_ready == 0);
  verdict("acknowledge sent once the calendar is ready", after_ready > before_ready + 5);
  verdict("acknowledge dropped with the request", quiet && bench.replies_seen > after_withdraw);
  verdict("far-end acknowledge fields match the request on the line", failure_counts["far end"] == 0);
}

// Register rules of both windows.
static void test_registers(Bench &bench) {
  bench.expect_write(cal_address(0, 0), 0, false, "write to calendar A in use after reset");
  enable_all(bench);
  configure_lengths(bench, {64, 100, 1518});
  bench.install(identity());
  bench.run(1000);

  // calendars
  int used = bench.watch.in_use, standby = !used;
  bench.expect_write(cal_address(used, 1), NO_CLIENT, false, "write to the calendar in use");
  bench.expect_write(cal_address(standby, 0), 4, true, "standby calendar");
  bench.calendars[standby][0] = 4;
  bench.expect_write(cal_address(standby, 1), 4, false, "client already in another slot");
  bench.expect_write(cal_address(standby, 1), CLIENTS, false, "client number beyond the variant");
  bench.expect_write(cal_address(standby, 0), 4, true, "same client into its own slot");
  bench.expect_write(cal_address(standby, 0), NO_CLIENT, true, "clear slot");
  bench.calendars[standby][0] = NO_CLIENT;
  bench.expect_write(cal_address(standby, 1), 4, true, "client free again");
  bench.calendars[standby][1] = 4;
  bool good;
  uint32_t entry = bench.read(cal_address(standby, 1), &good);
  verdict("standby calendar entry reads back", good && entry == 4);
  entry = bench.read(cal_address(used, VARIANT.slots - 1), &good);
  verdict("calendar in use reads", good && entry == uint32_t(VARIANT.slots - 1));
  bench.read(cal_address(0, VARIANT.slots), &good);
  bool beyond = !good;
  bench.read(CALENDAR_BASE + 0x10, &good);
  verdict("unknown calendar addresses answer an error", beyond && !good);
  bench.expect_write(CAL_CONTROL, 0x0302, true, "CAL_CONTROL settings");
  uint32_t control = bench.read(CAL_CONTROL);
  verdict("CAL_CONTROL reads back", control == 0x0302);

  // builder settings
  bench.expect_write(length_address(0), 63, false, "LENGTH below 64");
  bench.expect_write(length_address(0), 9217, false, "LENGTH above 9216");
  bench.expect_write(header_address(0), TEMPLATE_BYTES + 1, false, "HEADER_LENGTH beyond the template");
  // stream 0 has L = 64: H may reach 42, and L may not drop below H + 22.
  // Streams 0 and 3 stop first, so no packet is under way while they change.
  for (int stream : {0, 3}) {
    auto &list = bench.enabled[VARIANT.client_of_stream(stream)];
    list.erase(std::remove(list.begin(), list.end(), stream), list.end());
  }
  bench.run(TX_VARIANT == 0 ? 6000 : 24000);
  bench.expect_write(header_address(0), 43, false, "HEADER_LENGTH above L - 22");
  bench.expect_write(header_address(0), 42, true, "HEADER_LENGTH at L - 22");
  bench.expect_write(length_address(3), 64, true, "LENGTH");
  bench.expect_write(header_address(3), 42, true, "HEADER_LENGTH");
  bench.expect_write(length_address(3), 80, true, "LENGTH above H + 22");
  bench.expect_write(header_address(3), 58, true, "HEADER_LENGTH at the new L - 22");
  bench.expect_write(length_address(3), 79, false, "LENGTH below H + 22");
  bench.settings[0].header_length = 42;
  bench.settings[3].length = 80;
  bench.settings[3].header_length = 58;
  enable_all(bench);
  bench.expect_write(BUILDER_BASE + 16 * STREAMS, 64, false, "stream beyond the last");
  bench.expect_write(BUILDER_BASE + 12, 0, false, "fourth word of a stream");
  bench.expect_write(BUILDER_BASE + 0x8000 + STREAMS * TEMPLATE_BYTES, 0, false, "template beyond the last stream");
  uint32_t length = bench.read(length_address(1));
  uint32_t header = bench.read(header_address(1));
  uint32_t word = bench.read(template_address(1, 3));
  uint32_t expected_word = 0;
  for (int b = 0; b < 4; ++b) expected_word |= uint32_t(bench.settings[1].header[12 + b]) << (8 * b);
  verdict("LENGTH, HEADER_LENGTH and TEMPLATE read back",
          length == uint32_t(bench.settings[1].length) && header == uint32_t(bench.settings[1].header_length) &&
              word == expected_word);

  // every stream, so that a stream aliased onto another shows
  int wrong = 0, first_wrong = -1;
  for (int stream = 0; stream < STREAMS; ++stream) {
    const auto &settings = bench.settings[stream];
    int last_word = TEMPLATE_BYTES / 4 - 1;
    uint32_t expected_first = 0, expected_last = 0;
    for (int b = 0; b < 4; ++b) {
      expected_first |= uint32_t(settings.header[b]) << (8 * b);
      expected_last |= uint32_t(settings.header[4 * last_word + b]) << (8 * b);
    }
    bool same = bench.read(length_address(stream)) == uint32_t(settings.length) &&
                bench.read(header_address(stream)) == uint32_t(settings.header_length) &&
                bench.read(template_address(stream, 0)) == expected_first &&
                bench.read(template_address(stream, last_word)) == expected_last;
    if (!same && !wrong++) first_wrong = stream;
  }
  char readback[80];
  if (wrong) std::snprintf(readback, sizeof readback, "(%d of %d streams differ, the first %d)", wrong, STREAMS, first_wrong);
  else std::snprintf(readback, sizeof readback, "(%d streams)", STREAMS);
  verdict("settings and template of every stream read back", wrong == 0, readback);

  // SEQ wraps, and reads the next number once the client has stopped. The
  // client serves only these two streams meanwhile, and the second is its
  // last, which is stream 160 in A.
  int client = VARIANT.client_of_stream(6);
  int streams[] = {6, VARIANT.stream_of(client, VARIANT.streams_in_client(client) - 1)};
  for (int stream : streams) bench.write_sequence(stream, 0xFFFFFFFE);
  bench.enabled[client].assign(std::begin(streams), std::end(streams));
  bench.run(TX_VARIANT == 0 ? 40000 : 80000);
  bench.enabled[client].clear();
  bench.run(4000);
  for (int stream : streams) {
    uint32_t sequence = bench.read(seq_address(stream));
    char detail[80];
    std::snprintf(detail, sizeof detail, "(stream %d, %d packets)", stream, bench.packets_of_stream[stream]);
    verdict("SEQ reads the next number and wraps",
            sequence == bench.next_sequence[stream] && bench.packets_of_stream[stream] > 2 &&
                bench.decoders[client].taken.empty(),
            detail);
  }
  bench.run(2000);
}

// A start decided at x writes the next number at x + 2, and the live-value
// table holds that write in its own copy at x + 3, when a SEQ read requested
// at x + 1 reads the table. The read is made only where the stream's previous
// write came through the other port, so its live flag names the wrong bank.
// The second calendar reverses the first and moves every client to the other
// position, so both ports are read this way.
static void test_seq_after_start(Bench &bench) {
  configure_lengths(bench, {64, 100, 141, 200});
  enable_all(bench);
  bench.install(identity());

  std::vector<int> last_port(STREAMS, 1);  // configuration wrote every SEQ through port 1
  int due_stream = -1, due_position = 0;
  bench.each_cycle = [&] {
    for (int p = 0; p < 2; ++p) {
      if (!get_bits(bench.top->tx_start_valid, p, 1)) continue;
      int stream = int(get_bits(bench.top->tx_start_stream, 8 * p, 8));
      if (stream >= STREAMS) continue;
      if (last_port[stream] != p && due_stream < 0) due_stream = stream, due_position = p;
      last_port[stream] = p;
    }
  };

  int reads[2] = {0, 0};  // by the position of the start
  auto read_after_starts = [&](int wanted_0, int wanted_1) {
    int wanted[2] = {wanted_0, wanted_1};
    int limit = TX_VARIANT == 0 ? 40000 : 160000;
    for (int i = 0; i < limit && (reads[0] < wanted[0] || reads[1] < wanted[1]); ++i) {
      due_stream = -1;
      bench.step();
      if (due_stream < 0 || reads[due_position] >= wanted[due_position]) continue;
      // the start is shown at x + 1, so the request goes out in this cycle
      int stream = due_stream, position = due_position;
      uint32_t expected = bench.next_sequence[stream] + 1;
      bool good;
      uint32_t value = bench.read(seq_address(stream), &good);
      if (!good || value != expected)
        fail("sequence read", "stream %d started at position %d, SEQ read %u, expected %u", stream, position, value,
             expected);
      reads[position]++;
    }
  };

  // with the identity only the first start of a stream at position 0 qualifies
  read_after_starts(6, 0);
  int identity_reads = reads[0] + reads[1];
  bench.install(reversed(identity()));
  reads[0] = reads[1] = 0;
  read_after_starts(6, 6);
  bench.each_cycle = nullptr;
  bench.run(TX_VARIANT == 0 ? 4000 : 16000);

  char detail[120];
  std::snprintf(detail, sizeof detail, "(%d reads with the first calendar, then %d and %d at positions 0 and 1)",
                identity_reads, reads[0], reads[1]);
  verdict("SEQ read in the cycle of the live-value table's late write returns the next number",
          identity_reads >= 6 && reads[0] >= 6 && reads[1] >= 6 && failure_counts["sequence read"] == 0, detail);
  verdict("packets carried on", bench.packets > 100);
}

// Every kind of the error injector, each checked against the errors it must
// cause in the decoder and nothing else.
static const uint32_t INJECT = 0x00050000, INJECT_MASK = 0x00050004, INJECTED = 0x00050008;

static void inject(Bench &bench, const char *name, int kind, int client, int count,
                   std::map<std::string, int> expected, bool mid_packet) {
  auto &d = bench.decoders[client];
  // block kinds that must land on data blocks wait until the packet has room
  for (int i = 0; mid_packet && i < 100000; ++i) {
    if (d.state == ClientDecoder::IN_PACKET && !d.taken.empty() &&
        int(d.bytes.size()) + 300 < bench.settings[d.taken.front()].length)
      break;
    bench.step();
  }
  auto counts = failure_counts;
  int failures_before = failures;
  int lost_before = bench.lost_packets;
  expecting = true;
  uint32_t before = bench.read(INJECTED);
  bench.expect_write(INJECT, uint32_t(kind) | uint32_t(client) << 3 | 1u << 15 | uint32_t(count) << 16, true,
                     "INJECT");
  uint32_t setting = 1u << 15;
  for (int i = 0; i < 200 && (setting >> 15) & 1; ++i) {
    bench.run(200);
    setting = bench.read(INJECT);
  }
  // let the damaged packets finish
  bench.run(TX_VARIANT == 0 ? 4000 : 16000);
  expecting = false;
  uint32_t after = bench.read(INJECTED);

  bool good = !((setting >> 15) & 1) && after - before == uint32_t(count + 1);
  std::string detail = "(injected " + std::to_string(after - before);
  for (auto &entry : failure_counts) {
    int delta = entry.second - counts[entry.first];
    int due = expected.count(entry.first) ? expected[entry.first] : 0;
    if (delta || due) detail += ", " + entry.first + " " + std::to_string(delta) + " of " + std::to_string(due);
    if (delta != due) good = false;
  }
  for (auto &entry : expected)
    if (!failure_counts.count(entry.first)) good = false;
  if (kind == 2) {
    detail += ", lost " + std::to_string(bench.lost_packets - lost_before);
    if (bench.lost_packets - lost_before != 1) good = false;
  }
  detail += ")";
  failure_counts = counts;
  failures = failures_before;
  verdict(name, good, detail.c_str());
}

static void test_inject(Bench &bench) {
  for (int s = 0; s < STREAMS; ++s) {
    int client = VARIANT.client_of_stream(s);
    int length = client == 1 ? 1518 : client == 2 ? 64 : (s % 2 ? 594 : 100);
    bench.set_stream(s, length, client == 1 ? 14 : header_for(bench, length));
  }
  enable_all(bench);
  bench.install(identity());
  bench.run(MULTIFRAME_CYCLES);

  inject(bench, "FCS error on three packets", 1, 2, 2, {{"fcs", 3}, {"bytes", 3}}, false);
  inject(bench, "sync header error on three blocks", 2, 1, 2, {{"header", 3}}, true);
  inject(bench, "control code error on three idle blocks", 3, 2, 2, {{"control", 3}}, false);
  bench.expect_write(INJECT_MASK, 0x00000100, true, "INJECT_MASK");
  inject(bench, "bit error in one data block", 4, 1, 0, {{"fcs", 1}, {"bytes", 1}}, true);
  inject(bench, "sequence skip on two packets", 5, 2, 1, {{"sequence", 2}}, false);
  inject(bench, "sequence repeat on two packets", 6, 2, 1, {{"sequence", 2}}, false);
  inject(bench, "overhead CRC error on three overheads", 7, 0, 2, {{"overhead crc", 3}, {"overhead", 3}}, false);

  uint32_t mask = bench.read(INJECT_MASK);
  bool good;
  bench.read(INJECTED + 4, &good);
  bool unknown = !good;
  bench.write(INJECTED, 0);
  verdict("injector registers read back and refuse the rest", mask == 0x100 && unknown && !bench.write(INJECTED, 0));
  bench.run(MULTIFRAME_CYCLES);
}

// TOP
int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  std::string test = argc > 1 ? argv[1] : "packets";
  Bench bench;
  bench.reset();
  bench.run(10);

  if (test == "packets") test_packets(bench, 0);
  else if (test == "switch_ack") test_switch_ack(bench);
  else if (test == "switch_no_ack") test_switch_no_ack(bench);
  else if (test == "stale_ack") test_stale_ack(bench);
  else if (test == "far_end") test_far_end(bench);
  else if (test == "registers") test_registers(bench);
  else if (test == "seq_after_start") test_seq_after_start(bench);
  else if (test == "inject") test_inject(bench);
  else {
    std::printf("FAIL unknown test %s\n", test.c_str());
    return 2;
  }

  // every check of the decoder is counted here
  const char *checks[] = {"frame", "overhead", "overhead crc", "idle", "sideband", "order", "terminate", "signature",
                          "take", "fcs", "length", "sequence", "timestamp", "bytes", "rdi", "far end", "switch",
                          "register", "header", "control"};
  int decoder_failures = 0;
  for (auto check : checks) decoder_failures += failure_counts[check];
  char detail[120];
  std::snprintf(detail, sizeof detail, "(%d packets, %d overheads, %d errors)", bench.packets, bench.overheads,
                decoder_failures);
  verdict("stream decoded without error", decoder_failures == 0 && bench.overheads > 10, detail);
  for (auto &entry : failure_counts)
    if (entry.second) std::printf("note %s errors: %d\n", entry.first.c_str(), entry.second);
  std::printf("note %s variant %s: %d passed, %d failed\n", test.c_str(),
              VARIANT.name().c_str(), passes, failures);
  return failures ? 1 : 0;
}
