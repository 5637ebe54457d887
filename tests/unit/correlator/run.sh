#!/bin/bash
# Correlator unit test against the Python reference
set -u

BUILD=build/unit/correlator
mkdir -p "$BUILD/data"

RTL="rtl/synchronizer.v rtl/clock_gate.v rtl/channel_context.v rtl/correlator.v rtl/sample_ring.v rtl/sram_512x32.v rtl/dump1_port.v"
MODELS="tb/models/sky130_fd_sc_hd__sdlclkp_4.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
TB="${TB:-tests/unit/correlator/tb_correlator.v}"

if ! python3 tests/unit/correlator/reference.py "$BUILD/data"; then
    echo "0 passed, 1 failed"
    exit 1
fi

if ! iverilog -g2005 -o "$BUILD/sim" "$TB" $RTL $MODELS; then
    echo "0 passed, 1 failed"
    exit 1
fi

LOG="$BUILD/sim.log"
(cd "$BUILD" && vvp -n sim) > "$LOG" 2>&1
grep -v "^RESULT" "$LOG"

RESULT=$(grep "^RESULT" "$LOG" | tail -1)
if [ -z "$RESULT" ]; then
    echo "0 passed, 1 failed"
    exit 1
fi

PASSED=$(echo "$RESULT" | awk '{print $2}')
FAILED=$(echo "$RESULT" | awk '{print $4}')
echo "$PASSED passed, $FAILED failed"
[ "$FAILED" -eq 0 ] && [ "$PASSED" -gt 0 ]
