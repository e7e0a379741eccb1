| Unit | Logic cells | LUT4 | Carry | Distributed RAM | Flip-flops | DP16KD | Budget cells | Budget DP16KD | Within budget |
|---|---|---|---|---|---|---|---|---|---|
| FlexRay cluster controllers (4) | 10 | 6 | 4 | 0 | 2 | 2 | 8 | 2 | no, +2 cells |
| CAN-FD controllers with FIFOs (16) | 2 | 2 | 0 | 0 | 1 | 1 | 2 | 0 | no, +1 DP16KD |
| AES-CMAC engines (8) and shared key store | 5 | 1 | 0 | 4 | 1 | 1 | 5 | 1 | yes |
| Router, tables, packers, unpacker, downstream lookups | 3 | 1 | 2 | 0 | 1 | 1 | 4 | 1 | yes |
| Gigabit MACs transmit and receive (2) | 1 | 1 | 0 | 0 | 1 | 0 | 1 | 0 | yes |
| Trace capture, SDRAM controller, readout | 0 | 0 | 0 | 0 | 0 | 0 | 3 | 1 | yes |
| Host bridge, register bus, time base | 2 | 1 | 1 | 0 | 1 | 0 | 2 | 0 | yes |
| Clock, reset, interface bridges and glue | 3 | 3 | 0 | 0 | 2 | 0 | 3 | 0 | yes |
| Total | 26 | 15 | 7 | 4 | 9 | 5 | 28 | 5 | yes |

Cells without an instance path: 9 given to the unit of the cells around them, 2 counted as glue.
