#pragma once

#include <array>
#include <cstdint>
#include <functional>
#include <string>
#include <vector>

#include "../model/line_format.h"
#include "../model/packet.h"
#include "../model/receive_model.h"
#include "sim_core.h"

namespace bench {

// Checks our transmit words against the reference model and hands each
// client's blocks to the device under test.
class TxChecker {
 public:
  explicit TxChecker(const lane::Variant &variant);

  lane::Variant variant;
  lane::Calendar calendar[2];
  std::vector<lane::StreamSettings> settings;
  std::function<void(int client, const lane::Block &)> on_client_block;
  std::function<void(const lane::Overhead &, bool good)> on_overhead;

  void push(const lane::Word &word, Time time);
  void set_stream(int stream, const lane::StreamSettings &next);  // after a settings write
  void restart_sequence(int stream, uint32_t sequence) { next_sequence_[stream] = sequence; sequence_known_[stream] = true; }
  // The overhead shows a calendar's entries as they land, so they are not
  // checked while the host rewrites it.
  void calendar_writing(int which) { calendar_known_[which] = false; }
  void calendar_written(int which) {
    calendar_grace_ = 2 * variant.frame_cycles();
    calendar_known_[which] = true;
  }
  // A lane reset is coming: frames may stop and restart anywhere, calendar A
  // comes back empty and calendar B unknown. The calendars in use are kept
  // until the break shows on the pins, because the reset lands some cycles
  // after its write leaves the host.
  void expect_break() {
    break_window_ = 4 * variant.frame_cycles();
    break_pending_ = true;
  }
  // INJECTIONS
  // Kinds 1 to 6 of INJECT, each allowed per client as often as it was armed.
  enum Kind { FCS_ERROR = 1, HEADER_ERROR, CONTROL_ERROR, BIT_ERRORS, SEQUENCE_SKIP, SEQUENCE_REPEAT, KINDS };
  void allow_injection(int kind, int client, int times, uint32_t mask = 0);
  void allow_overhead_errors(int count) { overhead_budget_ += count; }
  void clear_effects();
  // Counters of the model that differ from what the injections seen predict,
  // with a device under test that passes damaged blocks on.
  int effects_differ(const lane::ReceiveModel &model, std::vector<std::string> &differences) const;

  // RESULTS
  struct Start {
    uint64_t timestamp;
    uint64_t word;
    Time time;
    uint32_t sequence;
  };
  uint64_t words = 0;
  uint64_t errors = 0;
  std::vector<std::string> messages;
  bool locked = false;
  uint64_t overheads = 0, overhead_crc_errors = 0, breaks = 0, restarts = 0, switches = 0;
  std::vector<uint64_t> tx_packets;
  std::vector<std::vector<Start>> starts;
  std::vector<std::array<uint64_t, KINDS>> injected;  // per client and kind, seen on the pins
  struct StreamEffects {
    uint64_t lost = 0, duplicate = 0, fcs_errors = 0;
  };
  struct ClientEffects {
    uint64_t foreign = 0, header_errors = 0, order_errors = 0, fcs_errors = 0;
  };
  std::vector<StreamEffects> stream_effects;
  std::vector<ClientEffects> client_effects;
  lane::Overhead last_overhead;
  int calendar_in_use = 0;
  int64_t timestamp_offset = 0;
  bool offset_known = false;
  uint64_t offset_spread = 0;
  uint64_t idle_blocks = 0, client_blocks = 0;

  void error(const std::string &text);

 private:
  struct Client {
    bool in_packet = false;
    bool idle_since_end = true;
    std::vector<uint8_t> frame;
    uint64_t start_word = 0;
    Time start_time = 0;
    bool receive_in_packet = false;  // as the receive side sees the blocks on the pins
  };
  enum Match { NO_MATCH, EXACT, FCS_FLIPPED };

  void overhead(const lane::Block &oh0, const lane::Block &oh1);
  void client_block(int client, lane::Block block, Time time);
  void frame_done(int client, Client &state, bool received_whole);
  Match match(int client, const std::vector<uint8_t> &frame) const;
  bool take(int client, int kind);
  void missed(int client, int kind, const char *where);
  void unlock(const char *why);
  void reset_calendars();

  std::vector<Client> clients_;
  std::vector<lane::StreamSettings> previous_;
  std::vector<uint64_t> changed_at_;
  std::vector<uint32_t> next_sequence_;
  std::vector<bool> sequence_known_;
  std::vector<std::array<int, KINDS>> budget_;
  std::vector<std::array<bool, KINDS>> streak_;  // an arm under way, whose next packet or block is due
  std::vector<uint32_t> mask_;
  int overhead_budget_ = 0;
  int frame_cycle_ = 0;
  int sp_run_ = 0;
  int64_t break_window_ = 0;  // words in which frames may stop and restart
  bool break_pending_ = false;
  int64_t calendar_grace_ = 0;
  int last_srn_ = -1;
  bool calendar_known_[2] = {false, false};  // contents are not reset, so entries count only once written
};

}  // namespace bench
