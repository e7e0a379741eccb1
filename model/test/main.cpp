// Model unit test runner

#include <cstring>
#include <functional>
#include <iostream>

#include "check.h"

void test_aes();
void test_secoc();
void test_crc();
void test_flexray();
void test_schedule();
void test_canfd();
void test_canconfig();
void test_routing();
void test_packing();
void test_trace();
void test_downstream();

namespace gwtest {

Context& context()
{
    static Context instance;
    return instance;
}

void record(bool good, const std::string& what, const std::string& detail)
{
    Context& ctx = context();
    if (good) {
        ++ctx.passed;
        if (ctx.verbose)
            std::cout << "  pass  " << ctx.group << ": " << what << "\n";
        return;
    }
    ++ctx.failed;
    ctx.failures.push_back(ctx.group + ": " + what);
    if (!ctx.flip || ctx.verbose)
        std::cout << "  FAIL  " << ctx.group << ": " << what << " (" << detail << ")\n";
}

}  // namespace gwtest

int main(int argc, char** argv)
{
    gwtest::Context& ctx = gwtest::context();
    for (int i = 1; i < argc; ++i) {
        if (!std::strcmp(argv[i], "--flip"))
            ctx.flip = true;
        else if (!std::strcmp(argv[i], "--verbose"))
            ctx.verbose = true;
        else {
            std::cerr << "usage: gwmodel_test [--flip] [--verbose]\n";
            return 2;
        }
    }

    const std::pair<const char*, std::function<void()>> groups[] = {
        {"aes", test_aes},           {"secoc", test_secoc},       {"crc", test_crc},
        {"flexray", test_flexray},   {"schedule", test_schedule}, {"canfd", test_canfd},
        {"canconfig", test_canconfig}, {"routing", test_routing}, {"packing", test_packing},
        {"trace", test_trace},       {"downstream", test_downstream},
    };

    // Run each group and report as it finishes
    for (const auto& group : groups) {
        ctx.group = group.first;
        int passed_before = ctx.passed;
        int failed_before = ctx.failed;
        try {
            group.second();
        } catch (const std::exception& error) {
            gwtest::record(ctx.flip, "unexpected exception", error.what());
        }
        std::cout << group.first << ": " << ctx.passed - passed_before << " passed, " << ctx.failed - failed_before
                  << " failed\n";
    }

    // Flip mode succeeds only when every check failed
    if (ctx.flip) {
        std::cout << "flip mode: every check must fail\n";
        std::cout << ctx.failed << " failed, " << ctx.passed << " passed\n";
        return ctx.passed == 0 && ctx.failed > 0 ? 0 : 1;
    }

    std::cout << ctx.passed << " passed, " << ctx.failed << " failed\n";
    return ctx.failed == 0 && ctx.passed > 0 ? 0 : 1;
}
