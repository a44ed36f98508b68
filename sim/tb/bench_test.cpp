#include <cstdio>
#include <map>

#include "../model/crc.h"
#include "../model/receive_model.h"
#include "../model/tx_reference.h"
#include "dut_model.h"
#include "host_model.h"
#include "line_device.h"
#include "tx_checker.h"

using namespace bench;
using namespace lane;

static int passed = 0, failed = 0;

static void check(bool condition, const char *name) {
  if (condition) {
    ++passed;
  } else {
    ++failed;
    std::printf("FAIL %s\n", name);
  }
}

// EVENT LOOP WITHOUT A DESIGN
struct Loop {
  std::vector<Source *> sources;
  std::function<void(Time)> eval;
  Time now = 0;

  void run_until(Time end) {
    for (;;) {
      Time next = NEVER;
      for (Source *source : sources) next = std::min(next, source->next_time());
      if (next > end) break;
      now = next;
      for (Source *source : sources)
        if (source->next_time() <= now) source->run(now);
      if (eval) eval(now);
      for (Source *source : sources) source->after_eval(now);
    }
    now = end;
  }
};

// TRANSMIT CHECKER, DEVICE UNDER TEST AND RECEIVE MODEL IN A CHAIN
static std::vector<StreamSettings> chain_settings(const Variant &variant) {
  std::vector<StreamSettings> settings(variant.streams());
  for (int s = 0; s < variant.streams(); ++s) {
    settings[s].length = 64 + (s * 37) % 200;
    settings[s].header_length = s % 20;
    settings[s].header.assign(variant.template_bytes, uint8_t(s));
    settings[s].first_sequence = uint32_t(s) * 1000;
  }
  return settings;
}

static void test_chain(int variant_number) {
  Variant variant = Variant::make(variant_number, 200);
  std::vector<StreamSettings> settings = chain_settings(variant);
  TxReference reference(variant, settings);
  TxChecker checker(variant);
  checker.settings = settings;
  checker.calendar[0] = reference.calendar[0];
  checker.calendar[1] = reference.calendar[1];
  checker.calendar_written(0);
  checker.calendar_written(1);
  DutModel dut(variant);
  dut.output_in_use = 0;
  dut.framing = true;
  ReceiveModel receive(variant);
  checker.on_client_block = [&](int client, const Block &block) { dut.push_block(client, block); };
  checker.on_overhead = [&](const Overhead &fields, bool good) { dut.push_overhead(fields, good); };

  // The last stream of client 9 is its ninth in variant A.
  int repeated = variant.stream_of(2, 1), swapped = variant.stream_of(4, 1), damaged = variant.stream_of(3, 0);
  int last_of_nine = variant.stream_of(9, variant.streams_in_client(9) - 1);
  dut.drop(3, 3005);
  dut.duplicate(repeated, uint32_t(repeated) * 1000 + 2);
  dut.swap(swapped, uint32_t(swapped) * 1000 + 1);
  dut.corrupt_fcs(damaged, uint32_t(damaged) * 1000 + 1);
  dut.drop(last_of_nine, uint32_t(last_of_nine) * 1000 + 1);
  dut.foreign(5, 3);
  dut.signed_frames(8, variant.streams(), 2);
  dut.bad_headers(6, 2, false);
  dut.bad_headers(7, 1, true);

  int cycles = variant_number == 0 ? 30000 : 60000;
  for (int n = 0; n < cycles; ++n) {
    Word word = reference.next_word();
    checker.push(word, Time(n));
    TaggedBlock output[2];
    dut.next_blocks(output[0], output[1]);
    for (auto &block : output)
      if (block.client >= 0) receive.push(block.client, block.block, double(n));
  }
  dut.drop(0, 0);  // nothing left to match
  for (int n = 0; n < 20000; ++n) {
    TaggedBlock output[2];
    dut.next_blocks(output[0], output[1]);
    for (auto &block : output)
      if (block.client >= 0) receive.push(block.client, block.block, double(cycles + n));
  }
  receive.flush();

  std::string name = "chain " + variant.name() + ": ";
  check(checker.errors == 0, (name + "reference stream passes the transmit checker").c_str());
  for (auto &message : checker.messages) std::printf("  %s\n", message.c_str());
  check(checker.overheads > uint64_t(cycles / variant.frame_cycles()) - 1, (name + "overheads found").c_str());
  check(dut.dropped == 2 && dut.duplicated == 1 && dut.swapped == 1 && dut.corrupted == 1, (name + "rules used").c_str());

  bool others_clean = true, every_stream = true;
  uint64_t received = 0;
  for (int s = 0; s < variant.streams(); ++s) {
    StreamCounts counts = receive.stream(s);
    received += counts.rx;
    if (counts.rx == 0) every_stream = false;
    bool special = s == 3 || s == repeated || s == swapped || s == damaged || s == last_of_nine ||
                   variant.client_of_stream(s) == 7;
    if (!special && (counts.lost || counts.late || counts.duplicate || counts.fcs_errors)) others_clean = false;
    if (!special && counts.rx + 1 < checker.tx_packets[s]) others_clean = false;
  }
  check(others_clean, (name + "untouched streams arrive whole").c_str());
  check(received > 0 && every_stream, (name + "packets received on every stream").c_str());
  check(receive.stream(3).lost == 1, (name + "drop is one loss").c_str());
  check(receive.stream(last_of_nine).lost == 1 && receive.stream(last_of_nine).rx > 0,
        (name + "drop on the last stream of client 9 is one loss").c_str());
  check(receive.stream(repeated).duplicate == 1, (name + "repeat is one duplicate").c_str());
  check(receive.stream(swapped).late == 1 && receive.stream(swapped).lost == 0, (name + "swap is one late").c_str());
  check(receive.stream(damaged).fcs_errors == 1 && receive.stream(damaged).lost == 1 && receive.clients[3].counts.fcs_errors == 1,
        (name + "damaged FCS").c_str());
  check(receive.clients[5].counts.foreign == 3 && receive.clients[5].counts.order_errors == 0, (name + "foreign frames").c_str());
  check(receive.clients[8].counts.foreign == 2 && receive.stream_number_errors == 2,
        (name + "frames naming the first stream number past the last are foreign").c_str());
  check(receive.clients[6].counts.header_errors == 2 && receive.clients[6].counts.order_errors == 0,
        (name + "bad headers between packets").c_str());
  check(receive.clients[7].counts.header_errors == 1 && receive.clients[7].counts.order_errors >= 2,
        (name + "bad header inside a packet").c_str());
}

// INJECTIONS THROUGH THE CHECKER, THE DEVICE UNDER TEST AND THE RECEIVE MODEL
struct InjectionResult {
  uint64_t errors = 0, seen = 0, predicted = 0;
  int effects_wrong = 0;
};

struct Allowance {
  int kind, times;
  uint32_t mask;
};

static InjectionResult run_injection(int variant_number, int kind, int times, uint32_t mask, Allowance allowance,
                                     bool pass_errors = true, bool header_eleven = false) {
  Variant variant = Variant::make(variant_number, 200);
  std::vector<StreamSettings> settings = chain_settings(variant);
  TxReference reference(variant, settings);
  TxChecker checker(variant);
  checker.settings = settings;
  checker.calendar[0] = reference.calendar[0];
  checker.calendar_written(0);
  DutModel dut(variant);
  dut.output_in_use = 0;
  dut.framing = true;
  dut.pass_errors = pass_errors;
  ReceiveModel receive(variant);
  checker.on_client_block = [&](int client, const Block &block) { dut.push_block(client, block); };

  const int client = 2;
  checker.allow_injection(allowance.kind, client, allowance.times, allowance.mask);
  int cycles = variant_number == 0 ? 12000 : 30000;
  for (int n = 0; n < cycles + 20000; ++n) {
    if (n == 3000) reference.inject(kind, client, times, mask);
    if (n < cycles) {
      Word word = reference.next_word();
      if (header_eleven) {
        Block position0, position1;
        bool align;
        unpack_word(word, position0, position1, align);
        if (position0.sync == 0) position0.sync = 3;
        if (position1.sync == 0) position1.sync = 3;
        word = pack_word(position0, position1, align);
      }
      checker.push(word, Time(n));
    }
    TaggedBlock output[2];
    dut.next_blocks(output[0], output[1]);
    for (auto &block : output)
      if (block.client >= 0) receive.push(block.client, block.block, double(n));
  }
  receive.flush();

  InjectionResult result;
  result.errors = checker.errors;
  result.seen = checker.injected[client][kind];
  for (const auto &effects : checker.stream_effects) result.predicted += effects.lost + effects.duplicate + effects.fcs_errors;
  for (const auto &effects : checker.client_effects)
    result.predicted += effects.foreign + effects.header_errors + effects.order_errors + effects.fcs_errors;
  std::vector<std::string> differences;
  result.effects_wrong = checker.effects_differ(receive, differences);
  return result;
}

static void test_injections() {
  for (int variant = 0; variant < 2; ++variant)
    for (int kind = 1; kind <= 6; ++kind) {
      int times = kind == 4 ? 4 : 3;
      uint32_t mask = kind == 4 ? 0x8001F00Fu : 0;
      std::string name = "injection kind " + std::to_string(kind) + " in " + (variant ? "B" : "A") + ": ";
      InjectionResult good = run_injection(variant, kind, times, mask, {kind, times, mask});
      check(good.errors == 0 && good.seen == uint64_t(times), (name + "allowed and seen as often as armed").c_str());
      check(good.effects_wrong == 0 && good.predicted > 0,
            (name + "receive model counts what the checker predicts").c_str());
      InjectionResult off = run_injection(variant, kind, times, mask, {kind, 0, mask});
      check(off.errors > 0, (name + "fails without its allowance").c_str());
      InjectionResult short_run = run_injection(variant, kind, times - 1, mask, {kind, times, mask});
      check(short_run.errors > 0, (name + "fails when one armed injection is missing").c_str());
    }
  InjectionResult wrong_mask = run_injection(0, 4, 2, 0x8001F00Fu, {4, 2, 0x0000F00Fu});
  check(wrong_mask.errors > 0, "bit errors with another mask than INJECT_MASK fail");
  InjectionResult other_bit = run_injection(0, 1, 1, 0x01000000u, {1, 1, 0});
  check(other_bit.errors > 0, "FCS bit 24 flipped instead of bit 0 fails as an FCS injection");
  InjectionResult eleven = run_injection(0, 2, 2, 0, {2, 2, 0}, true, true);
  check(eleven.errors > 0, "header 11 fails as a sync header injection");
  InjectionResult stored = run_injection(0, 3, 2, 0, {3, 2, 0}, false);
  check(stored.errors == 0 && stored.effects_wrong > 0,
        "control code errors dropped by the device under test differ from the prediction");
}

// TRANSMIT CHECKER ON BAD INPUT
static void test_checker_catches() {
  Variant variant = Variant::make(0, 200);
  std::vector<StreamSettings> settings(variant.streams());
  for (auto &stream : settings) stream.header.assign(variant.template_bytes, 0x11);

  auto run = [&](int damage) {
    TxReference reference(variant, settings);
    TxChecker checker(variant);
    checker.settings = settings;
    checker.calendar[0] = reference.calendar[0];
    checker.calendar_written(0);
    for (int n = 0; n < 3000; ++n) {
      if (damage == 3 && n == 1500) ++reference.cycle;
      Word word = reference.next_word();
      if (damage == 1 && n == 1000) word.set(40, !word.get(40));
      if (damage == 2 && n == 2 * variant.frame_cycles()) word = pack_word(idle_block(), idle_block(), false);
      if (damage == 4 && n == 1200) {
        Block position0, position1;
        bool align;
        unpack_word(word, position0, position1, align);
        word = pack_word(position0, idle_block(), false);
      }
      checker.push(word, Time(n));
    }
    return checker.errors;
  };
  check(run(0) == 0, "checker passes the reference stream");
  check(run(1) > 0, "checker catches a flipped payload bit");
  check(run(2) > 0, "checker catches a missing overhead");
  check(run(3) > 0, "checker catches a timestamp off by one cycle");
  check(run(4) > 0, "checker catches a block replaced by idle");

  // A checker that groups the streams in runs of nine must flag a stream in
  // the slot of another client.
  Variant nines = variant;
  nines.base_per_client = 9;
  nines.stream_count = 180;
  TxReference reference(variant, settings);
  TxChecker checker(nines);
  checker.settings = settings;
  checker.settings.resize(nines.streams(), settings[0]);
  checker.calendar[0] = reference.calendar[0];
  checker.calendar_written(0);
  for (int n = 0; n < 3000; ++n) checker.push(reference.next_word(), Time(n));
  check(checker.errors > 0, "checker with a map in runs of nine catches streams in the slots of other clients");
}

// LINE DEVICES BACK TO BACK
static void test_line_devices() {
  Pins far_pins, near_pins;
  LineDevice far(far_pins), near(near_pins);
  near.forced_status = 0;
  near.sent_status = 1;
  far.ppm_at = [](Time t) { return 150.0 * (t < 20000000000LL ? 1 : -1); };

  uint64_t counter = 0;
  far.next_blocks = [&](TaggedBlock &a, TaggedBlock &b) {
    a = TaggedBlock{Block{SYNC_DATA, counter++}, 0};
    b = TaggedBlock{Block{SYNC_DATA, counter++}, 0};
  };
  near.next_blocks = [&](TaggedBlock &a, TaggedBlock &b) { a = b = TaggedBlock{idle_block(), -1}; };

  std::map<int, int> patterns;
  uint64_t order_breaks = 0, last_value = 0, data_words = 0;
  bool odd_seen = false;
  near.on_tx_word = [&](const Word &word, Time) {
    if (far.mode == LineDevice::TRAINING) {
      for (int k = 0; k < PAIRS; ++k) patterns[word.pair(k)]++;
      return;
    }
    Block position0, position1;
    bool align;
    unpack_word(word, position0, position1, align);
    if (!position0.is_data()) return;
    ++data_words;
    odd_seen = position0.payload & 1;
    if (data_words > 2 && position0.payload != last_value + 1) ++order_breaks;
    if (position1.payload != position0.payload + 1) ++order_breaks;
    last_value = position1.payload;
  };

  Loop loop;
  loop.sources = {&far, &near};
  loop.eval = [&](Time) {
    near_pins.tx_data = far_pins.rx_data;
    near_pins.tx_clk = far_pins.rx_clk;
    far_pins.tx_data = near_pins.rx_data;
    far_pins.tx_clk = near_pins.rx_clk;
  };

  far.set_odd_offset();
  loop.run_until(2000 * FS_PER_NS);
  int marks = patterns[TRAIN_MARK];
  bool training = far.mode == LineDevice::TRAINING && patterns.size() == 2 && marks > 100 &&
                  std::abs(patterns[TRAIN_WORD] - 7 * marks) <= 8 * PAIRS;
  check(training, "line device trains while RX_NOT_ALIGNED is set");

  near.sent_status = 0;
  loop.run_until(4000 * FS_PER_NS);
  check(far.mode == LineDevice::DATA, "line device returns to data after two clear link frames");
  check(near.tx_link.in_sync && near.tx_link.crc_errors == 0, "its link frame syncs with a good CRC");
  check(near.lane_status == 0, "its status byte says it has our link frame");
  check(odd_seen && data_words > 50 && order_breaks == 0, "blocks arrive in order with the odd offset");

  uint64_t crc_errors = near.tx_link.crc_errors;
  far.flip_bit(7);
  loop.run_until(5000 * FS_PER_NS);
  check(near.tx_link.crc_errors == crc_errors + 1 && near.tx_link.in_sync, "one flipped bit is one link CRC error");

  far.stop_clock(loop.now, 3000 * FS_PER_NS);
  uint64_t words = near.tx_words;
  loop.run_until(7900 * FS_PER_NS);
  check(near.tx_words <= words + 2 && far.blocks_lost > 400, "stopped clock sends nothing and loses blocks");
  loop.run_until(12000 * FS_PER_NS);
  check(near.tx_words > words + 200 && near.tx_link.in_sync, "link frame found again after the clock returns");

  crc_errors = near.tx_link.crc_errors;
  far.slip_pair(11);
  loop.run_until(14000 * FS_PER_NS);
  check(near.tx_link.crc_errors >= crc_errors + 3, "a slipped pair gives a CRC error in every link frame");
  far.skew[11] -= UNIT_INTERVAL;

  near.sent_status = 1;
  loop.run_until(16000 * FS_PER_NS);
  check(far.mode == LineDevice::DATA, "line device still sends data within its turnaround");
  loop.run_until(19000 * FS_PER_NS);
  double turnaround = double(far.training_start - far.request_end) / LANE_PERIOD;
  std::printf("  turnaround %.2f words\n", turnaround);
  check(far.mode == LineDevice::TRAINING && far.trainings == 1 && turnaround > 255 && turnaround <= 256,
        "line device trains again at most 256 words after the link frame that asks");

  // Sync and CRC damage of its own link frame.
  near.sent_status = 0;
  loop.run_until(24000 * FS_PER_NS);
  uint64_t bad_syncs = near.tx_link.bad_syncs;
  crc_errors = near.tx_link.crc_errors;
  far.damage_syncs(3);
  far.damage_crcs(2);
  loop.run_until(27000 * FS_PER_NS);
  check(far.mode == LineDevice::DATA && near.tx_link.bad_syncs == bad_syncs + 3 && near.tx_link.in_sync,
        "three damaged sync patterns, link frame kept");
  check(near.tx_link.crc_errors == crc_errors + 2, "two damaged link CRCs");
}

// SWEEP OUTCOMES
// An eye of 500 ps at phase 1,000 ps opens at position 41 for 20 positions and again at 114,
// where the last position's CFLAG cuts it to 13. Both first positions can count by chance.
static void test_sweep_outcomes() {
  double unit = UNIT_INTERVAL, step = 25e3;
  auto eye = sweep_outcomes(1000e3, unit - 500e3, step, unit);
  std::set<std::pair<int, int>> expected = {{42, 19}, {41, 20}};
  check(eye == expected, "a 500 ps eye gives runs 42 to 60 or 41 to 60");

  auto ideal = sweep_outcomes(unit / 2, 0, step, unit);
  check(ideal.size() == 1 && ideal.begin()->second >= 72 && ideal.begin()->second <= 73,
        "an open bit gives one run of 72 or 73 positions, whose start never counts by chance");

  auto closed = sweep_outcomes(0, unit, step, unit);
  check(closed.size() == 1 && closed.begin()->second == 0, "a closed eye gives no good position");
}

// HOST MODEL AGAINST A BYTE-LEVEL RESPONDER
class Responder {
 public:
  explicit Responder(Pins &pins) : pins_(pins) {}
  std::map<uint32_t, uint32_t> registers;

  void clock() {
    bool read_done = !pins_.usb_oe_n && !pins_.usb_rd_n && !pins_.usb_rxf_n;
    bool write_done = !pins_.usb_wr_n && !pins_.usb_txe_n;
    if (read_done) take(pins_.host_byte);
    if (write_done) out_.erase(out_.begin());

    // Reading has priority, and writing waits until the bus is ours.
    if (!pins_.usb_rxf_n) {
      pins_.usb_wr_n = true;
      if (pins_.usb_oe_n) pins_.usb_oe_n = false;
      else pins_.usb_rd_n = false;
      return;
    }
    pins_.usb_oe_n = true;
    pins_.usb_rd_n = true;
    pins_.usb_wr_n = out_.empty();
    if (!out_.empty()) pins_.usb_bus = out_.front();
  }

 private:
  void take(uint8_t byte) {
    if (in_.empty() && byte != 0xA5) return;
    in_.push_back(byte);
    if (in_.size() < 2) return;
    size_t length = in_[1] == HostModel::WRITE ? 13 : 9;
    if (in_.size() < length) return;
    uint8_t crc = 0;
    for (size_t i = 1; i + 1 < length; ++i) crc = crc8_byte(crc, in_[i]);
    uint32_t address = 0, data = 0;
    for (int i = 0; i < 4; ++i) address |= uint32_t(in_[4 + i]) << (8 * i);
    for (int i = 0; i < 4 && length == 13; ++i) data |= uint32_t(in_[8 + i]) << (8 * i);

    std::vector<uint8_t> response = {0x5A, in_[1], in_[2], 0};
    if (crc != in_[length - 1] || in_[1] < 1 || in_[1] > 3) {
      response[3] = HostModel::BAD_COMMAND;
    } else if (in_[1] == HostModel::WRITE) {
      registers[address] = data;
    } else {
      int count = in_[1] == HostModel::BURST ? in_[3] + 1 : 1;
      for (int w = 0; w < count; ++w) {
        uint32_t at = address + 4 * uint32_t(w);
        if (!registers.count(at)) {
          response.resize(4);
          response[3] = HostModel::UNIT_ERROR;
          break;
        }
        for (int i = 0; i < 4; ++i) response.push_back(uint8_t(registers[at] >> (8 * i)));
      }
    }
    uint8_t out_crc = 0;
    for (size_t i = 1; i < response.size(); ++i) out_crc = crc8_byte(out_crc, response[i]);
    response.push_back(out_crc);
    out_.insert(out_.end(), response.begin(), response.end());
    in_.clear();
  }

  Pins &pins_;
  std::vector<uint8_t> in_, out_;
};

static void test_host() {
  Pins pins;
  HostModel host(pins);
  Responder responder(pins);
  host.read_stall = 0.3;
  host.write_stall = 0.3;

  Loop loop;
  loop.sources = {&host};
  bool last_clock = false;
  loop.eval = [&](Time) {
    if (pins.usb_clk && !last_clock) responder.clock();
    last_clock = pins.usb_clk;
  };

  struct Expected {
    int status;
    std::vector<uint32_t> data;
  };
  std::vector<Expected> expected;
  std::map<uint32_t, uint32_t> shadow;
  std::mt19937 random(3);
  for (int i = 0; i < 300; ++i) {
    uint32_t address = 4 * (random() % 16);
    int kind = random() % 3;
    if (kind == 0) {
      uint32_t value = random();
      host.send(HostModel::WRITE, address, value);
      shadow[address] = value;
      expected.push_back({0, {}});
    } else if (kind == 1) {
      host.send(HostModel::READ, address);
      expected.push_back(shadow.count(address) ? Expected{0, {shadow[address]}} : Expected{1, {}});
    } else {
      int count = 1 + random() % 4;
      host.send(HostModel::BURST, address, 0, count);
      Expected burst{0, {}};
      for (int w = 0; w < count; ++w) {
        if (!shadow.count(address + 4 * w)) {
          burst = Expected{1, {}};
          break;
        }
        burst.data.push_back(shadow[address + 4 * w]);
      }
      expected.push_back(burst);
    }
    if (i == 150) {
      host.send_bytes({0x00, 0x17});
      auto bad = HostModel::command_bytes(HostModel::READ, 0, 0, 0, 1);
      bad.back() ^= 1;
      host.send_bytes(bad);
      host.expect(HostModel::READ, 0);
    }
  }

  std::vector<HostModel::Response> responses;
  for (int step = 0; step < 400 && responses.size() < expected.size() + 1; ++step) {
    loop.run_until(loop.now + 2000 * FS_PER_NS);
    HostModel::Response response;
    while (host.receive(response)) responses.push_back(response);
  }
  int mismatches = 0, bad_commands = 0;
  size_t next = 0;
  for (const auto &response : responses) {
    if (response.status == HostModel::BAD_COMMAND) {
      ++bad_commands;
      continue;
    }
    if (next >= expected.size() || response.status != expected[next].status || response.data != expected[next].data)
      ++mismatches;
    ++next;
  }
  check(next == expected.size() && mismatches == 0, "host commands answered in order with the right data");
  check(bad_commands == 1 && host.crc_errors == 0 && host.order_errors == 0 && host.skipped_bytes == 0, "bad command answered once, response CRCs good");
  check(host.protocol_errors == 0, "FIFO handshake clean under stalls");

  host.expect(HostModel::READ, 9);
  for (uint8_t byte : {0x5A, 0x02, 0x09, 0x00, 0x01, 0x02, 0x03, 0x04, 0x00}) host.from_lane.push_back(byte);
  HostModel::Response response;
  check(host.receive(response) && host.crc_errors == 1 && response.data.size() == 1, "host notices a bad response CRC");
}

int main() {
  test_chain(0);
  test_chain(1);
  test_checker_catches();
  test_sweep_outcomes();
  test_injections();
  test_line_devices();
  test_host();
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
