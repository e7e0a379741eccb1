// CAN unit testbench cases
#pragma once

#include <functional>
#include <string>
#include <vector>

#include "can_bench.h"

namespace unit {

struct Case {
    std::string name;
    std::function<void(Bench&)> run;
};

const std::vector<Case>& cases();

}  // namespace unit
