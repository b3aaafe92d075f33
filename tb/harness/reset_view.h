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

// Time from each release of host_rst_n to the release of every domain reset.
// A domain that is not in reset when host_rst_n rises, or that is still in
// reset when the limit has passed, fails the run.
class HostReleaseCheck : public Agent {
 public:
  struct Release {
    uint64_t host_ps = 0;
    std::vector<int64_t> after_ps;  // -1 until the domain is released
    std::vector<uint64_t> falls;    // releases of each domain before host_rst_n rose
    bool reported = false;
  };

  HostReleaseCheck(const ResetView* view, uint64_t limit_ps, ErrorLog* errors)
      : view_(view), limit_ps_(limit_ps), errors_(errors) {}

  bool available() const { return view_->available(); }
  uint64_t limit_ps() const { return limit_ps_; }
  const std::vector<Release>& releases() const { return releases_; }

  // Called as host_rst_n is driven high, before the model sees it
  void host_released(uint64_t now) {
    if (!view_->available()) return;
    Release release;
    release.host_ps = now;
    release.after_ps.assign(ResetView::kDomains, -1);
    for (int d = 0; d < ResetView::kDomains; ++d) {
      if (!view_->in_reset(d)) {
        errors_->add(now, std::string("reset release: ") + ResetView::name(d) +
                              " was not in reset when host_rst_n rose");
        release.after_ps[d] = 0;
      }
      release.falls.push_back(view_->releases(d));
    }
    releases_.push_back(release);
    wake_ = now + limit_ps_ + 1;
  }

  uint64_t next() const override { return wake_; }

  // Check the limit even where no clock edge would call observe
  void act(uint64_t now) override {
    wake_ = kNever;
    observe(now);
  }

  void observe(uint64_t now) override {
    if (releases_.empty()) return;
    Release& release = releases_.back();
    if (release.reported) return;
    bool all = true;
    for (int d = 0; d < ResetView::kDomains; ++d) {
      if (release.after_ps[d] >= 0) continue;
      if (view_->releases(d) > release.falls[d]) {
        release.after_ps[d] = static_cast<int64_t>(view_->released_ps(d) - release.host_ps);
        if (static_cast<uint64_t>(release.after_ps[d]) > limit_ps_) {
          char text[160];
          std::snprintf(text, sizeof text, "reset release: %s left reset %.3f us after host_rst_n rose, limit %.3f us",
                        ResetView::name(d), release.after_ps[d] / 1e6, limit_ps_ / 1e6);
          errors_->add(now, text);
        }
      } else if (now > release.host_ps + limit_ps_) {
        char text[160];
        std::snprintf(text, sizeof text, "reset release: %s still in reset %.3f us after host_rst_n rose, limit %.3f us",
                      ResetView::name(d), (now - release.host_ps) / 1e6, limit_ps_ / 1e6);
        errors_->add(now, text);
        release.after_ps[d] = static_cast<int64_t>(now - release.host_ps);
      } else {
        all = false;
      }
    }
    if (!all) return;
    release.reported = true;
    int64_t worst = 0;
    int slowest = 0;
    for (int d = 0; d < ResetView::kDomains; ++d)
      if (release.after_ps[d] > worst) {
        worst = release.after_ps[d];
        slowest = d;
      }
    std::printf("harness: every domain left reset within %.3f us of host_rst_n (%s last), limit %.3f us\n",
                worst / 1e6, ResetView::name(slowest), limit_ps_ / 1e6);
  }

 private:
  const ResetView* view_;
  uint64_t limit_ps_;
  ErrorLog* errors_;
  std::vector<Release> releases_;
  uint64_t wake_ = kNever;
};
