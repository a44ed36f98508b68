#include "bench.h"

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <algorithm>
#include <random>

#include "Vtb_top.h"
#include "Vtb_top__Dpi.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif
#if VM_TRACE
#include "verilated_vcd_c.h"
#endif

namespace bench {
namespace {
Bench *eye_owner = nullptr;
}
}  // namespace bench

// Each receive sampler model asks for its closed width once, by instance name.
double tb_eye_closed_ps(const char *scope) {
  const char *name = std::strstr(scope, "pair_gear[");
  if (!bench::eye_owner || !name) return 0;
  int pair = std::atoi(name + 10);
  if (pair < 0 || pair >= lane::PAIRS) return 0;
  bench::Bench &owner = *bench::eye_owner;
  owner.closed[pair] = owner.eye_closed(pair);
  return owner.closed[pair] / 1e3;
}

namespace bench {

using namespace lane;

struct Bench::Model {
  VerilatedContext context;
  std::unique_ptr<Vtb_top> top;
#if VM_TRACE
  std::unique_ptr<VerilatedVcdC> trace;
#endif
};

Bench::Bench(const Options &chosen)
    : options(chosen),
      variant(Variant::make(chosen.variant, chosen.data_cycles)),
      ref_clock(pins.ref_clk, REF_PERIOD),
      host(pins),
      line(pins),
      tx(variant),
      dut(variant),
      expected(variant),
      model_(new Model) {
  model_->context.timeunit(-15);
  model_->context.timeprecision(-15);
  model_->top.reset(new Vtb_top(&model_->context, "tb"));
#if VM_TRACE
  if (!options.trace_file.empty()) {
    model_->context.traceEverOn(true);
    model_->trace.reset(new VerilatedVcdC);
    model_->top->trace(model_->trace.get(), 99);
    model_->trace->open(options.trace_file.c_str());
  }
#endif

  // CLOCKS AND PINS
  ref_clock.ppm = options.lane_ppm;
  host.read_stall = options.usb_stall;
  host.write_stall = options.usb_stall;
  // Every pair gets its own skew of 1.1 to skew_max UI. The fractions come from a set of five, so
  // bit edges fall at five times per bit rather than nineteen, which keeps the event count down.
  std::mt19937 random(options.seed);
  std::vector<int> order(PAIRS);
  for (int k = 0; k < PAIRS; ++k) order[k] = k;
  std::shuffle(order.begin(), order.end(), random);
  double whole = std::max(1.0, std::floor(options.skew_max - 1.0));
  for (int k = 0; k < PAIRS; ++k) {
    double fraction = 0.1 + 0.2 * (order[k] % 5);
    double units = 1.0 + std::fmod(std::floor(order[k] / 5.0), whole) + fraction;
    line.skew[k] = std::min(units, options.skew_max) * UNIT_INTERVAL;
  }
  double center = options.rx_ppm, swing = options.rx_ppm_swing, period = options.rx_drift_period;
  line.ppm_at = [center, swing, period](Time t) { return center + swing * std::sin(2 * M_PI * double(t) / period); };
  if (options.odd_offset) line.set_odd_offset();

  // MODELS IN THE LOOP
  line.next_blocks = [this](TaggedBlock &a, TaggedBlock &b) { dut.next_blocks(a, b); };
  // Words count from the first link frame found, so the start-up of the gearing is not judged.
  line.on_tx_word = [this](const Word &word, Time time) {
    if (line.tx_link.in_sync || tx.words > 0) tx.push(word, time);
  };
  line.on_rx_blocks = [this](const TaggedBlock &a, const TaggedBlock &b, Time time) {
    double cycle = lane_cycle(time);
    if (a.client >= 0) expected.push(a.client, a.block, cycle);
    if (b.client >= 0) expected.push(b.client, b.block, cycle);

    // The lane's receive link passes blocks on from word 40 of a return to data mode, the word
    // after the second sync pattern, so only overheads from there on count as found by the lane.
    if (line.data_run_words == 1) dut.line_back_to_data();
    if (line.data_run_words > 40 && dut.relock_counting() && dut.relock_left() > 0) {
      auto marked = [](const Block &block, uint8_t marker) {
        return block.is_control() && block.type() == TYPE_OVERHEAD && block.byte(1) == marker;
      };
      if (marked(a.block, OH0_MARKER) ? marked(b.block, OH1_MARKER) : marked(b.block, OH0_MARKER))
        dut.overhead_found_by_lane();
    }
  };
  tx.on_client_block = [this](int client, const Block &block) { dut.push_block(client, block); };
  tx.on_overhead = [this](const Overhead &fields, bool good) { dut.push_overhead(fields, good); };

  closed.fill(-1);
  eye_owner = this;

  apply_inputs();
  model_->top->eval();
  read_outputs();
}

// A pair's phase is the time from its last possible data edge to the sampling edge at delay 0.
// Both clocks are sent on the same bit grid, so it is the skew, taken back by whole bits.
std::set<std::pair<int, int>> Bench::sweep_outcomes(int pair) const {
  std::set<std::pair<int, int>> outcomes;
  double width = std::max(0.0, closed[pair]);
  for (double drift : {-PHASE_DRIFT, 0.0, PHASE_DRIFT}) {
    double phase = std::fmod(UNIT_INTERVAL - std::fmod(line.skew[pair], UNIT_INTERVAL) + drift, UNIT_INTERVAL);
    for (const auto &outcome : bench::sweep_outcomes(phase, width, DELAY_STEP, UNIT_INTERVAL)) outcomes.insert(outcome);
  }
  return outcomes;
}

Bench::~Bench() { eye_owner = nullptr; }

bool Bench::check(bool condition, const std::string &what) {
  ++checks;
  if (!condition) {
    ++failures;
    std::printf("  FAIL %s (at %.3f us)\n", what.c_str(), double(now) / 1e9);
  }
  return condition;
}

void Bench::log(const std::string &text) { std::printf("  %10.3f us  %s\n", double(now) / 1e9, text.c_str()); }

// TIME
void Bench::apply_inputs() {
  Vtb_top &top = *model_->top;
  top.ref_clk = pins.ref_clk;
  top.rx_data = pins.rx_data;
  top.rx_clk = pins.rx_clk;
  top.usb_clk = pins.usb_clk;
  top.host_byte = pins.host_byte;
  top.usb_rxf_n = pins.usb_rxf_n;
  top.usb_txe_n = pins.usb_txe_n;
  top.pps_in = pins.pps_in;
}

void Bench::read_outputs() {
  Vtb_top &top = *model_->top;
  pins.tx_data = top.tx_data;
  pins.tx_clk = top.tx_clk;
  pins.usb_rd_n = top.usb_rd_n;
  pins.usb_oe_n = top.usb_oe_n;
  pins.usb_wr_n = top.usb_wr_n;
  pins.usb_siwu_n = top.usb_siwu_n;
  pins.usb_bus = top.usb_bus;
  pins.status_led = top.status_led;
}

void Bench::step() {
  Source *sources[] = {&ref_clock, &host, &line, &scheduler};
  Time next = model_->top->eventsPending() ? Time(model_->top->nextTimeSlot()) : NEVER;
  for (Source *source : sources) next = std::min(next, source->next_time());
  now = next;
  model_->context.time(uint64_t(now));
  for (Source *source : sources)
    if (source->next_time() <= now) source->run(now);
  apply_inputs();
  model_->top->eval();
  read_outputs();
#if VM_TRACE
  if (model_->trace && double(now) >= options.trace_from) model_->trace->dump(uint64_t(now));
#endif
  for (Source *source : sources) source->after_eval(now);
}

void Bench::run_for(Time duration) {
  Time end = now + duration;
  while (now < end) step();
}

bool Bench::wait_for(const std::function<bool()> &condition, Time timeout) {
  Time end = now + timeout;
  while (!condition()) {
    if (now >= end) return false;
    step();
  }
  return true;
}

// HOST ACCESS
HostModel::Response Bench::access(int opcode, uint32_t address, uint32_t data, int count) {
  int tag = host.send(opcode, address, data, count);
  HostModel::Response response;
  bool answered = wait_for([&] { return host.receive(response); }, access_timeout);
  if (!check(answered, "host command answered, address " + std::to_string(address))) {
    response.status = -1;
    return response;
  }
  check(response.tag == tag && response.opcode == opcode, "response tag and opcode");
  return response;
}

bool Bench::write(uint32_t address, uint32_t data, int status) {
  HostModel::Response response = access(HostModel::WRITE, address, data);
  char text[96];
  std::snprintf(text, sizeof text, "write 0x%05x answers status %d (got %d)", address, status, response.status);
  return check(response.status == status, text);
}

uint32_t Bench::read(uint32_t address, int status) {
  HostModel::Response response = access(HostModel::READ, address);
  char text[96];
  std::snprintf(text, sizeof text, "read 0x%05x answers status %d (got %d)", address, status, response.status);
  check(response.status == status, text);
  return response.data.empty() ? 0 : response.data[0];
}

std::vector<uint32_t> Bench::burst(uint32_t address, int count) {
  HostModel::Response response = access(HostModel::BURST, address, 0, count);
  char text[96];
  std::snprintf(text, sizeof text, "burst read 0x%05x of %d words", address, count);
  check(response.status == HostModel::DONE && int(response.data.size()) == count, text);
  response.data.resize(count);
  return response.data;
}

bool Bench::write_all(const std::vector<std::pair<uint32_t, uint32_t>> &writes, std::vector<std::pair<Time, Time>> *times) {
  // Keep a few commands in flight so the FIFO never runs dry.
  if (times) times->assign(writes.size(), {NEVER, NEVER});
  size_t sent = 0, answered = 0;
  int failed = 0;
  Time end = now + access_timeout + Time(writes.size()) * 2000 * FS_PER_NS;
  while (answered < writes.size() && now < end) {
    while (sent < writes.size() && sent - answered < 8) {
      host.send(HostModel::WRITE, writes[sent].first, writes[sent].second);
      if (times) (*times)[sent].first = now;
      ++sent;
    }
    HostModel::Response response;
    while (host.receive(response)) {
      if (response.status != HostModel::DONE && failed++ == 0)
        std::printf("  write 0x%05x answered status %d\n", writes[answered].first, response.status);
      if (times) (*times)[answered].second = now;
      ++answered;
    }
    step();
  }
  return check(answered == writes.size() && failed == 0, "all " + std::to_string(writes.size()) + " pipelined writes done");
}

void Bench::finish() {
#if VM_COVERAGE
  if (!options.coverage_file.empty()) model_->context.coveragep()->write(options.coverage_file.c_str());
#endif
#if VM_TRACE
  if (model_->trace) model_->trace->close();
#endif
  model_->top->final();
}

}  // namespace bench
