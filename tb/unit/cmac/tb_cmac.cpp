// CMAC engine testbench

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <random>
#include <string>
#include <vector>

#include "Vtb_cmac_bench.h"
#include "reference_cmac.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

using reference::Block;

static Block from_hex(const std::string& hex) {
  Block b{};
  for (int i = 0; i < 16; i++) b[i] = uint8_t(std::stoul(hex.substr(2 * i, 2), nullptr, 16));
  return b;
}

static std::vector<uint8_t> bytes_from_hex(const std::string& hex) {
  std::vector<uint8_t> v;
  for (size_t i = 0; i + 1 < hex.size(); i += 2) v.push_back(uint8_t(std::stoul(hex.substr(i, 2), nullptr, 16)));
  return v;
}

static std::string to_hex(const Block& b) {
  char text[40];
  for (int i = 0; i < 16; i++) std::snprintf(text + 2 * i, 3, "%02x", b[i]);
  return text;
}

static void to_wide(const Block& b, VlWide<4>& w) {
  for (int i = 0; i < 16; i++) {
    int bit = 8 * (15 - i);
    w[bit / 32] = (w[bit / 32] & ~(0xffu << (bit % 32))) | (uint32_t(b[i]) << (bit % 32));
  }
}

static Block from_wide(const VlWide<4>& w) {
  Block b{};
  for (int i = 0; i < 16; i++) {
    int bit = 8 * (15 - i);
    b[i] = uint8_t(w[bit / 32] >> (bit % 32));
  }
  return b;
}

struct Message {
  std::string label;
  int key_index = 0;
  uint16_t data_id = 0;
  std::vector<uint8_t> pdu;
  uint64_t freshness = 0;
  Block expected{};
  int abort_after_words = -1;
  bool expect_key_changed = false;
  int key_rewrite_after_words = -1;
  bool any_key_in_window = false;
};

constexpr int ENGINES = 8;

// Keys of one slot in the order in which they became active, with the cycle of each activation
struct KeyHistory {
  std::vector<std::pair<uint64_t, Block>> active;
};

struct Statistics {
  int passed = 0;
  int aborted = 0;
  int max_last_word_to_tag = 0;
  int max_freshness_to_tag = 0;
  int max_start_to_tag = 0;
  int old_key = 0;
  int new_key = 0;
};

// Pins of one context, so one driver serves both
struct ContextPins {
  CData* start_valid; CData* start_ready; CData* key_index; SData* data_id; CData* length;
  CData* word_valid; CData* word_ready; QData* word;
  CData* freshness_valid; CData* freshness_ready; QData* freshness;
  CData* abort; CData* tag_valid; VlWide<4>* tag; CData* key_changed;
};

struct Driver {
  std::string name;
  bool receive;
  ContextPins pins;
  std::deque<Message> queue;
  Statistics statistics;
  std::mt19937_64 random;
  double stall = 0.0;
  int word_gap = 0;
  int gap_left = 0;
  int freshness_lag = 4;
  int errors = 0;
  const std::vector<KeyHistory>* history = nullptr;

  bool busy = false;
  bool started = false;
  Message current;
  size_t words_sent = 0;
  bool freshness_sent = false;
  int freshness_delay = 0;
  bool abort_now = false;
  uint64_t start_cycle = 0, last_word_cycle = 0, freshness_cycle = 0;

  Driver(std::string n, bool rx, ContextPins p, uint64_t seed) : name(n), receive(rx), pins(p), random(seed) {}

  size_t word_count() const { return (current.pdu.size() + 7) / 8; }
  bool stalled() { return std::uniform_real_distribution<double>(0, 1)(random) < stall; }
  bool idle() const { return !busy && queue.empty(); }

  // Drive the inputs for this cycle
  void drive() {
    *pins.start_valid = 0;
    *pins.word_valid = 0;
    *pins.freshness_valid = 0;
    *pins.abort = 0;
    if (!busy && !queue.empty()) {
      current = queue.front();
      queue.pop_front();
      busy = true;
      started = false;
      words_sent = 0;
      freshness_sent = false;
      freshness_delay = receive && freshness_lag > 0 ? int(random() % freshness_lag) : 0;
      gap_left = 0;
    }
    if (!busy) return;
    if (abort_now) {
      *pins.abort = 1;
      return;
    }
    if (!started) {
      *pins.start_valid = 1;
      *pins.key_index = CData(current.key_index);
      *pins.data_id = current.data_id;
      *pins.length = CData(current.pdu.size());
      return;
    }
    if (words_sent < word_count() && gap_left == 0 && !stalled()) {
      uint64_t word = random();
      for (size_t k = 0; k < 8; k++) {
        size_t position = 8 * words_sent + k;
        if (position < current.pdu.size()) {
          word &= ~(0xffull << (8 * k));
          word |= uint64_t(current.pdu[position]) << (8 * k);
        }
      }
      *pins.word_valid = 1;
      *pins.word = word;
    }
    // The receive context gets the freshness value only after the last word
    bool freshness_allowed = !receive || (words_sent == word_count() && freshness_delay == 0);
    if (!freshness_sent && freshness_allowed) {
      *pins.freshness_valid = 1;
      *pins.freshness = current.freshness;
    }
  }

  // Record handshakes and results before the clock edge
  void sample(uint64_t cycle, bool& rewrite_key) {
    if (!busy) {
      if (*pins.tag_valid) {
        std::printf("FAIL: %s unexpected tag at cycle %llu\n", name.c_str(), (unsigned long long)cycle);
        errors++;
      }
      return;
    }
    if (abort_now) {
      abort_now = false;
      busy = false;
      statistics.aborted++;
      return;
    }
    if (*pins.start_valid && *pins.start_ready) {
      started = true;
      start_cycle = cycle;
      last_word_cycle = cycle;
    } else if (started) {
      if (gap_left > 0) gap_left--;
      if (*pins.word_valid && *pins.word_ready) {
        words_sent++;
        gap_left = word_gap;
        last_word_cycle = cycle;
        if (int(words_sent) == current.abort_after_words) abort_now = true;
        if (int(words_sent) == current.key_rewrite_after_words) rewrite_key = true;
      }
      if (*pins.freshness_valid && *pins.freshness_ready) {
        freshness_sent = true;
        freshness_cycle = cycle;
      }
      if (receive && words_sent == word_count() && freshness_delay > 0) freshness_delay--;
    }
    if (*pins.tag_valid) {
      Block tag = from_wide(*pins.tag);
      bool key_changed = *pins.key_changed;
      if (!started || !freshness_sent || words_sent != word_count()) {
        std::printf("FAIL: %s %s tag before all input was taken\n", name.c_str(), current.label.c_str());
        errors++;
      } else if (key_changed != current.expect_key_changed) {
        std::printf("FAIL: %s %s key_changed %d, expected %d, slot %d, cycles %llu to %llu\n", name.c_str(),
                    current.label.c_str(), int(key_changed), int(current.expect_key_changed), current.key_index,
                    (unsigned long long)start_cycle, (unsigned long long)cycle);
        errors++;
      } else if (current.any_key_in_window && !current.expect_key_changed) {
        check_one_key(cycle, tag);
      } else if (!current.expect_key_changed && tag != current.expected) {
        std::printf("FAIL: %s %s tag %s expected %s\n", name.c_str(), current.label.c_str(), to_hex(tag).c_str(),
                    to_hex(current.expected).c_str());
        errors++;
      } else {
        statistics.passed++;
      }
      statistics.max_last_word_to_tag = std::max(statistics.max_last_word_to_tag, int(cycle - last_word_cycle));
      statistics.max_freshness_to_tag = std::max(statistics.max_freshness_to_tag, int(cycle - freshness_cycle));
      statistics.max_start_to_tag = std::max(statistics.max_start_to_tag, int(cycle - start_cycle));
      busy = false;
    }
  }

  // Accept a tag under exactly one of the keys that the slot held between the start and the tag
  // A tag under a mixture of two keys matches none of them.
  void check_one_key(uint64_t cycle, const Block& tag) {
    const auto& active = (*history)[current.key_index].active;
    std::vector<uint8_t> message = reference::secured_message(current.data_id, current.pdu, current.freshness);
    int matches = 0;
    int candidates = 0;
    int matched_at = -1;
    for (size_t i = 0; i < active.size(); i++) {
      bool before_start = i + 1 < active.size() && active[i + 1].first <= start_cycle;
      if (before_start || active[i].first > cycle) continue;
      candidates++;
      if (reference::cmac(active[i].second, message) == tag) {
        matches++;
        matched_at = candidates;
      }
    }
    if (matches != 1) {
      std::printf("FAIL: %s %s tag %s matches %d of the %d keys of slot %d between cycles %llu and %llu\n",
                  name.c_str(), current.label.c_str(), to_hex(tag).c_str(), matches, candidates, current.key_index,
                  (unsigned long long)start_cycle, (unsigned long long)cycle);
      errors++;
      return;
    }
    statistics.passed++;
    if (candidates > 1) (matched_at == 1 ? statistics.old_key : statistics.new_key)++;
  }
};

// One host key operation: write the inactive copy, wait for its K1, then activate it
struct KeyJob {
  int slot = 0;
  Block key{};
  bool write = true;
  int activate_delay = 0;  // cycles from standby to the activation, negative to leave the copy standing by
  int column = 0;
  bool written = false;
  int wait = 0;
};

struct Bench {
  Vtb_cmac_bench dut;
  uint64_t cycle = 0;
  std::deque<Driver> drivers;
  Driver* rx = nullptr;
  Driver* tx = nullptr;
  std::vector<KeyHistory> history = std::vector<KeyHistory>(16);
  std::vector<Block> keys = std::vector<Block>(16);
  std::vector<std::array<Block, 2>> copies = std::vector<std::array<Block, 2>>(16);
  std::vector<int> active_copy = std::vector<int>(16, 0);
  std::deque<KeyJob> key_jobs;
  bool word_pulsed = false;
  int errors = 0;
  std::mt19937_64 random{7};
  uint64_t request_since[ENGINES] = {};
  bool requesting[ENGINES] = {};
  int max_grant_wait = 0;
  uint64_t grants = 0;

  Bench() {
    for (int e = 0; e < ENGINES; e++) {
      drivers.emplace_back("rx" + std::to_string(e), true,
                           ContextPins{&dut.rx_start_valid[e], &dut.rx_start_ready[e], &dut.rx_key_index[e],
                                       &dut.rx_data_id[e], &dut.rx_length[e], &dut.rx_word_valid[e],
                                       &dut.rx_word_ready[e], &dut.rx_word[e], &dut.rx_freshness_valid[e],
                                       &dut.rx_freshness_ready[e], &dut.rx_freshness[e], &dut.rx_abort[e],
                                       &dut.rx_tag_valid[e], &dut.rx_tag[e], &dut.rx_key_changed[e]},
                           11 + 2 * e);
      drivers.emplace_back("tx" + std::to_string(e), false,
                           ContextPins{&dut.tx_start_valid[e], &dut.tx_start_ready[e], &dut.tx_key_index[e],
                                       &dut.tx_data_id[e], &dut.tx_length[e], &dut.tx_word_valid[e],
                                       &dut.tx_word_ready[e], &dut.tx_word[e], &dut.tx_freshness_valid[e],
                                       &dut.tx_freshness_ready[e], &dut.tx_freshness[e], &dut.tx_abort[e],
                                       &dut.tx_tag_valid[e], &dut.tx_tag[e], &dut.tx_key_changed[e]},
                           12 + 2 * e);
    }
    for (auto& d : drivers) d.history = &history;
    rx = &drivers[0];
    tx = &drivers[1];
  }

  Driver& engine_rx(int e) { return drivers[2 * e]; }
  Driver& engine_tx(int e) { return drivers[2 * e + 1]; }

  void tick() {
    dut.core_clk = 1;
    dut.eval();
    dut.core_clk = 0;
    dut.eval();
    cycle++;
  }

  void reset() {
    dut.core_rst_n = 0;
    dut.word_write = 0;
    dut.activate = 0;
    dut.core_clk = 0;
    dut.eval();
    tick();
    tick();
    dut.core_rst_n = 1;
    tick();
  }

  // Drive the host side of the store for this cycle
  void drive_keys() {
    dut.word_write = 0;
    dut.activate = 0;
    if (key_jobs.empty()) {
      word_pulsed = false;
      return;
    }
    KeyJob& job = key_jobs.front();
    int slot = job.slot;
    if (job.write && !job.written) {
      if (!dut.busy && !word_pulsed) {
        Block& copy = copies[slot][1 - active_copy[slot]];
        for (int i = 0; i < 4; i++) copy[4 * job.column + i] = job.key[4 * job.column + i];
        dut.word_write = 1;
        dut.word_index = CData(slot);
        dut.word_column = CData(job.column);
        dut.word_data = uint32_t(job.key[4 * job.column]) << 24 | uint32_t(job.key[4 * job.column + 1]) << 16 |
                        uint32_t(job.key[4 * job.column + 2]) << 8 | job.key[4 * job.column + 3];
        word_pulsed = true;
        if (++job.column == 4) job.written = true;
      } else {
        word_pulsed = false;
      }
      return;
    }
    word_pulsed = false;
    if (!((dut.standby >> slot) & 1) || dut.busy) return;
    if (job.activate_delay < 0) {
      key_jobs.pop_front();
      return;
    }
    if (job.wait++ < job.activate_delay) return;
    dut.activate = 1;
    dut.activate_index = CData(slot);
    active_copy[slot] = 1 - active_copy[slot];
    keys[slot] = copies[slot][active_copy[slot]];
    history[slot].active.emplace_back(cycle, keys[slot]);
    key_jobs.pop_front();
  }

  // Track the wait from a request to its grant
  void measure_grants() {
    for (int e = 0; e < ENGINES; e++) {
      bool request = (dut.key_request >> e) & 1;
      bool grant = (dut.key_grant >> e) & 1;
      if (request && !requesting[e]) request_since[e] = cycle;
      if (grant) {
        grants++;
        if (requesting[e] || request) max_grant_wait = std::max(max_grant_wait, int(cycle - request_since[e]));
        requesting[e] = false;
        request_since[e] = cycle + 1;
      } else {
        requesting[e] = request;
      }
    }
  }

  // Run one cycle with every driver and the key host
  void step() {
    for (auto& d : drivers) d.drive();
    drive_keys();
    dut.eval();
    bool rewrite = false;
    for (auto& d : drivers) d.sample(cycle, rewrite);
    measure_grants();
    if (rewrite) {
      // Switch the slot, then rewrite the copy that the message still uses
      int index = rx->busy && rx->current.key_rewrite_after_words >= 0 ? rx->current.key_index : tx->current.key_index;
      for (int n = 0; n < 2; n++) key_jobs.push_back(KeyJob{index, random_key()});
    }
    tick();
  }

  Block random_key() {
    Block key{};
    for (auto& v : key) v = uint8_t(random());
    return key;
  }

  bool all_idle() const {
    for (const auto& d : drivers)
      if (!d.idle()) return false;
    return key_jobs.empty();
  }

  bool run_until_idle(uint64_t limit) {
    uint64_t end = cycle + limit;
    while (!all_idle()) {
      step();
      if (cycle > end) {
        std::printf("FAIL: time-out after %llu cycles\n", (unsigned long long)limit);
        for (const auto& d : drivers)
          if (d.busy) std::printf("  %s still busy with %s\n", d.name.c_str(), d.current.label.c_str());
        // Stop at once, because a context that hangs would make every later message time out too
        std::printf("CMAC TEST FAILED\n");
        std::exit(1);
      }
    }
    for (int i = 0; i < 4; i++) step();
    return true;
  }

  int wait_keys_ready(uint64_t limit) {
    uint64_t begin = cycle;
    while (dut.ready != 0xffff || !key_jobs.empty()) {
      step();
      if (cycle - begin > limit) {
        std::printf("FAIL: keys not ready after %llu cycles\n", (unsigned long long)limit);
        errors++;
        break;
      }
    }
    return int(cycle - begin);
  }

  Message make_message(const std::string& label, int key_index, uint16_t data_id, std::vector<uint8_t> pdu,
                       uint64_t freshness) {
    Message m;
    m.label = label;
    m.key_index = key_index;
    m.data_id = data_id;
    m.pdu = pdu;
    m.freshness = freshness;
    m.expected = reference::cmac(keys[key_index], reference::secured_message(data_id, pdu, freshness));
    return m;
  }

  Message random_message(const std::string& label, int length, int slots = 16) {
    std::vector<uint8_t> pdu(static_cast<size_t>(length));
    for (auto& v : pdu) v = uint8_t(random());
    return make_message(label, int(random() % slots), uint16_t(random()), pdu, random());
  }

  // Split a whole message into data ID, PDU and freshness so that the engine sees it unchanged
  Message split_message(const std::string& label, int key_index, const std::vector<uint8_t>& whole,
                        const Block& expected) {
    Message m;
    m.label = label;
    m.key_index = key_index;
    m.data_id = uint16_t(whole[0] << 8 | whole[1]);
    m.pdu.assign(whole.begin() + 2, whole.end() - 8);
    for (size_t i = whole.size() - 8; i < whole.size(); i++) m.freshness = m.freshness << 8 | whole[i];
    m.expected = expected;
    return m;
  }

  int collect_errors() const {
    int total = errors;
    for (const auto& d : drivers) total += d.errors;
    return total;
  }
};

static void report(const char* label, const Driver& d) {
  std::printf("  %s: %d tags matched, %d aborted, max start->tag %d, last word->tag %d, freshness->tag %d\n", label,
              d.statistics.passed, d.statistics.aborted, d.statistics.max_start_to_tag,
              d.statistics.max_last_word_to_tag, d.statistics.max_freshness_to_tag);
}

// Load every slot through the host protocol, the RFC key in slot 3
static void load_keys(Bench& bench, const Block& rfc_key) {
  for (int k = 0; k < 16; k++) bench.key_jobs.push_back(KeyJob{k, k == 3 ? rfc_key : bench.random_key()});
}

// Key switches on a few slots while every context of every engine runs messages on them
// Switches of one slot are spaced wider than the longest message, so a message sees at most one switch,
// and no message may end with key_changed.
static void switch_test(Bench& bench, int messages, int slots, double stall) {
  std::printf("cmac: key switches on %d slots with messages in flight on all %d engines\n", slots, ENGINES);
  for (auto& d : bench.drivers) {
    d.statistics = Statistics{};
    d.stall = stall;
    d.word_gap = 0;
    for (int n = 0; n < messages; n++) {
      Message m = bench.random_message("switch-" + d.name + "-" + std::to_string(n), int(bench.random() % 64), slots);
      m.any_key_in_window = true;
      d.queue.push_back(m);
    }
  }
  const uint64_t spacing = 1500;
  std::vector<uint64_t> next_switch(slots);
  for (int k = 0; k < slots; k++) next_switch[k] = bench.cycle + 200 + 97 * k;
  uint64_t limit = bench.cycle + 4000000;
  int switches = 0;
  int switching = -1;
  while (!bench.all_idle()) {
    // Space the next switch of a slot from the activation of the last one, because a derivation waits while
    // engine 0 has receive blocks
    if (switching >= 0 && bench.key_jobs.empty()) {
      next_switch[switching] = bench.cycle + spacing + bench.random() % 500;
      switching = -1;
    }
    bool traffic = false;
    for (const auto& d : bench.drivers) traffic = traffic || !d.idle();
    for (int k = 0; k < slots && traffic && switching < 0; k++) {
      if (bench.cycle >= next_switch[k]) {
        bench.key_jobs.push_back(KeyJob{k, bench.random_key(), true, int(bench.random() % 40)});
        switching = k;
        switches++;
      }
    }
    bench.step();
    if (bench.cycle > limit) {
      std::printf("FAIL: switch test did not finish\n");
      std::printf("CMAC TEST FAILED\n");
      std::exit(1);
    }
  }
  int passed = 0, old_key = 0, new_key = 0;
  for (const auto& d : bench.drivers) {
    passed += d.statistics.passed;
    old_key += d.statistics.old_key;
    new_key += d.statistics.new_key;
  }
  std::printf("  %d switches, %d tags each under exactly one key, %d across a switch (%d old key, %d new key)\n",
              switches, passed, old_key + new_key, old_key, new_key);
  if (old_key == 0 || new_key == 0) {
    std::printf("FAIL: the switches never fell inside a message on both sides\n");
    bench.errors++;
  }
  for (auto& d : bench.drivers) d.stall = 0.0;
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::setvbuf(stdout, nullptr, _IOLBF, 0);
  bool corrupt = false;
  bool switch_only = false;
  for (int i = 1; i < argc; i++) {
    if (std::strcmp(argv[i], "--corrupt-expected") == 0) corrupt = true;
    if (std::strcmp(argv[i], "--switch-only") == 0) switch_only = true;
  }
  Bench bench;
  bench.reset();
  Driver& rx = *bench.rx;
  Driver& tx = *bench.tx;

  // RFC 4493 Section 4 key, subkeys and the four examples
  std::printf("cmac: software model against RFC 4493 Section 4\n");
  Block rfc_key = from_hex("2b7e151628aed2a6abf7158809cf4f3c");
  std::string rfc_text =
      "6bc1bee22e409f96e93d7e117393172aae2d8a571e03ac9c9eb76fac45af8e5130c81c46a35ce411e5fbc1191a0a52ef"
      "f69f2445df4f9b17ad2b417be66c3710";
  std::vector<uint8_t> rfc_message = bytes_from_hex(rfc_text);
  const int rfc_lengths[4] = {0, 16, 40, 64};
  Block rfc_tags[4] = {from_hex("bb1d6929e95937287fa37d129b756746"), from_hex("070a16b46b4d4144f79bdd9dd04a287c"),
                       from_hex("dfa66747de9ae63030ca32611497c827"), from_hex("51f0bebf7e3b9d92fc49741779363cfe")};
  Block k1, k2;
  reference::subkeys(rfc_key, k1, k2);
  if (k1 != from_hex("fbeed618357133667c85e08f7236a8de") || k2 != from_hex("f7ddac306ae266ccf90bc11ee46d513b")) {
    std::printf("FAIL: software subkeys differ from RFC 4493\n");
    bench.errors++;
  }
  for (int e = 0; e < 4; e++) {
    std::vector<uint8_t> m(rfc_message.begin(), rfc_message.begin() + rfc_lengths[e]);
    if (reference::cmac(rfc_key, m) != rfc_tags[e]) {
      std::printf("FAIL: software CMAC differs from RFC 4493 example %d\n", e + 1);
      bench.errors++;
    }
  }

  // A start on a slot that is not ready waits for its key
  std::printf("cmac: start before any key, then every slot written, derived and activated\n");
  {
    std::vector<uint8_t> m(rfc_message.begin(), rfc_message.begin() + rfc_lengths[2]);
    rx.queue.push_back(bench.split_message("before-key", 3, m, rfc_tags[2]));
  }
  for (int i = 0; i < 300; i++) bench.step();
  if (rx.statistics.passed != 0 || !rx.busy) {
    std::printf("FAIL: a message on a slot without a key did not wait\n");
    bench.errors++;
  }
  load_keys(bench, rfc_key);
  int derive_cycles = bench.wait_keys_ready(20000);
  std::printf("  16 slots ready %d cycles after the first word\n", derive_cycles);
  bench.run_until_idle(5000);
  if (rx.statistics.passed != 1) {
    std::printf("FAIL: the waiting message did not finish under its key\n");
    bench.errors++;
  }

  // Refuse an activation while the inactive copy holds no derived key
  {
    uint16_t before = bench.dut.active;
    bench.dut.activate = 1;
    bench.dut.activate_index = 5;
    bench.dut.eval();
    bench.tick();
    bench.dut.activate = 0;
    bench.tick();
    if (bench.dut.active != before) {
      std::printf("FAIL: activation of a copy that is not standing by changed the active bits\n");
      bench.errors++;
    }
  }

  if (!switch_only) {
    // RFC examples 2 to 4 on both contexts
    // Example 1 is the empty message, which the engine cannot form because data ID and freshness are always present.
    std::printf("cmac: RFC 4493 examples 2 to 4 on both contexts\n");
    rx.statistics = Statistics{};
    for (int e = 1; e < 4; e++) {
      std::vector<uint8_t> m(rfc_message.begin(), rfc_message.begin() + rfc_lengths[e]);
      Block expected = rfc_tags[e];
      if (corrupt && e == 1) expected[0] ^= 0x01;
      std::string label = "rfc4493-example" + std::to_string(e + 1);
      rx.queue.push_back(bench.split_message(label, 3, m, expected));
      tx.queue.push_back(bench.split_message(label, 3, m, expected));
    }
    bench.run_until_idle(5000);
    report("rx", rx);
    report("tx", tx);

    // Latency of a lone 50-byte message with words paced as on the bus
    // A FlexRay payload word takes 8 us at 10 Mbit/s, which is 400 core cycles.
    std::printf("cmac: latency of one 50-byte message, words 400 cycles apart, freshness right after\n");
    rx.statistics = Statistics{};
    tx.statistics = Statistics{};
    rx.word_gap = tx.word_gap = 400;
    rx.freshness_lag = 0;
    rx.queue.push_back(bench.random_message("latency-rx", 40));
    bench.run_until_idle(5000);
    report("rx", rx);
    int lone_rx = rx.statistics.max_last_word_to_tag;

    // Unpaced transmit message, so the core alone sets the time
    tx.word_gap = 0;
    tx.queue.push_back(bench.random_message("latency-tx", 40));
    bench.run_until_idle(5000);
    report("tx", tx);

    // Worst receive latency with transmit blocks in flight, sweeping the phase
    std::printf("cmac: receive latency against back-to-back transmit blocks, 120 phases\n");
    int worst = 0;
    int worst_freshness = 0;
    for (int phase = 0; phase < 120; phase++) {
      rx.statistics = Statistics{};
      rx.queue.push_back(bench.random_message("phase-rx", 40));
      for (int i = 0; i < 1000 + phase; i++) bench.step();
      for (int n = 0; n < 2; n++) tx.queue.push_back(bench.random_message("phase-tx", 254));
      for (int wait = 0; !rx.idle(); wait++) {
        // Give up on a receive context that never finishes, so a hang is reported as a failure
        if (wait == 100000) {
          std::printf("FAIL: receive context still busy after 100000 cycles\n");
          std::printf("CMAC TEST FAILED\n");
          std::exit(1);
        }
        bench.step();
      }
      worst = std::max(worst, rx.statistics.max_last_word_to_tag);
      worst_freshness = std::max(worst_freshness, rx.statistics.max_freshness_to_tag);
      bench.run_until_idle(20000);
    }
    std::printf("  rx last word->tag worst %d cycles, alone %d cycles\n", worst, lone_rx);
    std::printf("  rx freshness->tag worst %d cycles\n", worst_freshness);

    // Sweep every length against transmit traffic and hold the documented bound
    // At most two blocks are left after the freshness handshake, the first ready one cycle before it at the latest.
    // Two blocks of 51 cycles, the ready flag and decision, two cycles per block for the key request and 50 cycles
    // of a foreign block give 158 cycles.
    const int freshness_bound = 158;
    std::printf("cmac: receive tail latency for every length against transmit traffic, bound %d cycles\n",
                freshness_bound);
    rx.word_gap = 100;
    int sweep_worst = 0;
    int sweep_length = 0;
    for (int length = 0; length <= 254; length++) {
      for (int phase = 0; phase < 56; phase += 7) {
        rx.statistics = Statistics{};
        rx.queue.push_back(bench.random_message("sweep-rx", length));
        int lead = 100 * (length / 8) + phase - 40;
        for (int i = 0; i < lead; i++) bench.step();
        tx.queue.push_back(bench.random_message("sweep-tx", 254));
        for (int wait = 0; !rx.idle(); wait++) {
          // Give up on a receive context that never finishes, so a hang is reported as a failure
          if (wait == 100000) {
            std::printf("FAIL: receive context still busy after 100000 cycles\n");
            std::printf("CMAC TEST FAILED\n");
            std::exit(1);
          }
          bench.step();
        }
        if (rx.statistics.max_freshness_to_tag > sweep_worst) {
          sweep_worst = rx.statistics.max_freshness_to_tag;
          sweep_length = length;
        }
        bench.run_until_idle(20000);
      }
    }
    std::printf("  rx freshness->tag worst %d cycles at PDU length %d\n", sweep_worst, sweep_length);
    if (sweep_worst > freshness_bound) {
      std::printf("FAIL: receive tail latency %d exceeds %d cycles\n", sweep_worst, freshness_bound);
      bench.errors++;
    }
    rx.word_gap = 0;
    rx.freshness_lag = 4;

    // The same sweep with every other engine streaming transmit blocks, so each block waits for the key store
    // Each of the two blocks can wait 15 cycles more for the other three engines and the writer of port 0.
    const int contended_bound = 188;
    std::printf("cmac: receive tail latency with all %d engines busy, bound %d cycles\n", ENGINES, contended_bound);
    rx.word_gap = 100;
    bench.max_grant_wait = 0;
    int contended_worst = 0;
    int contended_length = 0;
    for (int length = 0; length <= 254; length += 5) {
      for (int phase = 0; phase < 56; phase += 14) {
        rx.statistics = Statistics{};
        rx.queue.push_back(bench.random_message("contended-rx", length));
        for (int e = 1; e < ENGINES; e++) {
          for (int n = 0; n < 2; n++) {
            bench.engine_tx(e).queue.push_back(bench.random_message("contended-tx", 254));
            bench.engine_rx(e).queue.push_back(bench.random_message("contended-rx", 254));
          }
        }
        int lead = 100 * (length / 8) + phase - 40;
        for (int i = 0; i < lead; i++) bench.step();
        tx.queue.push_back(bench.random_message("contended-tx0", 254));
        for (int wait = 0; !rx.idle(); wait++) {
          if (wait == 100000) {
            std::printf("FAIL: receive context still busy after 100000 cycles\n");
            std::printf("CMAC TEST FAILED\n");
            std::exit(1);
          }
          bench.step();
        }
        if (rx.statistics.max_freshness_to_tag > contended_worst) {
          contended_worst = rx.statistics.max_freshness_to_tag;
          contended_length = length;
        }
        bench.run_until_idle(200000);
      }
    }
    std::printf("  rx freshness->tag worst %d cycles at PDU length %d, longest wait for a grant %d cycles\n",
                contended_worst, contended_length, bench.max_grant_wait);
    if (contended_worst > contended_bound) {
      std::printf("FAIL: receive tail latency %d exceeds %d cycles with every engine busy\n", contended_worst,
                  contended_bound);
      bench.errors++;
    }
    rx.word_gap = 0;

    // SecOC-shaped messages on every context of every engine with stalls
    std::printf("cmac: 200 SecOC messages per context on all %d engines, 2 + 40 + 8 bytes, 30%% stalls\n", ENGINES);
    bench.max_grant_wait = 0;
    for (auto& d : bench.drivers) {
      d.statistics = Statistics{};
      d.stall = 0.3;
      for (int n = 0; n < 200; n++)
        d.queue.push_back(bench.random_message("secoc-" + d.name + "-" + std::to_string(n), 40));
    }
    bench.run_until_idle(2000000);
    report("rx0", rx);
    report("tx0", tx);
    report("rx7", bench.engine_rx(7));
    report("tx7", bench.engine_tx(7));
    std::printf("  longest wait for a grant %d cycles\n", bench.max_grant_wait);
    for (auto& d : bench.drivers) d.stall = 0.0;

    // Every length from 0 to 254 on both contexts
    std::printf("cmac: lengths 0 to 254 on both contexts, 50%% stalls\n");
    rx.statistics = Statistics{};
    tx.statistics = Statistics{};
    rx.stall = tx.stall = 0.5;
    for (int length = 0; length <= 254; length++) {
      rx.queue.push_back(bench.random_message("length-rx-" + std::to_string(length), length));
      tx.queue.push_back(bench.random_message("length-tx-" + std::to_string(254 - length), 254 - length));
    }
    bench.run_until_idle(2000000);
    report("rx", rx);
    report("tx", tx);

    // Aborts at random points mixed with good messages
    std::printf("cmac: aborts mixed with good messages\n");
    rx.statistics = Statistics{};
    tx.statistics = Statistics{};
    rx.stall = tx.stall = 0.2;
    for (int n = 0; n < 200; n++) {
      for (Driver* d : {&rx, &tx}) {
        Message m = bench.random_message("abort-" + d->name + "-" + std::to_string(n), int(bench.random() % 80));
        if (bench.random() % 3 == 0 && m.pdu.size() >= 8)
          m.abort_after_words = 1 + int(bench.random() % (m.pdu.size() / 8));
        d->queue.push_back(m);
      }
    }
    bench.run_until_idle(400000);
    report("rx", rx);
    report("tx", tx);
    rx.stall = tx.stall = 0.0;

    // Rewrites of the copy that a message still uses
    // The first write goes to the inactive copy and its activation leaves the message alone. The second write
    // goes to the copy of the message, which must then end with key_changed. The next message must match.
    std::printf("cmac: rewrite of the copy in use during a message, and the next message on the new key\n");
    rx.statistics = Statistics{};
    tx.statistics = Statistics{};
    for (int n = 0; n < 20; n++) {
      Driver& driver = n % 2 ? tx : rx;
      driver.word_gap = 150;
      Message m = bench.random_message("rewrite-" + driver.name + "-" + std::to_string(n), 64);
      m.key_rewrite_after_words = 3;
      m.expect_key_changed = true;
      driver.queue.push_back(m);
      bench.run_until_idle(20000);
      driver.word_gap = 0;

      Message fresh = bench.random_message("after-rewrite-" + driver.name + "-" + std::to_string(n), 40);
      fresh.key_index = m.key_index;
      fresh.expected = reference::cmac(bench.keys[fresh.key_index],
                                       reference::secured_message(fresh.data_id, fresh.pdu, fresh.freshness));
      driver.queue.push_back(fresh);
      bench.run_until_idle(5000);
    }
    report("rx", rx);
    report("tx", tx);

    // Activations in every phase of a message on its own slot
    // The inactive copy stands by before the message starts, so the single activation write can land in any
    // cycle of the message. The tag must match exactly one of the two keys.
    std::printf("cmac: activation in every phase of a message on its own slot\n");
    rx.statistics = Statistics{};
    tx.statistics = Statistics{};
    for (int phase = 0; phase < 160; phase++) {
      Driver& driver = phase % 2 ? tx : rx;
      int slot = int(bench.random() % 16);
      bench.key_jobs.push_back(KeyJob{slot, bench.random_key(), true, -1});
      bench.run_until_idle(5000);
      Message m = bench.random_message("activate-" + driver.name + "-" + std::to_string(phase), 40);
      m.key_index = slot;
      m.any_key_in_window = true;
      driver.queue.push_back(m);
      for (int i = 0; i < phase; i++) bench.step();
      bench.key_jobs.push_back(KeyJob{slot, Block{}, false, 0});
      bench.run_until_idle(5000);
    }
    report("rx", rx);
    report("tx", tx);
    std::printf("  across an activation: rx %d old key, %d new key; tx %d old key, %d new key\n", rx.statistics.old_key,
                rx.statistics.new_key, tx.statistics.old_key, tx.statistics.new_key);
  }

  // Key switches with messages in flight everywhere
  switch_test(bench, 60, 4, 0.2);

  int errors = bench.collect_errors();
  std::printf("cmac: %llu cycles simulated\n", (unsigned long long)bench.cycle);
#if VM_COVERAGE
  Verilated::threadContextp()->coveragep()->write("coverage.dat");
#endif
  std::printf(errors ? "cmac: FAILED with %d errors\n" : "cmac: PASSED\n", errors);
  return errors ? 1 : 0;
}
