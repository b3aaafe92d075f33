// SPI host, mode 0, at 8 MHz
#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <vector>

#include "agent.h"

struct SpiPins {
  uint8_t* sck;
  uint8_t* cs_n;
  uint8_t* mosi;
  const uint8_t* miso;
};

class SpiHost : public Agent {
 public:
  using Done = std::function<void(uint64_t now, const std::vector<uint8_t>& received)>;

  static constexpr uint64_t kHalfPs = 62500;
  static constexpr uint64_t kSetupPs = 100000;
  static constexpr uint64_t kIdlePs = 400000;

  SpiHost(SpiPins pins, ErrorLog* errors) : pins_(pins), errors_(errors) {}

  bool idle() const { return queue_.empty() && state_ == State::kIdle; }
  uint64_t transfers() const { return transfers_; }

  void write(uint64_t now, uint32_t address, const std::vector<uint32_t>& words, Done done) {
    std::vector<uint8_t> out = {0x02, static_cast<uint8_t>(address >> 8), static_cast<uint8_t>(address)};
    for (uint32_t word : words)
      for (int shift = 24; shift >= 0; shift -= 8) out.push_back(static_cast<uint8_t>(word >> shift));
    push(now, out, std::move(done));
  }

  // Read words; the callback gets them through words_from()
  void read(uint64_t now, uint32_t address, size_t count, Done done) {
    std::vector<uint8_t> out = {0x03, static_cast<uint8_t>(address >> 8), static_cast<uint8_t>(address), 0x00};
    out.resize(out.size() + 4 * count, 0x00);
    push(now, out, std::move(done));
  }

  static std::vector<uint32_t> words_from(const std::vector<uint8_t>& received) {
    std::vector<uint32_t> words;
    for (size_t i = 4; i + 3 < received.size(); i += 4)
      words.push_back((uint32_t(received[i]) << 24) | (uint32_t(received[i + 1]) << 16) |
                      (uint32_t(received[i + 2]) << 8) | received[i + 3]);
    return words;
  }

  uint64_t next() const override { return next_; }

  void act(uint64_t now) override {
    switch (state_) {
      case State::kIdle: {
        // MISO must be released while CS_n is high; the board pull-up shows it
        if (!pin(*pins_.miso, 0) && miso_errors_++ < 10) errors_->add(now, "SPI: MISO driven low while CS_n high");
        current_ = std::move(queue_.front());
        queue_.pop_front();
        received_.assign(current_.out.size(), 0);
        bit_ = 0;
        set_pin(*pins_.cs_n, 0, false);
        set_pin(*pins_.mosi, 0, out_bit());
        state_ = State::kLow;
        next_ = now + kSetupPs;
        break;
      }
      case State::kLow:
        received_[bit_ / 8] = static_cast<uint8_t>((received_[bit_ / 8] << 1) | pin(*pins_.miso, 0));
        set_pin(*pins_.sck, 0, true);
        state_ = State::kHigh;
        next_ = now + kHalfPs;
        break;
      case State::kHigh:
        set_pin(*pins_.sck, 0, false);
        ++bit_;
        if (bit_ < 8 * current_.out.size()) {
          set_pin(*pins_.mosi, 0, out_bit());
          state_ = State::kLow;
          next_ = now + kHalfPs;
        } else {
          state_ = State::kEnd;
          next_ = now + kSetupPs;
        }
        break;
      case State::kEnd: {
        set_pin(*pins_.cs_n, 0, true);
        set_pin(*pins_.mosi, 0, false);
        ++transfers_;
        state_ = State::kGap;
        next_ = now + kIdlePs;
        Done done = std::move(current_.done);
        if (done) done(now, received_);
        break;
      }
      case State::kGap:
        state_ = State::kIdle;
        next_ = queue_.empty() ? kNever : now;
        break;
    }
  }

 private:
  enum class State { kIdle, kLow, kHigh, kEnd, kGap };
  struct Transfer { std::vector<uint8_t> out; Done done; };

  SpiPins pins_;
  ErrorLog* errors_;
  std::deque<Transfer> queue_;
  Transfer current_;
  std::vector<uint8_t> received_;
  State state_ = State::kIdle;
  size_t bit_ = 0;
  uint64_t next_ = kNever;
  uint64_t transfers_ = 0;
  uint64_t miso_errors_ = 0;

  bool out_bit() const { return (current_.out[bit_ / 8] >> (7 - bit_ % 8)) & 1; }

  void push(uint64_t now, std::vector<uint8_t> out, Done done) {
    queue_.push_back({std::move(out), std::move(done)});
    if (state_ == State::kIdle && next_ == kNever) next_ = now;
  }
};
