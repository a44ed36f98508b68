#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <utility>
#include <vector>

namespace lane {

constexpr int MAX_STREAMS = 176;  // size of per-stream tables; a variant has streams()
constexpr int BASE_STREAMS = 160;
constexpr int MULTIFRAME = 40;
constexpr int LINK_FRAME = 32;
constexpr int PAIRS = 19;
constexpr int SEQ_WINDOW = 64;
constexpr uint8_t NO_CLIENT = 0x7F;

constexpr uint8_t SYNC_CONTROL = 1;  // bit 0 = 1, bit 1 = 0
constexpr uint8_t SYNC_DATA = 2;     // bit 0 = 0, bit 1 = 1

constexpr uint8_t TYPE_IDLE = 0x1E;
constexpr uint8_t TYPE_START = 0x78;
constexpr uint8_t TYPE_OVERHEAD = 0x4B;
constexpr uint8_t OH0_MARKER = 0xC5;
constexpr uint8_t OH1_MARKER = 0x3A;
constexpr uint8_t LINK_SYNC = 0xA7;

// Seven-bit line words, bit 0 sent first.
constexpr uint8_t TRAIN_WORD = 0x0F;  // 1111000
constexpr uint8_t TRAIN_MARK = 0x55;  // 1010101
constexpr uint8_t CLOCK_WORD = 0x63;  // 1100011

// VARIANT
struct Variant {
  int variant = 0;
  int slots = 20;
  int per_client = 9;       // most streams of one client
  int base_per_client = 8;  // streams of a client below stream 160
  int stream_count = 176;
  int template_bytes = 128;
  int data_cycles = 10240;

  static Variant make(int variant, int data_cycles);
  int clients() const { return slots; }
  int streams() const { return stream_count; }
  int frame_cycles() const { return data_cycles + 1; }
  int slot_of(int data_cycle, int position) const { return (2 * data_cycle + position) % slots; }

  // Streams below 160 are (s / base_per_client, s mod base_per_client), and
  // stream 160 + c is index base_per_client of client c.
  int streams_in_client(int client) const {
    return client < stream_count - BASE_STREAMS ? base_per_client + 1 : base_per_client;
  }
  int client_of_stream(int stream) const {
    return stream < BASE_STREAMS ? stream / base_per_client : stream - BASE_STREAMS;
  }
  int index_of_stream(int stream) const {
    return stream < BASE_STREAMS ? stream % base_per_client : base_per_client;
  }
  int stream_of(int client, int index) const {
    return index < base_per_client ? client * base_per_client + index : BASE_STREAMS + client;
  }
  std::string name() const { return variant == 0 ? "A" : "B"; }
};

// BLOCKS
struct Block {
  uint8_t sync = SYNC_CONTROL;
  uint64_t payload = TYPE_IDLE;

  bool is_data() const { return sync == SYNC_DATA; }
  bool is_control() const { return sync == SYNC_CONTROL; }
  uint8_t type() const { return uint8_t(payload); }
  uint8_t byte(int k) const { return uint8_t(payload >> (8 * k)); }
  bool operator==(const Block &other) const { return sync == other.sync && payload == other.payload; }
  bool operator!=(const Block &other) const { return !(*this == other); }
  std::string text() const;
};

Block idle_block();
Block start_block();
Block data_block(const uint8_t *bytes);
Block terminate_block(int count, const uint8_t *bytes);
int terminate_count(uint8_t type);  // -1 when not a terminate type
uint8_t terminate_type(int count);

// LINE WORDS
struct Word {
  std::array<uint64_t, 3> bits{};

  bool get(int i) const { return (bits[i >> 6] >> (i & 63)) & 1; }
  void set(int i, bool value) {
    if (value) bits[i >> 6] |= uint64_t(1) << (i & 63);
    else bits[i >> 6] &= ~(uint64_t(1) << (i & 63));
  }
  uint8_t pair(int k) const;
  void set_pair(int k, uint8_t value);
  bool operator==(const Word &other) const { return bits == other.bits; }
};

Word pack_word(const Block &position0, const Block &position1, bool align);
void unpack_word(const Word &word, Block &position0, Block &position1, bool &align);

// OVERHEAD
struct Overhead {
  int frame_index = 0;
  bool calendar = false;  // C
  bool rdi = false;
  bool sr = false, src = false;
  int srn = 0;
  bool sa = false, sac = false;
  int san = 0;
  bool sp = false, spc = false;
  uint8_t a0 = NO_CLIENT, a1 = NO_CLIENT, b0 = NO_CLIENT, b1 = NO_CLIENT;
  uint16_t crc = 0;
};

uint16_t overhead_crc(uint64_t oh0_payload, uint64_t oh1_payload);
std::pair<Block, Block> encode_overhead(const Overhead &fields);
bool is_overhead_pair(const Block &oh0, const Block &oh1);
bool decode_overhead(const Block &oh0, const Block &oh1, Overhead &fields);  // true on a good CRC

// CALENDARS
using Calendar = std::vector<uint8_t>;  // slot to client, NO_CLIENT for none
Calendar identity_calendar(const Variant &variant);
std::pair<uint8_t, uint8_t> calendar_entries(const Variant &variant, const Calendar &calendar, int frame_index);

// LINK FRAME
uint16_t link_crc_word(uint16_t crc, const Word &word);

// Sending side: the alignment bit of each word of a link frame.
class LinkFramer {
 public:
  uint8_t status = 0;
  bool next_bit(const Word &word);  // word without its alignment bit
  int position() const { return index_; }  // frame bit that the next call sends
  void restart() { index_ = 0; running_ = 0xFFFF; previous_ = 0xFFFF; }

 private:
  int index_ = 0;
  uint16_t running_ = 0xFFFF;
  uint16_t previous_ = 0xFFFF;
};

// Receiving side: sync hunt, CRC check and status byte.
class LinkDeframer {
 public:
  bool in_sync = false;
  uint8_t status = 0;
  bool status_valid = false;
  uint64_t frames = 0;
  uint64_t crc_errors = 0;
  uint64_t sync_losses = 0;
  uint64_t bad_syncs = 0;

  // Returns true when a link frame ends on this word.
  bool push(const Word &word);
  void reset();

 private:
  std::array<Word, LINK_FRAME> history_{};
  uint64_t align_history_ = 0;  // bit 0 is the newest word
  uint64_t words_ = 0;
  int position_ = 0;
  int bad_run_ = 0;
  bool check_crc_ = false;
  uint16_t running_ = 0xFFFF;
  uint16_t previous_ = 0xFFFF;
  uint32_t frame_bits_ = 0;
};

}  // namespace lane
