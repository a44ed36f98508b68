#include "line_device.h"

#include <cmath>

namespace bench {

using namespace lane;

// SWEEP OUTCOMES
std::set<std::pair<int, int>> sweep_outcomes(double phase, double closed, double step, double unit) {
  constexpr int POSITIONS = 128;
  constexpr int LAST_GOOD = POSITIONS - 2;  // the last position has CFLAG set
  std::array<double, POSITIONS> since{};
  std::array<bool, POSITIONS> open{};
  for (int p = 0; p < POSITIONS; ++p) {
    since[p] = std::fmod(std::fmod(phase - step * p, unit) + unit, unit);
    open[p] = since[p] >= closed;
  }

  // Stretches of open positions that sample one bit, and whether their first may count.
  struct Stretch {
    int first, last;
    bool chance;
  };
  std::vector<Stretch> stretches;
  for (int p = 0; p <= LAST_GOOD; ++p) {
    if (!open[p]) continue;
    int first = p;
    while (p + 1 <= LAST_GOOD && open[p + 1] && since[p + 1] < since[p]) ++p;
    stretches.push_back(Stretch{first, p, first > 0 && !open[first - 1]});
  }

  std::set<std::pair<int, int>> outcomes;
  int chances = 0;
  for (const Stretch &stretch : stretches) chances += stretch.chance;
  for (int luck = 0; luck < (1 << chances); ++luck) {
    std::pair<int, int> best{0, 0};
    int bit = 0;
    for (const Stretch &stretch : stretches) {
      int start = stretch.first == 0 ? 1 : stretch.first + 1;
      if (stretch.chance && ((luck >> bit++) & 1)) start = stretch.first;
      int length = stretch.last - start + 1;
      if (length > best.second) best = {start, length};
    }
    outcomes.insert(best);
  }
  return outcomes;
}

LineDevice::LineDevice(Pins &pins) : pins_(pins) {
  ppm_at = [](Time) { return 0.0; };
  for (int k = 0; k < PAIRS; ++k) skew[k] = 0;
}

void LineDevice::set_odd_offset() { blocks_.push_back(TaggedBlock{idle_block(), -1}); }

void LineDevice::stop_clock(Time start, Time duration) {
  stop_start_ = start;
  stop_end_ = start + duration;
}

Time LineDevice::next_time() const {
  Time next = Time(word_time_);
  if (!changes_.empty() && changes_.top().time < next) next = changes_.top().time;
  if (!samples_.empty() && samples_.front().time < next) next = samples_.front().time;
  return next;
}

void LineDevice::run(Time now) {
  while (Time(word_time_) <= now) {
    Time start = Time(word_time_);
    send_word(start);
    word_time_ += LANE_PERIOD / (1 + ppm_at(start) * 1e-6);
  }
  while (!changes_.empty() && changes_.top().time <= now) {
    Change change = changes_.top();
    changes_.pop();
    if (change.pin < 0) pins_.rx_clk = change.value;
    else if (change.value) pins_.rx_data |= 1u << change.pin;
    else pins_.rx_data &= ~(1u << change.pin);
  }
  while (!samples_.empty() && samples_.front().time <= now) {
    sample(samples_.front());
    samples_.pop_front();
  }
}

// RECEIVE DIRECTION
void LineDevice::send_word(Time now) {
  TaggedBlock first, second;
  next_blocks(first, second);
  blocks_.push_back(first);
  blocks_.push_back(second);
  TaggedBlock position0 = blocks_.front();
  blocks_.pop_front();
  TaggedBlock position1 = blocks_.front();
  blocks_.pop_front();

  if (!clock_running(now)) {
    blocks_lost += 2;
    if (pins_.rx_clk) changes_.push(Change{now, -1, false});
    scheduled_[PAIRS] = false;
    return;
  }
  ++rx_words;

  // MODE
  if (forced_status >= 0) {
    lane_status = uint8_t(forced_status);
    clear_frames_ = (lane_status & 1) ? 0 : 2;
  }
  // The link specification lets the device send data for up to turnaround_words after the link
  // frame that asks for training, and the model takes all of it.
  double period = LANE_PERIOD / (1 + ppm_at(now) * 1e-6);
  bool turn = forced_status >= 0 ? (lane_status & 1) != 0 : turnaround_due_ != NEVER && double(now) + period > double(turnaround_due_);
  if (mode == DATA && turn) {
    mode = TRAINING;
    train_index_ = 0;
    turnaround_due_ = NEVER;
    training_start = now;
    ++trainings;
  } else if (mode == TRAINING && clear_frames_ >= 2) {
    mode = DATA;
    rx_link_.restart();
    data_run_words = 0;
  }

  // WORD
  Word word;
  if (mode == TRAINING) {
    uint8_t pattern = train_index_ == 7 ? TRAIN_MARK : TRAIN_WORD;
    train_index_ = (train_index_ + 1) % 8;
    for (int k = 0; k < PAIRS; ++k) word.set_pair(k, pattern);
    blocks_lost += 2;
  } else {
    word = pack_word(position0.block, position1.block, false);
    rx_link_.status = sent_status >= 0 ? uint8_t(sent_status) : uint8_t((tx_link.in_sync ? 0 : 1) | (dut_link_down ? 2 : 0));
    int position = rx_link_.position();
    bool bit = rx_link_.next_bit(word);
    if (position == 0 && sync_damage_ > 0) {
      bit = !bit;
      --sync_damage_;
    }
    if (position == 16 && crc_damage_ > 0) {
      bit = !bit;
      --crc_damage_;
    }
    word.set(0, bit);
    ++rx_data_words;
    ++data_run_words;
  }

  // A flipped bit lands in a block, so the receive model is given the blocks as flipped.
  for (int k = 0; k < PAIRS; ++k)
    if (flip_pairs_ & (1u << k)) word.set(7 * k + 3, !word.get(7 * k + 3));
  flip_pairs_ = 0;
  if (mode == DATA && on_rx_blocks) {
    bool align;
    unpack_word(word, position0.block, position1.block, align);
    on_rx_blocks(position0, position1, now);
  }

  // BITS ONTO THE PINS
  for (int j = 0; j < 7; ++j) {
    Time offset = Time(std::llround(j * period / 7));
    bool clock = (CLOCK_WORD >> j) & 1;
    if (clock != scheduled_[PAIRS]) {
      changes_.push(Change{now + offset, -1, clock});
      scheduled_[PAIRS] = clock;
    }
    for (int k = 0; k < PAIRS; ++k) {
      bool bit = word.get(7 * k + j);
      if (bit == scheduled_[k]) continue;
      changes_.push(Change{now + offset + Time(skew[k]), int8_t(k), bit});
      scheduled_[k] = bit;
    }
  }
}

// TRANSMIT DIRECTION
void LineDevice::after_eval(Time now) {
  bool clock = pins_.tx_clk;
  if (!clock && last_tx_clk_) last_fall_ = now;
  // Only the rise after three low bits opens bit 5 of a word.
  bool framing_rise = last_fall_ >= 0 && std::fabs(double(now - last_fall_) / UNIT_INTERVAL - 3) < 0.5;
  if (clock && !last_tx_clk_ && framing_rise) {
    // The rising edge of 1100011 opens bit 5, so the next word starts two bits later.
    double unit = UNIT_INTERVAL;
    if (last_rise_ >= 0) {
      double measured = double(now - last_rise_) / 7;
      if (std::fabs(measured / UNIT_INTERVAL - 1) < 0.01) unit = measured;
    }
    last_rise_ = now;
    for (int j = 0; j < 7; ++j) samples_.push_back(Sample{now + Time((2.5 + j) * unit), j});
  }
  last_tx_clk_ = clock;
}

void LineDevice::sample(const Sample &sample) {
  if (sample.bit == 0) {
    tx_word_ = Word();
    tx_word_time_ = sample.time - Time(UNIT_INTERVAL / 2);
  }
  for (int k = 0; k < PAIRS; ++k) tx_word_.set(7 * k + sample.bit, (pins_.tx_data >> k) & 1);
  if (sample.bit != 6) return;

  ++tx_words;
  if (tx_link.push(tx_word_)) {
    lane_status = tx_link.status;
    clear_frames_ = (lane_status & 1) ? 0 : clear_frames_ + 1;
    if ((lane_status & 1) && mode == DATA && turnaround_due_ == NEVER) {
      request_end = sample.time + Time(UNIT_INTERVAL / 2);
      turnaround_due_ = request_end + Time(turnaround_words * LANE_PERIOD / (1 + ppm_at(sample.time) * 1e-6));
    }
  }
  if (!tx_link.in_sync) clear_frames_ = 0;
  if (on_tx_word) on_tx_word(tx_word_, tx_word_time_);
}

}  // namespace bench
