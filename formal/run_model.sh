#!/usr/bin/env bash
# Build and run rumur verifiers, checking each ends the way its table row says
#
#   run_model.sh TABLE WORKDIR
#
# Each table row is: model file, MUTANT value, then either "pass" or the text
# the verifier must report for that broken variant. FORMAL_ONLY keeps only the
# rows whose model path contains that text.
set -u

table=$1
workdir=$2
threads=${FORMAL_THREADS:-2}
limit=${FORMAL_TIMEOUT:-300}
only=${FORMAL_ONLY:-}

for tool in rumur cc timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "missing tool: $tool"
        echo "0 passed, 1 failed"
        exit 1
    fi
done
mkdir -p "$workdir"

passed=0
failed=0
while read -r model mutant expect; do
    case "$model" in ''|'#'*) continue ;; esac
    case "$model" in *"$only"*) ;; *) continue ;; esac
    name=$(basename "$model" .m)_m$mutant
    source=$workdir/$name.m
    log=$workdir/$name.log

    # the switch must exist exactly once, or the variant would silently be the design
    if [ "$(grep -c '^  MUTANT : 0;$' "$model")" != 1 ]; then
        echo "FAIL $name: no single MUTANT switch in $model"
        failed=$((failed + 1))
        continue
    fi
    sed "s/^  MUTANT : 0;\$/  MUTANT : $mutant;/" "$model" > "$source"

    # A broken variant can break more than one property, and with several
    # threads the first one reported changes from run to run, so variants
    # run on one thread.
    verifier_threads=$threads
    [ "$expect" = pass ] || verifier_threads=1
    if ! rumur --threads "$verifier_threads" --output "$workdir/$name.c" "$source" > "$log" 2>&1 \
        || ! cc -O2 -mcx16 -o "$workdir/$name" "$workdir/$name.c" -lpthread >> "$log" 2>&1; then
        echo "FAIL $name: does not build, see $log"
        failed=$((failed + 1))
        continue
    fi

    start=$(date +%s)
    timeout "$limit" "$workdir/$name" > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    count=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$' "$log" | tail -n 1 | sed 's/^[[:space:]]*//; s/\.$//')

    if [ "$status" = 124 ]; then
        echo "FAIL $name: timed out after $limit s"
        failed=$((failed + 1))
    elif [ "$expect" = pass ]; then
        if [ "$status" = 0 ] && grep -q 'No error found\.' "$log" && [ -n "$count" ]; then
            echo "PASS $name: $count, ${seconds} s wall"
            passed=$((passed + 1))
        else
            echo "FAIL $name: exit $status, see $log"
            failed=$((failed + 1))
        fi
    else
        # the text must be the whole name of the failed property, not a part of any line
        if [ "$status" != 0 ] && awk -v text="$expect" '
            { sub(/^[[:space:]]+/, "") }
            $0 == text || $0 == "invariant \"" text "\" failed" || $0 == "liveness property \"" text "\" violated:" { found = 1 }
            index($0, "Assertion failed: ") == 1 && substr($0, length($0) - length(text) - 1) == ": " text { found = 1 }
            END { exit !found }' "$log"; then
            echo "PASS $name: fails as intended ($expect) after $count"
            passed=$((passed + 1))
        else
            echo "FAIL $name: exit $status without \"$expect\", see $log"
            failed=$((failed + 1))
        fi
    fi
done < "$table"

echo "$passed passed, $failed failed"
[ "$failed" = 0 ] && [ "$passed" -gt 0 ]
