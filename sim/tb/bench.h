#pragma once

#include <array>
#include <cstdint>
#include <functional>
#include <memory>
#include <set>
#include <string>
#include <vector>

#include "../model/line_format.h"
#include "../model/packet.h"
#include "../model/receive_model.h"
#include "dut_model.h"
#include "host_model.h"
#include "line_device.h"
#include "sim_core.h"
#include "tx_checker.h"

namespace bench {

// Open part of each bit at the sampler, per receive pair: the assumed eye of the receive budget,
// one narrower pair that must show in LINK_RUN_MIN and one wide pair.
inline std::array<double, lane::PAIRS> default_eye_ps() {
  std::array<double, lane::PAIRS> eye;
  eye.fill(930);
  eye[5] = 700;
  eye[11] = 1500;
  return eye;
}

constexpr double DELAY_STEP = 25e3;  // fs, the step of the DELAYF model
constexpr double PHASE_DRIFT = 3e3;  // fs, how far the clock drift moves a pair's phase

struct Options {
  int variant = 0;
  int data_cycles = 200;
  uint32_t seed = 1;
  double rx_ppm = 0;           // receive clock offset
  double rx_ppm_swing = 0;     // drift around it
  double rx_drift_period = 200e9;  // fs
  double lane_ppm = 0;         // reference clock offset
  double skew_max = 5.0;       // receive pair skew, UI
  std::array<double, lane::PAIRS> eye_ps = default_eye_ps();
  bool odd_offset = false;
  double usb_stall = 0.1;
  std::string coverage_file;
  std::string trace_file;
  double trace_from = 0;       // fs
};

// The lane through its pins, with every model around it.
class Bench {
 public:
  explicit Bench(const Options &options);
  ~Bench();

  Options options;
  lane::Variant variant;
  Pins pins;
  ClockSource ref_clock;
  HostModel host;
  LineDevice line;
  Scheduler scheduler;
  TxChecker tx;
  DutModel dut;
  lane::ReceiveModel expected;
  Time now = 0;

  // EYE
  // Closed part of each bit as handed to the pair's sampler model, -1 until it asks.
  std::array<double, lane::PAIRS> closed{};
  double eye_closed(int pair) const { return UNIT_INTERVAL - options.eye_ps[pair] * 1e3; }
  std::set<std::pair<int, int>> sweep_outcomes(int pair) const;

  // RESULTS
  int checks = 0, failures = 0;
  bool check(bool condition, const std::string &what);
  void log(const std::string &text);

  // TIME
  void step();
  void run_for(Time duration);
  void run_cycles(double cycles) { run_for(Time(cycles * lane_period())); }
  bool wait_for(const std::function<bool()> &condition, Time timeout);
  double lane_period() const { return LANE_PERIOD / (1 + options.lane_ppm * 1e-6); }
  double lane_cycle(Time time) const { return double(time) / lane_period(); }

  // HOST ACCESS
  HostModel::Response access(int opcode, uint32_t address, uint32_t data = 0, int count = 1);
  bool write(uint32_t address, uint32_t data, int status = HostModel::DONE);
  uint32_t read(uint32_t address, int status = HostModel::DONE);
  std::vector<uint32_t> burst(uint32_t address, int count);
  // Pipelined. Each write's send and answer times go to times when it is given.
  bool write_all(const std::vector<std::pair<uint32_t, uint32_t>> &writes,
                 std::vector<std::pair<Time, Time>> *times = nullptr);
  Time access_timeout = 200 * 1000 * FS_PER_NS;

  void finish();

 private:
  struct Model;
  std::unique_ptr<Model> model_;
  void apply_inputs();
  void read_outputs();
};

}  // namespace bench
