// Scheduler interface shared by the pin agents
#pragma once

#include <cstdint>
#include <limits>
#include <string>
#include <vector>

constexpr uint64_t kNever = std::numeric_limits<uint64_t>::max();

// Acts run before the model is evaluated at their time, so an agent that
// reads an output in act() sees its value just before that instant.
class Agent {
 public:
  virtual ~Agent() = default;
  virtual uint64_t next() const = 0;
  virtual void act(uint64_t now) = 0;
  virtual void observe(uint64_t now) { (void)now; }
};

struct ErrorLog {
  std::vector<std::string> messages;
  void add(uint64_t now, const std::string& text) {
    char stamp[32];
    std::snprintf(stamp, sizeof stamp, "%.3f us: ", static_cast<double>(now) / 1e6);
    messages.push_back(stamp + text);
  }
};

template <typename T>
inline bool pin(const T& vector, int lane) { return (vector >> lane) & 1; }

template <typename T>
inline void set_pin(T& vector, int lane, bool level) {
  if (level) vector = static_cast<T>(vector | (T(1) << lane));
  else vector = static_cast<T>(vector & ~(T(1) << lane));
}

template <typename T>
inline unsigned nibble(const T& vector, int lane) { return (vector >> (4 * lane)) & 0xF; }

template <typename T>
inline void set_nibble(T& vector, int lane, unsigned value) {
  vector = static_cast<T>((vector & ~(T(0xF) << (4 * lane))) | (T(value & 0xF) << (4 * lane)));
}
