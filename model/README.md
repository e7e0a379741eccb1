# Gateway reference model

The reference model is a C++17 library (`libgwmodel.a`) that computes what the gateway must produce bit for bit: the
FlexRay schedule, FlexRay and CAN-FD frame coding, AES-128 CMAC and the SecOC layout, the routing table image, the
uplink containers and the trace records. The testbench links it as its scoreboard, and `gwmodel_cli` exposes the
main functions on the command line. The library has no global state and no dependencies beyond the C++ standard
library.

## Building and testing

| Command | Result |
|---|---|
| `make lib` | `../build/model/libgwmodel.a` |
| `make cli` | `../build/model/gwmodel_cli` |
| `make test` | builds and runs the unit tests, last line `N passed, N failed`, non-zero exit on any failure |
| `make test-flip` | runs the unit tests with every expected value corrupted and succeeds only if every check fails |
| `make cli-test` | runs the command-line checks against `tests/cases/model` |

To link the library into a Verilator testbench, add `-I<repo>/model/include` and `<repo>/build/model/libgwmodel.a`,
and include `gwmodel/gwmodel.h`.

## Library

| Header | Main functions |
|---|---|
| `types.h` | `Bytes`, `Bits` (one bit per element, first on the bus first), `Block`, hex helpers, source numbers |
| `aes.h` | `Aes128`, `cmac_subkeys`, `cmac`, `secoc_secure`, `secoc_verify`, `secoc_reconstruct_freshness`, `SecocTransmitter`, `SecocReceiver` |
| `crc.h` | `crc_bits`, `flexray_header_crc`, `flexray_frame_crc`, `can_crc15`, `can_crc17`, `can_crc21`, `route_crc32` |
| `flexray.h` | `flexray_encode`, `flexray_decode`, `flexray_waveform`, `flexray_strobe`, `match_message_id`, `receive_filter`, staging header, payload and descriptor words |
| `schedule.h` | `static_schedule`, `dynamic_schedule`, `max_static_payload_bytes`, `check_configuration` |
| `canfd.h` | `can_encode`, `can_decode`, DLC mapping, `can_fifo_word0` |
| `canconfig.h` | `can_routed_sources`, `can_arrival_bytes`, `can_required_bus_share`, `check_can_channel` |
| `routing.h` | key builders, `route_hash1`, `route_hash2`, `build_route_table`, `RouteTable::lookup`, `parse_route_text` |
| `packing.h` | `encode_entry`, `Packer`, `pack`, `unpack_container`, `uplink_frame` |
| `downstream.h` | `unpack_downstream`, `downstream_entry_key`, `build_downstream_table`, `parse_downstream_text`, `downstream_lookup`, `can_queue_words`, `flexray_queue_words` |
| `trace.h` | `trace_flexray_id`, `trace_can_id`, `format_trace_record`, `trace_pages`, `parse_trace_pages` |

Functions throw `std::invalid_argument` on arguments that no frame or table can hold, such as a 12-bit frame ID.
Results that depend on the data, such as a decode with a CRC error or a table that cannot be built, come back in a
result structure with a readable error text.

SecOC truncation is in whole bytes. A truncated freshness value of 0 to 8 bytes and a truncated MAC of 1 to 16 bytes
can be set, and bit-granular lengths cannot be expressed. `SecocTransmitter::snapshot` increments the counter before
it uses it, and `SecocReceiver::receive` replaces the last accepted value only when a frame is accepted.

The packer is fed in arrival order with the core cycle in which the packer accepted each entry, as the testbench
observes it. `Packer::arrive` returns the containers that the arrival closes, including those whose flush time came
first, and `Packer::finish` closes the rest at their flush times. A priority container carries a `barrier`, the
number of bulk frames of its uplink that must be sent before it.

The configuration checker refuses a static payload that does not fit the static slot, a secured receive slot whose
following slot is shorter than the worst verification latency (5.44 µs by default at 50 MHz: three blocks of 70
cycles, 10 cycles for the verdict and 52 for the key store, or `latency_ns` when given), a priority flush time over 55 µs and a minislot with
no more than 1.3 µs after its action point. For each CAN channel it refuses a bus share smaller than 72 bytes for
every bus source that the routing table routes into the channel plus what can arrive while the channel sends its
longest frame (`can_arrival_bytes`, 384 bytes at 1 and 5 Mbit/s), shares that add up to more than the 4096-byte
transmit FIFO, a data timing whose bit less its jump width is under 10 proto_clk cycles, and timing fields outside
their register ranges (`canconfig.h`).

The dynamic segment model starts a frame at the minislot action point, holds the DTS low until the next minislot
action point at least one bit after the FES and high for one bit, and ends the slot after the idle phase, rounded up
to whole minislots. A frame that would end after the dynamic segment is reported in `not_sent`.

## Command line

```
gwmodel_cli aes KEY PLAINTEXT
gwmodel_cli cmac KEY [MESSAGE]
gwmodel_cli secoc KEY DATA_ID TFV TMAC FRESHNESS PDU
gwmodel_cli secoc-verify KEY DATA_ID TFV TMAC LAST_ACCEPTED SECURED_PDU
gwmodel_cli fr-encode [--channel A|B] [--tss N] [--dts N] [--ppi] [--null] [--sync] [--startup] [--samples] FRAME_ID CYCLE PAYLOAD
gwmodel_cli fr-schedule [NAME=VALUE ...] [--frame SLOT:BYTES ...]
gwmodel_cli check-config [NAME=VALUE ...]
gwmodel_cli route-build TABLE_TEXT IMAGE
gwmodel_cli route-lookup IMAGE KEY
gwmodel_cli downstream-build TABLE_TEXT IMAGE
gwmodel_cli can-encode [--ext] [--fd] [--brs] [--esi] ID DATA
gwmodel_cli pack ARRIVALS [priority_flush=CYCLES] [bulk_flush=CYCLES]
gwmodel_cli unpack CONTAINER
```

Hex arguments take no prefix and may be empty. Numbers take `0x` for hex. Cluster parameters default to the
tightest schedule (64 static slots of 65 µs in a 5 ms cycle), and `check-config` exits with 1 when it refuses the
configuration. For the CAN channels `check-config` takes `routes=FILE` (the route table text), `can_channels=16` or
`17`, and per channel *N* `canN_uplink_share` and `canN_bus_share` in bytes and `canN_nominal` and `canN_data` as
`PRESCALER:TSEG1:TSEG2:SJW`, with the segments in quanta as counted. Channels without a field take the register
defaults. The route table and arrival formats are shown in `tests/cases/model/routes.txt` and
`tests/cases/model/arrivals.txt`, and the downstream table format in `tests/cases/model/downstream_routes.txt`.
`downstream-build` writes its image in the routing table's format with the overflow words empty, so `route-lookup`
reads it too. The image has one 72-bit word
(18 hex digits) a line: the 1024 words of the first array, the 1024 of the second and the 8 overflow entries.

## Tests

The unit tests use the published vectors of FIPS-197 (Appendix A.1, B and C.1), RFC 4493 (Section 4, subkeys and
all four examples) and the check values of the Catalogue of parametrised CRC algorithms. Where no published value
exists (the CAN-FD CRCs with the ISO 11898-1:2015 initial values, the FlexRay header CRC over its 20 bits, CAN-FD
frames), results are compared with a separate bit-level implementation in the tests. Random frames, keys and
arrivals come from a fixed seed, so every run checks the same cases.
