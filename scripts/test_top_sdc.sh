#!/usr/bin/env bash
# Tests of the top's exception check
set -u
cd "$(dirname "$0")/.."

check=scripts/check_top_sdc.py
views=${R13_VIEWS:-build/r13/views}
grade=${R13G_VIEWS:-build/r13g/views}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# Run one case: name, expected result (pass, or the text its failure must print), Liberty, SDC
run_case() {
    local name=$1 expected=$2 library=$3 sdc=$4
    local log=$work/$name.log
    python3 $check --lib "$library" "$sdc" > "$log" 2>&1
    local status=$?
    local result=FAIL
    if [ "$expected" = pass ]; then
        [ $status -eq 0 ] && result=PASS
    elif [ $status -eq 1 ] && grep -q "^FAIL  .*$expected" "$log" && ! grep -q Traceback "$log"; then
        result=PASS
    fi
    echo "$result  $name: expected $expected, exit $status, $(tail -n 1 "$log")"
    if [ $result = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        sed 's/^/      /' "$log" | grep -v '^      PASS' | head -n 20
    fi
}

# Make a damaged copy of a top's constraints: name, constraints, then a sed script
damaged() {
    sed "$3" "$2" > "$work/$1.sdc"
    echo "$work/$1.sdc"
}

# Make a planted copy of a model: name, Liberty, reset pin, then the clock pin of an added arc or "none" to drop
# the pin's arcs. A pin that is not found leaves no copy, so its case fails on the missing file.
planted() {
    python3 - "$2" "$work/$1.lib" "$3" "$4" <<'EOF'
import re
import sys
from pathlib import Path

source, target, reset, clock = sys.argv[1:]
if not Path(source).is_file():
    sys.exit(f"planted: {source} is missing")
text = Path(source).read_text()
pin = re.search(r'\bpin\s*\(\s*"?' + re.escape(reset) + r'"?\s*\)\s*\{', text)
if not pin:
    sys.exit(f"planted: no pin {reset} in {source}")

# Find the pin's timing groups by brace depth
groups = []
depth = 1
index = pin.end()
while depth:
    if index >= len(text):
        sys.exit(f"planted: pin {reset} is not closed in {source}")
    if depth == 1 and re.match(r"timing\s*\(\s*\)\s*\{", text[index:]):
        start = index
        index = text.index("{", index) + 1
        inner = 1
        while inner:
            inner += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        groups.append((start, index))
        continue
    depth += {"{": 1, "}": -1}.get(text[index], 0)
    index += 1
if not groups:
    sys.exit(f"planted: pin {reset} has no timing group in {source}")

# Copy the first group onto another clock pin, or drop them all
if clock == "none":
    for start, end in reversed(groups):
        text = text[:start] + text[end:]
else:
    start, end = groups[0]
    copy = re.sub(r'related_pin\s*:\s*"?[^";]+"?\s*;', f'related_pin : "{clock}";', text[start:end])
    text = text[:end] + "\n" + copy + text[end:]
Path(target).write_text(text)
EOF
    echo "$work/$1.lib"
}

# Constraints of both grades and modes
echo "top sdc tests: models in $views and $grade"
run_case top_func pass $views/ccd_ss.lib constraints/ccd_top_func.sdc
run_case top_shift pass $views/ccd_shift_ss.lib constraints/ccd_top_shift.sdc
run_case top_1600_func pass $grade/ccd_ss.lib constraints/ccd_top_1600_func.sdc
run_case top_1600_shift pass $grade/ccd_shift_ss.lib constraints/ccd_top_1600_shift.sdc
run_case top_func_ff pass $views/ccd_ff.lib constraints/ccd_top_func.sdc

# View-only tops and the model boundaries
for prefix in integration integration_1600; do
    models=$views
    [ $prefix = integration_1600 ] && models=$grade
    run_case ${prefix}_func pass $models/ccd_ss.lib tests/cases/${prefix}_func.sdc
    run_case ${prefix}_shift pass $models/ccd_shift_ss.lib tests/cases/${prefix}_shift.sdc
    run_case ${prefix}_model_func pass $models/ccd_ss.lib tests/cases/${prefix}_model_func.sdc
    run_case ${prefix}_model_shift pass $models/ccd_shift_ss.lib tests/cases/${prefix}_model_shift.sdc
done

# One exception too many
run_case extra_exception "multicycle path" $views/ccd_ss.lib tests/cases/top_sdc_extra_exception.sdc

# Reset bounds of revision 1.2, one at a time, in either mode
func=constraints/ccd_top_func.sdc
shift=constraints/ccd_top_shift.sdc
run_case reset_bound "timing exception (max delay): set_max_delay 2857" $views/ccd_ss.lib \
    "$(damaged reset_bound $func '$a set_max_delay 2857 -ignore_clock_latency -from [get_ports rxa_rst_n] -to [get_clocks dec_clk]')"
run_case reset_hold "timing exception (false path): set_false_path -hold" $views/ccd_ss.lib \
    "$(damaged reset_hold $func '$a set_false_path -hold -from [get_ports cfg_rst_n] -to [get_clocks dec_clk]')"
run_case reset_bound_1600 "timing exception (max delay)" $grade/ccd_ss.lib \
    "$(damaged reset_bound_1600 constraints/ccd_top_1600_func.sdc '$a set_max_delay 10000 -ignore_clock_latency -from [get_ports pkt_rst_n] -to [get_clocks cfg_clk]')"
run_case shift_false_path "timing exception (false path)" $views/ccd_shift_ss.lib \
    "$(damaged shift_false_path $shift '$a set_false_path -from [get_ports dec_rst_n]')"

# Other ways to take paths out: groups, a disabled arc, a held reset, a block pin, a hidden command
run_case clock_groups "clock groups" $views/ccd_ss.lib \
    "$(damaged clock_groups $func '$a set_clock_groups -asynchronous -group {dec_clk pkt_clk} -group cfg_clk')"
run_case disabled_arc "disabled arc" $views/ccd_ss.lib \
    "$(damaged disabled_arc $func '$a set_disable_timing [get_ports rxb_rst_n]')"
run_case held_reset "case analysis on rxa_rst_n" $views/ccd_ss.lib \
    "$(damaged held_reset $func '$a set_case_analysis 1 [get_ports rxa_rst_n]')"
run_case block_pin "names the block instance" $views/ccd_ss.lib \
    "$(damaged block_pin $func '$a set_input_transition 20 [get_pins u_ccd/scan_en]')"
run_case hidden_command "unparsed line" $views/ccd_ss.lib \
    "$(damaged hidden_command $func '$a set command set_false_path\n$command -hold -from [get_ports rxa_rst_n] -to [get_clocks dec_clk]')"

# Models with a reset arc into another domain, as revision 1.2 had, and with a reset pin's arcs missing
run_case model_reset_arc "reset arc from rxa_rst_n to dec_clk" "$(planted model_reset_arc $views/ccd_ss.lib rxa_rst_n dec_clk)" $func
run_case model_reset_arc_shift "reset arc from cfg_rst_n to rxb_clk" \
    "$(planted model_reset_arc_shift $views/ccd_shift_ss.lib cfg_rst_n rxb_clk)" $shift
run_case model_reset_arc_1600 "reset arc from pkt_rst_n to dec_clk" \
    "$(planted model_reset_arc_1600 $grade/ccd_ff.lib pkt_rst_n dec_clk)" constraints/ccd_top_1600_func.sdc
run_case model_unread_reset "dec_rst_n has no setup or hold arc to dec_clk" \
    "$(planted model_unread_reset $views/ccd_ss.lib dec_rst_n none)" $func

# A revision 1.2 model, when one is given
if [ -n "${R12_VIEWS:-}" ]; then
    run_case revision_1_2_func "reset arc from" $R12_VIEWS/ccd_ss.lib $func
    run_case revision_1_2_shift "reset arc from" $R12_VIEWS/ccd_shift_ss.lib $shift
fi

# Inputs that are not there
run_case missing_sdc "is missing" $views/ccd_ss.lib $work/none.sdc
run_case missing_model "is missing" $work/none.lib $func

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
