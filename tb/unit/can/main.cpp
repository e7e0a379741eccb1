// CAN unit testbench

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>

#include "cases.h"

namespace {

const char* usage_text =
    "usage: tb_can --test NAME [--seed N] [--core-ppm P] [--proto-ppm P] [--frames N] [--flip] [--quiet]\n"
    "              [--dump] [--trace FILE]\n"
    "       tb_can --list\n";

}  // namespace

int main(int argc, char** argv)
{
    unit::Options options;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        bool has_value = i + 1 < argc;
        if (arg == "--list") {
            for (const unit::Case& item : unit::cases()) std::printf("%s\n", item.name.c_str());
            return 0;
        } else if (arg == "--test" && has_value) {
            options.test = argv[++i];
        } else if (arg == "--seed" && has_value) {
            options.seed = std::strtoull(argv[++i], nullptr, 0);
        } else if (arg == "--core-ppm" && has_value) {
            options.core_ppm = std::atof(argv[++i]);
        } else if (arg == "--proto-ppm" && has_value) {
            options.proto_ppm = std::atof(argv[++i]);
        } else if (arg == "--frames" && has_value) {
            options.frames = static_cast<unsigned>(std::strtoul(argv[++i], nullptr, 0));
        } else if (arg == "--trace" && has_value) {
            options.trace_file = argv[++i];
        } else if (arg == "--flip") {
            options.flip = true;
        } else if (arg == "--quiet") {
            options.quiet = true;
        } else if (arg == "--dump") {
            options.dump = true;
        } else {
            std::fprintf(stderr, "%s", usage_text);
            return 2;
        }
    }

    const unit::Case* selected = nullptr;
    for (const unit::Case& item : unit::cases())
        if (item.name == options.test) selected = &item;
    if (!selected) {
        std::fprintf(stderr, "tb_can: no case named '%s'\n%s", options.test.c_str(), usage_text);
        return 2;
    }

    // Run the case and report one result line
    std::printf("tb: %s seed %llu, core %+.0f ppm, proto %+.0f ppm%s\n", options.test.c_str(),
                static_cast<unsigned long long>(options.seed), options.core_ppm, options.proto_ppm,
                options.flip ? ", one expected value corrupted" : "");
    unit::Bench bench(options);
    bench.power_up();
    selected->run(bench);
    bench.check_assertions();
    if (options.dump) bench.dump_buses();
    bool passed = bench.errors() == 0 && bench.checks() > 0 && !bench.stopped();
    if (options.flip && !bench.flipped()) {
        std::printf("tb: %s never asked for an expected value to corrupt\n", options.test.c_str());
        passed = true;
    }
    std::printf("tb: %s %s, %u checks, %u errors, %.1f us simulated\n", options.test.c_str(),
                passed ? "PASSED" : "FAILED", bench.checks(), bench.errors(), bench.now_us());
    return passed ? 0 : 1;
}
