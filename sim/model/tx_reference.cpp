#include "tx_reference.h"

namespace lane {

TxReference::TxReference(const Variant &variant, const std::vector<StreamSettings> &settings)
    : sent(variant.streams()), variant_(variant), settings_(settings), sequence_(variant.streams()), clients_(variant.clients()) {
  calendar[0] = identity_calendar(variant);
  calendar[1] = identity_calendar(variant);
  for (int s = 0; s < variant.streams(); ++s) sequence_[s] = settings[s].first_sequence;
}

Block TxReference::client_block(int client) {
  Client &state = clients_[client];
  auto armed = [&](int kind) { return inject_times_ > 0 && inject_client_ == client && inject_kind_ == kind; };
  if (state.blocks.empty()) {
    int stream = variant_.stream_of(client, state.turn);
    state.turn = (state.turn + 1) % variant_.streams_in_client(client);
    uint32_t sequence = sequence_[stream]++;
    if (armed(5) || armed(6)) {
      int step = armed(5) ? 1 : -1;
      sequence += step;
      sequence_[stream] += step;
      --inject_times_;
    }
    auto frame = build_frame(settings_[stream], stream, sequence, cycle);
    // A mask given with kind 1 flips those FCS bits instead of bit 0, to
    // test the checker.
    if (armed(1)) {
      uint32_t flip = inject_mask_ ? inject_mask_ : 1;
      for (int k = 0; k < 4; ++k) frame[frame.size() - 4 + k] ^= uint8_t(flip >> (8 * k));
      --inject_times_;
    }
    ++sent[stream];
    for (const Block &block : frame_blocks(frame)) state.blocks.push_back(block);
    state.blocks.push_back(idle_block());
  }
  Block block = state.blocks.front();
  state.blocks.pop_front();

  // BLOCK INJECTIONS
  if (armed(2) || (armed(3) && block == idle_block()) || (armed(4) && block.is_data())) {
    if (armed(2)) block.sync = 0;
    else if (armed(3)) block.payload = 0;
    else block.payload ^= inject_mask_;
    --inject_times_;
  }
  return block;
}

Word TxReference::next_word() {
  Block position[2];
  if (frame_cycle_ == 0) {
    Overhead fields;
    fields.frame_index = frame_index_;
    fields.calendar = in_use;
    auto a = calendar_entries(variant_, calendar[0], frame_index_);
    auto b = calendar_entries(variant_, calendar[1], frame_index_);
    fields.a0 = a.first;
    fields.a1 = a.second;
    fields.b0 = b.first;
    fields.b1 = b.second;
    auto blocks = encode_overhead(fields);
    position[0] = blocks.first;
    position[1] = blocks.second;
  } else {
    for (int p = 0; p < 2; ++p) {
      int client = calendar[in_use][variant_.slot_of(frame_cycle_ - 1, p)];
      position[p] = client == NO_CLIENT ? idle_block() : client_block(client);
    }
  }
  if (++frame_cycle_ == variant_.frame_cycles()) {
    frame_cycle_ = 0;
    frame_index_ = (frame_index_ + 1) % MULTIFRAME;
  }
  ++cycle;
  return pack_word(position[0], position[1], false);
}

}  // namespace lane
