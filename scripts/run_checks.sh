#!/usr/bin/env bash
# Project check runner
set -u
cd "$(dirname "$0")/.."

log_dir=build/checks
mkdir -p "$log_dir"

# Run one named check, keep its log, and count it in the group's tally
run_check() {
    local name=$1
    shift
    local log="$log_dir/$name.log"
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" >"$log" 2>&1; then
        echo "-- $name passed in $((SECONDS - start)) s"
        echo "passed $name" >> "$tally"
    else
        echo "-- $name FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -n 25 "$log" | sed 's/^/   /'
        echo "failed $name" >> "$tally"
    fi
}

# Run one step by its name
run_step() {
    case $1 in
        model)                run_check model make r13-model ;;
        dec)                  run_check dec bash tests/dec/run.sh ;;
        r13-function)         run_check r13-function make r13-signoff-function SIGNOFF_FUNCTION=lock,design,bench,coverage,mutants ;;
        r13g-function)        run_check r13g-function make r13g-signoff-function SIGNOFF_FUNCTION=lock,design,bench ;;
        top-function)         run_check top-function make top-signoff-function SIGNOFF_FUNCTION=lock,design,bench ;;
        top-sdc)              run_check top-sdc bash scripts/test_top_sdc.sh ;;
        top-verdict)          run_check top-verdict bash scripts/test_top_verdict.sh ;;
        r13-whatif)           run_check r13-whatif make r13-whatif WHATIF_SPEF=layout ;;
        r13g-whatif)          run_check r13g-whatif make r13g-whatif WHATIF_SPEF=layout ;;
        r13-reset-planted)    run_check r13-reset-planted python3 scripts/check_reset_arcs.py --dir build/r13/views --planted ;;
        r13g-reset-planted)   run_check r13g-reset-planted python3 scripts/check_reset_arcs.py --dir build/r13g/views --planted ;;
        sram-markers)         run_check sram-markers bash scripts/test_sram_markers.sh build/r13/final/ccd.def ;;
        top-clock-slew)       run_check top-clock-slew make top-clock-slew TOP_SIGNOFF_RUN=layout ;;
        top1600-clock-slew)   run_check top1600-clock-slew make top1600-clock-slew TOP_SIGNOFF_RUN=layout ;;
        *)                    run_check "$1" make "$1" ;;
    esac
}

# Run a group's steps in order, with the group's own output and tally
run_group() {
    local group=$1
    shift
    tally=$log_dir/tally.$group
    : > "$tally"
    for step in "$@"; do
        run_step "$step"
    done > "$log_dir/group.$group.out" 2>&1
}

# Groups
# Both layout groups read release 1.0's synthesis and floorplan (its outline and pins), revision 1.3's sources and
# the 1.45 GHz synthesis, so those are made first, alone. The function group runs beside the two layout groups, one
# for each level, each followed by the top around its level. The top constraint check reads the views of both
# levels, so it comes last.
setup=${CHECKS_SETUP:-"synth floorplan r13-source r13-synth top-source"}
function_steps=${CHECKS_FUNCTION:-"top-verdict model r13-units dec r13-function r13g-function top-function"}
r13_steps=${CHECKS_R13:-"r13-final r13-check-floorplan r13-check-route r13-whatif r13-view-files r13-reset-arcs r13-reset-planted r13-check-abstract r13-early r13-equiv sram-markers top-early top-check-layout top-clock-slew top-equiv"}
r13g_steps=${CHECKS_R13G:-"r13g-final r13g-check-floorplan r13g-check-route r13g-whatif r13g-view-files r13g-reset-arcs r13g-reset-planted r13g-check-abstract r13g-early r13g-equiv top1600-early top1600-check-layout top1600-clock-slew top1600-equiv"}
final_steps=${CHECKS_FINAL:-"top-sdc"}

run_group setup $setup
cat "$log_dir/group.setup.out"
run_group function $function_steps &
run_group r13 $r13_steps &
run_group r13g $r13g_steps &
wait
run_group final $final_steps
for group in function r13 r13g final; do
    echo "## $group"
    cat "$log_dir/group.$group.out"
done

passed=$(cat "$log_dir"/tally.* | grep -c '^passed')
failed=$(cat "$log_dir"/tally.* | grep -c '^failed')
if [ "$failed" -gt 0 ]; then
    echo "failed: $(grep -h '^failed' "$log_dir"/tally.* | cut -d' ' -f2 | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
