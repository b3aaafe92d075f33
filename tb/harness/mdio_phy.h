// MDIO PHY model, clause 22, answering every PHY address on its bus
#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "agent.h"

struct MdioPins {
  const uint8_t* mdc;
  const uint8_t* line;
  uint8_t* drive;
  uint8_t* value;
};

struct MdioAccess {
  std::string bus;
  bool read = false;
  unsigned phy = 0;
  unsigned reg = 0;
  unsigned data = 0;
  uint64_t at_ps = 0;
};

class MdioPhy : public Agent {
 public:
  static constexpr uint64_t kSetupPs = 10000;
  static constexpr uint64_t kHoldPs = 10000;
  static constexpr uint64_t kDrivePs = 10000;

  // Registers start at 0x8000 | bus << 10 | phy << 5 | reg so reads can be checked
  MdioPhy(std::string bus, unsigned bus_index, MdioPins pins, ErrorLog* errors, std::vector<MdioAccess>* log)
      : bus_(std::move(bus)), pins_(pins), errors_(errors), log_(log) {
    for (unsigned phy = 0; phy < 32; ++phy)
      for (unsigned reg = 0; reg < 32; ++reg)
        registers_[phy][reg] = static_cast<uint16_t>(0x8000 | (bus_index << 10) | (phy << 5) | reg);
  }

  uint64_t next() const override { return drive_at_; }

  void act(uint64_t now) override {
    (void)now;
    drive_at_ = kNever;
    set_pin(*pins_.drive, 0, drive_next_);
    set_pin(*pins_.value, 0, value_next_);
    driving_ = drive_next_;
  }

  void observe(uint64_t now) override {
    bool mdc = pin(*pins_.mdc, 0);
    bool line = pin(*pins_.line, 0);
    if (mdc && !mdc_) {
      if (!driving_ && now - line_changed_ < kSetupPs && timing_errors_++ < 10)
        errors_->add(now, "MDIO " + bus_ + ": setup to MDC shorter than 10 ns");
      rise_ps_ = now;
      mdc_seen_ = true;
      // Sample the value the line had just before this edge
      sample(now, line_);
    }
    if (line != line_) {
      if (!driving_ && mdc_seen_ && now - rise_ps_ < kHoldPs && timing_errors_++ < 10)
        errors_->add(now, "MDIO " + bus_ + ": hold after MDC shorter than 10 ns");
      line_ = line;
      line_changed_ = now;
    }
    mdc_ = mdc;
  }

 private:
  enum class State { kPreamble, kStart, kHeader, kTurn, kData };

  std::string bus_;
  MdioPins pins_;
  ErrorLog* errors_;
  std::vector<MdioAccess>* log_;
  uint16_t registers_[32][32];
  State state_ = State::kPreamble;
  unsigned ones_ = 0;
  unsigned count_ = 0;
  unsigned header_ = 0;
  unsigned data_ = 0;
  bool mdc_ = false;
  bool mdc_seen_ = false;
  bool line_ = true;
  bool driving_ = false;
  bool drive_next_ = false;
  bool value_next_ = true;
  uint64_t line_changed_ = 0;
  uint64_t rise_ps_ = 0;
  uint64_t drive_at_ = kNever;
  uint64_t timing_errors_ = 0;

  void schedule(uint64_t now, bool drive, bool value) {
    drive_next_ = drive;
    value_next_ = value;
    drive_at_ = now + kDrivePs;
  }

  void protocol_error(uint64_t now, const std::string& text) {
    errors_->add(now, "MDIO " + bus_ + ": " + text);
    state_ = State::kPreamble;
    ones_ = 0;
  }

  void sample(uint64_t now, bool bit) {
    switch (state_) {
      case State::kPreamble:
        if (bit) { ++ones_; break; }
        if (ones_ < 32) { if (ones_ > 0) protocol_error(now, "preamble shorter than 32 bits"); ones_ = 0; break; }
        state_ = State::kStart;
        break;
      case State::kStart:
        if (!bit) { protocol_error(now, "bad start pattern"); break; }
        state_ = State::kHeader;
        header_ = 0;
        count_ = 0;
        break;
      case State::kHeader:
        header_ = (header_ << 1) | bit;
        if (++count_ == 12) {
          unsigned op = header_ >> 10;
          if (op != 1 && op != 2) { protocol_error(now, "unknown op code " + std::to_string(op)); break; }
          state_ = State::kTurn;
          count_ = 0;
        }
        break;
      case State::kTurn:
        ++count_;
        if (is_read()) {
          // Release for the first turnaround bit, drive 0 for the second
          if (count_ == 1) { schedule(now, true, false); data_ = registers_[phy()][reg()]; }
          else { schedule(now, true, (data_ >> 15) & 1); state_ = State::kData; count_ = 0; }
        } else {
          if (count_ == 1 && !bit) protocol_error(now, "write turnaround does not start with 1");
          else if (count_ == 2) {
            if (bit) protocol_error(now, "write turnaround does not end with 0");
            else { state_ = State::kData; count_ = 0; data_ = 0; }
          }
        }
        break;
      case State::kData:
        ++count_;
        if (is_read()) {
          if (count_ < 16) schedule(now, true, (data_ >> (15 - count_)) & 1);
          else finish(now);
        } else {
          data_ = (data_ << 1) | bit;
          if (count_ == 16) { registers_[phy()][reg()] = static_cast<uint16_t>(data_); finish(now); }
        }
        break;
    }
  }

  void finish(uint64_t now) {
    if (is_read()) schedule(now, false, true);
    log_->push_back({bus_, is_read(), phy(), reg(), data_, now});
    state_ = State::kPreamble;
    ones_ = 0;
  }

  bool is_read() const { return (header_ >> 10) == 2; }
  unsigned phy() const { return (header_ >> 5) & 31; }
  unsigned reg() const { return header_ & 31; }
};
