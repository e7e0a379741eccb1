# CAN FIFO bank writer ports during a flush

The FIFO bank took and dropped every word offered on its two writer ports (`bus_*`, `uplink_*`) while either half was
flushed, so a frame offered during a proto reset was accepted into nothing. The whole-unit testbench showed it in
case `proto_reset` (seed 21), run on the bank as it was:

    tb: ERROR at 1358.869 us: 2 bus-writer words taken during the proto reset
    tb: 1358.989 us: uplink frame taken 5 core cycles after the first one after the reset, ...
    tb: ERROR at 2858.991 us: channel 1: 0 of 1 gateway frames seen on the bus
    tb: ERROR at 4358.993 us: channel 0: 0 of 1 gateway frames seen on the bus
    tb: proto_reset FAILED, 23 checks, 4 errors, 4859.3 us simulated

The writer ports now accept only while both halves are open. The core half's gate is combined with the proto half's
open flag through a two-flop synchronizer, and the room flags follow the same gate. A first word offered while the
bank is closed is refused and written after the reopen. A frame that has started is still taken and dropped to its
last word, so the router never waits on a reset. A frame counts as started once its first word was taken, or once
that word was offered in the cycle after the room flags showed room for its whole mask and has been offered since.
That is exactly the router's timing, because it decides a frame's mask from `bus_room` one cycle before it offers
the first word. The bank therefore registers the room flags it shows and holds a grant while a granted first word
waits.

After the change the bus frame waits through the reset and both frames are sent, but the case still fails two
checks:

    tb: 1359.149 us: uplink frame taken 13 core cycles after the first one after the reset, ...
    tb: ERROR at 2986.159 us: channel 0: 0 of 1 gateway frames seen on the bus
    tb: ERROR at 3486.159 us: no frame from before the reset is sent again
    tb: proto_reset FAILED, 25 checks, 2 errors, 3486.4 us simulated

The bus records (`--dump`) show the channel 1 frame (ID 0x6C0) from 1372.2 us and the channel 0 frame (ID 0x7A0)
from 1380.6 us, both completed and equal to the gateway's bits. The case starts counting channel 0's frames only
after it has seen the channel 1 frame end, about 115 us later, so the channel 0 frame is already behind its starting
point. A copy of the case, built outside the repository, took the starting point before the wait for channel 1
and passed with seeds 21, 54 and 55 (27 checks, 0 errors). The case is left as a listed miss with that reason.

The new testbench checks were run on both versions of the bank. The old bank was not run through the router
testbench or the planted faults.

| Run | Old bank | New bank |
|---|---|---|
| `tb/unit/can` case `proto_reset`, seed 21 | 4 errors | 2 errors (both from the case's starting point) |
| `tb/unit/can` short list | not run | 24 passed, `proto_reset` a listed miss |
| `tb_can_fifo`, seed 1 | 13 of 16 checks pass, `writer_refusal` 307 errors, `proto_reset_flush` 22, `core_reset_flush` 64 | 16 of 16 pass |
| `tb_router_bus`, seed 1 | not run | 7 of 7 pass, one decided frame met by a flush in 24 reset phases |
| `make -C tb/unit/can_fifo faults` | not run | 9 of 9 caught, `no_refusal` by `writer_refusal`, `no_grant` by `started_frame_drop` |
| bank OOC, seed 1, TRELLIS_COMB / FF / DP16KD | 1,484 / 1,330 / 20 | 1,514 / 1,350 / 20 |
| bank OOC, seed 1, core_clk / proto_clk | 93.8 / 113.6 MHz | 91.2 / 116.9 MHz |

The `no_grant` fault was also built once by hand into `tb_router_bus`, where the router waited for the reopen and
`flush_beside_router` failed with "the run hung".

The out-of-context runs used `tb/unit/can_fifo/ooc.sh` with seed 1 only. The crossing check found 219 synchronizer
inputs within 12.5 ns, one more than before. The downstream path was not simulated against a flush. It decides a
frame two or more cycles before it offers the first word, so a frame that it decided just before a flush waits for
the reopen instead of being dropped.
