#!/bin/bash
# APB registers: map, PSLVERR, wait states, resets in transfers and both crossings
#
# RTL_DIR=folder runs against the RTL files of another folder, and
# RTL_FILE=file against another copy of apb_registers.v only (a mutant, say).
# Such runs build in build/unit-old/apb_registers.
cd "$(dirname "$0")/../../.."
rtl=${RTL_DIR:-rtl}
unit_rtl=${RTL_FILE:-$rtl/apb_registers.v}
build=build/unit/apb_registers
[ -n "$RTL_DIR$RTL_FILE" ] && build=build/unit-old/apb_registers
here=tests/unit/apb_registers
mkdir -p "$build"
rm -f "$build/sim.log"
passed=0
failed=0

if iverilog -g2005 -o "$build/sim" -s tb_apb_registers \
        "$here/tb_apb_registers.v" "$unit_rtl" "$rtl/synchronizer.v" \
        "$rtl/reset_synchronizer.v" > "$build/build.log" 2>&1 &&
        vvp -n "$build/sim" > "$build/sim.log" 2>&1 &&
        grep -q "checks, 0 errors" "$build/sim.log" && ! grep -q ERROR "$build/sim.log"; then
    echo "PASS $(grep 'checks,' "$build/sim.log")"
    passed=$((passed + 1))
else
    cat "$build/build.log"
    grep -m 10 -E "ERROR|checks," "$build/sim.log" 2>/dev/null
    echo "FAIL"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
