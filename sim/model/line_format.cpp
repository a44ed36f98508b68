#include "line_format.h"

#include <cstdio>

#include "crc.h"

namespace lane {

Variant Variant::make(int variant, int data_cycles) {
  Variant result;
  result.variant = variant;
  result.slots = variant == 0 ? 20 : 80;
  result.per_client = variant == 0 ? 9 : 2;
  result.base_per_client = variant == 0 ? 8 : 2;
  result.stream_count = variant == 0 ? 176 : 160;
  result.template_bytes = variant == 0 ? 128 : 64;
  result.data_cycles = data_cycles;
  return result;
}

// BLOCKS
std::string Block::text() const {
  char buffer[40];
  std::snprintf(buffer, sizeof buffer, "%u:%016llx", unsigned(sync), (unsigned long long)payload);
  return buffer;
}

Block idle_block() { return Block{SYNC_CONTROL, TYPE_IDLE}; }

Block start_block() { return Block{SYNC_CONTROL, 0xD555555555555578ull}; }

Block data_block(const uint8_t *bytes) {
  Block block{SYNC_DATA, 0};
  for (int k = 0; k < 8; ++k) block.payload |= uint64_t(bytes[k]) << (8 * k);
  return block;
}

uint8_t terminate_type(int count) {
  static const uint8_t types[8] = {0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF};
  return types[count & 7];
}

int terminate_count(uint8_t type) {
  for (int k = 0; k < 8; ++k)
    if (terminate_type(k) == type) return k;
  return -1;
}

Block terminate_block(int count, const uint8_t *bytes) {
  Block block{SYNC_CONTROL, terminate_type(count)};
  for (int k = 0; k < count; ++k) block.payload |= uint64_t(bytes[k]) << (8 * (k + 1));
  return block;
}

// LINE WORDS
uint8_t Word::pair(int k) const {
  uint8_t value = 0;
  for (int j = 0; j < 7; ++j) value |= uint8_t(get(7 * k + j)) << j;
  return value;
}

void Word::set_pair(int k, uint8_t value) {
  for (int j = 0; j < 7; ++j) set(7 * k + j, (value >> j) & 1);
}

Word pack_word(const Block &position0, const Block &position1, bool align) {
  Word word;
  word.set(0, align);
  const Block *blocks[2] = {&position0, &position1};
  for (int p = 0; p < 2; ++p) {
    int base = 1 + 66 * p;
    word.set(base, blocks[p]->sync & 1);
    word.set(base + 1, (blocks[p]->sync >> 1) & 1);
    for (int j = 0; j < 64; ++j) word.set(base + 2 + j, (blocks[p]->payload >> j) & 1);
  }
  return word;
}

void unpack_word(const Word &word, Block &position0, Block &position1, bool &align) {
  align = word.get(0);
  Block *blocks[2] = {&position0, &position1};
  for (int p = 0; p < 2; ++p) {
    int base = 1 + 66 * p;
    blocks[p]->sync = uint8_t(word.get(base) | (word.get(base + 1) << 1));
    uint64_t payload = 0;
    for (int j = 0; j < 64; ++j) payload |= uint64_t(word.get(base + 2 + j)) << j;
    blocks[p]->payload = payload;
  }
}

// OVERHEAD
uint16_t overhead_crc(uint64_t oh0_payload, uint64_t oh1_payload) {
  uint16_t crc = 0xFFFF;
  for (int j = 8; j < 64; ++j) crc = crc16_bit(crc, (oh0_payload >> j) & 1);
  for (int j = 8; j < 48; ++j) crc = crc16_bit(crc, (oh1_payload >> j) & 1);
  return crc;
}

std::pair<Block, Block> encode_overhead(const Overhead &f) {
  uint64_t oh0 = TYPE_OVERHEAD | uint64_t(OH0_MARKER) << 8;
  oh0 |= uint64_t(f.frame_index & 0x3F) << 16;
  oh0 |= uint64_t(f.calendar) << 22 | uint64_t(f.rdi) << 23;
  oh0 |= uint64_t(f.sr) << 24 | uint64_t(f.src) << 25 | uint64_t(f.srn & 0xFF) << 26;
  oh0 |= uint64_t(f.sa) << 34 | uint64_t(f.sac) << 35 | uint64_t(f.san & 0xFF) << 36;
  oh0 |= uint64_t(f.sp) << 44 | uint64_t(f.spc) << 45;
  uint64_t oh1 = TYPE_OVERHEAD | uint64_t(OH1_MARKER) << 8;
  oh1 |= uint64_t(f.a0) << 16 | uint64_t(f.a1) << 24 | uint64_t(f.b0) << 32 | uint64_t(f.b1) << 40;
  oh1 |= uint64_t(overhead_crc(oh0, oh1)) << 48;
  return {Block{SYNC_CONTROL, oh0}, Block{SYNC_CONTROL, oh1}};
}

bool is_overhead_pair(const Block &oh0, const Block &oh1) {
  return oh0.is_control() && oh1.is_control() && oh0.type() == TYPE_OVERHEAD && oh1.type() == TYPE_OVERHEAD &&
         oh0.byte(1) == OH0_MARKER && oh1.byte(1) == OH1_MARKER;
}

bool decode_overhead(const Block &oh0, const Block &oh1, Overhead &f) {
  uint64_t a = oh0.payload, b = oh1.payload;
  f.frame_index = int((a >> 16) & 0x3F);
  f.calendar = (a >> 22) & 1;
  f.rdi = (a >> 23) & 1;
  f.sr = (a >> 24) & 1;
  f.src = (a >> 25) & 1;
  f.srn = int((a >> 26) & 0xFF);
  f.sa = (a >> 34) & 1;
  f.sac = (a >> 35) & 1;
  f.san = int((a >> 36) & 0xFF);
  f.sp = (a >> 44) & 1;
  f.spc = (a >> 45) & 1;
  f.a0 = uint8_t(b >> 16);
  f.a1 = uint8_t(b >> 24);
  f.b0 = uint8_t(b >> 32);
  f.b1 = uint8_t(b >> 40);
  f.crc = uint16_t(b >> 48);
  return f.crc == overhead_crc(a, b);
}

// CALENDARS
Calendar identity_calendar(const Variant &variant) {
  Calendar calendar(variant.slots);
  for (int s = 0; s < variant.slots; ++s) calendar[s] = uint8_t(s);
  return calendar;
}

std::pair<uint8_t, uint8_t> calendar_entries(const Variant &variant, const Calendar &calendar, int frame_index) {
  int slot = 2 * frame_index;
  uint8_t first = slot < variant.slots ? calendar[slot] : NO_CLIENT;
  uint8_t second = slot + 1 < variant.slots ? calendar[slot + 1] : NO_CLIENT;
  return {first, second};
}

// LINK FRAME
uint16_t link_crc_word(uint16_t crc, const Word &word) {
  for (int i = 1; i < 133; ++i) crc = crc16_bit(crc, word.get(i));
  return crc;
}

bool LinkFramer::next_bit(const Word &word) {
  uint32_t frame = LINK_SYNC | uint32_t(status) << 8 | uint32_t(previous_) << 16;
  bool bit = (frame >> index_) & 1;
  running_ = link_crc_word(running_, word);
  if (++index_ == LINK_FRAME) {
    previous_ = running_;
    running_ = 0xFFFF;
    index_ = 0;
  }
  return bit;
}

void LinkDeframer::reset() { *this = LinkDeframer(); }

static bool sync_at(uint64_t history, int newest_of_pattern) {
  // F[j] arrived newest_of_pattern + 7 - j words ago.
  for (int j = 0; j < 8; ++j)
    if (((history >> (newest_of_pattern + 7 - j)) & 1) != ((LINK_SYNC >> j) & 1u)) return false;
  return true;
}

bool LinkDeframer::push(const Word &word) {
  history_[words_ % LINK_FRAME] = word;
  align_history_ = (align_history_ << 1) | word.get(0);
  ++words_;

  // SYNC HUNT
  if (!in_sync) {
    if (words_ < 40 || !sync_at(align_history_, 0) || !sync_at(align_history_, 32)) return false;
    in_sync = true;
    bad_run_ = 0;
    check_crc_ = false;
    running_ = 0xFFFF;
    frame_bits_ = LINK_SYNC;
    for (int back = 7; back >= 0; --back) running_ = link_crc_word(running_, history_[(words_ - 1 - back) % LINK_FRAME]);
    position_ = 8;
    return false;
  }

  // FRAME BITS AND CRC
  if (position_ == 0) {
    running_ = 0xFFFF;
    frame_bits_ = 0;
  }
  frame_bits_ |= uint32_t(word.get(0)) << position_;
  running_ = link_crc_word(running_, word);
  ++position_;

  if (position_ == 8) {
    if ((frame_bits_ & 0xFF) != LINK_SYNC) {
      ++bad_syncs;
      if (++bad_run_ >= 4) {
        in_sync = false;
        ++sync_losses;
        status_valid = false;
        return false;
      }
    } else {
      bad_run_ = 0;
    }
  }

  if (position_ < LINK_FRAME) return false;
  ++frames;
  status = uint8_t(frame_bits_ >> 8);
  status_valid = true;
  if (check_crc_ && uint16_t(frame_bits_ >> 16) != previous_) ++crc_errors;
  previous_ = running_;
  check_crc_ = true;
  position_ = 0;
  return true;
}

}  // namespace lane
