// ============================================================================
// device_selftest.cpp
// HyperRAM device model against good and faulty pin sequences
// ============================================================================

#include <cstdio>
#include <cstring>
#include <functional>
#include <string>
#include <vector>

#include "hyperram_device.h"

using namespace tb;

namespace {

constexpr int64_t kSlotPs  = 10000;  // one CK half period at 50 MHz
constexpr int64_t kClockPs = 2500;   // CK edge after the data change
constexpr int64_t kStartPs = 160000000;

// Pin-level controller for the model alone. Faults are planted by the knobs.
struct Access {
  bool read = false;
  bool register_space = false;
  bool linear = true;
  uint32_t word_address = 0;
  std::vector<uint8_t> data;      // write data, or the length of a read
  std::vector<bool> mask;         // write mask per byte
  int latency_ck = 12;
  int ca_bytes = 6;               // fewer cuts the command
  int data_bytes = -1;            // fewer cuts the data
  uint16_t reserved_bits = 0;
  bool rwds_in_command = false;
  bool dq_in_read = false;
  bool ck_high_at_start = false;
  int64_t setup_ps = kClockPs;    // DQ change to the CK edge
  int64_t hold_glitch_ps = -1;    // DQ changed this long after a write edge
  int64_t first_rise_delay_ps = kSlotPs + kClockPs;
  bool ck_glitch = false;
  bool ck_n_broken = false;
};

class Driver {
 public:
  explicit Driver(HyperRamDevice& device) : device_(device) {
    pins_.reset_n = true;
    device_.evaluate(0, pins_);
  }

  void advance(int64_t time_ps) {
    while (device_.next_event_ps() <= time_ps) settle(device_.next_event_ps());
    settle(time_ps);
  }

  void settle(int64_t time_ps) {
    now_ = std::max(now_, time_ps);
    device_.evaluate(now_, pins_);
  }

  void set_reset(bool value, int64_t time_ps) {
    advance(time_ps);
    pins_.reset_n = value;
    settle(time_ps);
  }

  std::vector<uint8_t> run(const Access& access, int64_t start_ps, int64_t gap_ps = 60000) {
    std::vector<uint8_t> received;
    advance(start_ps);
    if (access.ck_high_at_start) {
      pins_.ck = true;
      pins_.ck_n = false;
      settle(start_ps);
      advance(start_ps + 1000);
    }
    int64_t base = now_;
    pins_.cs_n = false;
    settle(base);
    if (access.ck_high_at_start) {
      advance(base + 1000);
      pins_.ck = false;
      pins_.ck_n = true;
      settle(now_);
      base = now_ + kSlotPs - kClockPs;
    }

    uint64_t ca = (uint64_t(access.read) << 47) | (uint64_t(access.register_space) << 46) |
                  (uint64_t(access.linear) << 45) | (uint64_t(access.word_address >> 3) << 16) |
                  (uint64_t(access.reserved_bits) << 3) | (access.word_address & 7);
    int length = int(access.data.size());
    int sent = access.data_bytes < 0 ? length : access.data_bytes;
    int latency_edges = (access.register_space && !access.read) ? 0 : 2 * access.latency_ck;
    int edges = access.ca_bytes < 6 ? access.ca_bytes : 6 + latency_edges + sent;

    int64_t first_edge = base + access.first_rise_delay_ps;
    for (int edge = 0; edge < edges; ++edge) {
      int64_t edge_ps = first_edge + edge * kSlotPs;
      int64_t change_ps = edge_ps - access.setup_ps;
      advance(change_ps);

      // controller drive for this half period
      if (edge < 6) {
        pins_.dq = uint8_t(ca >> (40 - 8 * edge));
        pins_.dq_enable = 0xFF;
        pins_.rwds_enable = access.rwds_in_command;
      } else if (edge < 6 + latency_edges) {
        pins_.dq_enable = access.read && !access.dq_in_read ? 0x00 : 0xFF;
        pins_.dq = 0;
        pins_.rwds_enable = false;
      } else if (access.read) {
        pins_.dq_enable = access.dq_in_read ? 0xFF : 0x00;
      } else {
        int index = edge - 6 - latency_edges;
        pins_.dq = access.data[index];
        pins_.dq_enable = 0xFF;
        pins_.rwds_enable = true;
        pins_.rwds = index < int(access.mask.size()) && access.mask[index];
      }
      settle(change_ps);

      advance(edge_ps);
      pins_.ck = !pins_.ck;
      pins_.ck_n = access.ck_n_broken ? pins_.ck : !pins_.ck;
      settle(edge_ps);

      if (access.hold_glitch_ps >= 0 && edge >= 6 + latency_edges && !access.read) {
        advance(edge_ps + access.hold_glitch_ps);
        pins_.dq ^= 0x01;
        settle(now_);
      }
      if (access.ck_glitch && edge == 8) {
        advance(edge_ps + 1000);
        pins_.ck = !pins_.ck;
        pins_.ck_n = !pins_.ck;
        settle(now_);
        advance(edge_ps + 2000);
        pins_.ck = !pins_.ck;
        pins_.ck_n = !pins_.ck;
        settle(now_);
      }

      // read data is sampled just before the next edge
      if (access.read && edge >= 6 + latency_edges) {
        advance(edge_ps + kSlotPs - 500);
        received.push_back(device_.bus(pins_).dq);
      }
    }

    int64_t end_ps = first_edge + edges * kSlotPs - kClockPs;
    advance(end_ps);
    pins_.dq_enable = 0;
    pins_.rwds_enable = false;
    pins_.cs_n = true;
    settle(end_ps);
    if (pins_.ck) {
      advance(end_ps + kClockPs);
      pins_.ck = false;
      pins_.ck_n = true;
      settle(now_);
    }
    advance(end_ps + gap_ps);
    return received;
  }

  int64_t now() const { return now_; }

 private:
  HyperRamDevice& device_;
  HyperRamPins pins_;
  int64_t now_ = 0;
};

Access write_access(uint32_t byte_address, const std::vector<uint8_t>& data) {
  Access access;
  access.word_address = byte_address / 2;
  access.data = data;
  return access;
}

Access read_access(uint32_t byte_address, int bytes) {
  Access access;
  access.read = true;
  access.word_address = byte_address / 2;
  access.data.assign(bytes, 0);
  return access;
}

struct Result {
  int passed = 0;
  int failed = 0;
};

void report(Result& result, bool ok, const std::string& name, const std::string& detail) {
  std::printf("%-4s %-44s %s\n", ok ? "ok" : "FAIL", name.c_str(), detail.c_str());
  (ok ? result.passed : result.failed)++;
}

std::string first_error(const HyperRamDevice& device) {
  return device.errors().empty() ? std::string("no error") : device.errors().front();
}

// ----------------------------------------------------------------------------
// good sequences
// ----------------------------------------------------------------------------
void good_cases(Result& result) {
  {
    HyperRamDevice device;
    Driver driver(device);
    std::vector<uint8_t> data = {0x11, 0x22, 0x33, 0x44, 0x55, 0x66, 0x77, 0x88};
    driver.run(write_access(0x600100, data), kStartPs);
    std::vector<uint8_t> back = driver.run(read_access(0x600100, 8), driver.now());
    bool ok = back == data && device.error_count() == 0 && device.read_word(0x600100) == 0x44332211u &&
              device.log().size() == 2 && device.log()[0].latency_ck == 12 && device.log()[1].data == data;
    report(result, ok, "linear write and read back", first_error(device));
  }
  {
    HyperRamDevice device;
    Driver driver(device);
    Access access = write_access(0x1000, {1, 2, 3, 4});
    access.mask = {false, true, false, true};
    uint8_t kept = device.read_byte(0x1001);
    driver.run(access, kStartPs);
    bool ok = device.error_count() == 0 && device.read_byte(0x1000) == 1 && device.read_byte(0x1001) == kept &&
              device.read_byte(0x1002) == 3 && device.log()[0].masked_bytes == 2;
    report(result, ok, "masked write leaves masked bytes", first_error(device));
  }
  {
    HyperRamDevice device;
    Driver driver(device);
    for (uint32_t k = 0; k < 32; ++k) device.write_byte(0x2000 + k, uint8_t(k));
    Access access = read_access(0x2018, 16);
    access.linear = false;
    std::vector<uint8_t> back = driver.run(access, kStartPs);
    std::vector<uint8_t> expected;
    for (uint32_t k = 0; k < 16; ++k) expected.push_back(uint8_t((0x18 + k) % 32));
    report(result, back == expected && device.error_count() == 0, "wrapped read of 32 bytes", first_error(device));
  }
  {
    HyperRamDevice device;
    Driver driver(device);
    Access id = read_access(0, 2);
    id.register_space = true;
    std::vector<uint8_t> back = driver.run(id, kStartPs);
    Access cr0 = write_access(0, {0x8F, 0x2F});
    cr0.register_space = true;
    cr0.word_address = 0x800;
    driver.run(cr0, driver.now());
    Access next = write_access(0x40, {9, 8});
    next.latency_ck = 14;
    driver.run(next, driver.now());
    bool ok = back.size() == 2 && back[0] == 0x0C && back[1] == 0x81 && device.cr0() == 0x8F2F &&
              device.read_byte(0x40) == 9 && device.error_count() == 0;
    report(result, ok, "register read, CR0 write, latency 7", first_error(device));
  }
  {
    HyperRamDevice device;
    Driver driver(device);
    Access cut = write_access(0x3000, std::vector<uint8_t>(64, 0xAB));
    cut.data_bytes = 5;
    device.set_abort_allowed(true);
    driver.run(cut, kStartPs);
    device.set_abort_allowed(false);
    bool ok = device.error_count() == 0 && device.log().size() == 1 && device.log()[0].aborted;
    report(result, ok, "cut transaction allowed while aborting", first_error(device));
  }
}

// ----------------------------------------------------------------------------
// faulty sequences, each must give its own error
// ----------------------------------------------------------------------------
struct Fault {
  const char* name;
  const char* expected;
  std::function<void(HyperRamDevice&)> run;
};

void fault_cases(Result& result) {
  const std::vector<uint8_t> word = {1, 2, 3, 4};
  std::vector<Fault> faults = {
      {"access inside the power-up delay", "power-up delay",
       [&](HyperRamDevice& m) { Driver d(m); d.run(write_access(0, word), 100000000); }},
      {"CS# low past 4 us", "CS# low for more than",
       [&](HyperRamDevice& m) { Driver d(m); d.run(read_access(0, 400), kStartPs); }},
      {"CS# high too short", "CS# high for",
       [&](HyperRamDevice& m) {
         Driver d(m);
         d.run(write_access(0, word), kStartPs, 20000);
         d.run(write_access(8, word), d.now());
       }},
      {"CS# low with CK high", "CS# low while CK is high",
       [&](HyperRamDevice& m) {
         Driver d(m);
         Access access = write_access(0, word);
         access.ck_high_at_start = true;
         d.run(access, kStartPs);
       }},
      {"command cut short", "command and address cut",
       [&](HyperRamDevice& m) {
         Driver d(m);
         Access access = write_access(0, word);
         access.ca_bytes = 4;
         d.run(access, kStartPs);
       }},
      {"ended inside a data word", "inside a data word",
       [&](HyperRamDevice& m) {
         Driver d(m);
         Access access = write_access(0, word);
         access.data_bytes = 3;
         d.run(access, kStartPs);
       }},
      {"ended during the latency", "no complete data word",
       [&](HyperRamDevice& m) {
         Driver d(m);
         Access access = read_access(0, 4);
         access.latency_ck = 10;
         access.data_bytes = 0;
         access.data.clear();
         d.run(access, kStartPs);
       }},
      {"write latency one CK long", "RWDS not driven",
       [&](HyperRamDevice& m) {
         Driver d(m);
         Access access = write_access(0, word);
         access.latency_ck = 13;
         d.run(access, kStartPs);
       }},
      {"RWDS driven in the command", "RWDS driven by the controller and the part",
       [&](HyperRamDevice& m) {
         Driver d(m);
         Access access = write_access(0, word);
         access.rwds_in_command = true;
         d.run(access, kStartPs);
       }},
      {"DQ driven in read data", "DQ driven by the controller and the part",
       [&](HyperRamDevice& m) {
         Driver d(m);
         Access access = read_access(0, 4);
         access.dq_in_read = true;
         d.run(access, kStartPs);
       }},
      {"DQ setup at the edge", "setup is",
       [&](HyperRamDevice& m) {
         Driver d(m);
         Access access = write_access(0, word);
         access.setup_ps = 500;
         d.run(access, kStartPs);
       }},
      {"DQ hold after a write edge", "hold is",
       [&](HyperRamDevice& m) {
         Driver d(m);
         Access access = write_access(0, word);
         access.hold_glitch_ps = 500;
         d.run(access, kStartPs);
       }},
      {"CS# setup to the first CK rise", "first CK rise",
       [&](HyperRamDevice& m) {
         Driver d(m);
         Access access = write_access(0, word);
         access.first_rise_delay_ps = 2000;
         access.setup_ps = 1500;
         d.run(access, kStartPs);
       }},
      {"CK glitch", "CK half period",
       [&](HyperRamDevice& m) {
         Driver d(m);
         Access access = write_access(0, word);
         access.ck_glitch = true;
         d.run(access, kStartPs);
       }},
      {"CK# not complementary", "CK# is not the complement",
       [&](HyperRamDevice& m) {
         Driver d(m);
         Access access = write_access(0, word);
         access.ck_n_broken = true;
         d.run(access, kStartPs);
       }},
      {"reserved command bits", "bits 15:3",
       [&](HyperRamDevice& m) {
         Driver d(m);
         Access access = write_access(0, word);
         access.reserved_bits = 0x10;
         d.run(access, kStartPs);
       }},
      {"address beyond the part", "beyond the part",
       [&](HyperRamDevice& m) { Driver d(m); d.run(write_access(0x1000000, word), kStartPs); }},
      {"access with RESET# low", "RESET# is low",
       [&](HyperRamDevice& m) {
         Driver d(m);
         d.set_reset(false, kStartPs - 1000000);
         d.run(write_access(0, word), kStartPs);
       }},
      {"access soon after RESET# high", "after RESET# high",
       [&](HyperRamDevice& m) {
         Driver d(m);
         d.set_reset(false, kStartPs - 2000000);
         d.set_reset(true, kStartPs - 1000000);
         d.run(write_access(0, word), kStartPs);
       }},
      {"RESET# pulse too short", "RESET# low for",
       [&](HyperRamDevice& m) {
         Driver d(m);
         d.set_reset(false, 1000000);
         d.set_reset(true, 1050000);
       }},
      {"CR0 reserved bits", "bits 11:8 must be ones",
       [&](HyperRamDevice& m) {
         Driver d(m);
         Access access = write_access(0, {0x80, 0x1F});
         access.register_space = true;
         access.word_address = 0x800;
         d.run(access, kStartPs);
       }},
      {"write to an identification register", "read-only",
       [&](HyperRamDevice& m) {
         Driver d(m);
         Access access = write_access(0, {0x00, 0x00});
         access.register_space = true;
         access.word_address = 0x1;
         d.run(access, kStartPs);
       }},
      {"read of an undefined register", "undefined register",
       [&](HyperRamDevice& m) {
         Driver d(m);
         Access access = read_access(0, 2);
         access.register_space = true;
         access.word_address = 0x123;
         d.run(access, kStartPs);
       }},
      {"RESET# low inside a transaction", "RESET# low during a transaction",
       [&](HyperRamDevice& m) {
         HyperRamPins pins;
         pins.reset_n = true;
         m.evaluate(kStartPs, pins);
         pins.cs_n = false;
         m.evaluate(kStartPs + 1000, pins);
         pins.reset_n = false;
         m.evaluate(kStartPs + 2000, pins);
       }},
      {"CK with CS# low from power-on", "outside a transaction",
       [&](HyperRamDevice& m) {
         HyperRamPins pins;
         pins.cs_n = false;
         pins.reset_n = true;
         m.evaluate(0, pins);
         pins.ck = true;
         pins.ck_n = false;
         m.evaluate(10000, pins);
       }},
      {"register write longer than one word", "longer than one word",
       [&](HyperRamDevice& m) {
         Driver d(m);
         Access access = write_access(0, {0x8F, 0x1F, 0x00, 0x00});
         access.register_space = true;
         access.word_address = 0x800;
         d.run(access, kStartPs);
       }},
      {"time running backwards", "evaluated at",
       [&](HyperRamDevice& m) {
         HyperRamPins pins;
         pins.reset_n = true;
         m.evaluate(kStartPs, pins);
         m.evaluate(kStartPs - 1000, pins);
       }},
  };

  for (const Fault& fault : faults) {
    HyperRamDevice device;
    fault.run(device);
    bool caught = false;
    for (const std::string& error : device.errors())
      if (error.find(fault.expected) != std::string::npos) caught = true;
    report(result, caught, std::string("caught: ") + fault.name, first_error(device));
  }
}

}  // namespace

int main() {
  Result result;
  good_cases(result);
  fault_cases(result);
  std::printf("%d passed, %d failed\n", result.passed, result.failed);
  return result.failed ? 1 : 0;
}
