// Test case registry

#include "tests.h"

namespace tb {

std::vector<TestCase> all_tests()
{
    std::vector<TestCase> cases;
    for (auto group : {selftest_tests, host_tests, uplink_tests, uplink_rx_tests, flexray_tests, flexray_node_tests,
                       reset_tests, can_tests, trace_tests}) {
        std::vector<TestCase> more = group();
        cases.insert(cases.end(), more.begin(), more.end());
    }
    return cases;
}

}  // namespace tb
