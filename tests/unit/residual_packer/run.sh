#!/bin/bash
# Residual packer: records of random chains against the specified arithmetic,
# and a directed case of lengths written while the engine runs
#
# RTL_DIR=folder runs against the RTL files of another folder, and
# RTL_FILE=file against another copy of residual_packer.v only. Such runs
# build in build/unit-old/residual_packer.
cd "$(dirname "$0")/../../.."
rtl=${RTL_DIR:-rtl}
unit_rtl=${RTL_FILE:-$rtl/residual_packer.v}
build=build/unit/residual_packer
[ -n "$RTL_DIR$RTL_FILE" ] && build=build/unit-old/residual_packer
here=tests/unit/residual_packer
mkdir -p "$build"
passed=0
failed=0

if ! iverilog -g2005 -Wall -o "$build/sim" -DBUILD="\"$build\"" -s tb_residual_packer \
        "$here/tb_residual_packer.v" "$unit_rtl" "$rtl/seq_divider.v" \
        "$rtl/sram_512x32.v" tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v > "$build/build.log" 2>&1; then
    cat "$build/build.log"
    echo "FAIL build"
    echo "0 passed, 1 failed"
    exit 1
fi

for run in 1 2 directed; do
    case $run in
        directed) name="directed" ;;
        *) name="seed $run" ;;
    esac
    rm -f "$build/result.txt" "$build/sim.log"
    if python3 "$here/vectors.py" gen "$run" "$build" &&
            vvp -n "$build/sim" > "$build/sim.log" 2>&1 &&
            ! grep -q ERROR "$build/sim.log" &&
            python3 "$here/vectors.py" compare "$build"; then
        echo "PASS $name: $(grep longest "$build/sim.log")"
        passed=$((passed + 1))
    else
        echo "FAIL $name"
        grep -m 5 ERROR "$build/sim.log" 2>/dev/null
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
