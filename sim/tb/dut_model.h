#pragma once

#include <cstdint>
#include <deque>
#include <map>
#include <set>
#include <utility>
#include <vector>

#include "../model/line_format.h"
#include "../model/packet.h"
#include "line_device.h"

namespace bench {

// The device under test: takes our clients' blocks, stores whole packets and
// sends them back in frames of its own on the receive clock.
class DutModel {
 public:
  explicit DutModel(const lane::Variant &variant);

  lane::Variant variant;
  lane::Calendar output_calendar[2];  // what the receive calendars of the lane must hold

  // INPUT (our transmit stream, already demapped)
  void push_block(int client, const lane::Block &block);
  void push_overhead(const lane::Overhead &fields, bool good);

  // OUTPUT
  void next_blocks(TaggedBlock &position0, TaggedBlock &position1);

  // DISTURBANCES
  void drop(int stream, uint32_t sequence) { drops_.insert({stream, sequence}); }
  void duplicate(int stream, uint32_t sequence) { duplicates_.insert({stream, sequence}); }
  void swap(int stream, uint32_t sequence) { swaps_.insert({stream, sequence}); }
  void corrupt_fcs(int stream, uint32_t sequence) { corruptions_.insert({stream, sequence}); }
  void age(int stream, uint64_t cycles) { ages_[stream] = cycles; }  // timestamps made older
  void bad_headers(int client, int count, bool inside_packet);
  void foreign(int client, int count);
  // Frames with a good FCS and a valid signature naming any stream number.
  void signed_frames(int client, int stream, int count);
  static constexpr int SWITCH_FRAME = -2;  // the first frame sent with a new calendar
  void corrupt_overheads(int count, int at_index = -1) { overhead_damage_ = count; damage_index_ = at_index; }
  // Markers of the next overheads cleared, so the lane finds none. With a switch the far end
  // comes back on its other calendar from the frame of the last of them, as after a restart.
  void spoil_markers(int count, bool switch_calendar) { spoil_ = count; spoil_switch_ = switch_calendar; }
  // Bad CRC on every overhead until count of them have reached the lane where it can find them.
  // With after_training the count starts at the line device's next return to data mode.
  void relock_crc(int count, bool after_training) { relock_damage_ = count; relock_counting_ = !after_training; }
  void line_back_to_data() { relock_counting_ = true; }
  void overhead_found_by_lane() { if (relock_counting_ && relock_damage_ > 0) --relock_damage_; }
  int relock_left() const { return relock_damage_; }
  bool relock_counting() const { return relock_counting_; }
  // Acknowledge every request seen with the previous switch number or the other calendar.
  enum FalseAck { NO_FALSE_ACK, OLD_NUMBER, OTHER_CALENDAR };
  // Damaged blocks go on in their place instead of costing their packet.
  bool pass_errors = false;
  FalseAck false_ack = NO_FALSE_ACK;
  void clear_rules();

  // RESULTS
  uint64_t packets_in = 0, packets_out = 0, dropped = 0, duplicated = 0, swapped = 0, corrupted = 0;
  uint64_t aged = 0, foreign_sent = 0, signed_sent = 0, headers_damaged = 0, overheads_damaged = 0, malformed = 0;
  uint64_t markers_spoiled = 0;
  uint64_t switches = 0;
  int output_in_use = 1;  // starts on B, so the lane can write its receive calendar B first
  bool framing = false;   // idle blocks only until the test starts the far end's frames
  size_t queued_blocks() const;

 private:
  struct Item {
    std::vector<lane::Block> blocks;
  };
  struct Client {
    bool in_packet = false;
    std::vector<lane::Block> assembling;
    std::vector<lane::Block> loose;  // blocks outside packets, passed on as they came
    std::deque<Item> queue;
    Item current;
    size_t next = 0;
    bool sending = false;
    bool idle_owed = false;
    int damage_inside = 0, damage_gap = 0;
    uint64_t seen = 0;
  };
  using Key = std::pair<int, uint32_t>;

  void packet_done(int client, std::vector<lane::Block> &blocks);
  void pass_block(int client, const lane::Block &block);
  lane::Block client_block(int client);
  TaggedBlock data_block(int data_cycle, int position);

  std::vector<Client> clients_;
  std::set<Key> drops_, duplicates_, swaps_, corruptions_;
  std::map<int, Item> held_;
  std::map<int, uint64_t> ages_;  // stream to the packet held back by a swap

  lane::Overhead received_;  // last good overhead from our side
  bool received_valid_ = false;
  int last_input_calendar_ = -1;

  int frame_cycle_ = 0;
  int frame_index_ = 0;
  int announce_ = -1;        // calendar to announce from the next frame 0
  bool announcing_ = false;
  int overhead_damage_ = 0;
  int damage_index_ = -1;
  int spoil_ = 0;
  bool spoil_switch_ = false;
  int relock_damage_ = 0;
  bool relock_counting_ = false;
  int foreign_number_ = 0;
  lane::Block pending_second_;
  int pending_client_ = -1;
};

}  // namespace bench
