// Stimulus file reader
#pragma once

#include <cstdint>
#include <fstream>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

#include "reset_view.h"

struct StimFrame {
  int gap = 0;
  bool rx_er = false;
  int after = -1;  // domain whose reset release starts this frame
  std::vector<uint8_t> bytes;
};

struct StimPort {
  std::string name;
  double ppm = 0.0;
  std::vector<StimFrame> frames;
};

struct SetupOp {
  std::string kind;  // write, read, expect, poll
  uint32_t address = 0;
  uint32_t value = 0;
  uint32_t mask = 0xFFFFFFFFu;
  uint64_t timeout_ns = 0;
};

struct StimEvent {
  uint64_t at_ns = 0;
  // clock_stop, port_reset, domain_reset, host_reset, counter_read, delete_reset, phy_int,
  // register_read, register_write, int_sample
  std::string kind;
  std::string target;
  uint64_t duration_ns = 0;
  uint32_t read_address = 0;  // SPI read at the core's release, the counter or register to read
  uint32_t read_words = 0;
  uint32_t value = 0;         // register_write value, phy_int level, delete_reset delay in core cycles
};

struct StimCounter {
  std::string group;
  std::string name;
  uint32_t address = 0;
};

struct StimInject {
  bool enabled = false;
  uint32_t first = 0;
  uint32_t last = 0;
  uint64_t mask = 0;
};

struct Stimulus {
  std::string case_name;
  std::vector<SetupOp> setup;
  std::vector<StimPort> ports;
  std::vector<StimEvent> events;
  std::vector<StimCounter> counters;
  StimInject inject;
  std::vector<std::string> skipped_counters;
  uint64_t tail_ns = 0;

  int port_index(const std::string& name) const {
    for (size_t i = 0; i < ports.size(); ++i)
      if (ports[i].name == name) return static_cast<int>(i);
    return -1;
  }
};

inline uint64_t parse_number(const std::string& text) {
  size_t used = 0;
  uint64_t v = std::stoull(text, &used, 0);
  if (used != text.size()) throw std::runtime_error("bad number '" + text + "'");
  return v;
}

inline std::vector<uint8_t> parse_hex(const std::string& text) {
  if (text.size() % 2) throw std::runtime_error("odd hex string");
  std::vector<uint8_t> bytes(text.size() / 2);
  for (size_t i = 0; i < bytes.size(); ++i)
    bytes[i] = static_cast<uint8_t>(std::stoul(text.substr(2 * i, 2), nullptr, 16));
  return bytes;
}

inline Stimulus read_stimulus(const std::string& path) {
  std::ifstream in(path);
  if (!in) throw std::runtime_error("cannot open stimulus " + path);
  Stimulus stim;
  std::string line;
  int number = 0;
  while (std::getline(in, line)) {
    ++number;
    if (line.empty() || line[0] == '#') continue;
    std::istringstream words(line);
    std::string kind;
    words >> kind;
    try {
      if (kind == "case") {
        words >> stim.case_name;
      } else if (kind == "setup") {
        SetupOp op;
        std::string a, b, c, d;
        words >> op.kind >> a;
        op.address = static_cast<uint32_t>(parse_number(a));
        if (op.kind == "write") {
          words >> b;
          op.value = static_cast<uint32_t>(parse_number(b));
        } else if (op.kind == "expect") {
          words >> b >> c;
          op.value = static_cast<uint32_t>(parse_number(b));
          op.mask = static_cast<uint32_t>(parse_number(c));
        } else if (op.kind == "poll") {
          words >> b >> c >> d;
          op.mask = static_cast<uint32_t>(parse_number(b));
          op.value = static_cast<uint32_t>(parse_number(c));
          op.timeout_ns = parse_number(d);
        } else if (op.kind != "read") {
          throw std::runtime_error("unknown setup op " + op.kind);
        }
        stim.setup.push_back(op);
      } else if (kind == "port") {
        StimPort port;
        words >> port.name >> port.ppm;
        stim.ports.push_back(port);
      } else if (kind == "frame") {
        std::string name, hex;
        StimFrame frame;
        int er = 0;
        words >> name >> frame.gap >> er >> hex;
        frame.rx_er = er != 0;
        frame.bytes = parse_hex(hex);
        std::string option;
        if (words >> option) {
          if (option.rfind("after=", 0) != 0) throw std::runtime_error("unknown frame option " + option);
          frame.after = ResetView::index(option.substr(6));
          if (frame.after < 0) throw std::runtime_error("unknown reset domain in " + option);
        } else {
          words.clear();
        }
        int index = stim.port_index(name);
        if (index < 0) throw std::runtime_error("frame for undeclared port " + name);
        stim.ports[index].frames.push_back(frame);
      } else if (kind == "event") {
        StimEvent event;
        std::string at;
        words >> at >> event.kind >> event.target;
        event.at_ns = parse_number(at);
        if (event.kind == "clock_stop") {
          std::string duration;
          words >> duration;
          event.duration_ns = parse_number(duration);
        } else if (event.kind == "counter_read") {
          event.read_address = static_cast<uint32_t>(parse_number(event.target));
          event.read_words = 1;
        } else if (event.kind == "register_read") {
          std::string count;
          words >> count;
          event.read_address = static_cast<uint32_t>(parse_number(event.target));
          event.read_words = static_cast<uint32_t>(parse_number(count));
          if (event.read_words < 1 || event.read_words > 64) throw std::runtime_error("register_read of 1 to 64 words");
        } else if (event.kind == "register_write") {
          std::string value;
          words >> value;
          event.read_address = static_cast<uint32_t>(parse_number(event.target));
          event.value = static_cast<uint32_t>(parse_number(value));
        } else if (event.kind == "phy_int") {
          std::string level;
          words >> level;
          event.value = static_cast<uint32_t>(parse_number(level));
          if ((event.target != "net" && event.target != "gw") || event.value > 1)
            throw std::runtime_error("phy_int needs net or gw and a level of 0 or 1");
        } else if (event.kind == "delete_reset") {
          std::string cycles;
          words >> cycles;
          event.value = static_cast<uint32_t>(parse_number(cycles));
          if (event.target.size() != 4 || event.target.rfind("net", 0) != 0 || event.target[3] < '0' ||
              event.target[3] > '3' || event.value > 255)
            throw std::runtime_error("delete_reset needs net0 to net3 and a delay of 0 to 255 core cycles");
        } else if (event.kind == "int_sample") {
          if (event.target != "host_int_n") throw std::runtime_error("int_sample samples host_int_n only");
        } else {
          std::string option;
          if (words >> option) {
            size_t colon = option.find(':');
            if (option.rfind("read=", 0) != 0 || colon == std::string::npos)
              throw std::runtime_error("unknown event option " + option);
            event.read_address = static_cast<uint32_t>(parse_number(option.substr(5, colon - 5)));
            event.read_words = static_cast<uint32_t>(parse_number(option.substr(colon + 1)));
          } else {
            words.clear();
          }
        }
        stim.events.push_back(event);
      } else if (kind == "inject") {
        std::string a, b, c;
        words >> a >> b >> c;
        stim.inject.enabled = true;
        stim.inject.first = static_cast<uint32_t>(parse_number(a));
        stim.inject.last = static_cast<uint32_t>(parse_number(b));
        stim.inject.mask = parse_number(c);
      } else if (kind == "counter") {
        StimCounter counter;
        std::string a;
        words >> counter.group >> counter.name >> a;
        counter.address = static_cast<uint32_t>(parse_number(a));
        stim.counters.push_back(counter);
      } else if (kind == "skip_counters") {
        std::string group;
        while (words >> group) stim.skipped_counters.push_back(group);
        words.clear();
      } else if (kind == "tail") {
        std::string a;
        words >> a;
        stim.tail_ns = parse_number(a);
      } else {
        throw std::runtime_error("unknown record " + kind);
      }
      if (words.fail()) throw std::runtime_error("missing field");
    } catch (const std::exception& error) {
      throw std::runtime_error(path + ":" + std::to_string(number) + ": " + error.what());
    }
  }
  if (stim.case_name.empty()) throw std::runtime_error(path + ": no case record");
  if (stim.ports.size() != 8) throw std::runtime_error(path + ": expected 8 port records");
  return stim;
}
