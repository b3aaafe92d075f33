// RGMII receive driver and transmit monitor
#pragma once

#include <cmath>
#include <cstdint>
#include <deque>
#include <string>
#include <vector>

#include "agent.h"
#include "reset_view.h"
#include "stimulus.h"

struct RxPins {
  uint8_t* clock;
  uint16_t* data;
  uint8_t* ctl;
  int lane;
};

struct TxPins {
  const uint8_t* clock;
  const uint16_t* data;
  const uint8_t* ctl;
  int lane;
};

struct SentFrame {
  uint64_t first_byte_ps = 0;  // RXC rising edge that carries the first DA nibble
  uint64_t sfd_byte = 0;       // byte times from traffic start to the SFD
  bool started = false;
  bool cut = false;
  bool access = false;         // held for a reset and started at its release
  uint64_t release_ps = 0;     // when that reset was seen to end
  uint64_t edge_ps = 0;        // RXC rising edge that carries the first preamble nibble
};

// Drives one RGMII receive port as a PHY with the RX delay inside: data and
// RX_CTL change a quarter period after each RXC edge.
class RxDriver : public Agent {
 public:
  RxDriver(std::string name, RxPins pins, double ppm, uint64_t phase_ps, const std::vector<StimFrame>* frames)
      : name_(std::move(name)), pins_(pins), frames_(frames),
        quarter_ps_(8000.0 / (1.0 + ppm * 1e-6) / 4.0), origin_ps_(static_cast<double>(phase_ps)) {
    sent_.resize(frames->size());
    next_ = time_of(quarter_);
  }

  const std::string& name() const { return name_; }
  const std::vector<SentFrame>& sent() const { return sent_; }
  double period_ps() const { return 4.0 * quarter_ps_; }
  void set_reset_view(const ResetView* view) { view_ = view; }

  // Time since the driver began to wait for a reset to end, or kNever
  uint64_t waiting_since() const { return state_ == State::kWaitReset ? wait_since_ps_ : kNever; }
  bool done() const { return state_ == State::kDone && stops_.empty() && !stopped_; }
  uint64_t last_byte_ps() const { return last_byte_ps_; }
  uint64_t byte_times() const { return byte_count_; }

  void add_stop(uint64_t at_ps, uint64_t duration_ps) { stops_.push_back({at_ps, duration_ps}); }
  void start_traffic(uint64_t at_ps) { traffic_at_ps_ = at_ps; }

  uint64_t next() const override { return next_; }

  void act(uint64_t now) override {
    if (stopped_) {
      // Restart with the data quarter, so the first rising edge follows it
      stopped_ = false;
      origin_ps_ = static_cast<double>(now) - 3.0 * quarter_ps_;
      quarter_ = 3;
    }
    switch (quarter_ & 3) {
      case 0:
        set_pin(*pins_.clock, pins_.lane, true);
        break;
      case 1:
        set_nibble(*pins_.data, pins_.lane, current_.value >> 4);
        set_pin(*pins_.ctl, pins_.lane, current_.dv != current_.er);
        break;
      case 2:
        set_pin(*pins_.clock, pins_.lane, false);
        break;
      case 3:
        if (!stops_.empty() && now >= stops_.front().at_ps) {
          stop(now);
          return;
        }
        current_ = fetch(time_of(quarter_ + 1));
        set_nibble(*pins_.data, pins_.lane, current_.value);
        set_pin(*pins_.ctl, pins_.lane, current_.dv);
        break;
    }
    ++quarter_;
    next_ = time_of(quarter_);
  }

 private:
  enum class State { kWaiting, kGap, kWaitReset, kPreamble, kData, kDone };
  struct Byte { bool dv = false; bool er = false; uint8_t value = 0; };
  struct Stop { uint64_t at_ps; uint64_t duration_ps; };

  std::string name_;
  RxPins pins_;
  const std::vector<StimFrame>* frames_;
  std::vector<SentFrame> sent_;
  std::deque<Stop> stops_;
  double quarter_ps_;
  double origin_ps_;
  int64_t quarter_ = 0;
  uint64_t next_ = 0;
  uint64_t traffic_at_ps_ = kNever;
  State state_ = State::kWaiting;
  size_t frame_ = 0;
  size_t position_ = 0;
  int gap_left_ = 0;
  uint64_t byte_count_ = 0;
  uint64_t last_byte_ps_ = 0;
  Byte current_;
  bool stopped_ = false;
  const ResetView* view_ = nullptr;
  uint64_t wait_releases_ = 0;
  uint64_t wait_since_ps_ = 0;

  uint64_t time_of(int64_t quarter) const {
    return static_cast<uint64_t>(std::llround(origin_ps_ + static_cast<double>(quarter) * quarter_ps_));
  }

  void begin_frame(size_t index, uint64_t now) {
    frame_ = index;
    if (frame_ >= frames_->size()) { state_ = State::kDone; return; }
    state_ = State::kGap;
    gap_left_ = (*frames_)[frame_].gap;
    // A reset access ignores its gap and waits for the next release instead
    int domain = (*frames_)[frame_].after;
    if (domain >= 0 && view_ != nullptr) {
      state_ = State::kWaitReset;
      wait_releases_ = view_->releases(domain);
      wait_since_ps_ = now;
    }
  }

  // Hold RXC low and pause the byte stream. It resumes where it stopped, so a
  // frame on the wire continues without a preamble, as the model assumes.
  void stop(uint64_t now) {
    Stop stop = stops_.front();
    stops_.pop_front();
    set_nibble(*pins_.data, pins_.lane, 0);
    set_pin(*pins_.ctl, pins_.lane, false);
    current_ = Byte();
    if (state_ == State::kPreamble || state_ == State::kData) sent_[frame_].cut = true;
    stopped_ = true;
    uint64_t resume = stop.at_ps + stop.duration_ps;
    next_ = resume > now ? resume : now + 1;
  }

  Byte fetch(uint64_t rise_ps) {
    Byte out;
    if (state_ == State::kWaiting) {
      if (rise_ps < traffic_at_ps_) return out;
      begin_frame(0, rise_ps);
    }
    if (state_ == State::kDone) return out;
    ++byte_count_;
    if (state_ == State::kGap) {
      if (gap_left_ > 0) { --gap_left_; return out; }
      state_ = State::kPreamble;
      position_ = 0;
    }
    const StimFrame& frame = (*frames_)[frame_];
    if (state_ == State::kWaitReset) {
      if (view_->releases(frame.after) == wait_releases_ || view_->in_reset(frame.after)) return out;
      // Released since the frame came up: its first preamble byte goes on this edge
      sent_[frame_].access = true;
      sent_[frame_].release_ps = view_->released_ps(frame.after);
      sent_[frame_].edge_ps = rise_ps;
      state_ = State::kPreamble;
      position_ = 0;
    }
    out.dv = true;
    if (state_ == State::kPreamble) {
      out.value = position_ < 7 ? 0x55 : 0xD5;
      if (++position_ == 8) {
        sent_[frame_].sfd_byte = byte_count_ - 1;
        state_ = State::kData;
        position_ = 0;
      }
      return out;
    }
    out.value = frame.bytes[position_];
    out.er = frame.rx_er && position_ == frame.bytes.size() / 2;
    if (position_ == 0) {
      sent_[frame_].first_byte_ps = rise_ps;
      sent_[frame_].started = true;
    }
    if (++position_ == frame.bytes.size()) {
      last_byte_ps_ = rise_ps;
      begin_frame(frame_ + 1, rise_ps);
    }
    return out;
  }
};

struct SeenFrame {
  std::vector<uint8_t> bytes;  // everything with TX_EN, preamble included
  int first_error = -1;        // index in bytes of the first byte with TX_ER
  uint64_t start_ps = 0;
  uint64_t first_byte_ps = 0;  // TXC rising edge of the byte after the preamble
  uint64_t idle_before = 0;
  bool incomplete = false;
};

// Samples a transmit port 2 ns after each TXC edge, as a PHY with the TX
// delay inside would.
class TxMonitor : public Agent {
 public:
  static constexpr uint64_t kSampleDelayPs = 2000;

  TxMonitor(std::string name, TxPins pins, ErrorLog* errors)
      : name_(std::move(name)), pins_(pins), errors_(errors) {}

  const std::string& name() const { return name_; }
  const std::vector<SeenFrame>& frames() const { return frames_; }
  uint64_t edges() const { return edges_; }

  uint64_t next() const override { return pending_.empty() ? kNever : pending_.front().at_ps; }

  void observe(uint64_t now) override {
    bool level = pin(*pins_.clock, pins_.lane);
    if (level != clock_) {
      clock_ = level;
      pending_.push_back({now + kSampleDelayPs, level});
      ++edges_;
    }
  }

  void act(uint64_t now) override {
    Sample sample = pending_.front();
    pending_.pop_front();
    unsigned data = nibble(*pins_.data, pins_.lane);
    bool ctl = pin(*pins_.ctl, pins_.lane);
    if (sample.rising) {
      low_ = data;
      enable_ = ctl;
      rise_ps_ = now - kSampleDelayPs;
      have_low_ = true;
      return;
    }
    if (!have_low_) return;
    have_low_ = false;
    take(enable_, enable_ != ctl, static_cast<uint8_t>(low_ | (data << 4)), now);
  }

  void finish() {
    if (in_frame_) {
      current_.incomplete = true;
      frames_.push_back(current_);
      in_frame_ = false;
    }
  }

 private:
  struct Sample { uint64_t at_ps; bool rising; };

  std::string name_;
  TxPins pins_;
  ErrorLog* errors_;
  std::deque<Sample> pending_;
  std::vector<SeenFrame> frames_;
  SeenFrame current_;
  bool clock_ = false;
  bool have_low_ = false;
  bool enable_ = false;
  bool in_frame_ = false;
  unsigned low_ = 0;
  uint64_t rise_ps_ = 0;
  uint64_t idle_ = 0;
  uint64_t edges_ = 0;
  uint64_t idle_errors_ = 0;

  void take(bool enable, bool error, uint8_t value, uint64_t now) {
    if (enable) {
      if (!in_frame_) {
        current_ = SeenFrame();
        current_.start_ps = rise_ps_;
        current_.idle_before = idle_;
        in_frame_ = true;
      }
      if (current_.bytes.size() == 8) current_.first_byte_ps = rise_ps_;
      if (error && current_.first_error < 0) current_.first_error = static_cast<int>(current_.bytes.size());
      current_.bytes.push_back(value);
      return;
    }
    if (in_frame_) {
      frames_.push_back(current_);
      in_frame_ = false;
      idle_ = 0;
    }
    ++idle_;
    // TX_ER without TX_EN is carrier extension or a false carrier, never used here
    if (error && idle_errors_++ < 10) errors_->add(now, name_ + ": TX_ER asserted without TX_EN");
  }
};
