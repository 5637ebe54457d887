#!/bin/bash
# Hand-off Liberty models against flat timing of the routed database
set -u
cd "$(dirname "$0")/../.."

damage=0
case "${1:-}" in
    --damage) damage=1; shift ;;
    -h|--help) echo "usage: bash tests/handoff/run.sh [--damage] [CORNER ...]"; exit 2 ;;
esac
corners=${*:-ss ff}
build=${FLOW_BUILD:-build/vdfll}
handoff=$build/handoff
check=$build/handoff_check
odb=${CHECK_ODB:-$build/final/vdfll.odb}
threads=${HANDOFF_THREADS:-2}
status=0

fail() {
    echo "FAIL  $*"
    status=1
}

for tool in openroad python3 awk timeout; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$odb" ] || fail "no database $odb"
mkdir -p "$check"

# Flat timing, once per database and corner
flat_arcs() {
    local corner=$1
    local flat=$check/flat_$corner.txt
    if [ $damage = 1 ] && [ -s "$flat" ] && [ "$flat" -nt "$odb" ]; then
        return 0
    fi
    rm -f "$flat"
    COMPARE_CORNER=$corner COMPARE_OUT=$flat CHECK_ODB=$odb FLOW_BUILD=$build \
        timeout 3600 openroad -threads "$threads" -no_init -no_splash -exit tests/handoff/compare_model.tcl \
        > "$check/flat_$corner.log" 2>&1
    local code=$?
    if [ $code = 124 ]; then
        fail "flat timing at $corner timed out (log $check/flat_$corner.log)"
    elif [ $code != 0 ] || [ ! -s "$flat" ]; then
        tail -5 "$check/flat_$corner.log"
        fail "flat timing at $corner stopped with code $code (log $check/flat_$corner.log)"
    fi
}

for corner in $corners; do
    model=$handoff/vdfll_$corner.lib
    [ -s "$model" ] || { fail "no model $model"; continue; }
    flat_arcs "$corner"
    [ -s "$check/flat_$corner.txt" ] || continue

    if [ $damage = 0 ]; then
        python3 tests/handoff/compare_model.py "$model" "$check/flat_$corner.txt" \
            --label "model $corner" --table "$check/compare_$corner.txt" || status=1
        continue
    fi

    # One setup value in a copy of the model is moved by 1 ns, which the
    # comparison must report for that pin and no other.
    damaged=$check/damaged_$corner.lib
    awk -v note="$check/damaged_$corner.txt" '
        /^ *pin\("/ { split($0, part, "\""); pin = part[2] }
        /timing_type : setup_rising;/ && !done { armed = 1 }
        armed && !done && /values\("/ {
            split($0, part, "\""); old = part[2]; new = sprintf("%.5f", old + 1.0)
            sub("\"" old "\"", "\"" new "\"")
            print pin, old, new > note
            done = 1
        }
        { print }' "$model" > "$damaged"
    read -r pin old new < "$check/damaged_$corner.txt" || { fail "no setup arc to damage in $model"; continue; }
    echo "damaged copy: setup of $pin (rise) moved from $old to $new ns"
    output=$(python3 tests/handoff/compare_model.py "$damaged" "$check/flat_$corner.txt" --label "damaged model $corner")
    code=$?
    echo "$output"
    fails=$(echo "$output" | grep -c '^FAIL')
    if [ $code = 1 ] && [ "$fails" = 1 ] && echo "$output" | grep -Eq "^FAIL  setup +$(printf '%s' "$pin" | sed 's/[][]/\\&/g') +rise "; then
        echo "damaged model $corner: caught (exit $code, one FAIL line, for $pin)"
    else
        fail "damaged model $corner: the comparison did not single out $pin (exit $code, $fails FAIL lines)"
    fi
done

name="handoff model check"
[ $damage = 1 ] && name="handoff model check on a damaged copy"
if [ $status = 0 ]; then
    echo "$name: PASS"
else
    echo "$name: FAIL"
fi
exit $status
