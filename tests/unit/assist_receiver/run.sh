#!/bin/bash
# Assistance receiver: packet checks, staging, back-pressure, reset discard and
# the reject count's clears
#
# RTL_DIR=folder runs against the RTL files of another folder, and
# RTL_FILE=file against another copy of assist_receiver.v only. Such runs
# build in build/unit-old/assist_receiver.
cd "$(dirname "$0")/../../.."
rtl=${RTL_DIR:-rtl}
unit_rtl=${RTL_FILE:-$rtl/assist_receiver.v}
build=build/unit/assist_receiver
[ -n "$RTL_DIR$RTL_FILE" ] && build=build/unit-old/assist_receiver
here=tests/unit/assist_receiver
mkdir -p "$build"
rm -f "$build/sim.log"
passed=0
failed=0

if iverilog -g2005 -Wall -o "$build/sim" -s tb_assist_receiver \
        "$here/tb_assist_receiver.v" "$unit_rtl" > "$build/build.log" 2>&1 &&
        vvp -n "$build/sim" > "$build/sim.log" 2>&1 &&
        grep -q "packets checked, 0 errors" "$build/sim.log" && ! grep -q ERROR "$build/sim.log"; then
    echo "PASS $(grep 'packets checked' "$build/sim.log")"
    passed=$((passed + 1))
else
    cat "$build/build.log"
    grep -m 10 -E "ERROR|checked" "$build/sim.log" 2>/dev/null
    echo "FAIL"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
