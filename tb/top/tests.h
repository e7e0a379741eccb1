// Test case registry
#pragma once

#include <string>
#include <vector>

#include "board.h"

namespace tb {

struct TestCase {
    std::string name;
    double limit_us;                 // simulated time limit
    void (*run)(Board& board);
};

std::vector<TestCase> host_tests();
std::vector<TestCase> uplink_tests();
std::vector<TestCase> uplink_rx_tests();
std::vector<TestCase> flexray_tests();
std::vector<TestCase> flexray_node_tests();
std::vector<TestCase> reset_tests();
std::vector<TestCase> selftest_tests();
std::vector<TestCase> can_tests();
std::vector<TestCase> trace_tests();

std::vector<TestCase> all_tests();

}  // namespace tb
