#!/usr/bin/env bash
# Project check runner
set -u
cd "$(dirname "$0")/.."

log_dir=build/checks
mkdir -p "$log_dir"
passed=0
failed=0
failed_names=()

# Run one named check, keep its log
run_check() {
    local name=$1
    shift
    local log="$log_dir/$name.log"
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "-- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failed_names+=("$name")
        echo "-- $name FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -n 25 "$log" | sed 's/^/   /'
    fi
}

steps=${CHECKS:-"model units dec signoff-function synth place early floorplan check-route check-release-layout equiv eco-units eco-function eco-check-route eco-equiv grade-function grade-early grade-check-route grade-equiv"}

for step in $steps; do
    case $step in
        model)            run_check model python3 model/test_model.py ;;
        units)            run_check units bash tests/units/run.sh ;;
        dec)              run_check dec bash tests/dec/run.sh ;;
        signoff-function) run_check signoff-function make signoff-function SIGNOFF_FUNCTION=lock,design,bench,coverage,mutants ;;
        synth)            run_check synth make synth ;;
        place)            run_check place make place ;;
        early)            run_check early make early ;;
        floorplan)        run_check floorplan make check-floorplan ;;
        eco-function)     run_check eco-function make eco-signoff-function SIGNOFF_FUNCTION=lock,design,bench,coverage,mutants ;;
        grade-function)   run_check grade-function make grade-signoff-function SIGNOFF_FUNCTION=lock,design,bench ;;
        *)                run_check "$step" make "$step" ;;
    esac
done

if [ ${#failed_names[@]} -gt 0 ]; then
    echo "failed: ${failed_names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
