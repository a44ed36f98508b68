#include "dut_model.h"

namespace bench {

using namespace lane;

DutModel::DutModel(const Variant &v) : variant(v), clients_(v.clients()) {
  output_calendar[0] = identity_calendar(v);
  output_calendar[1] = identity_calendar(v);
}

void DutModel::bad_headers(int client, int count, bool inside_packet) {
  if (inside_packet) clients_[client].damage_inside += count;
  else clients_[client].damage_gap += count;
}

void DutModel::foreign(int client, int count) {
  for (int i = 0; i < count; ++i) {
    int number = foreign_number_++;
    auto frame = (number & 1) ? lldp_like_frame(number) : arp_like_frame(number);
    clients_[client].queue.push_back(Item{frame_blocks(frame)});
    ++foreign_sent;
  }
}

void DutModel::signed_frames(int client, int stream, int count) {
  StreamSettings settings;
  settings.length = 80;
  for (int i = 0; i < count; ++i) {
    clients_[client].queue.push_back(Item{frame_blocks(build_frame(settings, stream, uint32_t(i), 0))});
    ++signed_sent;
  }
}

void DutModel::clear_rules() {
  drops_.clear();
  ages_.clear();
  duplicates_.clear();
  swaps_.clear();
  corruptions_.clear();
}

size_t DutModel::queued_blocks() const {
  size_t total = 0;
  for (const Client &client : clients_) {
    for (const Item &item : client.queue) total += item.blocks.size();
    if (client.sending) total += client.current.blocks.size() - client.next;
    if (client.in_packet) total += client.assembling.size();
    total += client.loose.size();
  }
  for (const auto &held : held_) total += held.second.blocks.size();
  return total;
}

// INPUT
void DutModel::push_overhead(const Overhead &fields, bool good) {
  if (!good) return;
  received_ = fields;
  received_valid_ = true;
  int calendar = fields.calendar;
  if (last_input_calendar_ >= 0 && calendar != last_input_calendar_ && calendar != output_in_use) announce_ = calendar;
  last_input_calendar_ = calendar;
}

void DutModel::push_block(int client, const Block &block) {
  Client &state = clients_[client];
  if (pass_errors) {
    pass_block(client, block);
    return;
  }
  if (block.is_data()) {
    if (state.in_packet) state.assembling.push_back(block);
    else ++malformed;
    return;
  }
  if (!block.is_control()) {
    ++malformed;
    state.in_packet = false;
    return;
  }
  if (block.type() == TYPE_START) {
    if (state.in_packet) ++malformed;
    state.in_packet = true;
    state.assembling.assign(1, block);
    return;
  }
  if (block.type() == TYPE_IDLE) {
    if (state.in_packet) ++malformed;
    state.in_packet = false;
    return;
  }
  if (terminate_count(block.type()) < 0 || !state.in_packet) {
    ++malformed;
    state.in_packet = false;
    return;
  }
  state.assembling.push_back(block);
  state.in_packet = false;
  packet_done(client, state.assembling);
}

// A packet keeps any damaged block and ends at its terminate, or is sent cut
// where an idle or start block breaks it. Blocks outside packets are sent
// together before the next idle or start block.
void DutModel::pass_block(int client, const Block &block) {
  Client &state = clients_[client];
  bool idle = block.is_control() && block.type() == TYPE_IDLE;
  bool start = block.is_control() && block.type() == TYPE_START;
  if (state.in_packet && !idle && !start) {
    state.assembling.push_back(block);
    if (block.is_control() && terminate_count(block.type()) >= 0) {
      state.in_packet = false;
      packet_done(client, state.assembling);
    }
    return;
  }
  if (state.in_packet) {
    ++malformed;
    state.queue.push_back(Item{state.assembling});
    state.in_packet = false;
  }
  if (!idle && !start) {
    ++malformed;
    state.loose.push_back(block);
    return;
  }
  if (!state.loose.empty()) {
    state.queue.push_back(Item{state.loose});
    state.loose.clear();
  }
  if (start) {
    state.in_packet = true;
    state.assembling.assign(1, block);
  }
}

void DutModel::packet_done(int client, std::vector<Block> &blocks) {
  ++packets_in;
  std::vector<uint8_t> frame;
  for (size_t i = 1; i + 1 < blocks.size(); ++i)
    for (int k = 0; k < 8; ++k) frame.push_back(blocks[i].byte(k));
  for (int k = 0; k < terminate_count(blocks.back().type()); ++k) frame.push_back(blocks.back().byte(k + 1));

  Signature signature = parse_signature(frame);
  Client &state = clients_[client];
  Item item{blocks};
  if (!signature.valid) {
    state.queue.push_back(item);
    return;
  }
  Key key{signature.stream, signature.sequence};

  // RULES
  if (drops_.erase(key)) {
    ++dropped;
    return;
  }
  auto age = ages_.find(signature.stream);
  if (age != ages_.end()) {
    restamp(frame, signature.timestamp - age->second);
    item.blocks = frame_blocks(frame);
    ++aged;
  }
  if (corruptions_.erase(key)) {
    frame.back() ^= 0x01;
    item.blocks = frame_blocks(frame);
    ++corrupted;
  }
  if (swaps_.erase(key)) {
    held_[signature.stream] = item;
    ++swapped;
    return;
  }
  state.queue.push_back(item);
  if (duplicates_.erase(key)) {
    state.queue.push_back(item);
    ++duplicated;
  }
  auto held = held_.find(signature.stream);
  if (held != held_.end()) {
    state.queue.push_back(held->second);
    held_.erase(held);
  }
}

// OUTPUT
Block DutModel::client_block(int client) {
  Client &state = clients_[client];
  if (!state.sending && !state.idle_owed && !state.queue.empty()) {
    state.current = state.queue.front();
    state.queue.pop_front();
    state.next = 0;
    state.sending = true;
    ++packets_out;
  }
  if (state.sending) {
    Block block = state.current.blocks[state.next++];
    if (state.next == state.current.blocks.size()) {
      state.sending = false;
      state.idle_owed = true;
    }
    if (block.is_data() && state.damage_inside > 0) {
      block.sync = 0;
      --state.damage_inside;
      ++headers_damaged;
    }
    return block;
  }
  state.idle_owed = false;
  Block block = idle_block();
  if (state.damage_gap > 0) {
    block.sync = 3;
    --state.damage_gap;
    ++headers_damaged;
  }
  return block;
}

TaggedBlock DutModel::data_block(int data_cycle, int position) {
  int slot = variant.slot_of(data_cycle, position);
  int client = output_calendar[output_in_use][slot];
  if (client == NO_CLIENT) return TaggedBlock{idle_block(), -1};
  return TaggedBlock{client_block(client), client};
}

void DutModel::next_blocks(TaggedBlock &position0, TaggedBlock &position1) {
  if (!framing) {
    position0 = position1 = TaggedBlock{idle_block(), -1};
    return;
  }
  if (frame_cycle_ > 0) {
    position0 = data_block(frame_cycle_ - 1, 0);
    position1 = data_block(frame_cycle_ - 1, 1);
  } else {
    // SWITCH AT THE MULTIFRAME BOUNDARY
    bool switching = false;
    if (frame_index_ == 0) {
      if (announcing_) {
        output_in_use ^= 1;
        switching = true;
        announcing_ = false;
        ++switches;
      } else if (announce_ >= 0 && announce_ != output_in_use) {
        announcing_ = true;
      }
      announce_ = -1;
    }

    // OVERHEAD
    Overhead fields;
    if (received_valid_) fields = received_;
    if (false_ack != NO_FALSE_ACK && received_valid_ && received_.sr) {
      fields.sa = true;
      fields.sac = false_ack == OTHER_CALENDAR ? !received_.src : received_.src;
      fields.san = false_ack == OLD_NUMBER ? (received_.srn - 1) & 0xFF : received_.srn;
    }
    fields.frame_index = frame_index_;
    fields.calendar = output_in_use;
    fields.sp = announcing_;
    fields.spc = announcing_ ? !output_in_use : false;
    auto a = calendar_entries(variant, output_calendar[0], frame_index_);
    auto b = calendar_entries(variant, output_calendar[1], frame_index_);
    fields.a0 = a.first;
    fields.a1 = a.second;
    fields.b0 = b.first;
    fields.b1 = b.second;
    auto blocks = encode_overhead(fields);
    bool chosen = damage_index_ == -1 || damage_index_ == frame_index_ || (damage_index_ == SWITCH_FRAME && switching);
    if (overhead_damage_ > 0 && chosen) {
      blocks.second.payload ^= uint64_t(1) << 48;
      --overhead_damage_;
      ++overheads_damaged;
    } else if (relock_damage_ > 0) {
      blocks.second.payload ^= uint64_t(1) << 48;
      ++overheads_damaged;
    }
    if (spoil_ > 0) {
      blocks.first.payload &= ~(uint64_t(0xFF) << 8);
      blocks.second.payload &= ~(uint64_t(0xFF) << 8);
      ++markers_spoiled;
      if (--spoil_ == 0 && spoil_switch_) output_in_use ^= 1;
    }
    position0 = TaggedBlock{blocks.first, -1};
    position1 = TaggedBlock{blocks.second, -1};
  }

  if (++frame_cycle_ == variant.frame_cycles()) {
    frame_cycle_ = 0;
    frame_index_ = (frame_index_ + 1) % MULTIFRAME;
  }
}

}  // namespace bench
