#!/bin/bash
# Run make targets in turn and count them

# A step written as TARGET@NEEDED is not run when the step NEEDED has failed.
logs=$1
shift
mkdir -p "$logs"
passed=0
failed=0
failed_steps=" "
for entry in "$@"; do
    step=${entry%%@*}
    needed=""
    if [[ $entry == *@* ]]; then
        needed=${entry#*@}
    fi
    echo "== $step"
    if [[ -n $needed && $failed_steps == *" $needed "* ]]; then
        failed=$((failed + 1))
        failed_steps="$failed_steps$step "
        echo "   FAILED: not run, since $needed failed"
        continue
    fi
    start=$SECONDS
    if make --no-print-directory "$step" > "$logs/$step.log" 2>&1; then
        passed=$((passed + 1))
        echo "   passed in $((SECONDS - start)) s"
        # Show the verdict of a sign-off run, which passes with open items.
        grep -h '^SIGNOFF' "$logs/$step.log" | tail -1 | sed 's/^/   | /'
        grep -h '^OPEN' "$logs/$step.log" | sed 's/^/   | /'

    else
        failed=$((failed + 1))
        failed_steps="$failed_steps$step "
        echo "   FAILED in $((SECONDS - start)) s, last lines of $logs/$step.log:"
        tail -15 "$logs/$step.log" | sed 's/^/   | /'
    fi
done
echo "$passed passed, $failed failed" | tee "$logs/summary.txt"
test "$failed" -eq 0
