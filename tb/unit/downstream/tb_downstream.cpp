// Downstream path testbench

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <set>
#include <string>
#include <vector>

#include "Vgw_downstream.h"
#include "Vgw_downstream___024root.h"
#include "gwmodel/gwmodel.h"
#include "verilated.h"

using namespace gwmodel;

namespace {

constexpr unsigned CHANNELS = 16;
constexpr unsigned MAC_FIFO_WORDS = 1024;
constexpr unsigned FRAME_OVERHEAD_CYCLES = 5;  // record and four header words before the payload
constexpr unsigned CAN_FRAME_WORDS_MAX = 9;

const char* const CHECKS[] = {
    "dr5_downstream_line_rate_unit", "accepted_entries_delivered", "counters_match_model",
    "can_room_respected", "table_writes_during_traffic",
};

class Random {
public:
    explicit Random(uint64_t seed) : state_(seed * 0x9E3779B97F4A7C15ull + 7) {}
    uint64_t next()
    {
        state_ ^= state_ << 13;
        state_ ^= state_ >> 7;
        state_ ^= state_ << 17;
        return state_;
    }
    uint64_t below(uint64_t limit) { return limit ? next() % limit : 0; }
    bool chance(double p) { return (next() >> 11) * (1.0 / 9007199254740992.0) < p; }

private:
    uint64_t state_;
};

struct Route {
    unsigned uplink;
    PackEntry sample;   // source, kind and ID of the route
    uint32_t result;
};

struct Frame {
    std::vector<uint32_t> words;
    unsigned length = 0;
    uint64_t commit = 0;
    size_t cut_word = NO_CUT;
};

struct Expected {
    std::vector<uint64_t> words;
    bool cut = false;
};

struct RegisterOp {
    bool write;
    uint16_t address;
    uint32_t data;
    std::string purpose;
};

struct Settings {
    std::string name;
    unsigned frames = 20;
    bool line_rate = false;
    bool four_byte_entries = false;
    double hit_rate = 0.3;
    double fault_rate = 0.0;
    double can_ready = 1.0;
    double flexray_ready = 1.0;
    double flexray_room = 1.0;
    unsigned can_limit_words = 512;
    unsigned can_drain_cycles = 0;  // one frame released per this many cycles and channel, 0 at once
    bool table_writes = false;
    bool saturated = false;         // every frame waits at the start, so both uplinks look up in every cycle
};

class Bench {
public:
    Bench(const Settings& settings, uint64_t seed) : settings_(settings), random_(seed)
    {
        dut_.reset(new Vgw_downstream);
    }

    int run();

private:
    void fail(const std::string& check, const std::string& text)
    {
        if (failures_[check]++ < 5)
            std::printf("  FAIL %s at cycle %llu: %s\n", check.c_str(), (unsigned long long)cycle_, text.c_str());
    }

    void make_routes();
    PackEntry random_entry(unsigned uplink, bool hit, bool short_only);
    Bytes make_container(unsigned uplink, Frame& frame);
    void expect_container(unsigned uplink, const Bytes& payload, size_t cut_word);
    void queue_table_writes(const std::vector<RouteEntry>& entries, const RouteTable& table, bool only_new,
                            const std::set<uint64_t>& old_keys);
    void tick();
    void drive();
    void observe();
    void finish_counters();

    Settings settings_;
    Random random_;
    std::unique_ptr<Vgw_downstream> dut_;
    uint64_t cycle_ = 0;
    std::map<std::string, int> failures_;

    // Table
    std::vector<Route> routes_;
    std::vector<Route> late_routes_;
    std::set<uint64_t> late_keys_;
    RouteTable table_;
    std::deque<RegisterOp> registers_;
    bool register_active_ = false;
    uint64_t register_start_ = 0;
    unsigned register_worst_ = 0;
    std::vector<uint32_t> counter_reads_;

    // Streams
    std::deque<Frame> frames_[2];
    size_t word_[2] = {0, 0};
    uint64_t available_at_[2] = {0, 0};
    uint64_t wire_ns_[2] = {0, 0};
    unsigned backlog_peak_[2] = {0, 0};

    // Scoreboard
    std::map<unsigned, std::deque<Expected>> expected_[2];  // by {flexray, destination}
    std::deque<std::pair<unsigned, unsigned>> grants_;       // lane and destination, in output order
    std::vector<uint64_t> frame_words_;
    uint64_t model_counters_[12] = {};
    uint64_t accepted_ = 0, delivered_ = 0, dropped_ = 0;

    // CAN shares and FlexRay room
    unsigned used_[CHANNELS] = {};
    unsigned used_history_[3][CHANNELS] = {};
    std::deque<unsigned> held_[CHANNELS];
    uint64_t next_release_[CHANNELS] = {};
    std::map<unsigned, bool> flexray_room_;
    unsigned dropped_pulses_[CHANNELS] = {};
    unsigned dropped_decided_[CHANNELS] = {};
};

unsigned destination_of(const DownstreamTarget& target)
{
    return (target.flexray ? 0x80u : 0u) | target.cluster << 5 | target.target;
}

void Bench::make_routes()
{
    // Draw distinct CAN and FlexRay routes for both uplinks, some with long headers
    std::set<uint64_t> keys;
    for (unsigned n = 0; n < 160; ++n) {
        Route route;
        route.uplink = n % 2;
        PackEntry& entry = route.sample;
        bool can = random_.chance(0.6);
        bool long_header = !settings_.four_byte_entries && random_.chance(0.3);
        if (can) {
            entry.can = true;
            entry.source = SOURCE_CAN_FIRST + random_.below(16);
            entry.ide = long_header;
            entry.id = long_header ? random_.below(1u << 29) : random_.below(1u << 11);
            route.result = downstream_result(DownstreamTarget{false, 0, unsigned(random_.below(CHANNELS))});
        } else {
            entry.source = random_.below(8);
            entry.id = random_.below(2048);
            entry.message_id_valid = long_header;
            entry.message_id = long_header ? random_.below(65536) : 0;
            route.result = downstream_result(
                DownstreamTarget{true, unsigned(random_.below(4)), unsigned(random_.below(32))});
        }
        uint64_t key = downstream_entry_key(route.uplink, entry);
        if (!keys.insert(key).second)
            continue;
        (n < 120 ? routes_ : late_routes_).push_back(route);
        if (n >= 120)
            late_keys_.insert(key);
    }
}

PackEntry Bench::random_entry(unsigned uplink, bool hit, bool short_only)
{
    PackEntry entry;
    std::vector<const Route*> own;
    for (const Route& route : routes_)
        if (route.uplink == uplink && (!short_only || !route.sample.long_header()))
            own.push_back(&route);
    if (hit && !own.empty()) {
        entry = own[random_.below(own.size())]->sample;
    } else {
        // A key of the other uplink, or one outside the table, but never one that a later table write adds
        do {
            entry = PackEntry{};
            entry.can = random_.chance(0.5);
            entry.source = entry.can ? SOURCE_CAN_FIRST + random_.below(17) : random_.below(8);
            entry.id = random_.below(2048);
        } while (late_keys_.count(downstream_entry_key(uplink, entry)));
    }
    if (entry.can) {
        entry.fdf = random_.chance(0.5);
        entry.brs = entry.fdf && random_.chance(0.5);
        entry.esi = random_.chance(0.1);
        entry.rtr = !entry.fdf && random_.chance(0.2);
        if (entry.rtr)
            entry.remote_dlc = random_.below(16);
        else if (!settings_.four_byte_entries)
            entry.payload.resize(random_.below(65));
    } else {
        entry.cycle = random_.below(64);
        if (!settings_.four_byte_entries)
            entry.payload.resize(2 * random_.below(40));
    }
    for (auto& b : entry.payload)
        b = random_.next();
    return entry;
}

Bytes Bench::make_container(unsigned uplink, Frame& frame)
{
    // Fill the container with entries, up to 1500 bytes
    Bytes payload(4, 0);
    unsigned count = 0;
    unsigned target = settings_.four_byte_entries ? 1500 : 40 + random_.below(1400);
    while (count < 255) {
        PackEntry entry = random_entry(uplink, random_.chance(settings_.hit_rate), settings_.four_byte_entries);
        Bytes encoded = encode_entry(entry);
        if (payload.size() + encoded.size() > target)
            break;
        payload.insert(payload.end(), encoded.begin(), encoded.end());
        ++count;
    }
    payload[0] = 0x10;
    payload[1] = count;
    payload[2] = random_.below(256);
    payload[3] = random_.below(256);

    // Spoil some containers in one of several ways
    if (random_.chance(settings_.fault_rate) && payload.size() > 8) {
        switch (random_.below(8)) {
        case 0: payload[0] = 0x20; break;                          // version
        case 1: payload[0] |= 0x01; break;                         // reserved bits
        case 2: payload[1] = std::min(255u, count + 1 + unsigned(random_.below(3))); break;
        case 3: payload.resize(payload.size() - 1 - random_.below(payload.size() / 2)); break;
        case 4: payload.push_back(0); payload.push_back(0); payload.push_back(0); payload.push_back(1); break;
        case 5: {
            // A CAN entry longer than a CAN-FD frame
            PackEntry big = random_entry(uplink, true, false);
            big.can = true;
            big.source = SOURCE_CAN_FIRST;
            big.ide = false;
            big.rtr = false;
            big.id &= 0x7FF;
            big.payload.assign(65 + random_.below(100), 0x5A);
            Bytes encoded = encode_entry(big);
            payload.insert(payload.end(), encoded.begin(), encoded.end());
            payload[1] = std::min(255u, count + 1);
            break;
        }
        case 6: payload[4 + 4 * random_.below((payload.size() - 4) / 4) + 3] ^= 0x07; break;
        default: frame.cut_word = random_.below((payload.size() + 3) / 4); break;
        }
    }
    if (payload.size() < 46)
        payload.resize(46, 0);
    return payload;
}

void Bench::expect_container(unsigned uplink, const Bytes& payload, size_t cut_word)
{
    DownstreamUnpacked unpacked = unpack_downstream(payload, cut_word);
    model_counters_[0 + uplink]++;
    model_counters_[2 + uplink] += unpacked.entries.size();
    model_counters_[6 + uplink] += unpacked.malformed;
    for (size_t n = 0; n < unpacked.entries.size(); ++n) {
        DownstreamOutcome outcome = downstream_lookup(table_, uplink, unpacked.entries[n]);
        if (!outcome.accepted) {
            model_counters_[4 + uplink]++;
            continue;
        }
        if (!unpacked.complete[n] && !outcome.target.flexray)
            continue;

        // Padding bytes inside the entry reach the queue as received
        std::vector<uint64_t> raw = queue_payload_words(unpacked.raw[n]);
        for (size_t w = 0; w < raw.size() && w + 1 < outcome.words.size(); ++w)
            outcome.words[w + 1] = raw[w];
        expected_[uplink][destination_of(outcome.target)].push_back({outcome.words, !unpacked.complete[n]});
        accepted_++;
    }
}

void Bench::queue_table_writes(const std::vector<RouteEntry>& entries, const RouteTable& table, bool only_new,
                               const std::set<uint64_t>& old_keys)
{
    // Write every bucket that holds an entry, or only the new ones and the old ones again
    for (unsigned array = 0; array < 2; ++array) {
        const std::vector<RouteWord>& words = array ? table.second : table.first;
        for (unsigned index = 0; index < ROUTE_BUCKETS; ++index) {
            const RouteWord& word = words[index];
            if (!word.valid)
                continue;
            bool is_old = old_keys.count(word.key);
            if (only_new && is_old && random_.chance(0.7))
                continue;
            registers_.push_back({true, 0x00, word.result, "data"});
            registers_.push_back({true, 0x04, uint32_t((word.key & 0x7FFFFFFF) << 1), "data"});
            registers_.push_back({true, 0x08, uint32_t(0x80 | (word.key >> 31)), "data"});
            registers_.push_back({true, 0x0C, uint32_t(array << 30 | index), "command"});
        }
    }
    (void)entries;
}

void Bench::drive()
{
    auto* top = dut_.get();

    // Offer stream words of committed frames
    for (unsigned u = 0; u < 2; ++u) {
        top->rx_valid[u] = 0;
        top->rx_last[u] = 0;
        top->rx_cut[u] = 0;
        if (frames_[u].empty())
            continue;
        const Frame& frame = frames_[u].front();
        if (frame.commit > cycle_ || available_at_[u] > cycle_)
            continue;
        size_t index = word_[u];
        bool cut = frame.cut_word != NO_CUT && index == frame.cut_word;
        top->rx_valid[u] = 1;
        top->rx_data[u] = cut ? 0xDEADBEEF : frame.words[index];
        top->rx_last[u] = cut || index + 1 == frame.words.size();
        top->rx_cut[u] = cut;
        top->rx_length[u] = frame.length;
    }

    // CAN room as the FIFO bank shows it, two cycles after a change
    uint32_t room = 0;
    for (unsigned c = 0; c < CHANNELS; ++c)
        if (used_history_[1][c] + CAN_FRAME_WORDS_MAX <= settings_.can_limit_words)
            room |= 1u << c;
    top->uplink_room = room;
    top->uplink_ready = random_.chance(settings_.can_ready);
    top->flexray_ready = random_.chance(settings_.flexray_ready);

    // Register requests
    if (!register_active_ && !registers_.empty()) {
        register_active_ = true;
        register_start_ = cycle_;
    }
    top->reg_req = register_active_;
    if (register_active_) {
        top->reg_write = registers_.front().write;
        top->reg_addr = registers_.front().address;
        top->reg_wdata = registers_.front().data;
    }
}

void Bench::observe()
{
    auto* top = dut_.get();
    auto* root = top->rootp;

    // Stream handshakes
    for (unsigned u = 0; u < 2; ++u) {
        if (!(top->rx_valid[u] && top->rx_ready[u]))
            continue;
        Frame& frame = frames_[u].front();
        if (top->rx_last[u]) {
            frames_[u].pop_front();
            word_[u] = 0;
            available_at_[u] = cycle_ + 1 + FRAME_OVERHEAD_CYCLES;
        } else {
            word_[u]++;
        }
        (void)frame;
    }

    // FlexRay room answer for the buffer on the query port
    unsigned query = top->flexray_query_cluster << 5 | top->flexray_query_buffer;
    if (!flexray_room_.count(query))
        flexray_room_[query] = true;
    top->flexray_query_room = flexray_room_[query];
    top->eval();

    // Decisions: a grant starts the next output frame, a refusal drops the head entry of that lane
    if (root->gw_downstream__DOT__decision_valid) {
        unsigned lane = root->gw_downstream__DOT__decision_lane;
        unsigned destination = (root->gw_downstream__DOT__decision_flexray ? 0x80u : 0u) |
                               root->gw_downstream__DOT__decision_destination;
        bool room = root->gw_downstream__DOT__decision_room;
        if (room) {
            grants_.push_back({lane, destination});
        } else {
            auto& queue = expected_[lane][destination];
            if (queue.empty())
                fail("accepted_entries_delivered", "entry dropped that the model does not accept");
            else
                queue.pop_front();
            dropped_++;
            if (destination < 0x80) {
                dropped_decided_[destination]++;
                if (used_history_[1][destination] + CAN_FRAME_WORDS_MAX <= settings_.can_limit_words)
                    fail("can_room_respected", "CAN entry dropped while its channel had room");
                model_counters_[9]++;
            } else {
                model_counters_[11]++;
            }
        }
    }
    for (unsigned c = 0; c < CHANNELS; ++c)
        if ((top->uplink_dropped >> c) & 1)
            dropped_pulses_[c]++;

    // Output words
    bool can_take = top->uplink_valid && top->uplink_ready;
    bool flexray_take = top->flexray_valid && top->flexray_ready;
    if (can_take || flexray_take) {
        frame_words_.push_back(can_take ? top->uplink_data : top->flexray_data);
        bool last = can_take ? top->uplink_last : top->flexray_last;
        if (last) {
            unsigned destination = can_take ? top->uplink_channel
                                            : 0x80u | top->flexray_cluster << 5 | top->flexray_buffer;
            bool cut = flexray_take && top->flexray_cut;
            if (grants_.empty()) {
                fail("accepted_entries_delivered", "frame without a grant");
            } else {
                auto [lane, granted] = grants_.front();
                grants_.pop_front();
                auto& queue = expected_[lane][destination];
                if (granted != destination)
                    fail("accepted_entries_delivered", "frame at another destination than granted");
                else if (queue.empty())
                    fail("accepted_entries_delivered", "frame that the model does not accept");
                else {
                    const Expected& expected = queue.front();
                    if (expected.cut != cut)
                        fail("accepted_entries_delivered", "cut flag differs from the model");
                    else if (!cut && expected.words != frame_words_) {
                        std::string text = "frame words differ from the model, destination " +
                                           std::to_string(destination) + ":";
                        for (size_t w = 0; w < std::max(expected.words.size(), frame_words_.size()); ++w) {
                            char item[64];
                            std::snprintf(item, sizeof item, " %016llx/%016llx",
                                          (unsigned long long)(w < frame_words_.size() ? frame_words_[w] : 0),
                                          (unsigned long long)(w < expected.words.size() ? expected.words[w] : 0));
                            text += item;
                        }
                        fail("accepted_entries_delivered", text);
                    }
                    else if (cut && expected.words[0] != frame_words_[0])
                        fail("accepted_entries_delivered", "cut frame header differs from the model");
                    queue.pop_front();
                }
            }
            delivered_++;
            if (can_take) {
                model_counters_[8]++;
                used_[destination] += frame_words_.size();
                held_[destination].push_back(frame_words_.size());
                if (used_[destination] > settings_.can_limit_words)
                    fail("can_room_respected", "uplink share of channel " + std::to_string(destination) +
                                                   " overrun");
            } else if (!cut) {
                model_counters_[10]++;
            }
            frame_words_.clear();
        }
    }

    // Release CAN frames as the bus sends them
    for (unsigned c = 0; c < CHANNELS; ++c) {
        if (held_[c].empty() || cycle_ < next_release_[c])
            continue;
        used_[c] -= held_[c].front();
        held_[c].pop_front();
        next_release_[c] = cycle_ + settings_.can_drain_cycles;
    }
    for (unsigned c = 0; c < CHANNELS; ++c) {
        used_history_[1][c] = used_history_[0][c];
        used_history_[0][c] = used_[c];
    }

    // FlexRay room changes now and then
    if (settings_.flexray_room < 1.0 && random_.chance(0.05)) {
        unsigned buffer = random_.below(128);
        flexray_room_[buffer] = random_.chance(settings_.flexray_room);
    }

    // Register answers
    if (register_active_ && top->reg_ack) {
        RegisterOp op = registers_.front();
        registers_.pop_front();
        register_active_ = false;
        unsigned latency = cycle_ - register_start_;
        if (op.purpose == "command" && latency > register_worst_)
            register_worst_ = latency;
        if (op.write && top->reg_error)
            fail("table_writes_during_traffic", "table write refused: " + op.purpose);
        if (op.purpose == "counter")
            counter_reads_.push_back(top->reg_rdata);
    }
}

void Bench::tick()
{
    auto* top = dut_.get();
    drive();
    top->core_clk = 0;
    top->eval();
    observe();
    top->core_clk = 1;
    top->eval();
    cycle_++;

    // Track the MAC FIFO backlog: words of committed frames not yet read
    for (unsigned u = 0; u < 2; ++u) {
        unsigned backlog = 0;
        for (size_t n = 0; n < frames_[u].size(); ++n)
            if (frames_[u][n].commit <= cycle_)
                backlog += frames_[u][n].words.size() + 5 - (n == 0 ? word_[u] : 0);
        if (backlog > backlog_peak_[u])
            backlog_peak_[u] = backlog;
    }
}

void Bench::finish_counters()
{
    for (unsigned n = 0; n < 12; ++n)
        registers_.push_back({false, uint16_t(0x10 + 4 * n), 0, "counter"});
    uint64_t limit = cycle_ + 2000;
    while ((!registers_.empty() || register_active_) && cycle_ < limit)
        tick();
    const char* names[12] = {"CONTAINERS0", "CONTAINERS1", "ENTRIES0", "ENTRIES1", "MISSES0", "MISSES1",
                             "MALFORMED0", "MALFORMED1", "CAN_FRAMES", "CAN_DROPPED", "FLEXRAY_FRAMES",
                             "FLEXRAY_DROPPED"};
    if (counter_reads_.size() != 12) {
        fail("counters_match_model", "counter reads not answered");
        return;
    }
    for (unsigned n = 0; n < 12; ++n) {
        if (counter_reads_[n] != uint32_t(model_counters_[n]))
            fail("counters_match_model", std::string(names[n]) + " " + std::to_string(counter_reads_[n]) +
                                             ", model " + std::to_string(model_counters_[n]));
    }
    std::printf("  counters:");
    for (unsigned n = 0; n < 12; ++n)
        std::printf(" %s=%u", names[n], counter_reads_[n]);
    std::printf("\n");
}

int Bench::run()
{
    auto* top = dut_.get();
    std::printf("scenario %s\n", settings_.name.c_str());

    // Reset
    top->core_rst_n = 0;
    top->core_clk = 0;
    top->eval();
    top->core_rst_n = 1;
    top->eval();

    // Build the table image with the model and write it through the register window
    make_routes();
    std::vector<RouteEntry> entries;
    for (const Route& route : routes_)
        entries.push_back({downstream_entry_key(route.uplink, route.sample), route.result});
    RouteBuild build = build_downstream_table(entries);
    if (!build.ok) {
        std::printf("  FAIL table build: %s\n", build.error.c_str());
        return 1;
    }
    table_ = build.table;
    std::set<uint64_t> old_keys;
    for (const RouteEntry& entry : entries)
        old_keys.insert(entry.key);

    // Wait for the clear, then write the table
    for (unsigned n = 0; n < 1100; ++n)
        tick();
    queue_table_writes(entries, table_, false, {});
    std::printf("  writing %zu table registers\n", registers_.size());
    while (!registers_.empty() || register_active_)
        tick();

    // Make the traffic, at line rate or with gaps
    // Add the later routes to free buckets only, so that no entry in use moves while the writes go on
    RouteBuild later_build = build;
    std::vector<Route> placed;
    for (const Route& route : late_routes_) {
        uint64_t key = downstream_entry_key(route.uplink, route.sample);
        RouteWord& first = later_build.table.first[route_hash1(key)];
        RouteWord& second = later_build.table.second[route_hash2(key)];
        RouteWord& slot = !first.valid ? first : second;
        if (slot.valid)
            continue;
        slot = RouteWord{true, key, route.result};
        placed.push_back(route);
    }
    late_routes_ = placed;
    std::vector<RouteEntry> later = entries;

    uint64_t start_ns = cycle_ * 20;
    for (unsigned phase = 0; phase < (settings_.table_writes ? 2u : 1u); ++phase) {
        if (phase == 1) {
            // Use the new routes only once their writes are done
            while (!registers_.empty() || register_active_)
                tick();
            table_ = later_build.table;
            routes_.insert(routes_.end(), late_routes_.begin(), late_routes_.end());
            start_ns = cycle_ * 20;
        }
        for (unsigned u = 0; u < 2; ++u)
            wire_ns_[u] = start_ns;
        for (unsigned n = 0; n < settings_.frames; ++n) {
            for (unsigned u = 0; u < 2; ++u) {
                Frame frame;
                Bytes payload = make_container(u, frame);
                frame.length = payload.size();
                Bytes padded = payload;
                padded.resize((payload.size() + 3) & ~size_t{3}, 0);
                for (size_t w = 0; w < padded.size(); w += 4)
                    frame.words.push_back(uint32_t(padded[w]) | uint32_t(padded[w + 1]) << 8 |
                                          uint32_t(padded[w + 2]) << 16 | uint32_t(padded[w + 3]) << 24);
                if (frame.cut_word != NO_CUT && frame.cut_word >= frame.words.size())
                    frame.cut_word = NO_CUT;
                uint64_t wire = settings_.saturated ? 0 : (payload.size() + 8 + 14 + 4 + 12) * 8;
                if (!settings_.line_rate && !settings_.saturated)
                    wire += random_.below(4000);
                wire_ns_[u] += wire;
                frame.commit = (wire_ns_[u] + 19) / 20;
                expect_container(u, payload, frame.cut_word);
                frames_[u].push_back(frame);
            }
        }
        if (phase == 0 && settings_.table_writes) {
            queue_table_writes(later, later_build.table, true, old_keys);
            std::printf("  writing %zu table registers during traffic\n", registers_.size());
        }

        // Run until every stream is empty
        uint64_t limit = cycle_ + 200000 + settings_.frames * 4000;
        while ((!frames_[0].empty() || !frames_[1].empty()) && cycle_ < limit)
            tick();
    }
    for (unsigned n = 0; n < 3000; ++n)
        tick();

    // Every accepted entry came out or was dropped for room
    unsigned left = 0;
    for (unsigned u = 0; u < 2; ++u)
        for (auto& [destination, queue] : expected_[u])
            left += queue.size();
    if (left)
        fail("accepted_entries_delivered", std::to_string(left) + " accepted entries never came out");
    if (!frames_[0].empty() || !frames_[1].empty())
        fail("accepted_entries_delivered", "streams not drained");
    for (unsigned c = 0; c < CHANNELS; ++c)
        if (dropped_pulses_[c] != dropped_decided_[c])
            fail("can_room_respected", "uplink_dropped pulses differ from drops on channel " + std::to_string(c));

    // Line rate: no accepted entry lost and no uplink FIFO overflow
    if (settings_.line_rate) {
        for (unsigned u = 0; u < 2; ++u) {
            std::printf("  uplink %u: MAC FIFO backlog peak %u words of %u\n", u, backlog_peak_[u], MAC_FIFO_WORDS);
            if (backlog_peak_[u] > MAC_FIFO_WORDS)
                fail("dr5_downstream_line_rate_unit", "MAC receive FIFO would overflow on uplink " +
                                                          std::to_string(u));
        }
        if (dropped_ || left)
            fail("dr5_downstream_line_rate_unit", "accepted entries lost at line rate");
    }
    if (settings_.table_writes) {
        std::printf("  slowest table write %u cycles\n", register_worst_);
        if (register_worst_ > 40)
            fail("table_writes_during_traffic", "table write took " + std::to_string(register_worst_) + " cycles");
    }

    finish_counters();
    std::printf("  %llu cycles, %llu accepted entries, %llu delivered, %llu dropped for room\n",
                (unsigned long long)cycle_, (unsigned long long)accepted_, (unsigned long long)delivered_,
                (unsigned long long)dropped_);

    int failed = 0;
    for (const char* check : CHECKS) {
        if (failures_.count(check)) {
            std::printf("  check %-32s FAILED (%d)\n", check, failures_[check]);
            failed++;
        }
    }
    return failed;
}

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    std::string scenario = argc > 1 ? argv[1] : "all";
    uint64_t seed = argc > 2 ? std::strtoull(argv[2], nullptr, 0) : 1;

    std::vector<Settings> all;
    {
        Settings s;
        s.name = "dr5_line_rate";
        s.frames = 40;
        s.line_rate = true;
        s.four_byte_entries = true;
        s.hit_rate = 1.0 / 16;
        all.push_back(s);
    }
    {
        Settings s;
        s.name = "mixed";
        s.frames = 150;
        s.fault_rate = 0.3;
        s.can_ready = 0.7;
        s.flexray_ready = 0.7;
        s.flexray_room = 0.7;
        all.push_back(s);
    }
    {
        Settings s;
        s.name = "can_room";
        s.frames = 80;
        s.hit_rate = 0.8;
        s.can_limit_words = 30;
        s.can_drain_cycles = 300;
        s.can_ready = 0.8;
        all.push_back(s);
    }
    {
        Settings s;
        s.name = "table_writes";
        s.frames = 60;
        s.line_rate = true;
        s.hit_rate = 0.5;
        s.table_writes = true;
        all.push_back(s);
    }

    {
        Settings s;
        s.name = "table_writes_saturated";
        s.frames = 30;
        s.saturated = true;
        s.four_byte_entries = true;
        s.hit_rate = 0.2;
        s.table_writes = true;
        all.push_back(s);
    }

    int failed = 0;
    bool ran = false;
    for (const Settings& settings : all) {
        if (scenario != "all" && scenario != settings.name)
            continue;
        ran = true;
        Bench bench(settings, seed);
        failed += bench.run();
    }
    if (!ran) {
        std::printf("unknown scenario %s\n", scenario.c_str());
        return 2;
    }
    std::printf(failed ? "DOWNSTREAM TEST FAILED\n" : "DOWNSTREAM TEST PASSED\n");
    return failed ? 1 : 0;
}
