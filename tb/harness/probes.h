// Testbench probe samples
#pragma once

#include <cstdint>
#include <functional>
#include <vector>

#include "agent.h"
#include "json_writer.h"

// Word layout of probe_bus, see tb/probes.v
namespace probe {
constexpr int kLagPresent = 0;
constexpr int kLagViolations = 1;
constexpr int kLagChecked = 2;
constexpr int kLagUnmatched = 3;
constexpr int kLagWorst = 4;
constexpr int kSramWords = 8;
constexpr int kRingShortest = 18;
constexpr int kRingLongest = 22;
constexpr int kRingRewrites = 26;
constexpr int kIndexFull = 30;
constexpr int kSramPresent = 31;
constexpr int kSramBusy = 32;
constexpr int kSramBeats = 33;
constexpr int kReadAfterWrite = 34;
constexpr int kWriteAfterRead = 35;
constexpr int kQueueDeepest = 36;
constexpr int kWaitingDeepest = 37;
constexpr int kLinkDeepest = 38;
constexpr int kQueueViolations = 42;
constexpr int kQueueFull = 43;
constexpr int kQueueDepthSum = 44;
constexpr int kQueueCycles = 45;
}  // namespace probe

// Samples the SRAM word counts at a fixed interval and keeps the final state
class ProbeRecorder : public Agent {
 public:
  ProbeRecorder(std::function<uint32_t(int)> word, uint64_t interval_ps)
      : word_(std::move(word)), interval_ps_(interval_ps) {}

  uint64_t next() const override { return wake_; }

  void act(uint64_t now) override {
    sample(now);
    wake_ = now + interval_ps_;
  }

  void sample(uint64_t now) {
    std::vector<uint64_t> row = {now / 1000000};
    for (int i = 0; i < 10; ++i) row.push_back(word_(probe::kSramWords + i));
    row.push_back(word_(probe::kIndexFull));
    row.push_back(word_(probe::kSramBusy));
    row.push_back(word_(probe::kSramBeats));
    samples_.push_back(row);
  }

  bool lag_checked() const { return word_(probe::kLagPresent) & 1; }
  uint32_t lag_violations() const { return word_(probe::kLagViolations); }
  bool sram_checked() const { return word_(probe::kSramPresent) & 1; }
  uint32_t queue_violations() const { return word_(probe::kQueueViolations); }
  uint32_t busy_cycles() const { return word_(probe::kSramBusy); }
  uint32_t beat_cycles() const { return word_(probe::kSramBeats); }

  void write(JsonWriter& json) const {
    json.begin_object();
    json.field("lag_check", lag_checked());
    json.field("lag_violations", static_cast<uint64_t>(word_(probe::kLagViolations)));
    json.field("lag_jobs", static_cast<uint64_t>(word_(probe::kLagChecked)));
    json.field("lag_by_gtime", static_cast<uint64_t>(word_(probe::kLagUnmatched)));
    list(json, "lag_worst_ns", probe::kLagWorst, false);
    list(json, "ring_shortest_ns", probe::kRingShortest, true);
    list(json, "ring_longest_ns", probe::kRingLongest, false);
    list(json, "ring_rewrites", probe::kRingRewrites, false);
    json.field("sram_probes", sram_checked());
    json.field("sram_busy_cycles", static_cast<uint64_t>(word_(probe::kSramBusy)));
    json.field("sram_beat_cycles", static_cast<uint64_t>(word_(probe::kSramBeats)));
    json.field("sram_read_after_write", static_cast<uint64_t>(word_(probe::kReadAfterWrite)));
    json.field("sram_write_after_read", static_cast<uint64_t>(word_(probe::kWriteAfterRead)));
    json.field("queue_deepest", static_cast<uint64_t>(word_(probe::kQueueDeepest)));
    json.field("waiting_deepest", static_cast<uint64_t>(word_(probe::kWaitingDeepest)));
    list(json, "link_deepest", probe::kLinkDeepest, false);
    json.field("queue_violations", static_cast<uint64_t>(word_(probe::kQueueViolations)));
    json.field("queue_full_cycles", static_cast<uint64_t>(word_(probe::kQueueFull)));
    json.field("queue_depth_sum", static_cast<uint64_t>(word_(probe::kQueueDepthSum)));
    json.field("queue_cycles", static_cast<uint64_t>(word_(probe::kQueueCycles)));
    json.field("interval_us", static_cast<uint64_t>(interval_ps_ / 1000000));
    json.key("sram_columns");
    json.begin_array();
    for (const char* name : {"time_us", "read_descriptors", "write_descriptors", "read_ring0", "write_ring0",
                             "read_ring1", "write_ring1", "read_ring2", "write_ring2", "read_ring3",
                             "write_ring3", "index_full", "sram_busy", "sram_beats"})
      json.value(name);
    json.end_array();
    json.key("sram_samples");
    json.begin_array();
    for (const std::vector<uint64_t>& row : samples_) {
      json.begin_array();
      for (uint64_t value : row) json.value(value);
      json.end_array();
    }
    json.end_array();
    json.end_object();
  }

 private:
  std::function<uint32_t(int)> word_;
  uint64_t interval_ps_;
  uint64_t wake_ = 0;
  std::vector<std::vector<uint64_t>> samples_;

  // A ring that was never overwritten has no shortest time
  void list(JsonWriter& json, const char* name, int first, bool none_if_max) const {
    json.key(name);
    json.begin_array();
    for (int i = 0; i < 4; ++i) {
      uint32_t value = word_(first + i);
      if (none_if_max && value == 0xFFFFFFFFu) json.null();
      else json.value(static_cast<uint64_t>(value));
    }
    json.end_array();
  }
};
