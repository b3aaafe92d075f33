// Minimal JSON writer
#pragma once

#include <cstdint>
#include <cstdio>
#include <string>
#include <vector>

class JsonWriter {
 public:
  std::string text;

  void begin_object() { separator(); text += '{'; first_.push_back(true); }
  void end_object() { first_.pop_back(); text += '}'; }
  void begin_array() { separator(); text += '['; first_.push_back(true); }
  void end_array() { first_.pop_back(); text += ']'; }

  void key(const std::string& name) {
    separator();
    quote(name);
    text += ':';
    after_key_ = true;
  }

  void value(const std::string& v) { separator(); quote(v); }
  void value(const char* v) { value(std::string(v)); }
  void value(bool v) { separator(); text += v ? "true" : "false"; }
  void value(int64_t v) { separator(); text += std::to_string(v); }
  void value(uint64_t v) { separator(); text += std::to_string(v); }
  void value(int v) { value(static_cast<int64_t>(v)); }
  void value(unsigned v) { value(static_cast<uint64_t>(v)); }
  void value(double v) {
    separator();
    char buffer[64];
    std::snprintf(buffer, sizeof buffer, "%.12g", v);
    text += buffer;
  }
  void null() { separator(); text += "null"; }

  template <typename T>
  void field(const std::string& name, const T& v) { key(name); value(v); }

 private:
  std::vector<bool> first_;
  bool after_key_ = false;

  // Put a comma before every element but the first of its container
  void separator() {
    if (after_key_) { after_key_ = false; return; }
    if (first_.empty()) return;
    if (first_.back()) first_.back() = false;
    else text += ',';
  }

  void quote(const std::string& s) {
    text += '"';
    for (char c : s) {
      if (c == '"' || c == '\\') { text += '\\'; text += c; }
      else if (static_cast<unsigned char>(c) < 0x20) {
        char buffer[8];
        std::snprintf(buffer, sizeof buffer, "\\u%04x", c);
        text += buffer;
      } else text += c;
    }
    text += '"';
  }
};
