#!/bin/sh
# Protocol models

set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
work=$model_dir/../build/model
time_limit=300
threads=${MODEL_THREADS:-2}
failures=0
summary=""

mkdir -p "$work" || exit 1

for tool in rumur cc timeout awk; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "model: $tool not found" >&2
        exit 1
    fi
done

# Build one model, optionally with one constant switched, and check it.
#   name, source, constant line to replace or "", replacement,
#   expected result (pass or fail), message that a failure must show,
#   extra rumur options
check() {
    name=$1
    source=$2
    original=$3
    replacement=$4
    expected=$5
    message=$6
    options=$7

    echo "model: $name: generating"
    copy=$work/$name.m
    if [ -n "$original" ]; then
        if ! grep -q "^  $original;" "$source"; then
            echo "model: $name: constant '$original' not found in $source" >&2
            failures=$((failures + 1))
            summary="$summary$name|$expected|setup error|-|-\n"
            return
        fi
        sed "s/^  $original;/  $replacement;/" "$source" > "$copy"
    else
        cp "$source" "$copy"
    fi

    # shellcheck disable=SC2086
    if ! rumur --threads "$threads" $options "$copy" -o "$work/$name.c" > "$work/$name.rumur.log" 2>&1; then
        cat "$work/$name.rumur.log" >&2
        failures=$((failures + 1))
        summary="$summary$name|$expected|rumur error|-|-\n"
        return
    fi

    echo "model: $name: compiling"
    if ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/$name.cc.log" 2>&1; then
        cat "$work/$name.cc.log" >&2
        failures=$((failures + 1))
        summary="$summary$name|$expected|compile error|-|-\n"
        return
    fi

    echo "model: $name: checking, expecting $expected"
    start=$(date +%s.%N)
    timeout "$time_limit" "$work/$name" > "$work/$name.log" 2>&1
    status=$?
    seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$work/$name.log" | tail -n 1)
    [ -n "$states" ] || states="-"

    if [ "$status" -eq 124 ]; then
        result="time-out"
    elif [ "$status" -eq 0 ] && grep -q "No error found" "$work/$name.log"; then
        result="pass"
    elif grep -q "error(s) found" "$work/$name.log"; then
        result="fail"
    else
        result="crash ($status)"
    fi

    if [ "$result" = "fail" ] && [ -n "$message" ] && ! grep -q "$message" "$work/$name.log"; then
        result="fail, other property"
    fi

    if [ "$result" = "$expected" ]; then
        verdict="as expected"
    else
        verdict="UNEXPECTED"
        failures=$((failures + 1))
    fi

    echo "model: $name: $result, $states states, $seconds s ($verdict)"
    # list the properties that failed, with how often
    if [ "$result" != "pass" ]; then
        awk '/error trace for the error/ { want = 1; next }
             want && NF { sub(/^[ \t]+/, ""); sub(/^Assertion failed: [^ ]+: /, ""); print; want = 0 }' \
            "$work/$name.log" | sort | uniq -c | sort -rn \
            | while read -r count text; do echo "model: $name:   $text ($count)"; done
    fi
    summary="$summary$name|$expected|$result|$states|$seconds\n"
}

entry=$model_dir/entry_update.m
handshake=$model_dir/register_handshake.m

check entry_update "$entry" "" "" pass "" ""

# The tail write takes a stale version without the R-cycle wait. Every error
# is collected because the version checks fire beside the mixed hit.
check entry_update_stale_version "$entry" \
    "WAIT_FOR_HEAD_VERSION: true" "WAIT_FOR_HEAD_VERSION: false" \
    fail "lookup hit on a mixture of entries" \
    "--max-errors 1000000 --counterexample-trace off"

check entry_update_retry "$entry" \
    "RETRY_UNCORRECTABLE_HEAD: false" "RETRY_UNCORRECTABLE_HEAD: true" \
    fail "operation did not end within its free cycles" ""

check register_handshake "$handshake" "" "" pass "" ""

check register_handshake_ack_reset_0 "$handshake" \
    "ACK_SYNC_RESET_VALUE: true" "ACK_SYNC_RESET_VALUE: false" \
    fail "acknowledge rose with no request" ""

check register_handshake_core_reset_clears "$handshake" \
    "CORE_RESET_KEEPS_HANDSHAKE: true" "CORE_RESET_KEEPS_HANDSHAKE: false" \
    fail "" ""

echo
printf '%-40s %-9s %-22s %10s %8s\n' model expected result states seconds
printf "$summary" | while IFS='|' read -r name expected result states seconds; do
    printf '%-40s %-9s %-22s %10s %8s\n' "$name" "$expected" "$result" "$states" "$seconds"
done

if [ "$failures" -ne 0 ]; then
    echo "model: $failures unexpected result(s)"
    exit 1
fi
echo "model: all results as expected"
