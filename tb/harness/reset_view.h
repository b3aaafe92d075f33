// Domain reset levels seen inside the design
#pragma once

#include <cstdint>
#include <cstdio>
#include <functional>
#include <string>
#include <vector>

#include "agent.h"

// Bit d of the view is the reset of domain d: core, sram, tx, net0..net3,
// gw0..gw3, as reset_ctrl drives it. Levels are taken after every model
// evaluation, so a release is stamped with the clock edge that made it.
class ResetView : public Agent {
 public:
  static constexpr int kDomains = 11;

  ResetView(std::function<uint32_t()> read, std::function<bool()> built)
      : read_(std::move(read)), built_(std::move(built)) {
    level_.assign(kDomains, false);
    falls_.assign(kDomains, 0);
    fall_ps_.assign(kDomains, 0);
  }

  static const char* name(int domain) {
    static const char* const names[kDomains] = {"core", "sram", "tx",  "net0", "net1", "net2",
                                                "net3", "gw0",  "gw1", "gw2",  "gw3"};
    return names[domain];
  }

  static int index(const std::string& text) {
    for (int d = 0; d < kDomains; ++d)
      if (text == name(d)) return d;
    return -1;
  }

  bool available() const { return built_(); }
  bool in_reset(int domain) const { return level_[domain]; }
  uint64_t releases(int domain) const { return falls_[domain]; }
  uint64_t released_ps(int domain) const { return fall_ps_[domain]; }

  // Called back once at the first release of a domain after it is armed
  void on_release(int domain, std::function<void(uint64_t)> action) {
    waits_.push_back({domain, falls_[domain], std::move(action)});
  }

  uint64_t next() const override { return kNever; }
  void act(uint64_t) override {}

  void observe(uint64_t now) override {
    if (!built_()) return;
    uint32_t bits = read_();
    for (int d = 0; d < kDomains; ++d) {
      bool level = (bits >> d) & 1;
      if (level_[d] && !level) {
        ++falls_[d];
        fall_ps_[d] = now;
        std::printf("harness: %s reset ended at %.3f us\n", name(d), now / 1e6);
      }
      level_[d] = level;
    }
    for (size_t i = 0; i < waits_.size();) {
      if (falls_[waits_[i].domain] > waits_[i].falls) {
        auto action = std::move(waits_[i].action);
        waits_.erase(waits_.begin() + static_cast<long>(i));
        action(now);
      } else {
        ++i;
      }
    }
  }

 private:
  struct Wait {
    int domain;
    uint64_t falls;
    std::function<void(uint64_t)> action;
  };

  std::function<uint32_t()> read_;
  std::function<bool()> built_;
  std::vector<bool> level_;
  std::vector<uint64_t> falls_;
  std::vector<uint64_t> fall_ps_;
  std::vector<Wait> waits_;
};
