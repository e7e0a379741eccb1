// Trace unit testbench

#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vgw_trace.h"
#include "gwmodel/trace.h"
#include "sdram_model.h"
#include "verilated.h"

using gwmodel::Bytes;
using gwmodel::TraceRecord;

namespace {

// Clocks, with the core clock 150 ppm slow against the SDRAM clock
constexpr uint64_t SDRAM_PERIOD_PS = 10000;
constexpr uint64_t CORE_PERIOD_PS = 20003;

// Registers of the trace window
constexpr uint16_t CONTROL = 0x00;
constexpr uint16_t TRIGGER = 0x04;
constexpr uint16_t AFTER_TRIGGER = 0x08;
constexpr uint16_t RING_START = 0x0C;
constexpr uint16_t RING_END = 0x10;
constexpr uint16_t STATUS = 0x14;
constexpr uint16_t WRITE_PAGE = 0x18;
constexpr uint16_t PAGE_COUNT = 0x1C;
constexpr uint16_t RECORDS = 0x20;
constexpr uint16_t DROPPED = 0x24;

constexpr uint32_t STATUS_RUNNING = 1u << 0;
constexpr uint32_t STATUS_TRIGGERED = 1u << 1;
constexpr uint32_t STATUS_STOPPED = 1u << 2;
constexpr uint32_t STATUS_COMPLETE = 1u << 3;
constexpr uint32_t STATUS_INITIALIZED = 1u << 4;

constexpr double OCCUPANCY_LIMIT = 0.70;

// The simulation build waits 20 us after power-up
SdramTiming simulation_timing()
{
    SdramTiming timing;
    timing.power_up = 2000;
    return timing;
}

struct Options {
    std::string name = "full_rate";
    std::string bad;
    unsigned seed = 1;
};

struct Sent {
    TraceRecord record;
    std::vector<uint64_t> words;
    uint64_t first_ps = 0;
    uint64_t last_ps = 0;
    bool offered_running = false;
};

struct PageRead {
    unsigned page = 0;
    Bytes bytes;
};

uint64_t get(const Bytes& bytes, size_t position, unsigned size)
{
    uint64_t value = 0;
    for (unsigned i = 0; i < size; ++i)
        value = value << 8 | bytes[position + i];
    return value;
}

class Bench {
public:
    explicit Bench(const Options& options)
        : options_(options), random_(options.seed), model_(simulation_timing())
    {
        next_sdram_ps_ = SDRAM_PERIOD_PS / 2 + (options.seed * 1237u) % SDRAM_PERIOD_PS;
        top_ = std::make_unique<Vgw_trace>();
        top_->core_rst_n = 0;
        top_->sdram_rst_n = 0;
        top_->eval();
    }

    // Report a check and count failures
    void check(bool ok, const char* name, const char* format, ...)
    {
        char text[512];
        va_list arguments;
        va_start(arguments, format);
        vsnprintf(text, sizeof text, format, arguments);
        va_end(arguments);
        printf("%s %s: %s\n", ok ? "check" : "ERROR", name, text);
        if (!ok)
            ++failures_;
    }

    int failures() const { return failures_; }
    uint64_t now() const { return now_ps_; }
    uint64_t core_cycles() const { return core_cycles_; }
    SdramModel& model() { return model_; }

    // Advance to the next clock edge of either domain
    void step()
    {
        // Stop a run that hangs
        if (now_ps_ > 100000000000ull) {
            check(false, "simulation_time", "more than 100 ms simulated");
            printf("CASE %s: FAIL\n", options_.name.c_str());
            exit(1);
        }
        uint64_t next = std::min(next_core_ps_, next_sdram_ps_);
        now_ps_ = next;
        if (next_sdram_ps_ == next) {
            if (sdram_high_)
                sdram_fall();
            else
                sdram_rise();
            sdram_high_ = !sdram_high_;
            next_sdram_ps_ += SDRAM_PERIOD_PS / 2;
        }
        if (next_core_ps_ == next) {
            if (core_high_)
                core_fall();
            else
                core_rise();
            core_high_ = !core_high_;
            next_core_ps_ += core_high_ ? CORE_PERIOD_PS / 2 : CORE_PERIOD_PS - CORE_PERIOD_PS / 2;
        }
        if (model_.errors().size() > reported_model_errors_) {
            for (size_t i = reported_model_errors_; i < model_.errors().size(); ++i)
                check(false, "sdram_model", "%s", model_.errors()[i].c_str());
            reported_model_errors_ = model_.errors().size();
        }
    }

    void run_ns(uint64_t ns)
    {
        uint64_t end = now_ps_ + ns * 1000;
        while (now_ps_ < end)
            step();
    }

    void run_core_cycles(uint64_t cycles)
    {
        uint64_t end = core_cycles_ + cycles;
        while (core_cycles_ < end)
            step();
    }

    // Both domains out of reset and the SDRAM initialized
    void start()
    {
        run_ns(200);
        top_->core_rst_n = 1;
        run_ns(100);
        release_sdram_ = true;
        uint64_t limit = now_ps_ + 1000000000ull;
        while (!model_.initialized() && now_ps_ < limit)
            step();
        check(model_.initialized(), "initialization", "SDRAM initialized after %.1f us", now_ps_ * 1e-6);
        run_ns(1000);
    }

    // Register access, one at a time, as the host bridge does
    uint32_t access(bool write, uint16_t address, uint32_t data, bool* error = nullptr)
    {
        reg_pending_ = true;
        reg_done_ = false;
        reg_write_ = write;
        reg_address_ = address;
        reg_data_ = data;
        uint64_t limit = core_cycles_ + 256;
        while (!reg_done_ && core_cycles_ < limit)
            step();
        if (!reg_done_)
            check(false, "register_answer", "no answer from offset 0x%04x", address);
        if (error)
            *error = reg_error_;
        else if (reg_error_)
            check(false, "register_error", "offset 0x%04x %s refused", address, write ? "write" : "read");
        return reg_result_;
    }

    uint32_t read(uint16_t address, bool* error = nullptr) { return access(false, address, 0, error); }
    void write(uint16_t address, uint32_t data, bool* error = nullptr) { access(true, address, data, error); }

    // Record source at a rate in words per core cycle
    void set_rate(double words_per_cycle) { rate_ = words_per_cycle; }
    void set_long_records(bool value) { long_records_ = value; }
    const std::vector<Sent>& sent() const { return sent_; }
    void mark_running(bool value) { source_running_ = value; }

    // Page reader: one page every interval, or back to back
    void set_read_interval(uint64_t sdram_cycles) { read_interval_ = sdram_cycles; }
    void set_read_target(unsigned page) { read_target_ = page; }
    const std::vector<PageRead>& pages_read() const { return pages_read_; }
    void clear_pages_read() { pages_read_.clear(); }

    Bytes read_page(unsigned page)
    {
        size_t before = pages_read_.size();
        queued_reads_.push_back(page);
        uint64_t limit = now_ps_ + 2000000000ull;
        while (pages_read_.size() == before && now_ps_ < limit)
            step();
        if (pages_read_.size() == before) {
            check(false, "page_read", "page %u never returned", page);
            return Bytes(1024, 0);
        }
        return pages_read_.back().bytes;
    }

    // Reset the SDRAM domain alone
    void assert_sdram_reset()
    {
        top_->sdram_rst_n = 0;
        top_->eval();
        sdram_reset_pending_ = true;
    }

    void release_sdram_reset_with_access(unsigned read_page_number)
    {
        release_sdram_ = true;
        access_after_release_ = true;
        first_cycle_read_ = read_page_number;
    }

    void set_trigger_pin(bool level)
    {
        top_->trigger_in = level;
        top_->eval();
    }

    unsigned trigger_pulses() const { return trigger_pulses_; }
    unsigned trigger_pulse_cycles() const { return trigger_pulse_width_; }
    uint64_t released_ps() const { return released_ps_; }
    uint64_t first_cycle_record_ps() const { return first_cycle_record_ps_; }
    bool first_cycle_read_done() const { return first_cycle_read_words_ == 128 && first_cycle_read_last_; }
    uint64_t read_accept_cycle() const { return first_read_accept_cycle_; }

private:
    void core_rise()
    {
        // Sample the ports before the edge
        bool taken = top_->record_valid && top_->record_ready;
        bool acked = top_->reg_ack;
        uint32_t rdata = top_->reg_rdata;
        bool error = top_->reg_error;
        if (top_->trigger_out) {
            ++trigger_width_now_;
        } else if (trigger_width_now_) {
            ++trigger_pulses_;
            trigger_pulse_width_ = trigger_width_now_;
            trigger_width_now_ = 0;
        }

        top_->core_clk = 1;
        top_->eval();
        ++core_cycles_;

        // Registers
        if (reg_pending_ && acked && top_->reg_req) {
            reg_result_ = rdata;
            reg_error_ = error;
            reg_done_ = true;
            reg_pending_ = false;
        }
        top_->reg_req = reg_pending_;
        top_->reg_write = reg_write_;
        top_->reg_addr = reg_address_;
        top_->reg_wdata = reg_data_;

        // Records
        if (taken) {
            Sent& current = sent_.back();
            if (word_index_ == 0)
                current.first_ps = now_ps_;
            if (++word_index_ == current.words.size()) {
                current.last_ps = now_ps_;
                word_index_ = 0;
                in_record_ = false;
            }
        }
        tokens_ = std::min(tokens_ + rate_, 80.0);
        if (!in_record_ && rate_ > 0 && (tokens_ >= 8.0 || access_after_release_core_)) {
            sent_.push_back(make_record());
            sent_.back().offered_running = source_running_;
            in_record_ = true;
            if (access_after_release_core_) {
                first_cycle_record_ps_ = now_ps_;
                access_after_release_core_ = false;
            }
        }
        if (in_record_) {
            top_->record_valid = 1;
            top_->record_data = sent_.back().words[word_index_];
            top_->record_last = word_index_ + 1 == sent_.back().words.size();
            tokens_ -= 1.0;
        } else {
            top_->record_valid = 0;
        }
        top_->eval();
    }

    void core_fall()
    {
        top_->core_clk = 0;
        top_->eval();
    }

    void sdram_rise()
    {
        // Let the device take the pins of this cycle
        // Its edge stands for the SDRAM clock 270 degrees after the output register's edge, as in the prototype
        // shell, so the column that it drives from tAC after this edge to tOH after the next one is on DQ at the
        // input register's next edge.
        if (sdram_reset_pending_ && !io_pins_.cke) {
            model_.controller_reset();
            sdram_reset_pending_ = false;
        }
        model_.clock(io_pins_);
        uint16_t pin_dq = dq_pins_;
        dq_pins_ = model_.driving() ? model_.output() : static_cast<uint16_t>(random_());

        // Sample the ports before the edge
        bool read_taken = top_->page_read_valid && top_->page_read_ready;
        bool word = top_->page_word_valid;
        uint64_t data = top_->page_word;
        bool last = top_->page_word_last;

        SdramPins next;
        next.cke = top_->sdram_cke;
        next.cs_n = top_->sdram_cs_n;
        next.ras_n = top_->sdram_ras_n;
        next.cas_n = top_->sdram_cas_n;
        next.we_n = top_->sdram_we_n;
        next.ba = top_->sdram_ba;
        next.a = top_->sdram_a;
        next.dqm = top_->sdram_dqm;
        next.dq = top_->sdram_dq_out;
        next.dq_driven = top_->sdram_dq_oe;

        top_->sdram_dq_in = dq_in_q_;
        top_->sdram_clk = 1;
        top_->eval();
        ++sdram_cycles_;

        // Shell I/O registers
        io_pins_ = next;
        dq_in_q_ = pin_dq;
        top_->sdram_dq_in = dq_in_q_;

        // Page reads
        if (read_taken) {
            reading_ = true;
            read_words_.clear();
            top_->page_read_valid = 0;
            if (first_cycle_read_pending_) {
                first_read_accept_cycle_ = model_.cycle();
                first_cycle_read_active_ = true;
                first_cycle_read_pending_ = false;
            }
        }
        if (word && reading_) {
            read_words_.push_back(data);
            if (first_cycle_read_active_)
                ++first_cycle_read_words_;
            if (last || read_words_.size() > 128) {
                PageRead page;
                page.page = read_page_;
                for (uint64_t value : read_words_)
                    for (unsigned b = 0; b < 8; ++b)
                        page.bytes.push_back(static_cast<uint8_t>(value >> (8 * b)));
                if (first_cycle_read_active_) {
                    first_cycle_read_last_ = last;
                    first_cycle_read_active_ = false;
                } else {
                    pages_read_.push_back(page);
                }
                reading_ = false;
            }
        }
        if (!reading_ && !top_->page_read_valid) {
            if (!queued_reads_.empty()) {
                read_page_ = queued_reads_.front();
                queued_reads_.pop_front();
                top_->page_read_valid = 1;
                top_->page_read_page = read_page_;
            } else if (read_interval_ && sdram_cycles_ >= next_read_cycle_) {
                read_page_ = read_target_;
                next_read_cycle_ = sdram_cycles_ + read_interval_;
                top_->page_read_valid = 1;
                top_->page_read_page = read_page_;
            }
        }
        top_->eval();
    }

    void sdram_fall()
    {
        top_->sdram_clk = 0;
        top_->eval();
        if (release_sdram_) {
            release_sdram_ = false;
            top_->sdram_rst_n = 1;
            released_ps_ = now_ps_;
            if (access_after_release_) {
                // Request a page read and offer a record in the first cycle of each clock after the release
                access_after_release_ = false;
                access_after_release_core_ = true;
                first_cycle_read_pending_ = true;
                reading_ = false;
                top_->page_read_valid = 1;
                top_->page_read_page = first_cycle_read_;
            }
            top_->eval();
        }
    }

    Sent make_record()
    {
        Sent sent;
        TraceRecord& record = sent.record;
        record.timestamp = ++timestamp_ * 7 + (random_() & 3);
        record.source = random_() % 25;
        record.transmitted = random_() & 1;
        record.state_record = (random_() & 15) == 0;
        record.status = static_cast<uint16_t>(random_());
        record.id = static_cast<uint32_t>(random_());
        unsigned kind = random_() % 10;
        unsigned length = kind < 5 ? 8 : kind < 7 ? 2 : kind < 9 ? random_() % 65 : 64 + random_() % 191;
        if (long_records_)
            length = 200 + random_() % 55;
        for (unsigned i = 0; i < length; ++i)
            record.payload.push_back(static_cast<uint8_t>(random_()));
        Bytes bytes = gwmodel::format_trace_record(record);
        for (size_t w = 0; w < bytes.size(); w += 8) {
            uint64_t value = 0;
            for (unsigned b = 0; b < 8; ++b)
                value |= uint64_t{bytes[w + b]} << (8 * b);
            sent.words.push_back(value);
        }
        return sent;
    }

    const Options& options_;
    std::mt19937 random_;
    std::unique_ptr<Vgw_trace> top_;
    SdramModel model_;
    int failures_ = 0;
    size_t reported_model_errors_ = 0;

    uint64_t now_ps_ = 0;
    uint64_t next_core_ps_ = CORE_PERIOD_PS / 2;
    uint64_t next_sdram_ps_ = 0;
    bool core_high_ = false;
    bool sdram_high_ = false;
    uint64_t core_cycles_ = 0;
    uint64_t sdram_cycles_ = 0;

    SdramPins io_pins_;
    uint16_t dq_in_q_ = 0;
    uint16_t dq_pins_ = 0;  // DQ as driven since the device's last edge
    bool release_sdram_ = false;
    bool sdram_reset_pending_ = false;
    uint64_t released_ps_ = 0;

    bool reg_pending_ = false;
    bool reg_done_ = false;
    bool reg_write_ = false;
    uint16_t reg_address_ = 0;
    uint32_t reg_data_ = 0;
    uint32_t reg_result_ = 0;
    bool reg_error_ = false;

    double rate_ = 0.0;
    double tokens_ = 0.0;
    bool long_records_ = false;
    bool source_running_ = false;
    bool in_record_ = false;
    size_t word_index_ = 0;
    uint64_t timestamp_ = 0;
    std::vector<Sent> sent_;

    uint64_t read_interval_ = 0;
    uint64_t next_read_cycle_ = 0;
    unsigned read_target_ = 0;
    unsigned read_page_ = 0;
    bool reading_ = false;
    std::vector<uint64_t> read_words_;
    std::deque<unsigned> queued_reads_;
    std::vector<PageRead> pages_read_;

    bool access_after_release_ = false;
    bool access_after_release_core_ = false;
    uint64_t first_cycle_record_ps_ = 0;
    bool first_cycle_read_pending_ = false;
    bool first_cycle_read_active_ = false;
    unsigned first_cycle_read_ = 0;
    unsigned first_cycle_read_words_ = 0;
    bool first_cycle_read_last_ = false;
    uint64_t first_read_accept_cycle_ = 0;

    unsigned trigger_width_now_ = 0;
    unsigned trigger_pulses_ = 0;
    unsigned trigger_pulse_width_ = 0;
};

// Ring settings and the registers read after a capture
struct Ring {
    unsigned start = 0;
    unsigned end = 0;
    unsigned size() const { return end - start + 1; }
};

struct Outcome {
    uint32_t status = 0;
    uint32_t page_count = 0;
    uint32_t write_page = 0;
    uint32_t records = 0;
    uint32_t dropped = 0;
    unsigned final_fill() const { return (status >> 16) & 0x7FF; }
};

bool wait_complete(Bench& bench, uint64_t limit_cycles)
{
    uint64_t end = bench.core_cycles() + limit_cycles;
    while (bench.core_cycles() < end) {
        if (bench.read(STATUS) & STATUS_COMPLETE)
            return true;
        bench.run_core_cycles(50);
    }
    return false;
}

Outcome read_outcome(Bench& bench)
{
    Outcome outcome;
    outcome.status = bench.read(STATUS);
    outcome.page_count = bench.read(PAGE_COUNT);
    outcome.write_page = bench.read(WRITE_PAGE);
    outcome.records = bench.read(RECORDS);
    outcome.dropped = bench.read(DROPPED);
    printf("registers: status 0x%08x, pages %u, write page %u, records %u, dropped %u, final fill %u\n",
           outcome.status, outcome.page_count, outcome.write_page, outcome.records, outcome.dropped,
           outcome.final_fill());
    return outcome;
}

// Read the ring through the page port and decode it from the oldest complete page
gwmodel::TraceParse decode_ring(Bench& bench, const Ring& ring, const Outcome& outcome, uint32_t* first_sequence)
{
    unsigned count = std::min<uint32_t>(outcome.page_count, ring.size());
    unsigned oldest = outcome.page_count > ring.size() ? outcome.write_page : ring.start;
    std::vector<Bytes> pages;
    for (unsigned i = 0; i < count; ++i) {
        unsigned page = ring.start + (oldest - ring.start + i) % ring.size();
        Bytes bytes = bench.read_page(page);
        if (bench.failures() > 20)
            break;
        if (i + 1 == count && outcome.final_fill() < 1024)
            bytes.resize(outcome.final_fill());
        pages.push_back(bytes);
    }
    *first_sequence = pages.empty() ? 0 : static_cast<uint32_t>(get(pages.front(), 4, 4));
    printf("ring: %u pages from page %u, oldest sequence %u\n", count, oldest, *first_sequence);
    return gwmodel::parse_trace_pages(pages);
}

// Records of a capture as the model pages them
std::vector<TraceRecord> records_of(const std::vector<const Sent*>& list)
{
    std::vector<TraceRecord> records;
    for (const Sent* sent : list)
        records.push_back(sent->record);
    return records;
}

// Compare the decoded ring with the tail of the expected records that starts in its oldest page
void check_ring(Bench& bench, const gwmodel::TraceParse& parse, const std::vector<TraceRecord>& expected,
                uint32_t first_sequence, const Options& options)
{
    bench.check(parse.ok, "ring_parse", "%s", parse.ok ? "pages parse" : parse.error.c_str());
    std::vector<Bytes> pages = gwmodel::trace_pages(expected, 0);

    // The model's pages give the records that start in the surviving pages
    size_t skip = 0;
    if (first_sequence > 0 && first_sequence < pages.size()) {
        std::vector<Bytes> tail(pages.begin() + first_sequence, pages.end());
        gwmodel::TraceParse tail_parse = gwmodel::parse_trace_pages(tail);
        skip = expected.size() - tail_parse.records.size();
    }
    std::vector<TraceRecord> wanted(expected.begin() + static_cast<long>(skip), expected.end());
    if (options.bad == "ring" && !wanted.empty())
        wanted.back().payload.push_back(0);
    bool same = parse.records == wanted;
    size_t first_difference = 0;
    while (first_difference < std::min(parse.records.size(), wanted.size()) &&
           parse.records[first_difference] == wanted[first_difference])
        ++first_difference;
    bench.check(same, "ring_records", "%zu records decoded, %zu expected from sequence %u, first difference at %zu",
                parse.records.size(), wanted.size(), first_sequence, first_difference);
}

// Pages read while the capture ran must match the model's page of the same sequence
void check_pages_read(Bench& bench, const std::vector<PageRead>& reads, const std::vector<TraceRecord>& expected,
                      const Options& options)
{
    std::vector<Bytes> pages = gwmodel::trace_pages(expected, 0);
    unsigned compared = 0;
    unsigned wrong = 0;
    for (const PageRead& read : reads) {
        if (read.bytes.size() != 1024 || get(read.bytes, 0, 2) != 0x5452)
            continue;
        uint32_t sequence = static_cast<uint32_t>(get(read.bytes, 4, 4));
        if (sequence >= pages.size())
            continue;
        Bytes want = pages[sequence];
        want.resize(1024, 0);
        if (options.bad == "page" && compared == 3)
            want[100] ^= 1;
        ++compared;
        if (read.bytes != want) {
            if (++wrong < 4)
                printf("page %u sequence %u differs\n", read.page, sequence);
        }
    }
    bench.check(compared >= 20 && wrong == 0, "pages_during_capture", "%u pages read during the capture compared, %u differ",
                compared, wrong);
}

void program_ring(Bench& bench, const Ring& ring)
{
    bench.write(RING_START, ring.start);
    bench.write(RING_END, ring.end);
}

std::vector<const Sent*> kept_records(const Bench& bench, uint64_t from_ps, uint64_t to_ps)
{
    std::vector<const Sent*> list;
    for (const Sent& sent : bench.sent())
        if (sent.last_ps && sent.first_ps >= from_ps && sent.last_ps <= to_ps)
            list.push_back(&sent);
    return list;
}

// Check where the capture stopped against the bytes after the trigger
void check_stop(Bench& bench, const std::vector<const Sent*>& kept, uint64_t trigger_ps, uint64_t window_ps,
                uint32_t after, const Options& options)
{
    if (options.bad == "stop")
        after -= 300;
    // Records ending within the window around the trigger may count either way
    bool fits = false;
    for (int include_window = 0; include_window < 2 && !fits; ++include_window) {
        uint64_t bytes = 0;
        uint64_t before_last = 0;
        for (const Sent* sent : kept) {
            bool counts = sent->last_ps > trigger_ps + window_ps || (include_window && sent->last_ps > trigger_ps);
            if (counts) {
                before_last = bytes;
                bytes += 8 * sent->words.size();
            }
        }
        fits = bytes >= after && before_last < after;
        if (after == 0)
            fits = bytes <= 8 * 34;
        printf("stop: %llu bytes after the trigger (%llu before the last record), %u programmed\n",
               static_cast<unsigned long long>(bytes), static_cast<unsigned long long>(before_last), after);
    }
    bench.check(fits, "stop_after_trigger", "capture stopped at the end of the record that reached %u bytes", after);
}

// Full trace rate with concurrent page reads, a wrapping ring, software trigger and stop
void case_full_rate(Bench& bench, const Options& options)
{
    Ring ring{100, 147};
    const uint32_t after = 3000;
    bench.start();
    program_ring(bench, ring);
    bench.write(AFTER_TRIGGER, after);
    bench.write(CONTROL, 1);

    // Records at 400 Mbit/s: 0.125 words per core cycle, one page read per 17.07 us (480 Mbit/s)
    uint64_t begin_ps = bench.now();
    bench.mark_running(true);
    bench.set_rate(0.125);
    bench.set_read_interval(1707);
    bench.model().clear_occupancy();
    for (int i = 0; i < 80; ++i) {
        bench.run_core_cycles(2500);
        uint32_t next = bench.read(WRITE_PAGE);
        uint32_t count = bench.read(PAGE_COUNT);
        if (count > 0)
            bench.set_read_target(next == ring.start ? ring.end : next - 1);
    }
    double occupancy = static_cast<double>(bench.model().busy_cycles()) / bench.model().counted_cycles();
    uint64_t span_ps = bench.now() - begin_ps;

    // Trigger and let the capture stop
    bench.write(TRIGGER, 1);
    uint64_t trigger_ps = bench.now();
    bool complete = wait_complete(bench, 200000);
    bench.set_rate(0.0);
    bench.set_read_interval(0);
    bench.mark_running(false);
    bench.run_core_cycles(2000);
    bench.check(complete, "capture_complete", "STATUS shows the capture stopped and every page written");
    Outcome outcome = read_outcome(bench);

    // Records are written in order up to the one that stopped the capture
    std::vector<const Sent*> kept = kept_records(bench, begin_ps, bench.now());
    size_t offered = kept.size();
    kept.resize(std::min<size_t>(outcome.records, kept.size()));
    uint64_t bits = 0;
    for (const Sent* sent : kept)
        if (sent->last_ps <= begin_ps + span_ps)
            bits += 64 * sent->words.size();
    double rate = bits / (span_ps * 1e-12) / 1e6;
    printf("trace input: %.1f Mbit/s over %.2f ms\n", rate, span_ps * 1e-9);
    double wanted_rate = options.bad == "rate" ? 410.0 : 390.0;
    bench.check(rate >= wanted_rate, "input_rate", "%.1f Mbit/s of records offered, 400 Mbit/s wanted", rate);

    double limit = options.bad == "occupancy" ? occupancy * 0.9 : OCCUPANCY_LIMIT;
    printf("SDRAM occupancy: %llu busy of %llu cycles = %.1f %% (limit %.0f %%)\n",
           static_cast<unsigned long long>(bench.model().busy_cycles()),
           static_cast<unsigned long long>(bench.model().counted_cycles()), 100.0 * occupancy, 100.0 * limit);
    bench.check(occupancy < limit, "occupancy", "%.1f %% busy with 400 Mbit/s in and 480 Mbit/s out", 100 * occupancy);

    // Every offered record is kept at this rate
    uint32_t dropped_expected = options.bad == "count" ? 1 : 0;
    bench.check(outcome.dropped == dropped_expected, "no_drops", "%u records dropped", outcome.dropped);
    bench.check(offered > kept.size(), "capture_stops", "RECORDS %u, %zu records offered", outcome.records, offered);

    std::vector<TraceRecord> expected = records_of(kept);
    std::vector<Bytes> pages = gwmodel::trace_pages(expected, 0);
    if (options.bad == "pages")
        pages.push_back(Bytes(8, 0));
    bench.check(outcome.page_count == pages.size() && outcome.final_fill() == pages.back().size() &&
                    outcome.page_count > 2 * ring.size(),
                "page_count", "%u pages and a final fill of %u bytes, the model gives %zu and %zu, ring of %u",
                outcome.page_count, outcome.final_fill(), pages.size(), pages.back().size(), ring.size());
    unsigned expected_next = ring.start + outcome.page_count % ring.size();
    bench.check(outcome.write_page == expected_next, "write_page", "WRITE_PAGE %u, %u expected", outcome.write_page,
                expected_next);

    check_stop(bench, kept, trigger_ps, 200000, after, options);
    check_pages_read(bench, bench.pages_read(), expected, options);

    uint32_t first_sequence = 0;
    gwmodel::TraceParse parse = decode_ring(bench, ring, outcome, &first_sequence);
    bench.check(first_sequence == outcome.page_count - ring.size(), "oldest_page", "oldest sequence %u, %u expected",
                first_sequence, outcome.page_count - ring.size());
    check_ring(bench, parse, expected, first_sequence, options);
}

// External trigger on its falling edge, stop at the end of the record in progress
void case_trigger_pin(Bench& bench, const Options& options)
{
    Ring ring{0, 511};
    bench.start();
    program_ring(bench, ring);
    bench.write(AFTER_TRIGGER, 0);
    bench.write(CONTROL, 1 | 2u << 4);
    uint64_t begin_ps = bench.now();
    bench.mark_running(true);
    bench.set_rate(0.125);
    bench.run_core_cycles(20000);

    // A rising edge must not trigger in this mode
    bench.set_trigger_pin(true);
    bench.run_core_cycles(200);
    uint32_t status = bench.read(STATUS);
    bench.check(!(status & STATUS_TRIGGERED) && bench.trigger_pulses() == 0, "trigger_edge_select",
                "rising edge ignored with the falling-edge mode, status 0x%x", status);

    bench.set_trigger_pin(false);
    uint64_t trigger_ps = bench.now();
    bool complete = wait_complete(bench, 100000);
    bench.set_rate(0.0);
    bench.mark_running(false);
    bench.run_core_cycles(200);
    bench.check(complete, "capture_complete", "STATUS shows the capture stopped and every page written");
    unsigned width = options.bad == "pulse" ? 7 : 8;
    bench.check(bench.trigger_pulses() == 1 && bench.trigger_pulse_cycles() == width, "trigger_out",
                "%u pulses, the last %u core cycles wide", bench.trigger_pulses(), bench.trigger_pulse_cycles());
    Outcome outcome = read_outcome(bench);
    bench.check((outcome.status & (STATUS_TRIGGERED | STATUS_STOPPED)) == (STATUS_TRIGGERED | STATUS_STOPPED),
                "trigger_status", "status 0x%x", outcome.status);

    std::vector<const Sent*> kept = kept_records(bench, begin_ps, bench.now());
    kept.resize(std::min<size_t>(outcome.records, kept.size()));
    check_stop(bench, kept, trigger_ps, 100000, 0, options);
    uint32_t first_sequence = 0;
    gwmodel::TraceParse parse = decode_ring(bench, ring, outcome, &first_sequence);
    check_ring(bench, parse, records_of(kept), first_sequence, options);

    // A second capture into another ring that wraps, ended by clearing ENABLE
    Ring second{600, 615};
    bench.write(CONTROL, 0);
    bench.run_core_cycles(50);
    program_ring(bench, second);
    bench.write(CONTROL, 1);
    begin_ps = bench.now();
    bench.set_rate(0.125);
    bench.run_core_cycles(20000);
    bench.set_rate(0.0);
    bench.run_core_cycles(100);
    bench.write(CONTROL, 0);
    complete = wait_complete(bench, 100000);
    bench.check(complete, "second_capture_complete", "STATUS shows the second capture complete");
    outcome = read_outcome(bench);
    kept = kept_records(bench, begin_ps, bench.now());
    bench.check(outcome.records == kept.size() && outcome.page_count > second.size(), "second_capture_count",
                "RECORDS %u of %zu offered, %u pages in a ring of %u", outcome.records, kept.size(),
                outcome.page_count, second.size());
    parse = decode_ring(bench, second, outcome, &first_sequence);
    check_ring(bench, parse, records_of(kept), first_sequence, options);
}

// Records faster than the SDRAM can take them, dropped whole and counted
void case_overflow(Bench& bench, const Options& options)
{
    Ring ring{1000, 1511};
    bench.start();
    program_ring(bench, ring);
    bench.write(AFTER_TRIGGER, 0);
    bench.write(CONTROL, 1);
    uint64_t begin_ps = bench.now();
    bench.mark_running(true);
    bench.set_long_records(true);
    bench.set_rate(1.0);
    bench.set_read_interval(1);
    bench.set_read_target(5);
    bench.run_core_cycles(40000);
    bench.set_rate(0.0);
    bench.set_read_interval(0);
    bench.run_core_cycles(100);
    bench.write(CONTROL, 0);
    bool complete = wait_complete(bench, 100000);
    bench.mark_running(false);
    bench.check(complete, "capture_complete", "STATUS shows the capture stopped and every page written");
    Outcome outcome = read_outcome(bench);

    // The ring holds the offered records less the dropped ones, each one whole
    std::vector<const Sent*> offered = kept_records(bench, begin_ps, bench.now());
    uint32_t first_sequence = 0;
    gwmodel::TraceParse parse = decode_ring(bench, ring, outcome, &first_sequence);
    bench.check(parse.ok && first_sequence == 0, "ring_parse", "%s", parse.ok ? "pages parse" : parse.error.c_str());
    std::vector<TraceRecord> kept;
    size_t position = 0;
    for (const Sent* sent : offered) {
        if (position < parse.records.size() && parse.records[position] == sent->record) {
            kept.push_back(sent->record);
            ++position;
        }
    }
    bool ordered = position == parse.records.size();
    uint32_t missing = static_cast<uint32_t>(offered.size() - kept.size());
    if (options.bad == "count")
        ++missing;
    printf("overflow: %zu offered, %zu in the ring, %u missing, DROPPED %u, RECORDS %u\n", offered.size(), kept.size(),
           missing, outcome.dropped, outcome.records);
    bench.check(ordered, "overflow_whole_records", "every decoded record is an offered record, in order");
    bench.check(outcome.dropped > 0 && outcome.dropped == missing, "overflow_count",
                "DROPPED %u, %u records missing from the ring", outcome.dropped, missing);
    size_t in_ring = kept.size() + (options.bad == "records" ? 1 : 0);
    bench.check(outcome.records == in_ring, "records_count", "RECORDS %u, %zu in the ring", outcome.records, in_ring);
}

// SDRAM reset alone in mid-traffic, with a page read and a record in the first cycle after it ends
void case_sdram_reset(Bench& bench, const Options& options)
{
    Ring ring{2000, 2255};
    bench.start();
    program_ring(bench, ring);
    bench.write(AFTER_TRIGGER, 2000);
    bench.write(CONTROL, 1);
    uint64_t begin_ps = bench.now();
    bench.mark_running(true);
    bench.set_rate(0.125);
    bench.set_read_interval(1707);
    bench.set_read_target(ring.start);
    bench.run_core_cycles(30000);

    // Reset in the middle of a burst, then release with accesses waiting
    while (!(bench.model().cycle() % 512 > 100 && bench.model().cycle() % 512 < 400))
        bench.step();
    bench.assert_sdram_reset();
    uint64_t reset_ps = bench.now();
    bench.run_ns(500);
    uint32_t status = bench.read(STATUS);
    bench.check(!(status & STATUS_INITIALIZED), "reset_status", "SDRAM not ready during its reset, status 0x%x",
                status);
    bench.release_sdram_reset_with_access(ring.start + 3);
    bench.run_ns(1000);
    uint64_t initialized_before = bench.model().initializations();
    uint64_t limit = bench.now() + 1000000000ull;
    while (bench.model().initializations() == initialized_before && bench.now() < limit)
        bench.step();
    uint64_t ready_cycle = bench.model().cycle();
    bench.run_core_cycles(50000);
    bench.write(TRIGGER, 1);
    uint64_t trigger_ps = bench.now();
    bool complete = wait_complete(bench, 100000);
    bench.set_rate(0.0);
    bench.set_read_interval(0);
    bench.mark_running(false);
    bench.run_core_cycles(500);
    bench.check(complete, "capture_complete", "STATUS shows the capture stopped and every page written");

    unsigned initializations = options.bad == "init" ? 3 : 2;
    bench.check(bench.model().initializations() == initializations, "reinitialized", "%u initializations seen by the model",
                bench.model().initializations());
    bench.check(bench.first_cycle_read_done() && bench.read_accept_cycle() >= ready_cycle - 2,
                "first_cycle_read", "read requested in the first cycle after the reset, taken at cycle %llu after "
                "initialization ended at %llu, 128 words with the last flagged",
                static_cast<unsigned long long>(bench.read_accept_cycle()),
                static_cast<unsigned long long>(ready_cycle));
    Outcome outcome = read_outcome(bench);

    // The ring restarts from its first page with the records taken after the bridge reopened
    std::vector<const Sent*> offered = kept_records(bench, begin_ps, bench.now());
    uint32_t first_sequence = 0;
    gwmodel::TraceParse parse = decode_ring(bench, ring, outcome, &first_sequence);
    bench.check(parse.ok && first_sequence == 0 && !parse.records.empty(), "ring_after_reset", "%s, first sequence %u",
                parse.ok ? "pages parse" : parse.error.c_str(), first_sequence);
    size_t start = 0;
    while (start < offered.size() && !parse.records.empty() && !(offered[start]->record == parse.records.front()))
        ++start;
    size_t end = std::min(offered.size(), start + parse.records.size());
    std::vector<const Sent*> tail(offered.begin() + static_cast<long>(start), offered.begin() + static_cast<long>(end));
    std::vector<TraceRecord> expected = records_of(tail);
    if (options.bad == "ring" && !expected.empty())
        expected.pop_back();
    bench.check(start < offered.size() && offered[start]->first_ps > reset_ps && parse.records == expected,
                "no_replay", "%zu records decoded, the tail of %zu offered after the reset", parse.records.size(),
                expected.size());
    printf("reset: first record in the ring offered %.2f us after the release, a record offered %.2f us after it\n",
           start < offered.size() ? (offered[start]->first_ps - bench.released_ps()) * 1e-6 : -1.0,
           (bench.first_cycle_record_ps() - bench.released_ps()) * 1e-6);
    check_stop(bench, std::vector<const Sent*>(offered.begin(), offered.begin() + static_cast<long>(end)), trigger_ps,
               200000, 2000, options);

    // Records lost to the reset are counted, give or take one that ends as the port closes
    unsigned sure = 0;
    unsigned either = 0;
    for (size_t i = 0; i < start; ++i) {
        if (offered[i]->last_ps > reset_ps + 100000)
            ++sure;
        else if (offered[i]->last_ps > reset_ps)
            ++either;
    }
    if (options.bad == "count")
        sure += either + 1;
    bench.check(outcome.dropped >= sure && outcome.dropped <= sure + either, "reset_drops",
                "DROPPED %u, %u records lost after the reset and %u at its edge", outcome.dropped, sure, either);
}

// Register refusals and reset values
void case_registers(Bench& bench, const Options& options)
{
    bench.start();
    bool error = false;
    uint32_t start = bench.read(RING_START);
    uint32_t end = bench.read(RING_END);
    bench.check(start == 0 && end == 0x7FFF, "ring_reset_values", "RING_START %u, RING_END %u", start, end);

    bench.write(RING_START, 20);
    bench.write(RING_END, 10);
    bench.write(CONTROL, 1, &error);
    bench.check(error && !(bench.read(CONTROL) & 1), "enable_refused", "ENABLE refused with RING_END below RING_START");

    bench.write(RING_END, 30);
    bench.write(CONTROL, 1, &error);
    bench.check(!error && (bench.read(CONTROL) & 1), "enable_taken", "ENABLE taken with a valid ring");
    bench.write(RING_START, 25, &error);
    bool refused = error && bench.read(RING_START) == 20;
    if (options.bad == "register")
        refused = !refused;
    bench.check(refused, "ring_refused", "RING_START write refused while enabled");
    bench.write(CONTROL, 0);
    bench.run_core_cycles(20);
    bench.write(RING_START, 25, &error);
    bench.check(!error && bench.read(RING_START) == 25, "ring_taken", "RING_START written once disabled");
    bench.read(0x0028, &error);
    bench.check(error, "unmapped", "offset 0x0028 answered with an error");
    bench.write(STATUS, 0, &error);
    bench.check(error, "read_only", "write to STATUS answered with an error");
    uint32_t status = bench.read(STATUS);
    bench.check((status & STATUS_INITIALIZED) && (status & STATUS_COMPLETE), "idle_status", "status 0x%x", status);
}

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    Options options;
    for (int i = 1; i < argc; ++i) {
        std::string argument = argv[i];
        if (argument == "--case" && i + 1 < argc)
            options.name = argv[++i];
        else if (argument == "--bad" && i + 1 < argc)
            options.bad = argv[++i];
        else if (argument == "--seed" && i + 1 < argc)
            options.seed = static_cast<unsigned>(std::atoi(argv[++i]));
    }

    printf("case %s, seed %u%s%s\n", options.name.c_str(), options.seed, options.bad.empty() ? "" : ", bad ",
           options.bad.c_str());
    Bench bench(options);
    if (options.name == "full_rate")
        case_full_rate(bench, options);
    else if (options.name == "trigger_pin")
        case_trigger_pin(bench, options);
    else if (options.name == "overflow")
        case_overflow(bench, options);
    else if (options.name == "sdram_reset")
        case_sdram_reset(bench, options);
    else if (options.name == "registers")
        case_registers(bench, options);
    else {
        printf("ERROR unknown case %s\n", options.name.c_str());
        return 2;
    }

    printf("model: %llu SDRAM cycles, %u refreshes, %u initializations, %zu violations\n",
           static_cast<unsigned long long>(bench.model().cycle()), bench.model().refreshes(),
           bench.model().initializations(), bench.model().errors().size());
    bool passed = bench.failures() == 0;
    printf("CASE %s: %s\n", options.name.c_str(), passed ? "PASS" : "FAIL");
    return passed ? 0 : 1;
}
