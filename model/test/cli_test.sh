#!/bin/sh
# Command-line checks against published vectors and the sample tables

cli=${1:?usage: cli_test.sh GWMODEL_CLI CASES_DIR}
cases=${2:?usage: cli_test.sh GWMODEL_CLI CASES_DIR}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# Compare one line of output with the expected text
expect() {
    name=$1
    expected=$2
    shift 2
    got=$("$@" 2>&1)
    if printf '%s\n' "$got" | grep -qxF -- "$expected"; then
        echo "  pass  $name"
        passed=$((passed + 1))
    else
        echo "  FAIL  $name: expected '$expected', got:"
        printf '%s\n' "$got" | sed 's/^/        /'
        failed=$((failed + 1))
    fi
}

# Expect a given exit status
status() {
    name=$1
    wanted=$2
    shift 2
    "$@" >"$work/out" 2>&1
    code=$?
    if [ "$code" -eq "$wanted" ]; then
        echo "  pass  $name"
        passed=$((passed + 1))
    else
        echo "  FAIL  $name: exit $code, expected $wanted"
        sed 's/^/        /' "$work/out"
        failed=$((failed + 1))
    fi
}

key=2b7e151628aed2a6abf7158809cf4f3c
echo "cli: published vectors"
expect "aes, FIPS-197 Appendix B" 3925841d02dc09fbdc118597196a0b32 \
    "$cli" aes $key 3243f6a8885a308d313198a2e0370734
expect "cmac, RFC 4493 Section 4 example 1" "cmac bb1d6929e95937287fa37d129b756746" "$cli" cmac $key ""
expect "cmac, RFC 4493 Section 4 example 2" "cmac 070a16b46b4d4144f79bdd9dd04a287c" \
    "$cli" cmac $key 6bc1bee22e409f96e93d7e117393172a
expect "secoc from the RFC 4493 example 3 message" \
    "secured      bee22e409f96e93d7e117393172aae2d8a571e03ac9c9eb76fac45af8e515ce411dfa66747" \
    "$cli" secoc $key 0x6bc1 3 4 0x30c81c46a35ce411 bee22e409f96e93d7e117393172aae2d8a571e03ac9c9eb76fac45af8e51
expect "secoc-verify accepts it" "verdict   accepted" \
    "$cli" secoc-verify $key 0x6bc1 3 4 0x30c81c46a35ce400 \
    bee22e409f96e93d7e117393172aae2d8a571e03ac9c9eb76fac45af8e515ce411dfa66747

echo "cli: FlexRay"
expect "fr-encode frame length" "bit_times  178" "$cli" fr-encode --sync --startup 0x123 5 0102030405060708
expect "fr-schedule largest static payload" "max_static_payload 44 bytes" "$cli" fr-schedule
expect "fr-schedule slot 66 with a 16-byte frame" "66 1 8 4165000 4205000 4192800 4197100" \
    "$cli" fr-schedule --frame 66:16
status "check-config accepts 44 bytes" 0 "$cli" check-config static_payload=44 secured=64
status "check-config refuses 46 bytes" 1 "$cli" check-config static_payload=46
expect "check-config names the flush limit" \
    "error: priority flush time of 2751 core cycles (55.02 us) exceeds the limit of 55 us" \
    "$cli" check-config flush_cycles=2751

echo "cli: CAN channels"
expect "check-config counts 23 sources into channel 0 (design review DR-13)" \
    "CAN channel 0 bus share   2368 bytes, 2040 needed by 23 routed sources and 384 bytes of arrivals" \
    "$cli" check-config routes="$cases/routes_can0.txt"
status "check-config accepts a bus share of 2040 bytes" 0 \
    "$cli" check-config routes="$cases/routes_can0.txt" can0_bus_share=2040
expect "check-config refuses a bus share of 2039 bytes" \
    "error: CAN channel 0: bus share of 2039 bytes is smaller than the 2040 bytes that 23 routed bus sources need (72 bytes for each and 384 bytes of arrivals in one frame time)" \
    "$cli" check-config routes="$cases/routes_can0.txt" can0_bus_share=2039
status "check-config accepts a 10-cycle data bit less SJW" 0 "$cli" check-config can3_data=2:4:1:1
expect "check-config refuses a 9-cycle data bit less SJW" \
    "error: CAN channel 3: data bit less its jump width is 9 cycles (prescaler 1, tseg1 8, tseg2 2, SJW 2), shorter than the 10 cycles between visits of the frame processor" \
    "$cli" check-config can3_data=1:8:2:2
status "check-config refuses shares over 4096 bytes" 1 "$cli" check-config can5_uplink_share=2000
status "check-config needs can_channels=17 for channel 16" 2 "$cli" check-config can16_bus_share=100
status "check-config checks channel 16 when built" 0 "$cli" check-config can_channels=17 can16_bus_share=384

echo "cli: routing"
status "route-build writes the sample image" 0 "$cli" route-build "$cases/routes.txt" "$work/image.hex"
expect "image has 2056 words" 2056 sh -c "wc -l < '$work/image.hex' | tr -d ' '"
expect "route-lookup finds CAN 0x123 on source 8" "hit 0x00006002" "$cli" route-lookup "$work/image.hex" 0x1000000123
status "route-lookup misses CAN 0x124" 1 "$cli" route-lookup "$work/image.hex" 0x1000000124
status "route-build refuses a bad line" 1 "$cli" route-build "$cases/routes_bad.txt" "$work/bad.hex"
expect "route-build names the line" "gwmodel_cli: $cases/routes_bad.txt: line 3: CAN ID 0x800 is larger than 2047" \
    "$cli" route-build "$cases/routes_bad.txt" "$work/bad.hex"
status "downstream-build writes the sample image" 0 \
    "$cli" downstream-build "$cases/downstream_routes.txt" "$work/down.hex"
expect "route-lookup finds uplink 1, bus 10, CAN 0x123 at channel 2" "hit 0x00000002" \
    "$cli" route-lookup "$work/down.hex" 0x1480000123
expect "route-lookup finds the same ID from uplink 0 at channel 3" "hit 0x00000003" \
    "$cli" route-lookup "$work/down.hex" 0x1400000123
status "route-lookup misses the same ID for bus 11" 1 "$cli" route-lookup "$work/down.hex" 0x1600000123
expect "downstream-build refuses a CAN bus routed to a FlexRay buffer" \
    "gwmodel_cli: $cases/downstream_routes_bad.txt: entry 2: a FlexRay bus needs a FlexRay transmit buffer and a CAN bus a CAN channel" \
    "$cli" downstream-build "$cases/downstream_routes_bad.txt" "$work/down_bad.hex"

# The CRC-15 value was computed separately, bit by bit, over SOF, ID 0x123, RTR, IDE, r0, DLC 1 and 0xA5
echo "cli: CAN"
expect "can-encode classic CRC-15" "crc15      0x040c" "$cli" can-encode 0x123 a5
status "unknown command refused" 2 "$cli" frobnicate

echo "cli: packing"
expect "pack closes the bulk frame of source 8 (design review DR-3)" \
    "1000 0 bulk 0 ordering 0 1 10010000210004001111111111111111" "$cli" pack "$cases/arrivals.txt"
expect "pack holds the priority frame behind it" "3750 0 prio 0 timer 1 1" \
    sh -c "'$cli' pack '$cases/arrivals.txt' | cut -d' ' -f1-7"
expect "pack sends the 64-byte CAN-FD frame alone (design review DR-6)" "3000 1 prio 1 alone 0 1" \
    sh -c "'$cli' pack '$cases/arrivals.txt' | cut -d' ' -f1-7"
expect "unpack reads a long FlexRay header" "fr 4 0x46 cycle 12 message_id 0x1234 abcd" \
    "$cli" unpack 180100019008c04000461234abcd0000
status "unpack refuses version 2" 1 "$cli" unpack 28000000
expect "pack gives a remote frame's DLC in the length field" "55000 1 bulk 0 timer 0 1 1001000037ff8308" \
    "$cli" pack "$cases/arrivals.txt"
expect "unpack reads a remote frame and its DLC" "can 13 0x7ff std rtr dlc 6 -" "$cli" unpack 1001000037ff8308

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
