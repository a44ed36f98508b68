#include "tx_checker.h"

#include <cstdio>

namespace bench {

using namespace lane;

TxChecker::TxChecker(const Variant &v)
    : variant(v),
      settings(v.streams()),
      tx_packets(v.streams()),
      starts(v.streams()),
      injected(v.clients()),
      stream_effects(v.streams()),
      client_effects(v.clients()),
      clients_(v.clients()),
      previous_(v.streams()),
      changed_at_(v.streams()),
      next_sequence_(v.streams()),
      sequence_known_(v.streams(), false),
      budget_(v.clients()),
      streak_(v.clients()),
      mask_(v.clients()) {
  calendar[0] = Calendar(v.slots, NO_CLIENT);
  calendar[1] = Calendar(v.slots, NO_CLIENT);
  for (auto &stream : settings) stream.header.assign(v.template_bytes, 0);
  previous_ = settings;
}

void TxChecker::error(const std::string &text) {
  ++errors;
  if (messages.size() < 40) {
    char prefix[48];
    std::snprintf(prefix, sizeof prefix, "tx word %llu: ", (unsigned long long)words);
    messages.push_back(prefix + text);
  }
}

void TxChecker::set_stream(int stream, const StreamSettings &next) {
  previous_[stream] = settings[stream];
  changed_at_[stream] = words;
  settings[stream] = next;
}

// INJECTIONS
void TxChecker::allow_injection(int kind, int client, int times, uint32_t mask) {
  budget_[client][kind] += times;
  if (kind == BIT_ERRORS) mask_[client] = mask;
}

void TxChecker::clear_effects() {
  for (auto &effects : stream_effects) effects = StreamEffects();
  for (auto &effects : client_effects) effects = ClientEffects();
}

bool TxChecker::take(int client, int kind) {
  if (budget_[client][kind] == 0) return false;
  --budget_[client][kind];
  ++injected[client][kind];
  streak_[client][kind] = budget_[client][kind] > 0;
  return true;
}

// One arm injects into consecutive packets or blocks of its client, so once
// the first has been seen every one after it is due until the count is used.
void TxChecker::missed(int client, int kind, const char *where) {
  if (!streak_[client][kind]) return;
  streak_[client][kind] = false;
  error("injection of kind " + std::to_string(kind) + " stopped at a " + where + " of client " + std::to_string(client) +
        " with " + std::to_string(budget_[client][kind]) + " left");
}

int TxChecker::effects_differ(const ReceiveModel &model, std::vector<std::string> &differences) const {
  int wrong = 0;
  auto compare = [&](const std::string &what, uint64_t got, uint64_t want) {
    if (got == want) return;
    if (wrong++ < 12) differences.push_back(what + " " + std::to_string(got) + ", injections give " + std::to_string(want));
  };
  for (int s = 0; s < variant.streams(); ++s) {
    StreamCounts counts = model.stream(s);
    std::string name = "stream " + std::to_string(s);
    compare(name + " lost", counts.lost, stream_effects[s].lost);
    compare(name + " late", counts.late, 0);
    compare(name + " duplicate", counts.duplicate, stream_effects[s].duplicate);
    compare(name + " FCS errors", counts.fcs_errors, stream_effects[s].fcs_errors);
  }
  for (int c = 0; c < variant.clients(); ++c) {
    const ClientCounts &counts = model.clients[c].counts;
    const ClientEffects &effects = client_effects[c];
    std::string name = "client " + std::to_string(c);
    compare(name + " foreign", counts.foreign, effects.foreign);
    compare(name + " header errors", counts.header_errors, effects.header_errors);
    compare(name + " order errors", counts.order_errors, effects.order_errors);
    compare(name + " FCS errors", counts.fcs_errors, effects.fcs_errors);
  }
  return wrong;
}

void TxChecker::reset_calendars() {
  if (!break_pending_) return;
  break_pending_ = false;
  calendar[0] = Calendar(variant.slots, NO_CLIENT);
  calendar_known_[0] = true;
  calendar_known_[1] = false;
  calendar_in_use = 0;
}

void TxChecker::unlock(const char *why) {
  if (break_window_ == 0) error(why);
  reset_calendars();
  ++breaks;
  locked = false;
  for (Client &client : clients_) client = Client();
}

// FRAMES
void TxChecker::push(const Word &word, Time time) {
  ++words;
  if (calendar_grace_ > 0) --calendar_grace_;
  if (break_window_ > 0 && --break_window_ == 0) break_pending_ = false;
  Block position0, position1;
  bool align;
  unpack_word(word, position0, position1, align);

  bool is_overhead = is_overhead_pair(position0, position1);
  if (locked && ++frame_cycle_ == variant.frame_cycles()) {
    frame_cycle_ = 0;
    if (!is_overhead) unlock("overhead missing");
  }
  if (!locked) {
    if (!is_overhead) {
      if (position0 != idle_block() || position1 != idle_block()) error("non-idle block outside frames");
      return;
    }
    locked = true;
    frame_cycle_ = 0;
    sp_run_ = 0;
    last_srn_ = -1;
    last_overhead.frame_index = -1;
  }

  if (frame_cycle_ == 0) {
    if (!is_overhead) unlock("overhead missing");
    else overhead(position0, position1);
    return;
  }
  if (is_overhead) {
    // A lane reset restarts the frames wherever it ends.
    if (break_window_ == 0) error("overhead inside a frame");
    reset_calendars();
    ++breaks;
    for (Client &client : clients_) client = Client();
    frame_cycle_ = 0;
    sp_run_ = 0;
    last_srn_ = -1;
    last_overhead.frame_index = -1;
    overhead(position0, position1);
    return;
  }

  // DATA CYCLE
  int data_cycle = frame_cycle_ - 1;
  const Block *blocks[2] = {&position0, &position1};
  for (int p = 0; p < 2; ++p) {
    int slot = variant.slot_of(data_cycle, p);
    int client = calendar[calendar_in_use][slot];
    if (client == NO_CLIENT || client >= variant.clients()) {
      if (*blocks[p] != idle_block()) error("non-idle block in an empty slot " + std::to_string(slot));
      continue;
    }
    client_block(client, *blocks[p], time);
  }
}

void TxChecker::overhead(const Block &oh0, const Block &oh1) {
  ++overheads;
  Overhead fields;
  bool good = decode_overhead(oh0, oh1, fields);
  // An injected error flips CRC bit 0 and nothing else, so the fields are
  // still checked. Any other bad CRC is an error and its fields are not.
  bool injected = false;
  if (!good) {
    ++overhead_crc_errors;
    injected = overhead_budget_ > 0 && (fields.crc ^ overhead_crc(oh0.payload, oh1.payload)) == 1;
    if (injected) --overhead_budget_;
    else error("overhead with a bad CRC");
  }
  if (on_overhead) on_overhead(fields, good);
  if (!good && !injected) return;

  bool first = last_overhead.frame_index < 0 || break_window_ > 0;
  // A lane reset that ends in step with the old frames shows only as a new frame index.
  if (break_window_ > 0 && last_overhead.frame_index >= 0 &&
      fields.frame_index != (last_overhead.frame_index + 1) % MULTIFRAME) {
    reset_calendars();
    ++restarts;
  }
  if (!first && fields.frame_index != (last_overhead.frame_index + 1) % MULTIFRAME)
    error("frame index " + std::to_string(fields.frame_index) + " after " + std::to_string(last_overhead.frame_index));
  if ((oh0.payload >> 46) != 0) error("reserved overhead bits set");

  // CALENDAR SWITCH
  if (!first && fields.calendar != bool(calendar_in_use)) {
    ++switches;
    if (fields.frame_index != 0) error("calendar changed away from frame index 0");
    if (sp_run_ < MULTIFRAME) error("switch announced in only " + std::to_string(sp_run_) + " overheads");
    if (last_overhead.spc != fields.calendar) error("switch to a calendar that was not announced");
    if (fields.sp || fields.sr) error("SR or SP still set in the first frame of the new calendar");
  }
  if (!first && !fields.sp && sp_run_ > 0 && sp_run_ < MULTIFRAME) error("announcement stopped early");
  sp_run_ = fields.sp ? sp_run_ + 1 : 0;
  if (fields.sp && !fields.sr) error("SP without SR");
  if (fields.sr && last_srn_ >= 0 && fields.srn != last_srn_ && fields.srn != ((last_srn_ + 1) & 0xFF))
    error("switch number jumped");
  if (fields.sr) last_srn_ = fields.srn;
  calendar_in_use = fields.calendar;

  // CALENDAR ENTRIES
  auto a = calendar_entries(variant, calendar[0], fields.frame_index);
  auto b = calendar_entries(variant, calendar[1], fields.frame_index);
  bool a_ok = fields.a0 == a.first && fields.a1 == a.second;
  bool b_ok = fields.b0 == b.first && fields.b1 == b.second;
  if (((!a_ok && calendar_known_[0]) || (!b_ok && calendar_known_[1])) && calendar_grace_ == 0)
    error("calendar entries of frame " + std::to_string(fields.frame_index) + " differ");
  last_overhead = fields;
}

// CLIENT STREAMS
void TxChecker::client_block(int client, Block block, Time time) {
  ++client_blocks;
  Client &state = clients_[client];
  if (on_client_block) on_client_block(client, block);

  // HEADER ERRORS
  // Header 00 is put back by the block's place: control outside a packet, and
  // inside one data unless the payload reads as a terminate that ends the
  // frame with a valid signature.
  bool bad_header = !block.is_data() && !block.is_control();
  if (bad_header) {
    if (block.sync != 0 || !take(client, HEADER_ERROR)) {
      error("bad sync header from client " + std::to_string(client));
      return;
    }
    int count = terminate_count(block.type());
    bool terminate = count >= 0 && (count == 7 || (block.payload >> (8 * (count + 1))) == 0);
    if (terminate && state.in_packet) {
      std::vector<uint8_t> ended = state.frame;
      for (int k = 0; k < count; ++k) ended.push_back(block.byte(k + 1));
      terminate = parse_signature(ended).valid;
    }
    block.sync = state.in_packet && !terminate ? SYNC_DATA : SYNC_CONTROL;
    ++client_effects[client].header_errors;
    if (state.receive_in_packet) ++client_effects[client].order_errors;
    state.receive_in_packet = false;
  } else {
    missed(client, HEADER_ERROR, "block");
  }

  if (block.is_data()) {
    if (!state.in_packet) {
      error("data block outside a packet, client " + std::to_string(client));
      return;
    }
    if (!bad_header && !state.receive_in_packet) ++client_effects[client].order_errors;
    for (int k = 0; k < 8; ++k) state.frame.push_back(block.byte(k));
    return;
  }

  // CONTROL CODE ERRORS
  // Type 0x00 takes the place of an idle block, whose other bytes are zero already.
  if (block.payload == 0 && !state.in_packet && !bad_header && take(client, CONTROL_ERROR)) {
    ++client_effects[client].order_errors;
    state.idle_since_end = true;
    return;
  }
  if (block == idle_block()) {
    ++idle_blocks;
    missed(client, CONTROL_ERROR, "idle block");
    if (state.in_packet) {
      // The first packet cut short after a lane reset was asked for is where
      // the reset landed. From there the role sends idle blocks in every slot.
      if (break_pending_) {
        reset_calendars();
        for (Client &other : clients_) other = Client();
        return;
      }
      error("idle inside a packet, client " + std::to_string(client));
      state.in_packet = false;
    }
    state.idle_since_end = true;
    return;
  }
  if (block == start_block()) {
    if (state.in_packet) error("start inside a packet, client " + std::to_string(client));
    if (!state.idle_since_end) error("no idle between packets, client " + std::to_string(client));
    state.in_packet = true;
    state.idle_since_end = false;
    state.receive_in_packet = !bad_header;
    state.frame.clear();
    state.start_word = words;
    state.start_time = time;
    return;
  }
  int count = terminate_count(block.type());
  if (count < 0 || !state.in_packet) {
    error("unexpected control block " + block.text() + ", client " + std::to_string(client));
    state.in_packet = false;
    return;
  }
  if (count < 7 && (block.payload >> (8 * (count + 1))) != 0) error("terminate block with non-zero padding");
  for (int k = 0; k < count; ++k) state.frame.push_back(block.byte(k + 1));
  state.in_packet = false;
  bool received_whole = state.receive_in_packet && !bad_header;
  if (!bad_header && !state.receive_in_packet) ++client_effects[client].order_errors;
  state.receive_in_packet = false;
  frame_done(client, state, received_whole);
}

// Whether the frame is exactly the one its signature names, or that frame
// with FCS bit 0 flipped.
TxChecker::Match TxChecker::match(int client, const std::vector<uint8_t> &frame) const {
  Signature signature = parse_signature(frame);
  if (!signature.valid || signature.stream >= variant.streams() || variant.client_of_stream(signature.stream) != client)
    return NO_MATCH;
  int stream = signature.stream;
  auto against = [&](const StreamSettings &candidate) {
    auto expected = build_frame(candidate, stream, signature.sequence, signature.timestamp);
    if (expected == frame) return EXACT;
    if (expected.size() != frame.size()) return NO_MATCH;
    expected[frame.size() - 4] ^= 0x01;
    return expected == frame ? FCS_FLIPPED : NO_MATCH;
  };
  Match result = against(settings[stream]);
  if (result == NO_MATCH && words - changed_at_[stream] < 4000) result = against(previous_[stream]);
  return result;
}

void TxChecker::frame_done(int client, Client &state, bool received_whole) {
  const std::vector<uint8_t> &sent = state.frame;
  std::vector<uint8_t> frame = sent;
  Match result = match(client, frame);

  // BIT ERRORS
  // The mask lands in bytes 0 to 3 of a run of consecutive data blocks. The
  // shortest run whose repair gives an exact frame is taken.
  int data_blocks = int(frame.size() / 8);
  int first_damaged = -1, damaged = 0;
  if (result == NO_MATCH && budget_[client][BIT_ERRORS] > 0) {
    int longest = std::min(budget_[client][BIT_ERRORS], data_blocks);
    for (int length = 1; length <= longest && first_damaged < 0; ++length)
      for (int first = 0; first + length <= data_blocks; ++first) {
        std::vector<uint8_t> repaired = sent;
        for (int j = first; j < first + length; ++j)
          for (int k = 0; k < 4; ++k) repaired[8 * j + k] ^= uint8_t(mask_[client] >> (8 * k));
        if (match(client, repaired) != EXACT) continue;
        frame = repaired;
        result = EXACT;
        first_damaged = first;
        damaged = length;
        break;
      }
  }
  if (first_damaged >= 0) {
    if (streak_[client][BIT_ERRORS] && first_damaged != 0)
      error("bit errors resumed at data block " + std::to_string(first_damaged) + ", client " + std::to_string(client));
    for (int j = 0; j < damaged; ++j) take(client, BIT_ERRORS);
    if (streak_[client][BIT_ERRORS] && first_damaged + damaged != data_blocks)
      missed(client, BIT_ERRORS, "data block");
  } else if (data_blocks > 0) {
    missed(client, BIT_ERRORS, "data block");
  }

  Signature signature = parse_signature(frame);
  if (!signature.valid) {
    error("packet without a valid signature, client " + std::to_string(client) + ", " + std::to_string(frame.size()) +
          " bytes");
    return;
  }
  int stream = signature.stream;
  if (stream >= variant.streams() || variant.client_of_stream(stream) != client) {
    error("stream " + std::to_string(stream) + " sent in the slot of client " + std::to_string(client));
    return;
  }

  // SEQUENCE AND TIMESTAMP
  // A skip takes SEQ + 1 and leaves SEQ + 2, a repeat takes SEQ - 1 and leaves SEQ.
  if (!sequence_known_[stream]) next_sequence_[stream] = settings[stream].first_sequence;
  int sequence_kind = 0;
  if (signature.sequence != next_sequence_[stream]) {
    if (signature.sequence == next_sequence_[stream] + 1 && take(client, SEQUENCE_SKIP))
      sequence_kind = SEQUENCE_SKIP;
    else if (signature.sequence == next_sequence_[stream] - 1 && take(client, SEQUENCE_REPEAT))
      sequence_kind = SEQUENCE_REPEAT;
    else
      error("stream " + std::to_string(stream) + " sequence " + std::to_string(signature.sequence) + ", expected " +
            std::to_string(next_sequence_[stream]));
  }
  if (sequence_kind != SEQUENCE_SKIP) missed(client, SEQUENCE_SKIP, "packet");
  if (sequence_kind != SEQUENCE_REPEAT) missed(client, SEQUENCE_REPEAT, "packet");
  next_sequence_[stream] = signature.sequence + 1;
  sequence_known_[stream] = true;

  int64_t offset = int64_t(signature.timestamp) - int64_t(state.start_word);
  if (!offset_known) {
    timestamp_offset = offset;
    offset_known = true;
  } else {
    uint64_t spread = uint64_t(offset > timestamp_offset ? offset - timestamp_offset : timestamp_offset - offset);
    if (spread > offset_spread) offset_spread = spread;
    if (spread != 0)
      error("timestamp of stream " + std::to_string(stream) + " is " + std::to_string(offset - timestamp_offset) +
            " cycles off the start block");
  }
  if (!starts[stream].empty() && signature.timestamp <= starts[stream].back().timestamp)
    error("timestamp of stream " + std::to_string(stream) + " went backwards");

  // BYTES
  if (result == FCS_FLIPPED && !take(client, FCS_ERROR)) result = NO_MATCH;
  if (result != FCS_FLIPPED) missed(client, FCS_ERROR, "packet");
  if (result == NO_MATCH) {
    auto expected = build_frame(settings[stream], stream, signature.sequence, signature.timestamp);
    size_t at = 0;
    while (at < frame.size() && at < expected.size() && frame[at] == expected[at]) ++at;
    char text[160];
    std::snprintf(text, sizeof text, "stream %d sequence %u: %zu bytes, expected %zu, first difference at byte %zu",
                  stream, signature.sequence, frame.size(), expected.size(), at);
    error(text);
  }

  // RECEIVE SIDE
  // A packet cut by a header error never ends on receive, and one with a bad
  // FCS counts there as an FCS error, for its stream only while its signature
  // still holds. Either way its number is lost.
  if (!received_whole) {
    ++stream_effects[stream].lost;
  } else if (damaged > 0 || result == FCS_FLIPPED) {
    Signature seen = parse_signature(sent);
    ++client_effects[client].fcs_errors;
    if (seen.valid && seen.stream < variant.streams()) ++stream_effects[seen.stream].fcs_errors;
    else ++client_effects[client].foreign;
    ++stream_effects[stream].lost;
  }
  if (sequence_kind == SEQUENCE_SKIP) ++stream_effects[stream].lost;
  if (sequence_kind == SEQUENCE_REPEAT) ++stream_effects[stream].duplicate;

  ++tx_packets[stream];
  starts[stream].push_back(Start{signature.timestamp, state.start_word, state.start_time, signature.sequence});
}

}  // namespace bench
