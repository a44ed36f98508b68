#include "receive_model.h"

namespace lane {

// SEQUENCE CHECK
void SequenceChecker::receive(uint32_t sequence) {
  ++received;
  if (!started_) {
    started_ = true;
    expected_ = sequence + 1;
    window_ = ~uint64_t(0);
    ++in_order;
    return;
  }

  uint32_t ahead = sequence - expected_;
  if (ahead < 0x80000000u) {
    // Shift the window by ahead + 1: old bit i moves to i + shift, and the
    // skipped numbers enter as missing bits 1 to ahead.
    uint64_t shift = uint64_t(ahead) + 1;
    if (shift < 64) {
      uint64_t leaving = ~window_ & (~uint64_t(0) << (64 - shift));
      lost += __builtin_popcountll(leaving);
      window_ = (window_ << shift) | 1;
    } else {
      lost += __builtin_popcountll(~window_);
      lost += uint64_t(ahead) - 63;
      window_ = 1;
    }
    expected_ = sequence + 1;
    ++in_order;
    return;
  }

  uint32_t back = expected_ - sequence;
  if (back <= SEQ_WINDOW) {
    uint64_t bit = uint64_t(1) << (back - 1);
    if (window_ & bit) {
      ++duplicate;
    } else {
      window_ |= bit;
      ++late;
    }
  } else {
    ++late;
  }
}

void SequenceChecker::flush() {
  if (!started_) return;
  lost += __builtin_popcountll(~window_);
  window_ = ~uint64_t(0);
}

// CLIENT BLOCK CHECK
void ClientReceiver::order_error() {
  ++counts.order_errors;
  in_packet_ = false;
}

void ClientReceiver::push(const Block &block, double time) {
  if (!block.is_data() && !block.is_control()) {
    ++counts.header_errors;
    if (in_packet_) order_error();
    return;
  }

  if (block.is_data()) {
    if (!in_packet_) {
      order_error();
      return;
    }
    for (int k = 0; k < 8; ++k) frame_.push_back(block.byte(k));
    return;
  }

  uint8_t type = block.type();
  if (type == TYPE_IDLE) {
    if (in_packet_) order_error();
    return;
  }
  if (type == TYPE_START) {
    if (in_packet_) ++counts.order_errors;
    in_packet_ = true;
    start_time_ = time;
    frame_.clear();
    return;
  }
  int count = terminate_count(type);
  if (count < 0 || !in_packet_) {
    order_error();
    return;
  }
  for (int k = 0; k < count; ++k) frame_.push_back(block.byte(k + 1));
  in_packet_ = false;
  if (on_frame) on_frame(frame_, start_time_);
}

// STREAM RESULTS
ReceiveModel::ReceiveModel(const Variant &v)
    : variant(v), clients(v.clients()), sequences(v.streams()), stream_fcs_errors(v.streams()), latencies(v.streams()) {
  for (int c = 0; c < v.clients(); ++c)
    clients[c].on_frame = [this, c](const std::vector<uint8_t> &frame, double start_time) {
      frame_done(c, frame, start_time);
    };
}

void ReceiveModel::frame_done(int client, const std::vector<uint8_t> &frame, double start_time) {
  Signature signature = parse_signature(frame);
  bool good = fcs_good(frame);
  ClientCounts &counts = clients[client].counts;
  if (!signature.valid || signature.stream >= variant.streams()) {
    if (signature.valid) ++stream_number_errors;
    ++counts.foreign;
    if (!good) ++counts.fcs_errors;
    return;
  }
  if (!good) {
    ++counts.fcs_errors;
    ++stream_fcs_errors[signature.stream];
    return;
  }
  sequences[signature.stream].receive(signature.sequence);
  // The time count is 48 bits wide, so a timestamp from ahead of the receive
  // time (one made older than the count itself) is taken modulo 2^48.
  double latency = start_time - double(signature.timestamp);
  constexpr double WRAP = 281474976710656.0;
  if (latency < -WRAP / 2) latency += WRAP;
  latencies[signature.stream].push_back(latency);
}

void ReceiveModel::flush() {
  for (auto &sequence : sequences) sequence.flush();
}

void ReceiveModel::clear() {
  for (auto &client : clients) client.counts = ClientCounts();
  for (auto &sequence : sequences) sequence.clear();
  for (auto &count : stream_fcs_errors) count = 0;
  for (auto &list : latencies) list.clear();
}

StreamCounts ReceiveModel::stream(int s) const {
  StreamCounts counts;
  const SequenceChecker &sequence = sequences[s];
  counts.rx = sequence.received;
  counts.lost = sequence.lost;
  counts.late = sequence.late;
  counts.duplicate = sequence.duplicate;
  counts.fcs_errors = stream_fcs_errors[s];
  counts.latencies = latencies[s];
  return counts;
}

}  // namespace lane
