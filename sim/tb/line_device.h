#pragma once

#include <array>
#include <deque>
#include <functional>
#include <queue>
#include <set>
#include <utility>
#include <vector>

#include "../model/line_format.h"
#include "sim_core.h"

namespace bench {

// A block with the client it belongs to (-1 for overhead and empty slots).
struct TaggedBlock {
  lane::Block block;
  int client = -1;
};

// Runs of good delay positions that one pair's sweep can end with, as {start, length} of its
// longest run. At delay 0 the pair samples phase fs after a possible data edge, each position
// delays the data by step more, and a sample less than closed after an edge is random. A run's
// first position is compared with the last word of the position before it, which can match by
// chance when that one was random, so each run may start one position early.
std::set<std::pair<int, int>> sweep_outcomes(double phase, double closed, double step, double unit);

// The line interface device at the far end of both link directions.
class LineDevice : public Source {
 public:
  explicit LineDevice(Pins &pins);

  // CONFIGURATION
  std::array<double, lane::PAIRS> skew{};        // receive pairs, fs
  std::function<double(Time)> ppm_at;             // receive clock against nominal
  bool dut_link_down = false;
  std::function<void(TaggedBlock &, TaggedBlock &)> next_blocks;           // from the device under test
  std::function<void(const lane::Word &, Time)> on_tx_word;                 // our transmit words
  std::function<void(const TaggedBlock &, const TaggedBlock &, Time)> on_rx_blocks;  // blocks put on the pins
  int forced_status = -1;  // lane status byte to assume instead of the received one
  int sent_status = -1;    // own status byte to send instead of the computed one
  int turnaround_words = 256;  // own words from the end of the link frame asking for training to its first word

  // DISTURBANCES
  void set_odd_offset();                 // the first overhead block lands at position 1
  void stop_clock(Time start, Time duration);
  void slip_pair(int pair) { skew[pair] += UNIT_INTERVAL; }
  void flip_bit(int pair) { flip_pairs_ |= 1u << pair; }
  void damage_syncs(int frames) { sync_damage_ += frames; }  // F[0] of the next link frames inverted
  void damage_crcs(int frames) { crc_damage_ += frames; }    // F[16] of the next link frames inverted

  // STATE
  enum Mode { TRAINING, DATA };
  Mode mode = TRAINING;
  lane::LinkDeframer tx_link;      // our link frame as received here
  uint8_t lane_status = 0xFF;      // status byte of our last link frame
  uint64_t tx_words = 0;
  uint64_t rx_words = 0;
  uint64_t rx_data_words = 0;
  uint64_t data_run_words = 0;     // data words since the last return to data mode
  uint64_t trainings = 0;
  uint64_t blocks_lost = 0;        // blocks of the device under test dropped while the clock was stopped
  Time request_end = NEVER;        // last word of the first link frame of ours that asked for this training
  Time training_start = NEVER;     // first training word of this training
  bool clock_running(Time now) const { return now < stop_start_ || now >= stop_end_; }

  Time next_time() const override;
  void run(Time now) override;
  void after_eval(Time now) override;

 private:
  struct Change {
    Time time;
    int8_t pin;  // pair, or -1 for the forwarded clock
    bool value;
    bool operator>(const Change &other) const { return time > other.time; }
  };
  struct Sample {
    Time time;
    int bit;
  };

  void send_word(Time now);
  void sample(const Sample &sample);

  Pins &pins_;
  double word_time_ = 0;
  std::priority_queue<Change, std::vector<Change>, std::greater<Change>> changes_;
  std::array<bool, lane::PAIRS + 1> scheduled_{};
  std::deque<TaggedBlock> blocks_;
  lane::LinkFramer rx_link_;
  int train_index_ = 0;
  int clear_frames_ = 0;
  uint32_t flip_pairs_ = 0;
  int sync_damage_ = 0, crc_damage_ = 0;
  Time turnaround_due_ = NEVER;
  Time stop_start_ = NEVER, stop_end_ = NEVER;

  bool last_tx_clk_ = false;
  Time last_rise_ = -1;
  Time last_fall_ = -1;
  std::deque<Sample> samples_;
  lane::Word tx_word_;
  Time tx_word_time_ = 0;
};

}  // namespace bench
