#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <numeric>
#include <set>
#include <sstream>

#include "bench.h"
#include "registers.h"

using namespace bench;
using namespace lane;

#ifndef TB_DWELL_WORDS
#define TB_DWELL_WORDS 32
#endif

namespace {

constexpr Time US = 1000 * 1000 * FS_PER_NS / 1000;

std::string hex(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%08x", value);
  return text;
}

uint32_t number(const std::string &text) { return uint32_t(std::stoul(text, nullptr, 0)); }

// Counter k of a statistics row, low word first.
uint64_t counter_of(const std::vector<uint32_t> &row, int k) { return uint64_t(row[2 * k]) | uint64_t(row[2 * k + 1]) << 32; }

// Streams given as a comma-separated list of numbers, ranges such as 0-159,
// client:C for the streams of one client, or all. Client streams come through
// the membership map, so client:3 in variant A is 24 to 31 and 163.
std::vector<int> stream_list(const Variant &variant, const std::string &text) {
  std::vector<int> result;
  std::istringstream items(text);
  for (std::string item; std::getline(items, item, ',');) {
    int first, last;
    if (item == "all") {
      first = 0;
      last = variant.streams() - 1;
    } else if (item.rfind("client:", 0) == 0) {
      int client = std::stoi(item.substr(7));
      if (client < 0 || client >= variant.clients()) throw std::runtime_error("no client " + item.substr(7));
      for (int index = 0; index < variant.streams_in_client(client); ++index)
        result.push_back(variant.stream_of(client, index));
      continue;
    } else {
      size_t dash = item.find('-');
      first = std::stoi(item.substr(0, dash));
      last = dash == std::string::npos ? first : std::stoi(item.substr(dash + 1));
    }
    if (first < 0 || last < first || last >= variant.streams())
      throw std::runtime_error("streams " + item + " outside 0 to " + std::to_string(variant.streams() - 1));
    for (int stream = first; stream <= last; ++stream) result.push_back(stream);
  }
  return result;
}

class Scenario {
 public:
  Scenario(Bench &bench, const std::string &name)
      : bench_(bench),
        name_(name),
        settings_(bench.variant.streams()),
        rate_(bench.variant.streams(), {0, 1}),
        rate_changed_in_run_(bench.variant.streams(), false) {
    for (auto &stream : settings_) stream.header.assign(bench.variant.template_bytes, 0);
  }

  bool run_file(const std::string &path);

 private:
  using Words = std::vector<std::string>;
  void command(const Words &words);

  // STEPS
  void bring_up(bool probe);
  void probe_reset_end();
  void calendar(const Words &words);
  void streams(const Words &words);
  void clear_stats();
  void drain();
  void check_stats();
  void bad_command(bool bad_crc);
  void expect_stream(const Words &words);
  void expect_client(const Words &words);
  void check_clean();
  void reset(const std::string &domain);
  void wait_frame_lock();
  void wait_lock_damaged();
  void rates(const Words &words);
  void run(bool on);
  void check_rate(const Words &words);
  void check_bound(const Words &words);
  void check_commit(const Words &words);
  void check_latency();
  uint64_t read64(uint32_t low);
  std::vector<uint32_t> stream_row(int stream);
  void expect_counters(const Words &words, const std::string &kind, const std::map<std::string, int> &names,
                       const std::vector<uint32_t> &row);
  std::map<int, std::vector<uint32_t>> row_cache_;
  void check_outage(const Words &words);
  void wait_aligned(double cycles);
  void mid_sweep(const Words &words);
  void check_training();
  void transmit_running(double cycles);
  void pps(double period_us, int count);
  void inject(int kind, int client, int count, uint32_t mask);
  void check_injected();
  void host_reset(double microseconds);
  void reset_sweep(const std::string &domain, int steps);
  void switch_request(const Words &words);
  void wait_switch(int calendar);
  void hold_switch(int multiframes);
  void wait_packets(int stream, uint64_t count);
  void latch_row(int stream);
  void check_latched_row(int stream);
  void check_carry(int stream);
  double time_count_offset();

  Calendar parse_calendar(const Words &words, size_t from);
  std::vector<int> streams_of(const std::string &text) const { return stream_list(bench_.variant, text); }
  uint32_t template_byte(int stream, int index) const { return uint32_t(stream * 7 + index * 13 + 5) & 0xFF; }

  Bench &bench_;
  std::string name_;
  std::vector<StreamSettings> settings_;
  Calendar tx_calendar_[2], rx_calendar_[2];
  std::vector<std::pair<uint32_t, uint32_t>> rate_;
  std::vector<bool> rate_changed_in_run_;
  struct Commit {
    uint32_t old_n, old_d;
    int64_t first, last;  // window of the commit cycle, counted from RUN_START
  };
  std::map<int, Commit> commits_;
  uint64_t run_start_ = 0, run_stop_ = 0;
  bool running_ = false;
  std::vector<std::array<uint64_t, TxChecker::KINDS>> armed_;  // per client and kind
  int injected_overheads_ = 0, injections_ = 0;
  uint32_t injected_before_ = 0;
  int switches_requested_ = 0;
  int first_switch_number_ = -1;
  double latched_sum_ = 0;
  uint64_t latched_packets_ = 0;
  uint64_t crc_errors_allowed_ = 0;
};

bool Scenario::run_file(const std::string &path) {
  std::ifstream file(path);
  if (!bench_.check(bool(file), "case file " + path + " opens")) return false;
  std::string line;
  int line_number = 0;
  while (std::getline(file, line)) {
    ++line_number;
    size_t hash = line.find('#');
    if (hash != std::string::npos) line.resize(hash);
    std::istringstream tokens(line);
    Words words;
    for (std::string word; tokens >> word;) words.push_back(word);
    if (words.empty() || words[0] == "option" || words[0] == "variants") continue;
    bench_.log(line);
    try {
      command(words);
    } catch (const std::exception &error) {
      bench_.check(false, "line " + std::to_string(line_number) + ": " + error.what());
      return false;
    }
  }
  check_clean();
  return true;
}

// Statistics do not move between the checks that follow a drain, so their rows
// are read once for all of them.
std::vector<uint32_t> Scenario::stream_row(int stream) {
  auto cached = row_cache_.find(stream);
  if (cached != row_cache_.end()) return cached->second;
  std::vector<uint32_t> row = bench_.burst(reg::stream_row(stream), 16);
  row_cache_[stream] = row;
  return row;
}

void Scenario::command(const Words &w) {
  const std::string &verb = w[0];
  static const std::set<std::string> reading = {"check_stats",   "check_rate",    "check_bound",
                                                "check_commit",  "check_latency", "expect_stream",
                                                "expect_client", "peak_credits",  "check_injected"};
  if (verb == "only") {
    // "only A COMMAND ..." runs the command in variant A alone.
    if (w.size() > 2 && w[1] == bench_.variant.name()) command(Words(w.begin() + 2, w.end()));
    return;
  }
  if (!reading.count(verb)) row_cache_.clear();
  if (verb == "bring_up") {
    bring_up(w.size() > 1 && w[1] == "probe");
  } else if (verb == "calendar") {
    calendar(w);
  } else if (verb == "rx_ready") {
    bench_.write(reg::RX_CAL_READY, number(w[1]));
  } else if (verb == "wait_frame_lock") {
    if (w.size() > 1 && w[1] == "damaged") wait_lock_damaged();
    else wait_frame_lock();
  } else if (verb == "streams") {
    streams(w);
  } else if (verb == "clear_stats") {
    clear_stats();
  } else if (verb == "cycles") {
    bench_.run_cycles(std::stod(w[1]));
  } else if (verb == "us") {
    bench_.run_for(Time(std::stod(w[1]) * US));
  } else if (verb == "drain") {
    drain();
  } else if (verb == "flush") {
    bench_.write(reg::STATS_CONTROL, 1);
    bench_.expected.flush();
  } else if (verb == "check_stats") {
    check_stats();
  } else if (verb == "rates") {
    rates(w);
  } else if (verb == "run") {
    run(w[1] == "on");
  } else if (verb == "check_rate") {
    check_rate(w);
  } else if (verb == "check_bound") {
    check_bound(w);
  } else if (verb == "check_commit") {
    check_commit(w);
  } else if (verb == "check_latency") {
    check_latency();
  } else if (verb == "check_outage") {
    check_outage(w);
  } else if (verb == "wait_aligned") {
    wait_aligned(std::stod(w[1]));
  } else if (verb == "mid_sweep") {
    mid_sweep(w);
  } else if (verb == "check_training") {
    check_training();
  } else if (verb == "expect_transmit_running") {
    transmit_running(std::stod(w[1]));
  } else if (verb == "pps") {
    pps(std::stod(w[1]), std::stoi(w[2]));
  } else if (verb == "inject") {
    inject(std::stoi(w[1]), std::stoi(w[2]), std::stoi(w[3]), w.size() > 4 ? number(w[4]) : 0);
  } else if (verb == "check_injected") {
    check_injected();
  } else if (verb == "reset_sweep") {
    reset_sweep(w[1], std::stoi(w[2]));
  } else if (verb == "switch") {
    switch_request(w);
  } else if (verb == "wait_switch") {
    wait_switch(std::stoi(w[1]));
  } else if (verb == "hold_switch") {
    hold_switch(std::stoi(w[1]));
  } else if (verb == "check_switches") {
    int ours = std::stoi(w[1]), far = std::stoi(w[2]);
    bench_.check(int(bench_.tx.switches) == ours, "transmit switched " + std::to_string(bench_.tx.switches) + " times");
    bench_.check(int(bench_.dut.switches) == far, "far end followed " + std::to_string(bench_.dut.switches) + " times");
  } else if (verb == "wait_packets") {
    wait_packets(std::stoi(w[1]), std::stoull(w[2]));
  } else if (verb == "latch_row") {
    latch_row(std::stoi(w[1]));
  } else if (verb == "check_latched_row") {
    check_latched_row(std::stoi(w[1]));
  } else if (verb == "check_carry") {
    check_carry(std::stoi(w[1]));
  } else if (verb == "write") {
    bench_.write(number(w[1]), number(w[2]), w.size() > 3 ? int(number(w[3])) : HostModel::DONE);
  } else if (verb == "read_status") {
    bench_.read(number(w[1]), int(number(w[2])));
  } else if (verb == "bad_command") {
    bad_command(w[1] == "crc");
  } else if (verb == "expect") {
    uint32_t mask = w.size() > 3 ? number(w[3]) : 0xFFFFFFFFu;
    uint32_t value = bench_.read(number(w[1]));
    bench_.check((value & mask) == (number(w[2]) & mask),
                 "read " + w[1] + " gives " + hex(value) + ", expected " + w[2] + " under " + hex(mask));
  } else if (verb == "expect_stream") {
    expect_stream(w);
  } else if (verb == "expect_client") {
    expect_client(w);
  } else if (verb == "peak_credits") {
    int s = std::stoi(w[1]);
    uint32_t status = bench_.read(reg::PACER + 16 * uint32_t(s));
    uint32_t peak = (status >> 8) & 0xFF;
    std::printf("  stream %d peak credits %u\n", s, peak);
    bench_.check(peak >= number(w[2]) && peak <= number(w[3]),
                 "stream " + w[1] + " peak credits " + std::to_string(peak) + " within " + w[2] + " to " + w[3]);
  } else if (verb == "show_starts") {
    int s = std::stoi(w[1]);
    std::string text = "stream " + w[1] + " starts after RUN_START:";
    for (const auto &start : bench_.tx.starts[s]) text += " " + std::to_string(int64_t(start.timestamp - run_start_));
    text += " (RUN_STOP at " + std::to_string(int64_t(run_stop_ - run_start_)) + ", period " +
            std::to_string(double(rate_[s].second) / std::max(1u, rate_[s].first)) + ")";
    bench_.log(text);
  } else if (verb == "show") {
    int count = w.size() > 2 ? std::stoi(w[2]) : 1;
    for (int i = 0; i < count; ++i) {
      uint32_t address = number(w[1]) + 4 * uint32_t(i);
      bench_.log(hex(address) + " = " + hex(bench_.read(address)));
    }
  } else if (verb == "time_burst") {
    uint32_t address = number(w[1]);
    Time start = bench_.now;
    bench_.burst(address, std::stoi(w[2]));
    double took = double(bench_.now - start) / double(US);
    char text[128];
    std::snprintf(text, sizeof text, "burst of %s words from %s answered in %.1f us, limit %s us", w[2].c_str(),
                  hex(address).c_str(), took, w[3].c_str());
    bench_.check(took <= std::stod(w[3]), text);
    bench_.log(text);
  } else if (verb == "reset") {
    if (w[1] == "host") host_reset(std::stod(w[2]));
    else reset(w[1]);
  } else if (verb == "dut") {
    const std::string &what = w[1];
    if (what == "drop") bench_.dut.drop(std::stoi(w[2]), number(w[3]));
    else if (what == "duplicate") bench_.dut.duplicate(std::stoi(w[2]), number(w[3]));
    else if (what == "swap") bench_.dut.swap(std::stoi(w[2]), number(w[3]));
    else if (what == "fcs") bench_.dut.corrupt_fcs(std::stoi(w[2]), number(w[3]));
    else if (what == "headers") bench_.dut.bad_headers(std::stoi(w[2]), std::stoi(w[3]), w.size() > 4 && w[4] == "packet");
    else if (what == "foreign") bench_.dut.foreign(std::stoi(w[2]), std::stoi(w[3]));
    else if (what == "signed") bench_.dut.signed_frames(std::stoi(w[2]), std::stoi(w[3]), std::stoi(w[4]));
    else if (what == "overhead_crc")
      bench_.dut.corrupt_overheads(std::stoi(w[2]), w.size() < 4 ? -1 : w[3] == "switch" ? DutModel::SWITCH_FRAME : std::stoi(w[3]));
    else if (what == "spoil_markers") bench_.dut.spoil_markers(std::stoi(w[2]), w.size() > 3 && w[3] == "switch");
    else if (what == "relock_crc") bench_.dut.relock_crc(std::stoi(w[2]), w.size() > 3 && w[3] == "training");
    else if (what == "start") bench_.dut.framing = true;
    else if (what == "pass_errors") bench_.dut.pass_errors = true;
    else if (what == "false_ack")
      bench_.dut.false_ack = w[2] == "number" ? DutModel::OLD_NUMBER : w[2] == "calendar" ? DutModel::OTHER_CALENDAR : DutModel::NO_FALSE_ACK;
    else if (what == "age") bench_.dut.age(std::stoi(w[2]), std::stoull(w[3], nullptr, 0));
    else throw std::runtime_error("unknown dut action " + what);
  } else if (verb == "line") {
    const std::string &what = w[1];
    if (what == "stop_clock") bench_.line.stop_clock(bench_.now, Time(std::stod(w[2]) * bench_.lane_period()));
    else if (what == "slip") bench_.line.slip_pair(std::stoi(w[2]));
    else if (what == "sync_errors") bench_.line.damage_syncs(std::stoi(w[2]));
    else if (what == "crc_errors") bench_.line.damage_crcs(std::stoi(w[2]));
    else if (what == "turnaround") bench_.line.turnaround_words = std::stoi(w[2]);
    else if (what == "flip") {
      bench_.line.flip_bit(std::stoi(w[2]));
      ++crc_errors_allowed_;
    } else throw std::runtime_error("unknown line action " + what);
  } else {
    throw std::runtime_error("unknown command " + verb);
  }
}

// A read of ID with its CRC damaged, or with an opcode that does not exist,
// must be answered with status 4 and its own tag.
void Scenario::bad_command(bool bad_crc) {
  int tag = bad_crc ? 0xE1 : 0xE2;
  std::vector<uint8_t> bytes = HostModel::command_bytes(HostModel::READ, tag, reg::ID, 0, 1);
  int opcode = HostModel::READ;
  if (bad_crc) {
    bytes.back() ^= 0xFF;
  } else {
    opcode = 0x07;
    bytes = HostModel::command_bytes(opcode, tag, reg::ID, 0, 1);
  }
  bench_.host.send_bytes(bytes);
  bench_.host.expect(opcode, tag);
  HostModel::Response response;
  bool answered = bench_.wait_for([&] { return bench_.host.receive(response); }, bench_.access_timeout);
  bench_.check(answered && response.tag == tag && response.status == HostModel::BAD_COMMAND && response.data.empty(),
               std::string(bad_crc ? "a command with a bad CRC" : "a command with an unknown opcode") +
                   " answers status 4 (got " + std::to_string(response.status) + ")");
}

// BRING-UP
void Scenario::bring_up(bool probe) {
  bool locked = bench_.wait_for([&] { return bench_.pins.status_led & 1; }, 4000 * US);
  bench_.check(locked, "transmit PLL locks (status_led[0])");
  if (probe) probe_reset_end();
  bool aligned = bench_.wait_for([&] { return bench_.pins.status_led & 2; }, 4000 * US);
  bench_.check(aligned, "receive aligns with no host action (status_led[1])");
  bench_.check(bench_.line.tx_link.in_sync, "line device has our link frame");
  bool data = bench_.wait_for([&] { return bench_.line.mode == LineDevice::DATA; }, 20 * US);
  bench_.check(data, "line device leaves training two link frames after RX_NOT_ALIGNED clears");

  bench_.check(bench_.read(reg::ID) == reg::ID_VALUE, "ID reads 0x44464C45");
  uint32_t build = bench_.read(reg::BUILD);
  const Variant &v = bench_.variant;
  int most = 0;
  for (int c = 0; c < v.clients(); ++c) most = std::max(most, v.streams_in_client(c));
  uint32_t expected = uint32_t(v.variant ? 0x0B : 0x0A) | uint32_t(v.clients()) << 8 | uint32_t(most) << 16 |
                      reg::BUILD_FORMAT << 24;
  bench_.check(build == expected, "BUILD reads " + hex(build) + ", expected " + hex(expected));
  uint32_t revision = bench_.read(reg::SHELL_REVISION);
  bench_.check(revision == 2, "SHELL_REVISION reads " + hex(revision) + ", expected 2");
  uint32_t link = bench_.read(reg::LINK_STATUS);
  bench_.check((link & 0x7F) == 0x5F, "LINK_STATUS shows locks, alignment, sync and data state: " + hex(link));
}

// The lane side leaves its power-up reset a while after the transmit PLL
// locks. Pairs of reads go out back to back from the lock on. Every pair before
// the end must be refused as "lane in reset", and the first read that the
// bridge passes to the bus, as soon as its crossing opens, must be served with
// the role's reset values.
void Scenario::probe_reset_end() {
  int pairs = 0, refused = 0, wrong = 0;
  bool served = false;
  while (!served && pairs < 2000) {
    int role = bench_.host.send(HostModel::READ, reg::CAL_STATUS);
    int shell = bench_.host.send(HostModel::READ, reg::ID);
    HostModel::Response responses[2];
    bool answered = true;
    for (auto &response : responses)
      answered = answered && bench_.wait_for([&] { return bench_.host.receive(response); }, 100 * US);
    ++pairs;
    bool in_order = answered && responses[0].tag == role && responses[1].tag == shell;
    if (in_order && responses[0].status == HostModel::LANE_RESET) {
      ++refused;
      continue;
    }
    served = true;
    bool good = in_order && responses[0].status == HostModel::DONE && !responses[0].data.empty() &&
                (responses[0].data[0] & 7) == 0 && responses[1].status == HostModel::DONE && !responses[1].data.empty() &&
                responses[1].data[0] == reg::ID_VALUE;
    if (!good && wrong++ < 4)
      std::printf("  probe pair %d: statuses %d %d\n", pairs, responses[0].status, responses[1].status);
  }
  std::printf("  %d probe pairs refused in the power-up lane reset\n", refused);
  bench_.check(served && refused > 0 && wrong == 0,
               "reads refused while the lane side is in reset, the first one after it served");
}

void Scenario::wait_frame_lock() {
  bool locked = bench_.wait_for(
      [&] {
        static Time last = 0;
        if (bench_.now - last < 20 * US) return false;
        last = bench_.now;
        return (bench_.read(reg::RX_STATUS) & 1) != 0;
      },
      6000 * US);
  bench_.check(locked, "receive frame lock");
}

// RX_STATUS is read back to back once the far end counts the overheads that the lane finds.
// The lock must be lost at least once and then read as locked before the far end has sent its
// last overhead with a bad CRC, so the lane takes its lock while no overhead names a calendar.
void Scenario::wait_lock_damaged() {
  DutModel &dut = bench_.dut;
  bool counting = bench_.wait_for([&] { return dut.relock_counting(); }, 6000 * US);
  bench_.check(counting, "line device back in data mode");
  bool unlocked = false, locked = false;
  int reads = 0, left = 0;
  Time limit = bench_.now + 400 * US;
  while (!locked && bench_.now < limit) {
    uint32_t status = bench_.read(reg::RX_STATUS);
    ++reads;
    if (!(status & 1)) {
      unlocked = true;
    } else if (unlocked) {
      locked = true;
      left = dut.relock_left();
    }
  }
  std::printf("  %d RX_STATUS reads, lock read with %d overheads still to be damaged, far end on calendar %d\n", reads,
              left, dut.output_in_use);
  bench_.check(unlocked && locked && left > 0,
               "RX_STATUS shows frame lock while every overhead the lane finds has a bad CRC");
}

// CALENDARS
Calendar Scenario::parse_calendar(const Words &w, size_t from) {
  const Variant &v = bench_.variant;
  Calendar result(v.slots, NO_CLIENT);
  const std::string &form = w[from];
  if (form == "identity") {
    result = identity_calendar(v);
  } else if (form == "rotate") {
    int by = std::stoi(w[from + 1]);
    for (int s = 0; s < v.slots; ++s) result[s] = uint8_t((s + by) % v.slots);
  } else if (form == "reverse") {
    for (int s = 0; s < v.slots; ++s) result[s] = uint8_t(v.slots - 1 - s);
  } else if (form == "first") {
    int count = std::stoi(w[from + 1]);
    for (int s = 0; s < count; ++s) result[s] = uint8_t(s);
  } else if (form != "none") {
    throw std::runtime_error("unknown calendar form " + form);
  }
  return result;
}

void Scenario::calendar(const Words &w) {
  bool transmit = w[1] == "tx";
  int which = w[2] == "B";
  Calendar entries = parse_calendar(w, 3);
  uint32_t window = transmit ? reg::CAL_A - 0x100 : reg::RX_CAL_A - 0x100;
  uint32_t base = window + (which ? reg::calendar_b_offset(bench_.variant.slots) : 0x100);

  // A client may hold one slot only, so every slot is emptied before the new entries go in.
  std::vector<std::pair<uint32_t, uint32_t>> writes;
  for (int s = 0; s < bench_.variant.slots; ++s) writes.push_back({base + 4 * uint32_t(s), NO_CLIENT});
  for (int s = 0; s < bench_.variant.slots; ++s)
    if (entries[s] != NO_CLIENT) writes.push_back({base + 4 * uint32_t(s), entries[s]});
  if (transmit) bench_.tx.calendar_writing(which);
  bool done = bench_.write_all(writes);
  if (!done) return;
  if (transmit) {
    tx_calendar_[which] = entries;
    bench_.tx.calendar[which] = entries;
    bench_.tx.calendar_written(which);
  } else {
    rx_calendar_[which] = entries;
    bench_.dut.output_calendar[which] = entries;
  }
}

// STREAMS
void Scenario::streams(const Words &w) {
  std::vector<std::pair<uint32_t, uint32_t>> writes;
  for (int s : streams_of(w[1])) {
    StreamSettings next = settings_[s];
    bool sequence_set = false;
    for (size_t i = 2; i + 1 < w.size(); i += 2) {
      const std::string &key = w[i];
      if (key == "length") next.length = std::stoi(w[i + 1]);
      else if (key == "spread") next.length = MIN_LENGTH + (s * 37) % (std::stoi(w[i + 1]) - MIN_LENGTH + 1);
      else if (key == "header") next.header_length = std::min(std::stoi(w[i + 1]), bench_.variant.template_bytes);
      else if (key == "seq") {
        next.first_sequence = number(w[i + 1]) + (w.size() > i + 2 && w[i + 2] == "+stream" ? uint32_t(s) << 20 : 0);
        sequence_set = true;
      } else if (key == "+stream") {
        --i;
      } else throw std::runtime_error("unknown stream setting " + key);
    }
    next.header_length = std::min(next.header_length, next.length - 22);
    for (int b = 0; b < bench_.variant.template_bytes; ++b) next.header[b] = uint8_t(template_byte(s, b));

    writes.push_back({reg::stream_setting(reg::LENGTH, s), uint32_t(next.length)});
    writes.push_back({reg::stream_setting(reg::HEADER_LENGTH, s), uint32_t(next.header_length)});
    if (sequence_set) writes.push_back({reg::stream_setting(reg::SEQ, s), next.first_sequence});
    for (int word = 0; 4 * word < next.header_length; ++word) {
      uint32_t value = 0;
      for (int b = 0; b < 4; ++b) value |= template_byte(s, 4 * word + b) << (8 * b);
      writes.push_back({reg::TEMPLATE + uint32_t(bench_.variant.template_bytes * s + 4 * word), value});
    }
    settings_[s] = next;
    bench_.tx.set_stream(s, next);
    if (sequence_set) bench_.tx.restart_sequence(s, next.first_sequence);
  }
  bench_.write_all(writes);
}

// PACING
uint64_t Scenario::read64(uint32_t low) {
  uint64_t value = bench_.read(low);
  return value | uint64_t(bench_.read(low + 4)) << 32;
}

// Rates given as N D, or as a share of the slot spread evenly over the client's
// streams in the range: "load P Q" gives each client P/Q of its slot.
void Scenario::rates(const Words &w) {
  std::vector<int> list = streams_of(w[1]);
  const Variant &v = bench_.variant;
  std::vector<std::pair<uint32_t, uint32_t>> writes;
  for (int s : list) {
    uint64_t n, d;
    if (w[2] == "load") {
      int client = v.client_of_stream(s);
      int sharing = int(std::count_if(list.begin(), list.end(), [&](int t) { return v.client_of_stream(t) == client; }));
      n = uint64_t(std::stoul(w[3])) * 2 * uint64_t(v.data_cycles);
      d = uint64_t(std::stoul(w[4])) * uint64_t(v.slots) * uint64_t(v.frame_cycles()) * uint64_t(sharing) *
          uint64_t(packet_blocks(settings_[s].length));
    } else {
      n = std::stoul(w[2]);
      d = std::stoul(w[3]);
    }
    uint64_t divisor = std::gcd(n, d);
    n /= divisor;
    d /= divisor;
    while (d > 0xFFFFFFFFull) {
      n = n / 2;
      d = (d + 1) / 2;
    }
    if (running_) commits_[s] = Commit{rate_[s].first, rate_[s].second, 0, 0};
    rate_[s] = {uint32_t(n), uint32_t(d)};
    rate_changed_in_run_[s] = running_;
    writes.push_back({reg::SHADOW_N, uint32_t(n)});
    writes.push_back({reg::SHADOW_D, uint32_t(d)});
    writes.push_back({reg::COMMIT, uint32_t(s) | (n > 0 ? reg::COMMIT_ENABLE : 0u)});
  }
  std::vector<std::pair<Time, Time>> times;
  bench_.write_all(writes, &times);
  if (!running_) return;

  // The commit takes effect between its command leaving the host and its answer
  // arriving, widened by the shell's few cycles between time count and pins.
  double offset = time_count_offset();
  for (size_t k = 0; k < list.size(); ++k) {
    int s = list[k];
    const auto &window = times[3 * k + 2];
    Commit &commit = commits_[s];
    commit.first = int64_t(bench_.lane_cycle(window.first) + offset) - 16 - int64_t(run_start_);
    commit.last = int64_t(bench_.lane_cycle(window.second) + offset) + 16 - int64_t(run_start_);
  }
}

// A stream whose rate was committed in mid-run at cycle c is issued the old
// rate's credits in cycles 0 to c - 1 and the new rate's from c on, the first
// of them in cycle c. With c known to within its window the started packets
// must fall between the least and the most that any c of the window gives.
void Scenario::check_commit(const Words &w) {
  int wrong = 0, checked = 0;
  int64_t cycles = int64_t(run_stop_ - run_start_);
  for (int s : streams_of(w[1])) {
    auto commit = commits_.find(s);
    if (commit == commits_.end()) continue;
    const Commit &c = commit->second;
    uint64_t least = ~uint64_t(0), most = 0;
    for (int64_t at = std::max<int64_t>(1, c.first); at <= std::min(cycles - 1, c.last); ++at) {
      uint64_t before = c.old_n ? 1 + uint64_t(at - 1) * c.old_n / c.old_d : 0;
      uint64_t after = rate_[s].first ? 1 + uint64_t(cycles - 1 - at) * rate_[s].first / rate_[s].second : 0;
      least = std::min(least, before + after);
      most = std::max(most, before + after);
    }
    uint64_t count = 0;
    for (const auto &start : bench_.tx.starts[s])
      if (start.timestamp >= run_start_) ++count;
    ++checked;
    if ((count < least || count > most) && wrong++ < 10)
      std::printf("  stream %d started %llu packets, commit at cycle %lld to %lld gives %llu to %llu\n", s,
                  (unsigned long long)count, (long long)c.first, (long long)c.last, (unsigned long long)least,
                  (unsigned long long)most);
  }
  bench_.check(checked > 0 && wrong == 0,
               std::to_string(checked) + " streams committed in mid-run started the credits of both rates");
}

void Scenario::run(bool on) {
  bench_.write(reg::RUN, on ? 1 : 0);
  running_ = on;
  if (on) {
    run_start_ = read64(reg::RUN_START_LO);
    rate_changed_in_run_.assign(bench_.variant.streams(), false);
    commits_.clear();
  } else {
    run_stop_ = read64(reg::RUN_STOP_LO);
    bench_.check(run_stop_ > run_start_, "RUN_STOP after RUN_START");
  }
}

// The run stops credit issue and the held credits drain afterwards, so every
// start from RUN_START on counts, including those after RUN_STOP. The count must
// be within one packet of rate x run time, and where the rate held for the whole
// run it must equal the credits issued, 1 + floor((T - 1) N / D). Streams are
// given as ranges ("check_rate 0-143 150") or default to all.
void Scenario::check_rate(const Words &w) {
  std::vector<bool> chosen(bench_.variant.streams(), w.size() == 1);
  for (size_t i = 1; i < w.size(); ++i)
    for (int s : streams_of(w[i])) chosen[s] = true;
  int wrong = 0, inexact = 0, checked = 0;
  double worst = 0;
  uint64_t cycles = run_stop_ - run_start_;
  for (int s = 0; s < bench_.variant.streams(); ++s) {
    if (!chosen[s] || rate_[s].first == 0) continue;
    uint64_t count = 0;
    for (const auto &start : bench_.tx.starts[s])
      if (start.timestamp >= run_start_) ++count;
    double expected = double(rate_[s].first) / rate_[s].second * double(cycles);
    double error = double(count) - expected;
    worst = std::max(worst, std::fabs(error));
    ++checked;
    if (std::fabs(error) > 1 && wrong++ < 10)
      std::printf("  stream %d started %llu packets, rate x time %.3f\n", s, (unsigned long long)count, expected);
    if (rate_changed_in_run_[s]) continue;
    uint64_t credits = 1 + (cycles - 1) * rate_[s].first / rate_[s].second;
    if (count != credits && inexact++ < 10)
      std::printf("  stream %d started %llu packets, issued %llu credits\n", s, (unsigned long long)count,
                  (unsigned long long)credits);
  }
  std::printf("  rate: worst deviation %.3f packets over %d streams, %llu cycles\n", worst, checked,
              (unsigned long long)cycles);
  char text[120];
  std::snprintf(text, sizeof text, "%d streams within one packet of rate x run time (worst %.3f)", checked, worst);
  bench_.check(checked > 0 && wrong == 0, text);
  bench_.check(inexact == 0, "every stream started exactly the credits issued in the run");
}

// -1 < n(t) - rate x t <= 1 at every instant of the run, t from RUN_START.
void Scenario::check_bound(const Words &w) {
  int wrong = 0, checked = 0;
  for (int s : streams_of(w.size() > 1 ? w[1] : "all")) {
    if (rate_[s].first == 0) continue;
    double rate = double(rate_[s].first) / rate_[s].second;
    uint64_t k = 0;
    ++checked;
    for (const auto &start : bench_.tx.starts[s]) {
      if (start.timestamp < run_start_ || start.timestamp >= run_stop_) continue;
      ++k;
      double due = rate * double(start.timestamp - run_start_);
      if ((due < double(k) - 1 || due >= double(k)) && wrong++ < 10)
        std::printf("  stream %d packet %llu started at %llu cycles, rate x t %.3f\n", s, (unsigned long long)k,
                    (unsigned long long)(start.timestamp - run_start_), due);
    }
    double due = rate * double(run_stop_ - run_start_);
    if (double(k) - due <= -1 && wrong++ < 10)
      std::printf("  stream %d ends %llu packets behind rate x t %.3f\n", s, (unsigned long long)k, due);
  }
  bench_.check(checked > 0 && wrong == 0, std::to_string(checked) + " streams keep -1 < n(t) - rate x t <= 1");
}

// Latency is the model's pin-to-pin delay plus a fixed pipeline delay, the same
// for every stream within the few cycles of the time count's crossing.
void Scenario::check_latency() {
  // Time count at a pin time, from the timestamps seen on transmit.
  double offset = 0;
  int samples = 0;
  for (const auto &starts : bench_.tx.starts)
    for (const auto &start : starts) {
      offset += double(start.timestamp) - bench_.lane_cycle(start.time);
      ++samples;
    }
  if (!bench_.check(samples > 0, "packets seen for the latency check")) return;
  offset /= samples;

  double low = 1e18, high = -1e18;
  int streams = 0;
  for (int s = 0; s < bench_.variant.streams(); ++s) {
    const auto &latencies = bench_.expected.latencies[s];
    if (latencies.empty()) continue;
    std::vector<uint32_t> row = stream_row(s);
    double sum = double(counter_of(row, 6));
    double minimum = row[14], maximum = row[15];
    double model_min = 1e18, model_max = -1e18, model_sum = 0;
    for (double latency : latencies) {
      double adjusted = latency + offset;
      model_min = std::min(model_min, adjusted);
      model_max = std::max(model_max, adjusted);
      model_sum += adjusted;
    }
    double extras[3] = {minimum - model_min, maximum - model_max, (sum - model_sum) / double(latencies.size())};
    for (double extra : extras) {
      low = std::min(low, extra);
      high = std::max(high, extra);
    }
    ++streams;
  }
  char text[160];
  std::snprintf(text, sizeof text, "latency of %d streams is the model's plus %.1f to %.1f cycles", streams, low, high);
  bench_.check(streams > 0 && low >= 0 && high <= 64 && high - low <= 4, text);
}

// STATISTICS
void Scenario::clear_stats() {
  bench_.write(reg::STATS_CONTROL, 2);
  bench_.expected.clear();
  for (auto &count : bench_.tx.tx_packets) count = 0;
  bench_.tx.clear_effects();
}

void Scenario::drain() {
  bool empty = bench_.wait_for([&] { return bench_.dut.queued_blocks() == 0; }, 3000 * US);
  bench_.check(empty, "device under test drains");
  // Every client must have reported since its last block. With fewer calendar
  // rounds in a frame than clients the reports take several frames to go round.
  const Variant &v = bench_.variant;
  int rounds = v.data_cycles / (v.slots / 2);
  int report_frames = rounds >= v.slots ? 1 : (v.slots + rounds - 1) / rounds;
  bench_.run_cycles(double(3 + report_frames) * v.frame_cycles());
}

void Scenario::check_stats() {
  // STREAM ROWS
  int wrong = 0;
  for (int s = 0; s < bench_.variant.streams(); ++s) {
    std::vector<uint32_t> row = stream_row(s);
    auto counter = [&](int k) { return counter_of(row, k); };
    StreamCounts model = bench_.expected.stream(s);
    uint64_t tx = bench_.tx.tx_packets[s];
    struct Item {
      const char *name;
      uint64_t got, want;
    } items[] = {{"TX_PACKETS", counter(0), tx},          {"RX_PACKETS", counter(1), model.rx},
                 {"RX_LOST", counter(2), model.lost},     {"RX_LATE", counter(3), model.late},
                 {"RX_DUPLICATE", counter(4), model.duplicate}, {"RX_FCS_ERRORS", counter(5), model.fcs_errors}};
    for (const Item &item : items) {
      if (item.got == item.want) continue;
      if (wrong++ < 12)
        std::printf("  stream %d %s %llu, expected %llu\n", s, item.name, (unsigned long long)item.got,
                    (unsigned long long)item.want);
    }
  }

  // CLIENT ROWS
  for (int c = 0; c < bench_.variant.clients(); ++c) {
    std::vector<uint32_t> row = bench_.burst(reg::client_row(c), 8);
    const ClientCounts &model = bench_.expected.clients[c].counts;
    uint64_t got[4], want[4] = {model.foreign, model.header_errors, model.order_errors, model.fcs_errors};
    const char *names[4] = {"FOREIGN_FRAMES", "HEADER_ERRORS", "ORDER_ERRORS", "FCS_ERRORS"};
    for (int k = 0; k < 4; ++k) {
      got[k] = counter_of(row, k);
      if (got[k] == want[k]) continue;
      if (wrong++ < 24)
        std::printf("  client %d %s %llu, expected %llu\n", c, names[k], (unsigned long long)got[k],
                    (unsigned long long)want[k]);
    }
  }
  bench_.check(wrong == 0, "statistics match the reference model (" + std::to_string(wrong) + " counters differ)");
}

// Named 64-bit counters of a row against fixed values, from the third word on.
void Scenario::expect_counters(const Words &w, const std::string &kind, const std::map<std::string, int> &names,
                               const std::vector<uint32_t> &row) {
  for (size_t i = 2; i + 1 < w.size(); i += 2) {
    auto name = names.find(w[i]);
    if (name == names.end()) throw std::runtime_error("unknown " + kind + " counter " + w[i]);
    int k = name->second;
    uint64_t value = counter_of(row, k);
    bench_.check(value == std::stoull(w[i + 1]), kind + " " + w[1] + " " + w[i] + " reads " + std::to_string(value) +
                                                      ", expected " + w[i + 1]);
  }
}

// Named counters of one stream row, as in "expect_stream 40 late 1 lost 0".
void Scenario::expect_stream(const Words &w) {
  static const std::map<std::string, int> names = {{"tx", 0},   {"rx", 1},        {"lost", 2}, {"late", 3},
                                                   {"duplicate", 4}, {"fcs", 5}};
  expect_counters(w, "stream", names, stream_row(streams_of(w[1]).at(0)));
}

// Named counters of one client row, as in "expect_client 0 foreign 3".
void Scenario::expect_client(const Words &w) {
  static const std::map<std::string, int> names = {{"foreign", 0}, {"header", 1}, {"order", 2}, {"fcs", 3}};
  int c = std::stoi(w[1]);
  if (c < 0 || c >= bench_.variant.clients()) throw std::runtime_error("no client " + w[1]);
  expect_counters(w, "client", names, bench_.burst(reg::client_row(c), 8));
}

// RESETS
void Scenario::reset(const std::string &domain) {
  if (domain == "rx") {
    bench_.write(reg::RESET_CONTROL, 1);
  } else if (domain == "lane") {
    // The frames can break before the write's answer is back, so the counts are taken first.
    uint64_t breaks = bench_.tx.breaks, restarts = bench_.tx.restarts;
    bench_.tx.expect_break();
    bench_.write(reg::RESET_CONTROL, 2);
    running_ = false;
    bool restarted = bench_.wait_for(
        [&] { return (bench_.tx.breaks > breaks || bench_.tx.restarts > restarts) && bench_.tx.locked; }, 400 * US);
    bench_.check(restarted, "transmit restarts its frames after the lane reset, with idle blocks in between");
    first_switch_number_ = -1;
    switches_requested_ = 0;
    for (auto &count : bench_.tx.tx_packets) count = 0;
    bench_.dut.clear_rules();
  } else if (domain == "host") {
    // handled by host_reset
  } else {
    throw std::runtime_error("unknown reset " + domain);
  }
}

void Scenario::host_reset(double microseconds) {
  bench_.host.stop_clock(bench_.now, Time(microseconds * US));
  bench_.run_for(Time(microseconds * US / 2));
  // The command is in the FIFO before the clock returns, so the bridge can read
  // it in its first cycle out of reset.
  bench_.check(bench_.read(reg::ID) == reg::ID_VALUE, "first command after a host reset answered");
  bench_.write(reg::SCRATCH, 0x5A5A0F0F);
  bench_.check(bench_.read(reg::SCRATCH) == 0x5A5A0F0F, "SCRATCH written and read after a host reset");
}

// Sweep a probe access over the end of a reset. The probe follows the
// RESET_CONTROL write in the FIFO, behind a number of filler bytes that the
// bridge skips, one USB cycle each. The bridge takes one command at a time,
// so the earliest probe reaches the bus some 28 lane cycles after the write,
// past the 16-cycle pulse of a lane reset. The first access after the end of
// the power-up lane reset is checked by "bring_up probe" instead.
void Scenario::reset_sweep(const std::string &domain, int steps) {
  bool lane = domain == "lane";
  uint32_t role_probe = lane ? reg::CAL_STATUS : reg::RX_STATUS;
  int wrong = 0, in_reset = 0;
  for (int step = 0; step < steps; ++step) {
    if (lane) bench_.tx.expect_break();
    int request = bench_.host.send(HostModel::WRITE, reg::RESET_CONTROL, lane ? 2 : 1);
    bench_.host.send_bytes(std::vector<uint8_t>(size_t(step), 0x00));
    int role = bench_.host.send(HostModel::READ, role_probe);
    int shell = bench_.host.send(HostModel::READ, reg::ID);
    HostModel::Response responses[3];
    bool answered = true;
    for (auto &response : responses)
      answered = answered && bench_.wait_for([&] { return bench_.host.receive(response); }, 100 * US);
    const HostModel::Response &probe = responses[1];
    bool probe_ok = probe.tag == role;
    if (lane && probe.status == HostModel::LANE_RESET) {
      ++in_reset;
    } else if (lane) {
      // The role restarts with calendar A in use and no switch under way.
      probe_ok = probe_ok && probe.status == HostModel::DONE && !probe.data.empty() && (probe.data[0] & 7) == 0;
    } else {
      // Receive status is kept on the lane clock and stays readable.
      probe_ok = probe_ok && probe.status == HostModel::DONE;
    }
    bool ok = answered && responses[0].tag == request && responses[0].status == HostModel::DONE && probe_ok &&
              responses[2].tag == shell && responses[2].status == HostModel::DONE && !responses[2].data.empty() &&
              responses[2].data[0] == reg::ID_VALUE;
    if (!ok && wrong++ < 5)
      std::printf("  step %d: statuses %d %d %d\n", step, responses[0].status, probe.status, responses[2].status);
    bench_.run_cycles(400);
  }
  bench_.check(wrong == 0, domain + " reset sweep: every probe answered in order with an allowed status");
  if (lane) {
    std::printf("  %d of %d probes met the lane reset\n", in_reset, steps);
    bench_.wait_for([&] { return bench_.tx.locked; }, 400 * US);
    for (auto &count : bench_.tx.tx_packets) count = 0;
    first_switch_number_ = -1;
    switches_requested_ = 0;
  }
}

// OUTAGES
// After a slipped pair the lane takes damaged words until the CRC run retrains
// it, and the bench cannot know them. With "damaged" those packets may show as
// FCS errors, which are lost too, and as foreign frames. With "clean" every
// client row must read 0. With "cleared" the statistics were cleared during the
// outage, and the sequence check tracks a stream only from the first packet the
// lane receives after that, so packets lost before it are not counted.
void Scenario::check_outage(const Words &w) {
  bool damaged = std::find(w.begin(), w.end(), "damaged") != w.end();
  bool clean = std::find(w.begin(), w.end(), "clean") != w.end();
  bool cleared = std::find(w.begin(), w.end(), "cleared") != w.end();
  int wrong = 0, silent = 0;
  uint64_t lost = 0, model_lost = 0, received = 0, sent = 0;
  for (int s = 0; s < bench_.variant.streams(); ++s) {
    std::vector<uint32_t> row = bench_.burst(reg::stream_row(s), 16);
    auto counter = [&](int k) { return counter_of(row, k); };
    StreamCounts model = bench_.expected.stream(s);
    uint64_t tx = bench_.tx.tx_packets[s];
    bool sum = cleared ? counter(1) + counter(2) <= tx : counter(1) + counter(2) == tx;
    bool good = counter(0) == tx && counter(1) <= model.rx && sum && counter(3) == 0 &&
                counter(4) == 0 && (damaged ? counter(5) <= counter(2) : counter(5) == 0);
    lost += counter(2);
    model_lost += model.lost;
    received += counter(1);
    sent += tx;
    if (tx > 0 && counter(1) == 0) ++silent;
    if (!good && wrong++ < 10)
      std::printf("  stream %d: tx %llu rx %llu lost %llu late %llu duplicate %llu fcs %llu; model tx %llu rx %llu\n", s,
                  (unsigned long long)counter(0), (unsigned long long)counter(1), (unsigned long long)counter(2),
                  (unsigned long long)counter(3), (unsigned long long)counter(4), (unsigned long long)counter(5),
                  (unsigned long long)tx, (unsigned long long)model.rx);
  }
  std::printf("  streams: sent %llu, received %llu, lost %llu\n", (unsigned long long)sent, (unsigned long long)received,
              (unsigned long long)lost);
  if (clean) bench_.check(silent == 0, "every stream that sent received packets (" + std::to_string(silent) + " did not)");
  std::string relation = cleared ? "received + lost <= sent" : "received + lost = sent";
  bench_.check(wrong == 0, "every stream: " + relation + (damaged ? ", nothing late or repeated" : ", nothing late, repeated or damaged"));
  if (!cleared)
    bench_.check(lost >= model_lost && (model_lost > 0 || bench_.line.blocks_lost == 0 || lost > 0),
                 "outage losses counted (" + std::to_string(lost) + ", at least " + std::to_string(model_lost) + ")");
  uint64_t header = 0, fcs = 0, foreign = 0, order = 0;
  int rows = 0;
  for (int c = 0; c < bench_.variant.clients(); ++c) {
    std::vector<uint32_t> row = bench_.burst(reg::client_row(c), 8);
    auto counter = [&](int k) { return counter_of(row, k); };
    foreign += counter(0);
    header += counter(1);
    order += counter(2);
    fcs += counter(3);
    if (clean && counter(0) + counter(1) + counter(2) + counter(3) > 0 && rows++ < 12)
      std::printf("  client %d: foreign %llu header %llu order %llu fcs %llu\n", c, (unsigned long long)counter(0),
                  (unsigned long long)counter(1), (unsigned long long)counter(2), (unsigned long long)counter(3));
  }
  std::printf("  client counters after the outage: foreign %llu header %llu order %llu fcs %llu\n",
              (unsigned long long)foreign, (unsigned long long)header, (unsigned long long)order, (unsigned long long)fcs);
  if (!damaged) bench_.check(foreign == 0, "no foreign frames from an outage");
  if (clean) bench_.check(rows == 0, "every client row reads 0 (" + std::to_string(rows) + " do not)");
}

void Scenario::wait_aligned(double cycles) {
  Time limit = Time(cycles * bench_.lane_period());
  bool dropped = bench_.wait_for([&] { return !(bench_.pins.status_led & 2); }, limit);
  bench_.check(dropped, "receive alignment drops");
  bool back = bench_.wait_for([&] { return (bench_.pins.status_led & 2) && bench_.line.mode == LineDevice::DATA; }, 200 * limit);
  bench_.check(back, "receive aligns again with no host action");
}

// Runs the rest of the line in the middle of the sweep of the training that the line device
// starts next. Its first training word comes at most 340 receive cycles after the training
// starts, and the sweep starts 384 cycles after that, so the middle is placed from the word and
// LINK_STATUS must show centring just before.
void Scenario::mid_sweep(const Words &w) {
  LineDevice &line = bench_.line;
  Time since = bench_.now;
  bool training = bench_.wait_for([&] { return line.mode == LineDevice::TRAINING && line.training_start >= since; },
                                  1000 * US);
  if (!bench_.check(training, "a training starts for the command in mid-sweep")) return;
  double position = 16 + 8 + TB_DWELL_WORDS;
  double cycles = 100 + 64 * position;
  double period = LANE_PERIOD / (1 + line.ppm_at(line.training_start) * 1e-6);
  Time middle = line.training_start + Time(cycles * period);
  bench_.run_for(middle - Time(2 * US) - bench_.now);
  uint32_t status = bench_.read(reg::LINK_STATUS);
  bench_.check(((status >> 4) & 7) == 2, "receive state 2 in the middle of the sweep, LINK_STATUS " + hex(status));
  if (middle > bench_.now) bench_.run_for(middle - bench_.now);
  bench_.log("mid-sweep:");
  command(Words(w.begin() + 1, w.end()));
}

// The delay that a run of good positions gives (doc/link.rst, "Training"): the run is taken to
// begin a position early, and a run that reaches an end of the range is set from its other end.
static int chosen_delay(int start, int length) {
  bool cut_low = start == 1, cut_high = start + length == 128;
  int delay = start - 1 + length / 2;
  if (cut_high && !cut_low) delay += 1;
  else if (cut_low && !cut_high && length % 2 == 0) delay -= 1;
  return delay;
}

// LINK_RUN_MIN and the delay steps of every pair against the sweep outcomes that the channel
// model allows. A run's first position can count by chance, so a pair may have two outcomes.
void Scenario::check_training() {
  std::vector<std::set<std::pair<int, int>>> outcomes(PAIRS);
  int asked = 0, low = 1 << 30, high = 1 << 30;
  std::vector<int> least(PAIRS), most(PAIRS);
  for (int k = 0; k < PAIRS; ++k) {
    asked += bench_.closed[k] >= 0;
    outcomes[k] = bench_.sweep_outcomes(k);
    least[k] = 1 << 30;
    most[k] = 0;
    for (const auto &outcome : outcomes[k]) {
      least[k] = std::min(least[k], outcome.second);
      most[k] = std::max(most[k], outcome.second);
    }
    low = std::min(low, least[k]);
    high = std::min(high, most[k]);
  }
  bench_.check(asked == PAIRS, "every receive sampler model took its eye (" + std::to_string(asked) + " of 19)");

  // SHORTEST RUN
  std::set<int> candidates;
  std::string expected;
  for (int k = 0; k < PAIRS; ++k)
    if (least[k] <= high) {
      candidates.insert(k);
      expected += " pair " + std::to_string(k) + " run " + std::to_string(least[k]) +
                  (most[k] > least[k] ? " to " + std::to_string(most[k]) : "");
    }
  uint32_t value = bench_.read(reg::LINK_RUN_MIN);
  int length = int(value & 0xFF), pair = int((value >> 8) & 0x1F);
  std::printf("  LINK_RUN_MIN run %d, pair %d\n", length, pair);
  bool allowed = (value >> 13) == 0 && length >= low && length <= high && candidates.count(pair) &&
                 length >= least[pair] && length <= most[pair];
  bench_.check(allowed, "LINK_RUN_MIN " + hex(value) + " (run " + std::to_string(length) + ", pair " +
                            std::to_string(pair) + "), channel gives" + expected);

  // CHOSEN DELAYS
  int wrong = 0;
  for (int k = 0; k < PAIRS; ++k) {
    uint32_t status = bench_.read(reg::PAIR_STATUS + 4 * uint32_t(k));
    int delay = int(status & 0x7F);
    std::string choices;
    bool found = false;
    for (const auto &outcome : outcomes[k]) {
      int middle = chosen_delay(outcome.first, outcome.second);
      found = found || middle == delay;
      choices += " " + std::to_string(middle) + " (run " + std::to_string(outcome.first) + " to " +
                 std::to_string(outcome.first + outcome.second - 1) + ")";
    }
    if (!found && wrong++ < 6) std::printf("  pair %d delay %d, channel gives%s\n", k, delay, choices.c_str());
  }
  bench_.check(wrong == 0, "every pair's delay is the one that a longest run allowed by the channel gives (" +
                               std::to_string(wrong) + " differ)");
}

void Scenario::transmit_running(double cycles) {
  uint64_t words = bench_.tx.words, breaks = bench_.tx.breaks;
  bench_.run_cycles(cycles);
  bench_.check(bench_.tx.words + 2 >= words + uint64_t(cycles) && bench_.tx.breaks == breaks && bench_.tx.locked,
               "transmit keeps running while receive is down");
}

// TIME OF DAY
double Scenario::time_count_offset() {
  double offset = 0;
  int samples = 0;
  for (const auto &starts : bench_.tx.starts)
    for (const auto &start : starts) {
      offset += double(start.timestamp) - bench_.lane_cycle(start.time);
      ++samples;
    }
  return samples ? offset / samples : 0;
}

void Scenario::pps(double period_us, int count) {
  uint32_t edges = bench_.read(reg::PPS_EDGES);
  bench_.write(reg::PPS_SECONDS, 1234);
  bench_.check(bench_.read(reg::PPS_SECONDS) == 1234, "PPS_SECONDS reads back");
  std::vector<std::pair<Time, uint64_t>> latches;
  Time edge = bench_.now + Time(10 * US);
  for (int k = 0; k < count; ++k, edge += Time(period_us * US)) {
    bench_.scheduler.at(edge, [this] { bench_.pins.pps_in = true; });
    bench_.scheduler.at(edge + Time(US), [this] { bench_.pins.pps_in = false; });
    bench_.run_for(edge + Time(5 * US) - bench_.now);
    latches.push_back({edge, read64(reg::PPS_TIME_LO)});
  }

  // The time count is placed from the transmit timestamps, which need packets
  // that have ended, so it is taken once the edges are done.
  double offset = time_count_offset();
  uint64_t previous = 0;
  int wrong = 0;
  double first_extra = 0;
  for (int k = 0; k < count; ++k) {
    uint64_t latched = latches[k].second;
    // The transmit timestamps place the count only to within the shell's own transmit
    // stages, so the three cycles are checked as one constant of 0 to 8 more.
    double expected = std::floor(bench_.lane_cycle(latches[k].first) + offset) + 3;
    double extra = double(latched) - expected;
    if (k == 0) first_extra = extra;
    if ((extra < -1 || extra > 8 || std::fabs(extra - first_extra) > 1) && wrong++ < 4)
      std::printf("  PPS edge %d latched %llu, expected %.0f plus the transmit stages\n", k,
                  (unsigned long long)latched, expected);
    if (k > 0) {
      double interval = period_us * US / bench_.lane_period();
      if (std::fabs(double(latched - previous) - interval) > 1.5 && wrong++ < 4)
        std::printf("  PPS interval %llu cycles, lane clock gives %.2f\n", (unsigned long long)(latched - previous), interval);
    }
    previous = latched;
  }
  bench_.check(wrong == 0, "PPS_TIME holds the lane's own count three cycles after each edge");
  bench_.check(bench_.read(reg::PPS_EDGES) == edges + uint32_t(count), "PPS_EDGES counts every edge");
  bench_.check(bench_.pins.status_led & 8, "status_led[3] shows PPS");
}

// ERROR INJECTORS
// "inject KIND CLIENT COUNT [MASK]" arms one injection, done COUNT + 1 times,
// and waits for its arm bit to clear. Kind 4 writes MASK to INJECT_MASK first.
void Scenario::inject(int kind, int client, int count, uint32_t mask) {
  if (injections_ == 0) injected_before_ = bench_.read(reg::INJECTED);
  if (armed_.empty()) armed_.assign(bench_.variant.clients(), {});
  int times = count + 1;
  if (kind >= 1 && kind < TxChecker::KINDS) {
    bench_.tx.allow_injection(kind, client, times, mask);
    armed_[client][kind] += times;
  } else if (kind == 7) {
    bench_.tx.allow_overhead_errors(times);
    injected_overheads_ += times;
  } else {
    throw std::runtime_error("unknown injection kind " + std::to_string(kind));
  }
  injections_ += times;
  if (kind == 4) bench_.write(reg::INJECT_MASK, mask);
  bench_.write(reg::INJECT, uint32_t(kind) | uint32_t(client) << 3 | 1u << 15 | uint32_t(count) << 16);
  bool done = bench_.wait_for(
      [&] {
        static Time last = 0;
        if (bench_.now - last < 20 * US) return false;
        last = bench_.now;
        return (bench_.read(reg::INJECT) & (1u << 15)) == 0;
      },
      3000 * US);
  bench_.check(done, "injection of kind " + std::to_string(kind) + " done and its arm bit clear");
}

// After a drain and a flush: every injection seen on the pins as often as it
// was armed, INJECTED, and the receive counters that the injections seen give.
void Scenario::check_injected() {
  TxChecker &tx = bench_.tx;
  int wrong = 0;
  for (size_t c = 0; c < armed_.size(); ++c)
    for (int kind = 1; kind < TxChecker::KINDS; ++kind) {
      if (tx.injected[c][kind] == armed_[c][kind]) continue;
      if (wrong++ < 12)
        std::printf("  client %zu kind %d seen %llu times on the pins, armed %llu\n", c, kind,
                    (unsigned long long)tx.injected[c][kind], (unsigned long long)armed_[c][kind]);
    }
  bench_.check(wrong == 0, "every injection of kinds 1 to 6 seen on the pins as often as armed");
  bench_.check(int(tx.overhead_crc_errors) == injected_overheads_, "injected overhead CRC errors seen on the pins");
  uint32_t done = bench_.read(reg::INJECTED) - injected_before_;
  bench_.check(int(done) == injections_, "INJECTED counts " + std::to_string(done) + " of " + std::to_string(injections_));

  // RECEIVE SIDE
  if (!bench_.dut.pass_errors) throw std::runtime_error("check_injected needs \"dut pass_errors\"");
  std::vector<std::string> differences;
  int model_wrong = tx.effects_differ(bench_.expected, differences);
  for (const auto &text : differences) std::printf("  model: %s\n", text.c_str());
  bench_.check(model_wrong == 0, "the model's receive counts are those the injections give (" +
                                     std::to_string(model_wrong) + " differ)");

  // The lane's own counters against the same figures.
  int lane_wrong = 0;
  auto compare = [&](const std::string &what, uint64_t got, uint64_t want) {
    if (got == want) return;
    if (lane_wrong++ < 12)
      std::printf("  lane: %s %llu, injections give %llu\n", what.c_str(), (unsigned long long)got, (unsigned long long)want);
  };
  for (int s = 0; s < bench_.variant.streams(); ++s) {
    std::vector<uint32_t> row = stream_row(s);
    auto counter = [&](int k) { return counter_of(row, k); };
    const auto &effects = tx.stream_effects[s];
    std::string name = "stream " + std::to_string(s);
    compare(name + " RX_LOST", counter(2), effects.lost);
    compare(name + " RX_LATE", counter(3), 0);
    compare(name + " RX_DUPLICATE", counter(4), effects.duplicate);
    compare(name + " RX_FCS_ERRORS", counter(5), effects.fcs_errors);
  }
  for (int c = 0; c < bench_.variant.clients(); ++c) {
    std::vector<uint32_t> row = bench_.burst(reg::client_row(c), 8);
    auto counter = [&](int k) { return counter_of(row, k); };
    const auto &effects = tx.client_effects[c];
    std::string name = "client " + std::to_string(c);
    compare(name + " FOREIGN_FRAMES", counter(0), effects.foreign);
    compare(name + " HEADER_ERRORS", counter(1), effects.header_errors);
    compare(name + " ORDER_ERRORS", counter(2), effects.order_errors);
    compare(name + " FCS_ERRORS", counter(3), effects.fcs_errors);
  }
  bench_.check(lane_wrong == 0, "the lane's receive counters are those the injections give (" +
                                    std::to_string(lane_wrong) + " differ)");

  uint64_t lost = 0, duplicate = 0, stream_fcs = 0, foreign = 0, header = 0, order = 0, client_fcs = 0;
  for (const auto &effects : tx.stream_effects) {
    lost += effects.lost;
    duplicate += effects.duplicate;
    stream_fcs += effects.fcs_errors;
  }
  for (const auto &effects : tx.client_effects) {
    foreign += effects.foreign;
    header += effects.header_errors;
    order += effects.order_errors;
    client_fcs += effects.fcs_errors;
  }
  char summary[200];
  std::snprintf(summary, sizeof summary,
                "receive counts the injections give: lost %llu, duplicate %llu, stream FCS %llu, foreign %llu, header %llu, "
                "order %llu, client FCS %llu",
                (unsigned long long)lost, (unsigned long long)duplicate, (unsigned long long)stream_fcs,
                (unsigned long long)foreign, (unsigned long long)header, (unsigned long long)order,
                (unsigned long long)client_fcs);
  bench_.log(summary);

  uint64_t totals[TxChecker::KINDS] = {};
  for (const auto &client : tx.injected)
    for (int kind = 1; kind < TxChecker::KINDS; ++kind) totals[kind] += client[kind];
  char text[160];
  std::snprintf(text, sizeof text, "injections seen on the pins by kind 1 to 7: %llu %llu %llu %llu %llu %llu %llu",
                (unsigned long long)totals[1], (unsigned long long)totals[2], (unsigned long long)totals[3],
                (unsigned long long)totals[4], (unsigned long long)totals[5], (unsigned long long)totals[6],
                (unsigned long long)tx.overhead_crc_errors);
  bench_.log(text);
}

// CALENDAR SWITCH
void Scenario::switch_request(const Words &w) {
  bool acknowledge = w[1] == "ack";
  uint32_t multiframes = w.size() > 2 ? number(w[2]) : 1;
  bench_.write(reg::CAL_CONTROL, 1u | (acknowledge ? 2u : 0u) | multiframes << 8);
  ++switches_requested_;
}

void Scenario::wait_switch(int calendar) {
  Time limit = Time(6.0 * MULTIFRAME * bench_.variant.frame_cycles() * bench_.lane_period());
  uint32_t status = 0;
  bool done = bench_.wait_for(
      [&] {
        static Time last = 0;
        if (bench_.now - last < 20 * US) return false;
        last = bench_.now;
        status = bench_.read(reg::CAL_STATUS);
        return (status & 1) == uint32_t(calendar) && ((status >> 1) & 3) == 0;
      },
      limit);
  bench_.check(done, "switch to calendar " + std::to_string(calendar) + " done, CAL_STATUS " + hex(status));
  int number = int((status >> 8) & 0xFF);
  if (first_switch_number_ < 0) first_switch_number_ = (number - switches_requested_ + 1) & 0xFF;
  bench_.check(number == ((first_switch_number_ + switches_requested_ - 1) & 0xFF),
               "switch number " + std::to_string(number) + " goes up by one per switch");
  // The far end changes its calendar one multiframe after ours.
  bool followed = bench_.wait_for([&] { return bench_.dut.output_in_use == calendar; }, limit);
  uint32_t receive = 0;
  bool locked = bench_.wait_for(
      [&] {
        static Time last = 0;
        if (bench_.now - last < 20 * US) return false;
        last = bench_.now;
        receive = bench_.read(reg::RX_STATUS);
        return (receive & 1) && ((receive >> 2) & 1) == uint32_t(calendar);
      },
      limit + 6000 * US);
  bench_.check(followed && locked, "receive follows the switch, RX_STATUS " + hex(receive));
}

void Scenario::hold_switch(int multiframes) {
  bench_.run_cycles(double(multiframes) * MULTIFRAME * bench_.variant.frame_cycles());
  uint32_t status = bench_.read(reg::CAL_STATUS);
  bench_.check(((status >> 1) & 3) == 1, "switch still waits for a fresh acknowledge, CAL_STATUS " + hex(status));
}

// 64-BIT COUNTERS
void Scenario::wait_packets(int stream, uint64_t count) {
  bool seen = bench_.wait_for([&] { return bench_.expected.sequences[stream].received >= count; }, 4000 * US);
  bench_.check(seen, "stream " + std::to_string(stream) + " received " + std::to_string(count) + " packets");
  bench_.run_cycles(300);
}

void Scenario::latch_row(int stream) {
  bench_.read(reg::stream_row(stream));
  latched_packets_ = bench_.expected.sequences[stream].received;
  latched_sum_ = 0;
  for (double latency : bench_.expected.latencies[stream]) latched_sum_ += latency + time_count_offset();
}

void Scenario::check_latched_row(int stream) {
  uint64_t packets = bench_.read(reg::stream_row(stream) + 8) | uint64_t(bench_.read(reg::stream_row(stream) + 12)) << 32;
  uint64_t sum = bench_.read(reg::stream_row(stream) + 48) | uint64_t(bench_.read(reg::stream_row(stream) + 52)) << 32;
  bench_.check(packets == latched_packets_, "latched RX_PACKETS " + std::to_string(packets) + " is the value at the latch");
  double extra = double(sum) - latched_sum_;
  bench_.check(extra >= 0 && extra <= 64.0 * double(packets), "latched LATENCY_SUM is the value at the latch");
}

void Scenario::check_carry(int stream) {
  std::vector<uint32_t> row = bench_.burst(reg::stream_row(stream), 16);
  uint64_t packets = row[2] | uint64_t(row[3]) << 32;
  uint64_t sum = row[12] | uint64_t(row[13]) << 32;
  double model = 0;
  for (double latency : bench_.expected.latencies[stream]) model += latency + time_count_offset();
  double extra = double(sum) - model;
  bench_.check(row[13] >= 1, "LATENCY_SUM passed 2^32");
  bench_.check(packets == bench_.expected.sequences[stream].received && extra >= 0 && extra <= 64.0 * double(packets),
               "LATENCY_SUM across the carry matches the model (off by " + std::to_string(extra) + ")");
}

// END OF CASE
void Scenario::check_clean() {
  TxChecker &tx = bench_.tx;
  LineDevice &line = bench_.line;
  std::printf("  line device: %s, %llu trainings, our link frames %llu, sync losses %llu, status 0x%02x, %llu data words\n",
              line.mode == LineDevice::DATA ? "data" : "training", (unsigned long long)line.trainings,
              (unsigned long long)line.tx_link.frames, (unsigned long long)line.tx_link.sync_losses, line.lane_status,
              (unsigned long long)line.rx_data_words);
  for (const auto &message : tx.messages) std::printf("  tx: %s\n", message.c_str());
  bench_.check(tx.errors == 0, "transmit stream matches the reference model (" + std::to_string(tx.errors) + " errors)");
  bench_.check(bench_.host.protocol_errors == 0, "USB FIFO handshake clean " + bench_.host.first_protocol_error);
  bench_.check(bench_.host.crc_errors == 0 && bench_.host.order_errors == 0 && bench_.host.skipped_bytes == 0,
               "host responses framed, in order and with good CRCs");
  bench_.check(line.tx_link.sync_losses == 0, "our link frame never lost at the line device");
  bench_.check(bench_.line.tx_link.crc_errors <= crc_errors_allowed_,
               "our link CRC good at the line device (" + std::to_string(bench_.line.tx_link.crc_errors) + " errors)");
}

}  // namespace

int main(int argc, char **argv) {
  if (argc < 2) {
    std::fprintf(stderr, "usage: %s CASE [--coverage FILE] [--trace FILE] [--trace-from MICROSECONDS]\n", argv[0]);
    return 2;
  }
  std::setvbuf(stdout, nullptr, _IOLBF, 0);
  std::string path = argv[1];
  Options options;
  options.variant = TB_VARIANT;
  options.data_cycles = TB_DATA_CYCLES;
  for (int i = 2; i + 1 < argc; i += 2) {
    std::string flag = argv[i];
    if (flag == "--coverage") options.coverage_file = argv[i + 1];
    else if (flag == "--trace") options.trace_file = argv[i + 1];
    else if (flag == "--trace-from") options.trace_from = std::stod(argv[i + 1]) * 1e9;
  }

  // OPTIONS IN THE CASE FILE
  std::ifstream file(path);
  std::string line;
  while (std::getline(file, line)) {
    std::istringstream tokens(line);
    std::string verb, key, value;
    tokens >> verb >> key >> value;
    if (verb != "option") continue;
    if (key == "seed") options.seed = number(value);
    else if (key == "rx_ppm") options.rx_ppm = std::stod(value);
    else if (key == "rx_ppm_swing") options.rx_ppm_swing = std::stod(value);
    else if (key == "lane_ppm") options.lane_ppm = std::stod(value);
    else if (key == "skew_max") options.skew_max = std::stod(value);
    else if (key == "odd_offset") options.odd_offset = value == "1";
    else if (key == "usb_stall") options.usb_stall = std::stod(value);
    else if (key == "eye") {
      std::string width;
      tokens >> width;
      if (value == "all") options.eye_ps.fill(std::stod(width));
      else options.eye_ps.at(std::stoi(value)) = std::stod(width);
    }
  }

  std::string name = path.substr(path.find_last_of('/') + 1);
  std::string variant = options.variant ? "B" : "A";
  Bench bench(options);
  Scenario scenario(bench, name);
  scenario.run_file(path);
  bench.finish();
  bool good = bench.failures == 0;
  std::printf("%s %s %s: %d checks, %d failed, %.1f us simulated\n", good ? "PASS" : "FAIL", name.c_str(),
              variant.c_str(), bench.checks, bench.failures, double(bench.now) / 1e9);
  return good ? 0 : 1;
}
