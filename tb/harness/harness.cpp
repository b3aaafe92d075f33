// Top-level testbench harness
#include <algorithm>
#include <cctype>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <memory>
#include <string>
#include <vector>

#include "Vtb_top.h"
#include "verilated.h"
#if VM_TRACE
#include "verilated_fst_c.h"
#endif
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

#include "agent.h"
#include "json_writer.h"
#include "mdio_phy.h"
#include "probes.h"
#include "reset_view.h"
#include "rgmii.h"
#include "spi_host.h"
#include "stimulus.h"

namespace {

constexpr uint64_t kPsPerNs = 1000;
constexpr uint64_t kPsPerUs = 1000000;
constexpr uint64_t kHostResetPs = 1 * kPsPerUs;
constexpr uint64_t kPollIntervalPs = 2 * kPsPerUs;
constexpr uint64_t kDomainResetPs = 2 * kPsPerUs;
constexpr uint64_t kStuckPs = 200 * kPsPerUs;
constexpr uint64_t kSetupLimitPs = 20000 * kPsPerUs;
constexpr uint64_t kProgressPs = 100 * kPsPerUs;
constexpr uint64_t kReleaseLimitPs = 1 * kPsPerUs;
// A port reset bit set by the DELETE hook is held as long as the CONTROL
// writes of a port_reset event hold it
constexpr uint64_t kPortHoldPs = 7600 * kPsPerNs;
constexpr uint32_t kControl = 0x0008;
constexpr double kCoreHz = 90e6;
const char* const kDomainHooks[] = {"core", "sram", "tx"};

std::string upper(std::string text) {
  for (char& c : text) c = static_cast<char>(std::toupper(static_cast<unsigned char>(c)));
  return text;
}

struct ReadRecord {
  uint32_t address;
  uint32_t value;
  uint64_t at_ps;
};

struct EventRecord {
  StimEvent event;
  uint64_t start_ps = 0;
  uint64_t done_ps = 0;
  bool started = false;
  bool done = false;
  bool pulse_over = false;
  bool read_pending = false;
  uint64_t release_ps = 0;  // core reset seen to end
  uint64_t read_ps = 0;     // the read's CS_n fall
  std::vector<uint32_t> words;
  int int_n = -1;           // host_int_n at the read's CS_n fall or at the sample
  bool armed = false;       // DELETE hook armed
  uint32_t fired_before = 0;
  uint64_t fire_ps = 0;
  bool fired = false;
};

// Runs the case: reset, register setup, traffic with events, counter reads
class Control : public Agent {
 public:
  enum class Phase { kReset, kSetup, kTraffic, kCounters, kDone };

  Control(Vtb_top* top, const Stimulus* stim, SpiHost* spi, std::vector<RxDriver*> drivers, ResetView* view,
          HostReleaseCheck* release_check, ErrorLog* errors)
      : top_(top), stim_(stim), spi_(spi), drivers_(std::move(drivers)), view_(view),
        release_check_(release_check), errors_(errors) {
    for (const StimEvent& event : stim->events) events_.push_back({event});
    std::stable_sort(events_.begin(), events_.end(),
                     [](const EventRecord& a, const EventRecord& b) { return a.event.at_ns < b.event.at_ns; });
    wake_ = kHostResetPs;
    limit_ps_ = kSetupLimitPs;
  }

  Phase phase() const { return phase_; }
  bool failed() const { return failed_; }
  uint64_t traffic_start_ps() const { return traffic_ps_; }
  uint64_t limit_ps() const { return limit_ps_; }
  const std::vector<ReadRecord>& setup_reads() const { return setup_reads_; }
  const std::vector<EventRecord>& events() const { return events_; }
  const std::vector<uint32_t>& counter_values() const { return counter_values_; }
  bool counters_read() const { return counters_done_; }

  void fatal(uint64_t now, const std::string& text) {
    errors_->add(now, "fatal: " + text);
    std::printf("harness: FATAL at %.3f us: %s\n", now / 1e6, text.c_str());
    failed_ = true;
    phase_ = Phase::kDone;
    wake_ = kNever;
  }

  uint64_t next() const override { return wake_; }

  // Note the cycle in which an armed DELETE hook fires
  void observe(uint64_t now) override {
    for (EventRecord& record : events_) {
      if (!record.armed || record.fired || hook_fired(pair_of(record)) == record.fired_before) continue;
      record.fired = true;
      record.fire_ps = now;
      std::printf("harness: DELETE hook of %s fired at %.3f us\n", record.event.target.c_str(), now / 1e6);
      if (phase_ == Phase::kTraffic) wake_ = std::min(wake_, now + kPortHoldPs);
    }
  }

  void act(uint64_t now) override {
    wake_ = kNever;
    switch (phase_) {
      case Phase::kReset:
        top_->host_rst_n = 1;
        release_check_->host_released(now);
        std::printf("harness: host_rst_n released at %.3f us\n", now / 1e6);
        phase_ = Phase::kSetup;
        op_ = 0;
        run_setup(now);
        break;
      case Phase::kSetup:
        run_setup(now);
        break;
      case Phase::kTraffic:
        traffic(now);
        break;
      default:
        break;
    }
  }

 private:
  Vtb_top* top_;
  const Stimulus* stim_;
  SpiHost* spi_;
  std::vector<RxDriver*> drivers_;
  ResetView* view_;
  HostReleaseCheck* release_check_;
  ErrorLog* errors_;
  std::vector<EventRecord> events_;
  std::vector<ReadRecord> setup_reads_;
  std::vector<uint32_t> counter_values_;
  Phase phase_ = Phase::kReset;
  size_t op_ = 0;
  uint64_t poll_start_ = kNever;
  uint64_t wake_ = kNever;
  uint64_t traffic_ps_ = 0;
  uint64_t limit_ps_ = 0;
  uint64_t next_progress_ = 0;
  uint32_t control_shadow_ = 0;
  bool failed_ = false;
  bool counters_done_ = false;
  size_t bursts_left_ = 0;

  // Setup program: register writes in bursts, reads, checks and polls
  void run_setup(uint64_t now) {
    if (phase_ != Phase::kSetup) return;
    if (op_ >= stim_->setup.size()) {
      start_traffic(now);
      return;
    }
    const SetupOp& op = stim_->setup[op_];
    if (op.kind == "write") {
      std::vector<uint32_t> words = {op.value};
      size_t last = op_;
      while (last + 1 < stim_->setup.size() && stim_->setup[last + 1].kind == "write" &&
             stim_->setup[last + 1].address == stim_->setup[last].address + 4)
        words.push_back(stim_->setup[++last].value);
      for (size_t i = op_; i <= last; ++i)
        if (stim_->setup[i].address == kControl) control_shadow_ = stim_->setup[i].value & ~1u;
      size_t count = words.size();
      spi_->write(now, op.address, words, [this, count](uint64_t t, const std::vector<uint8_t>&) {
        op_ += count;
        run_setup(t);
      });
      return;
    }
    if (op.kind == "poll" && poll_start_ == kNever) poll_start_ = now;
    spi_->read(now, op.address, 1, [this](uint64_t t, const std::vector<uint8_t>& received) {
      setup_read(t, SpiHost::words_from(received).at(0));
    });
  }

  void setup_read(uint64_t now, uint32_t value) {
    const SetupOp& op = stim_->setup[op_];
    if (op.kind == "read") {
      setup_reads_.push_back({op.address, value, now});
    } else if (op.kind == "expect") {
      if ((value & op.mask) != (op.value & op.mask)) {
        char text[128];
        std::snprintf(text, sizeof text, "register 0x%04X reads 0x%08X, expected 0x%08X", op.address, value, op.value);
        fatal(now, text);
        return;
      }
    } else if (op.kind == "poll") {
      if ((value & op.mask) != op.value) {
        if (now - poll_start_ > op.timeout_ns * kPsPerNs) {
          char text[160];
          std::snprintf(text, sizeof text, "register 0x%04X still reads 0x%08X after %.1f us (waiting for 0x%08X under 0x%08X)",
                        op.address, value, (now - poll_start_) / 1e6, op.value, op.mask);
          fatal(now, text);
          return;
        }
        wake_ = now + kPollIntervalPs;
        return;
      }
      std::printf("harness: register 0x%04X ready (0x%08X) at %.3f us\n", op.address, value, now / 1e6);
      poll_start_ = kNever;
    }
    ++op_;
    run_setup(now);
  }

  // Traffic starts together on every port at the next whole microsecond
  void start_traffic(uint64_t now) {
    traffic_ps_ = (now / kPsPerUs + 2) * kPsPerUs;
    phase_ = Phase::kTraffic;
    uint64_t longest = 0;
    for (size_t i = 0; i < drivers_.size(); ++i) {
      for (const StimFrame& frame : stim_->ports[i].frames)
        if (frame.after >= 0 && !view_->available()) {
          fatal(now, "a reset access frame needs the reset view of the rtl build (TB_RESET_VIEW)");
          return;
        }
      drivers_[i]->start_traffic(traffic_ps_);
      uint64_t bytes = 0;
      for (const StimFrame& frame : stim_->ports[i].frames) bytes += frame.gap + 8 + frame.bytes.size();
      longest = std::max(longest, bytes * 8100);
    }
    for (EventRecord& record : events_) {
      const StimEvent& event = record.event;
      if (event.kind == "clock_stop") {
        int index = stim_->port_index(event.target);
        drivers_[index]->add_stop(traffic_ps_ + event.at_ns * kPsPerNs, event.duration_ns * kPsPerNs);
        longest += event.duration_ns * kPsPerNs;
      }
      longest = std::max(longest, (event.at_ns + event.duration_ns) * kPsPerNs);
    }
    if (stim_->inject.enabled) {
      top_->sram_inject_first = stim_->inject.first;
      top_->sram_inject_last = stim_->inject.last;
      top_->sram_inject_mask = stim_->inject.mask;
      top_->sram_inject_enable = 1;
    }
    limit_ps_ = traffic_ps_ + longest + stim_->tail_ns * kPsPerNs + 20000 * kPsPerUs;
    next_progress_ = traffic_ps_ + kProgressPs;
    std::printf("harness: setup done at %.3f us, traffic starts at %.3f us\n", now / 1e6, traffic_ps_ / 1e6);
    wake_ = traffic_ps_;
  }

  void traffic(uint64_t now) {
    for (EventRecord& record : events_) {
      if (record.started || traffic_ps_ + record.event.at_ns * kPsPerNs > now) continue;
      record.started = true;
      record.start_ps = now;
      start_event(now, record);
      if (phase_ == Phase::kDone) return;
    }
    for (size_t i = 0; i < events_.size(); ++i) {
      EventRecord& record = events_[i];
      if (!pulsed(record) || !record.started || record.pulse_over || now < record.start_ps + kDomainResetPs)
        continue;
      if (record.event.kind == "host_reset") {
        top_->host_rst_n = 1;
        release_check_->host_released(now);
      } else
        top_->domain_reset = static_cast<uint8_t>(top_->domain_reset & ~(1u << hook_index(record.event.target)));
      record.pulse_over = true;
      if (!record.read_pending) finish_event(now, record);
    }

    for (EventRecord& record : events_) {
      if (record.event.kind != "delete_reset" || !record.fired || record.done || now < record.fire_ps + kPortHoldPs)
        continue;
      top_->flush_arm = static_cast<uint8_t>(top_->flush_arm & ~(1u << pair_of(record)));
      finish_event(now, record);
    }

    if (now >= next_progress_) {
      next_progress_ = now + kProgressPs;
      size_t sent = 0, total = 0;
      for (size_t i = 0; i < drivers_.size(); ++i) {
        total += stim_->ports[i].frames.size();
        for (const SentFrame& frame : drivers_[i]->sent()) sent += frame.started ? 1 : 0;
      }
      std::printf("harness: %.0f us into traffic, %zu of %zu frames sent\n", (now - traffic_ps_) / 1e6, sent, total);
      std::fflush(stdout);
    }

    bool drivers_done = std::all_of(drivers_.begin(), drivers_.end(), [](RxDriver* d) { return d->done(); });
    bool events_done = std::all_of(events_.begin(), events_.end(), [](const EventRecord& r) { return r.done; });
    if (drivers_done && !events_done) {
      // A DELETE hook whose DELETE never comes would wait forever
      uint64_t quiet = traffic_ps_;
      for (RxDriver* driver : drivers_) quiet = std::max(quiet, driver->last_byte_ps());
      for (const EventRecord& record : events_)
        if (record.armed && !record.fired && now > std::max(quiet, record.start_ps) + kStuckPs) {
          fatal(now, "the DELETE hook of " + record.event.target + " never saw a DELETE");
          return;
        }
    }
    if (events_done && !drivers_done) {
      // An access frame that waits for a reset which has already ended would wait forever
      uint64_t last_event = traffic_ps_;
      for (const EventRecord& record : events_) last_event = std::max(last_event, record.done_ps);
      for (RxDriver* driver : drivers_)
        if (driver->waiting_since() != kNever && now > std::max(last_event, driver->waiting_since()) + kStuckPs) {
          fatal(now, driver->name() + ": a reset access frame waits for a reset that is not coming");
          return;
        }
    }
    if (drivers_done && events_done) {
      uint64_t quiet = traffic_ps_;
      for (RxDriver* driver : drivers_) quiet = std::max(quiet, driver->last_byte_ps());
      for (const EventRecord& record : events_) quiet = std::max(quiet, record.done_ps);
      uint64_t end = quiet + stim_->tail_ns * kPsPerNs;
      if (now >= end) {
        read_counters(now);
        return;
      }
      wake_ = end;
      return;
    }
    uint64_t next = now + 10 * kPsPerUs;
    for (const EventRecord& record : events_) {
      if (!record.started) next = std::min(next, traffic_ps_ + record.event.at_ns * kPsPerNs);
      else if (pulsed(record) && !record.pulse_over)
        next = std::min(next, record.start_ps + kDomainResetPs);
      else if (record.fired && !record.done)
        next = std::min(next, record.fire_ps + kPortHoldPs);
    }
    wake_ = std::max(next, now + 1);
  }

  static int pair_of(const EventRecord& record) { return record.event.target[3] - '0'; }

  uint32_t hook_fired(int pair) const { return (top_->flush_probe[pair] >> 24) & 0xFF; }

  static bool pulsed(const EventRecord& record) {
    return record.event.kind == "domain_reset" || record.event.kind == "host_reset";
  }

  // Read over SPI with CS_n falling right after the edge that ended the core reset
  void arm_reset_read(uint64_t now, EventRecord& record) {
    if (!view_->available()) {
      fatal(now, "a read after a reset needs the reset view of the rtl build (TB_RESET_VIEW)");
      return;
    }
    record.read_pending = true;
    view_->on_release(ResetView::index("core"), [this, &record](uint64_t t) {
      record.release_ps = view_->released_ps(ResetView::index("core"));
      record.read_ps = t;
      if (!spi_->idle()) errors_->add(t, "SPI: busy when the core reset ended, the read after it is late");
      std::printf("harness: core reset ended at %.3f us, reading 0x%04X\n", t / 1e6, record.event.read_address);
      spi_->read(t, record.event.read_address, record.event.read_words,
                 [this, &record](uint64_t t2, const std::vector<uint8_t>& received) {
                   record.words = SpiHost::words_from(received);
                   record.read_pending = false;
                   if (record.pulse_over) finish_event(t2, record);
                 });
    });
  }

  static int hook_index(const std::string& domain) {
    for (int i = 0; i < 3; ++i)
      if (domain == kDomainHooks[i]) return i;
    return -1;
  }

  void start_event(uint64_t now, EventRecord& record) {
    const StimEvent& event = record.event;
    std::printf("harness: event %s %s at %.3f us\n", event.kind.c_str(), event.target.c_str(), now / 1e6);
    if (event.kind == "clock_stop") {
      // The driver stops and restarts the clock itself
      record.done = true;
      record.done_ps = now + event.duration_ns * kPsPerNs;
    } else if (event.kind == "port_reset") {
      int index = stim_->port_index(event.target);
      uint32_t bit = index < 4 ? (1u << (8 + index)) : (1u << (12 + index - 4));
      control_shadow_ |= bit;
      spi_->write(now, kControl, {control_shadow_}, [this, bit, &record](uint64_t t, const std::vector<uint8_t>&) {
        control_shadow_ &= ~bit;
        spi_->write(t, kControl, {control_shadow_}, [this, &record](uint64_t t2, const std::vector<uint8_t>&) {
          finish_event(t2, record);
        });
      });
    } else if (event.kind == "domain_reset") {
      int hook = hook_index(event.target);
      if (hook < 0 || !((top_->domain_reset_hooks >> hook) & 1)) {
        fatal(now, "the " + event.target + " domain cannot be reset alone from the pins; "
                   "build with TB_" + upper(event.target) + "_RESET set to a reset net (tb/tb.mk)");
        return;
      }
      top_->domain_reset = static_cast<uint8_t>(top_->domain_reset | (1u << hook));
      wake_ = now + kDomainResetPs;
      if (event.read_words) arm_reset_read(now, record);
    } else if (event.kind == "host_reset") {
      top_->host_rst_n = 0;
      wake_ = now + kDomainResetPs;
      if (event.read_words) arm_reset_read(now, record);
    } else if (event.kind == "delete_reset") {
      int pair = pair_of(record);
      if (!view_->available()) {
        fatal(now, "a delete_reset event needs the DELETE hook of the rtl build");
        return;
      }
      record.armed = true;
      record.fired_before = hook_fired(pair);
      top_->flush_delay = static_cast<uint8_t>(event.value);
      top_->flush_arm = static_cast<uint8_t>(top_->flush_arm | (1u << pair));
    } else if (event.kind == "phy_int") {
      if (event.target == "net") top_->net_phy_int_n = event.value ? 1 : 0;
      else top_->gw_phy_int_n = event.value ? 1 : 0;
      finish_event(now, record);
    } else if (event.kind == "int_sample") {
      record.read_ps = now;
      record.int_n = top_->host_int_n;
      std::printf("harness: host_int_n is %d at %.3f us\n", record.int_n, now / 1e6);
      finish_event(now, record);
    } else if (event.kind == "register_read") {
      if (!spi_->idle()) errors_->add(now, "SPI: busy at a register_read event, the read is late");
      record.read_ps = now;
      record.int_n = top_->host_int_n;
      spi_->read(now, event.read_address, event.read_words,
                 [this, &record](uint64_t t, const std::vector<uint8_t>& received) {
                   record.words = SpiHost::words_from(received);
                   std::printf("harness: register 0x%04X reads 0x%08X, host_int_n %d\n", record.event.read_address,
                               record.words.empty() ? 0u : record.words[0], record.int_n);
                   finish_event(t, record);
                 });
    } else if (event.kind == "register_write") {
      if (!spi_->idle()) errors_->add(now, "SPI: busy at a register_write event, the write is late");
      record.read_ps = now;
      spi_->write(now, event.read_address, {event.value},
                  [this, &record](uint64_t t, const std::vector<uint8_t>&) { finish_event(t, record); });
    } else if (event.kind == "counter_read") {
      record.read_ps = now;
      spi_->read(now, event.read_address, 1, [this, &record](uint64_t t, const std::vector<uint8_t>& received) {
        record.words = SpiHost::words_from(received);
        finish_event(t, record);
      });
    } else {
      fatal(now, "unknown event kind " + event.kind);
    }
  }

  void finish_event(uint64_t now, EventRecord& record) {
    record.done = true;
    record.done_ps = now;
    std::printf("harness: event %s %s done at %.3f us\n", record.event.kind.c_str(), record.event.target.c_str(),
                now / 1e6);
    if (phase_ == Phase::kTraffic && wake_ == kNever) wake_ = now + 1;
  }

  // Counters are read in bursts of consecutive addresses
  void read_counters(uint64_t now) {
    phase_ = Phase::kCounters;
    std::printf("harness: traffic quiet, reading %zu counters at %.3f us\n", stim_->counters.size(), now / 1e6);
    counter_values_.assign(stim_->counters.size(), 0);
    size_t first = 0;
    bursts_left_ = 0;
    std::vector<std::pair<size_t, size_t>> bursts;
    while (first < stim_->counters.size()) {
      size_t last = first;
      while (last + 1 < stim_->counters.size() &&
             stim_->counters[last + 1].address == stim_->counters[last].address + 4)
        ++last;
      bursts.push_back({first, last});
      first = last + 1;
    }
    if (bursts.empty()) {
      finish_counters(now);
      return;
    }
    bursts_left_ = bursts.size();
    for (auto burst : bursts) {
      size_t count = burst.second - burst.first + 1;
      size_t start = burst.first;
      spi_->read(now, stim_->counters[start].address, count,
                 [this, start, count](uint64_t t, const std::vector<uint8_t>& received) {
                   std::vector<uint32_t> words = SpiHost::words_from(received);
                   for (size_t i = 0; i < count; ++i) counter_values_[start + i] = words.at(i);
                   if (--bursts_left_ == 0) finish_counters(t);
                 });
    }
  }

  void finish_counters(uint64_t now) {
    counters_done_ = true;
    phase_ = Phase::kDone;
    std::printf("harness: counters read at %.3f us\n", now / 1e6);
  }
};

std::string hex_of(const std::vector<uint8_t>& bytes, size_t from) {
  static const char digits[] = "0123456789abcdef";
  std::string text;
  text.reserve(2 * bytes.size());
  for (size_t i = from; i < bytes.size(); ++i) {
    text += digits[bytes[i] >> 4];
    text += digits[bytes[i] & 15];
  }
  return text;
}

void write_frame(JsonWriter& json, const SeenFrame& frame) {
  static const uint8_t preamble[8] = {0x55, 0x55, 0x55, 0x55, 0x55, 0x55, 0x55, 0xD5};
  bool preamble_ok = frame.bytes.size() >= 8 && std::memcmp(frame.bytes.data(), preamble, 8) == 0;
  size_t from = preamble_ok ? 8 : 0;
  json.begin_object();
  json.field("hex", hex_of(frame.bytes, from));
  json.field("start_ns", frame.start_ps / 1e3);
  json.field("first_byte_ns", frame.first_byte_ps / 1e3);
  json.field("preamble_ok", preamble_ok);
  json.field("tx_er", frame.first_error >= 0);
  json.field("error_at", frame.first_error >= 0 ? static_cast<int64_t>(frame.first_error) - static_cast<int64_t>(from)
                                                : int64_t(-1));
  json.field("idle_before", frame.idle_before);
  json.field("incomplete", frame.incomplete);
  json.end_object();
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 3) {
    std::fprintf(stderr, "usage: %s STIMULUS OBSERVED.json [+trace=FILE.fst] [+coverage=FILE.dat]\n", argv[0]);
    return 2;
  }
  std::string stim_path = argv[1];
  std::string out_path = argv[2];

  Stimulus stim;
  try {
    stim = read_stimulus(stim_path);
  } catch (const std::exception& error) {
    std::fprintf(stderr, "harness: %s\n", error.what());
    return 2;
  }

  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto top = std::make_unique<Vtb_top>(context.get(), "tb_top");

#if VM_TRACE
  std::unique_ptr<VerilatedFstC> trace;
  const char* trace_arg = context->commandArgsPlusMatch("trace=");
  if (trace_arg && *trace_arg) {
    context->traceEverOn(true);
    trace = std::make_unique<VerilatedFstC>();
    top->trace(trace.get(), 99);
    trace->open(std::strchr(trace_arg, '=') + 1);
  }
#endif

  // Idle pins, host reset asserted
  top->host_rst_n = 0;
  top->host_cs_n = 1;
  top->host_sck = 0;
  top->host_mosi = 0;
  top->net_phy_int_n = 1;
  top->gw_phy_int_n = 1;
  top->net_mdio_drive = 0;
  top->gw_mdio_drive = 0;
  top->net_mdio_value = 1;
  top->gw_mdio_value = 1;
  top->sram_inject_enable = 0;
  top->domain_reset = 0;
  top->flush_arm = 0;
  top->flush_delay = 0;

  ErrorLog errors;
  std::vector<MdioAccess> mdio_log;
  std::vector<std::unique_ptr<RxDriver>> drivers;
  std::vector<std::unique_ptr<TxMonitor>> monitors;
  for (int i = 0; i < 8; ++i) {
    bool network = i < 4;
    int lane = i % 4;
    RxPins rx = network ? RxPins{&top->net_rxc, &top->net_rxd, &top->net_rx_ctl, lane}
                        : RxPins{&top->gw_rxc, &top->gw_rxd, &top->gw_rx_ctl, lane};
    // Give every port its own phase
    drivers.push_back(std::make_unique<RxDriver>(stim.ports[i].name, rx, stim.ports[i].ppm, 500 + 937 * i,
                                                 &stim.ports[i].frames));
    TxPins tx = network ? TxPins{&top->net_txc, &top->net_txd, &top->net_tx_ctl, lane}
                        : TxPins{&top->gw_txc, &top->gw_txd, &top->gw_tx_ctl, lane};
    monitors.push_back(std::make_unique<TxMonitor>(stim.ports[i].name, tx, &errors));
  }
  SpiHost spi({&top->host_sck, &top->host_cs_n, &top->host_mosi, &top->host_miso}, &errors);
  MdioPhy net_phy("net", 0, {&top->net_mdc, &top->net_mdio_line, &top->net_mdio_drive, &top->net_mdio_value},
                  &errors, &mdio_log);
  MdioPhy gw_phy("gw", 1, {&top->gw_mdc, &top->gw_mdio_line, &top->gw_mdio_drive, &top->gw_mdio_value}, &errors,
                 &mdio_log);
  std::vector<RxDriver*> driver_list;
  for (auto& driver : drivers) driver_list.push_back(driver.get());
  ResetView reset_view([&top]() { return static_cast<uint32_t>(top->domain_in_reset); },
                       [&top]() { return top->reset_view_built != 0; });
  for (auto& driver : drivers) driver->set_reset_view(&reset_view);
  uint64_t release_limit_ps = kReleaseLimitPs;
  const char* limit_arg = context->commandArgsPlusMatch("reset_release_limit_ns=");
  if (limit_arg && *limit_arg) release_limit_ps = std::stoull(std::strchr(limit_arg, '=') + 1) * kPsPerNs;
  HostReleaseCheck release_check(&reset_view, release_limit_ps, &errors);
  Control control(top.get(), &stim, &spi, driver_list, &reset_view, &release_check, &errors);

  std::vector<Agent*> drive_agents;
  for (auto& driver : drivers) drive_agents.push_back(driver.get());
  drive_agents.push_back(&spi);
  drive_agents.push_back(&net_phy);
  drive_agents.push_back(&gw_phy);
  drive_agents.push_back(&control);
  drive_agents.push_back(&release_check);
  std::vector<Agent*> watch_agents;
  for (auto& monitor : monitors) watch_agents.push_back(monitor.get());
  ProbeRecorder probes([&top](int i) { return static_cast<uint32_t>(top->probe_bus[i]); }, 100 * kPsPerUs);
  watch_agents.push_back(&probes);
  std::vector<Agent*> observers = watch_agents;
  observers.push_back(&reset_view);
  observers.push_back(&release_check);
  observers.push_back(&control);
  observers.push_back(&net_phy);
  observers.push_back(&gw_phy);

  std::printf("harness: case %s, %zu setup operations, %zu events\n", stim.case_name.c_str(), stim.setup.size(),
              stim.events.size());
  auto wall_start = std::chrono::steady_clock::now();
  uint64_t evaluations = 0;
  uint64_t now = 0;
  context->time(0);
  top->eval();
  if (release_check.available())
    std::printf("harness: every domain must leave reset within %.3f us of host_rst_n\n", release_limit_ps / 1e6);
  else
    std::printf("harness: the reset release check is not built for this design (no reset view)\n");

  // Step to the earliest of the model's next time slot and every agent's next act
  while (control.phase() != Control::Phase::kDone) {
    uint64_t t = top->eventsPending() ? top->nextTimeSlot() : kNever;
    bool model_due = true;
    uint64_t drive_t = kNever;
    for (Agent* agent : drive_agents) drive_t = std::min(drive_t, agent->next());
    uint64_t watch_t = kNever;
    for (Agent* agent : watch_agents) watch_t = std::min(watch_t, agent->next());
    uint64_t step = std::min({t, drive_t, watch_t});
    if (step == kNever) {
      control.fatal(now, "nothing left to simulate");
      break;
    }
    if (step > control.limit_ps()) {
      control.fatal(now, "simulation time limit reached");
      break;
    }
    model_due = (t == step) || (drive_t == step);
    now = step;
    context->time(now);
    for (Agent* agent : watch_agents)
      if (agent->next() == now) agent->act(now);
    for (Agent* agent : drive_agents)
      if (agent->next() == now) agent->act(now);
    if (!model_due) continue;
    top->eval();
    ++evaluations;
#if VM_TRACE
    if (trace) trace->dump(now);
#endif
    for (Agent* agent : observers) agent->observe(now);
  }
  for (auto& monitor : monitors) monitor->finish();
  probes.sample(now);
  for (const EventRecord& record : control.events()) {
    if (record.event.kind != "delete_reset" || !record.armed) continue;
    int pair = record.event.target[3] - '0';
    uint32_t word = top->flush_probe[pair];
    uint32_t on_delete = (word >> 8) & 0xFF;
    if (!record.fired)
      errors.add(now, "DELETE hook of " + record.event.target + ": never fired");
    else if (on_delete == 0)
      errors.add(now, "DELETE hook of " + record.event.target + ": the port flush reached the tracker with no "
                      "DELETE in the index link (" + std::to_string(word & 0xFF) + " flushes)");
    else
      std::printf("harness: DELETE hook of %s: %u flushes, %u found a DELETE in the link, %u aborted a job\n",
                  record.event.target.c_str(), word & 0xFF, on_delete, (word >> 16) & 0xFF);
  }
  for (const HostReleaseCheck::Release& release : release_check.releases())
    if (!release.reported) errors.add(now, "reset release: the run ended before every domain left reset");
  if (probes.lag_violations() != 0)
    errors.add(now, "tracker lag: " + std::to_string(probes.lag_violations()) + " jobs waited longer than the limit");
  if (probes.queue_violations() != 0)
    errors.add(now, "SRAM queue: " + std::to_string(probes.queue_violations()) +
                        " core cycles with the request queue above the limit");

  // Check the controller's efficiency against its floor
  // Only a direction turnaround may hold a ready word back, one cycle per
  // two-beat word, so the beats are at least two thirds of the busy cycles.
  const char* floor_arg = context->commandArgsPlusMatch("sram_efficiency_floor_permille=");
  uint64_t efficiency_floor = (floor_arg && *floor_arg) ? std::strtoull(std::strchr(floor_arg, '=') + 1, nullptr, 10)
                                                        : 666;
  if (probes.sram_checked() && probes.busy_cycles() != 0 &&
      static_cast<uint64_t>(probes.beat_cycles()) * 1000 < efficiency_floor * probes.busy_cycles())
    errors.add(now, "SRAM efficiency: " + std::to_string(probes.beat_cycles()) + " beats in " +
                        std::to_string(probes.busy_cycles()) + " busy cycles, below " +
                        std::to_string(efficiency_floor) + " per mille");
  top->final();
#if VM_TRACE
  if (trace) trace->close();
#endif
#if VM_COVERAGE
  const char* coverage_arg = context->commandArgsPlusMatch("coverage=");
  std::string coverage_path = (coverage_arg && *coverage_arg) ? std::strchr(coverage_arg, '=') + 1 : "coverage.dat";
  context->coveragep()->write(coverage_path.c_str());
  std::printf("harness: line coverage written to %s\n", coverage_path.c_str());
#endif
  double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();

  // Observed output
  JsonWriter json;
  json.begin_object();
  json.field("case", stim.case_name);
  json.field("traffic_start_ns", control.traffic_start_ps() / 1e3);
  json.field("end_ns", now / 1e3);
  json.key("ports");
  json.begin_object();
  for (auto& monitor : monitors) {
    json.key(monitor->name());
    json.begin_object();
    json.key("frames");
    json.begin_array();
    for (const SeenFrame& frame : monitor->frames()) write_frame(json, frame);
    json.end_array();
    json.field("txc_edges", monitor->edges());
    json.end_object();
  }
  json.end_object();
  json.key("sent");
  json.begin_object();
  for (auto& driver : drivers) {
    json.key(driver->name());
    json.begin_array();
    for (const SentFrame& frame : driver->sent()) {
      json.begin_object();
      json.field("started", frame.started);
      json.key("first_byte_ns");
      if (frame.started) json.value(frame.first_byte_ps / 1e3);
      else json.null();
      json.field("sfd_byte", frame.sfd_byte);
      json.field("cut", frame.cut);
      if (frame.access) {
        json.field("release_ns", frame.release_ps / 1e3);
        json.field("edge_ns", frame.edge_ps / 1e3);
        json.field("period_ns", driver->period_ps() / 1e3);
      }
      json.end_object();
    }
    json.end_array();
  }
  json.end_object();
  json.key("counters");
  json.begin_object();
  if (control.counters_read()) {
    std::string group;
    for (size_t i = 0; i < stim.counters.size(); ++i) {
      if (stim.counters[i].group != group) {
        if (!group.empty()) json.end_object();
        group = stim.counters[i].group;
        json.key(group);
        json.begin_object();
      }
      json.field(stim.counters[i].name, static_cast<uint64_t>(control.counter_values()[i]));
    }
    if (!group.empty()) json.end_object();
  }
  json.end_object();
  json.key("counters_not_read");
  json.begin_array();
  for (const std::string& group : stim.skipped_counters) json.value(group);
  json.end_array();
  json.key("setup_reads");
  json.begin_array();
  for (const ReadRecord& read : control.setup_reads()) {
    json.begin_array();
    json.value(static_cast<uint64_t>(read.address));
    json.value(static_cast<uint64_t>(read.value));
    json.end_array();
  }
  json.end_array();
  json.key("events");
  json.begin_array();
  for (const EventRecord& record : control.events()) {
    json.begin_object();
    json.field("kind", record.event.kind);
    json.field("target", record.event.target);
    json.field("at_ns", record.event.at_ns);
    json.field("start_ns", record.start_ps / 1e3);
    json.field("done_ns", record.done_ps / 1e3);
    if (record.event.kind == "register_write" || record.event.kind == "phy_int")
      json.field("value", static_cast<uint64_t>(record.event.value));
    if (record.int_n >= 0) json.field("int_n", static_cast<uint64_t>(record.int_n));
    if (record.event.kind == "int_sample") json.field("read_ns", record.read_ps / 1e3);
    if (record.event.kind == "delete_reset") {
      int pair = record.event.target[3] - '0';
      uint32_t word = top->flush_probe[pair];
      json.field("delay_cycles", static_cast<uint64_t>(record.event.value));
      json.field("fired", record.fired);
      json.field("fire_ns", record.fire_ps / 1e3);
      json.field("flushes", static_cast<uint64_t>(word & 0xFF));
      json.field("flushes_on_delete", static_cast<uint64_t>((word >> 8) & 0xFF));
      json.field("aborts_on_delete", static_cast<uint64_t>((word >> 16) & 0xFF));
    }
    if (record.event.read_words) {
      json.field("address", static_cast<uint64_t>(record.event.read_address));
      if (record.event.kind != "counter_read" && record.event.kind != "register_read")
        json.field("release_ns", record.release_ps / 1e3);
      json.field("read_ns", record.read_ps / 1e3);
      json.key("words");
      json.begin_array();
      for (uint32_t word : record.words) json.value(static_cast<uint64_t>(word));
      json.end_array();
    }
    json.end_object();
  }
  json.end_array();
  json.key("mdio");
  json.begin_array();
  for (const MdioAccess& access : mdio_log) {
    json.begin_object();
    json.field("bus", access.bus);
    json.field("op", access.read ? "read" : "write");
    json.field("phy", access.phy);
    json.field("reg", access.reg);
    json.field("data", access.data);
    json.field("at_ns", access.at_ps / 1e3);
    json.end_object();
  }
  json.end_array();
  json.field("sram_injections", static_cast<uint64_t>(top->sram_inject_count));
  json.field("host_release_check", release_check.available());
  json.field("reset_release_limit_ns", release_check.limit_ps() / 1e3);
  json.key("host_releases");
  json.begin_array();
  for (const HostReleaseCheck::Release& release : release_check.releases()) {
    json.begin_object();
    json.field("host_ns", release.host_ps / 1e3);
    json.key("after_ns");
    json.begin_object();
    for (int d = 0; d < ResetView::kDomains; ++d)
      if (release.after_ps[d] >= 0) json.field(ResetView::name(d), release.after_ps[d] / 1e3);
    json.end_object();
    json.end_object();
  }
  json.end_array();
  json.key("probes");
  probes.write(json);
  json.key("errors");
  json.begin_array();
  for (const std::string& message : errors.messages) json.value(message);
  json.end_array();
  double core_cycles = now / 1e12 * kCoreHz;
  json.key("sim");
  json.begin_object();
  json.field("sim_us", now / 1e6);
  json.field("wall_s", wall);
  json.field("evaluations", evaluations);
  json.field("core_cycles", core_cycles);
  json.field("core_cycles_per_s", wall > 0 ? core_cycles / wall : 0.0);
  json.field("completed", !control.failed());
  json.end_object();
  json.end_object();

  std::ofstream out(out_path);
  out << json.text << "\n";
  out.close();
  if (!out) {
    std::fprintf(stderr, "harness: cannot write %s\n", out_path.c_str());
    return 2;
  }
  std::printf("harness: %.1f us simulated in %.1f s (%.0f core cycles/s), %zu errors -> %s\n", now / 1e6, wall,
              wall > 0 ? core_cycles / wall : 0.0, errors.messages.size(), out_path.c_str());
  return control.failed() ? 3 : 0;
}
