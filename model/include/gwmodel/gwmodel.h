// Gateway reference model
#pragma once

#include "gwmodel/aes.h"
#include "gwmodel/canconfig.h"
#include "gwmodel/canfd.h"
#include "gwmodel/crc.h"
#include "gwmodel/downstream.h"
#include "gwmodel/flexray.h"
#include "gwmodel/packing.h"
#include "gwmodel/routing.h"
#include "gwmodel/schedule.h"
#include "gwmodel/trace.h"
#include "gwmodel/types.h"
