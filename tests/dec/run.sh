#!/usr/bin/env bash
# Decoder unit test
set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
out=${DEC_TB_DIR:-$repo/build/dec_tb}
cases=${DEC_CASES:-$repo/tests/cases}
report=$repo/model/schedule_report.txt
passed=0
failed=0
mkdir -p "$out"

pass() {
  passed=$((passed + 1))
  echo "PASS $1"
}

fail() {
  failed=$((failed + 1))
  echo "FAIL $1"
}

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit $?
}

# Take the expected done cycle and out_buf writes from the schedule report
if [ ! -f "$report" ]; then
  fail "schedule report $report is missing"
  finish
fi
done_cycle=$(sed -n 's/.*done pulse in cycle \([0-9]*\).*/\1/p' "$report")
awk '/^Output buffer writes of iteration 7/ {table = 1; next}
     table && $1 ~ /^[0-9]+$/ && NF == 4 {printf "%04x\n", $1 * 32 + $4}
     table && NF == 0 {table = 0}' "$report" > "$out/out_writes.hex"
if [ -z "$done_cycle" ] || [ ! -s "$out/out_writes.hex" ]; then
  fail "schedule report gives no done cycle or out_buf writes"
  finish
fi

sources=(
  "$repo/rtl/ccd_dec.sv"
  "$repo/rtl/ccd_dec_seq.sv"
  "$repo/rtl/ccd_dec_rotator.sv"
  "$repo/rtl/ccd_dec_group.sv"
  "$repo/rtl/ccd_dec_lane.sv"
  "$repo/rtl/ccd_dec_load_chain.sv"
  "$repo/rtl/ccd_dec_store_chain.sv"
  "$repo/rtl/ccd_code_rom.sv"
  "$repo/rtl/ccd_clock_gate.sv"
  "$repo/rtl/ccd_ram_64x64.sv"
  "$repo/rtl/ccd_ram_128x64.sv"
  "$repo/rtl/models/fakeregfile_64x64.v"
  "$repo/rtl/models/fakeregfile_128x64.v"
  "$repo/tests/dec/dec_tb.sv"
)

# Build the testbench
echo "building dec_tb in $out"
if verilator --binary --timing --assert --x-assign unique --x-initial unique -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module dec_tb --Mdir "$out/obj" -o dec_tb "${sources[@]}" > "$out/build.log" 2>&1; then
  pass "testbench builds"
else
  tail -20 "$out/build.log"
  fail "testbench builds"
  finish
fi

# Elaborate with 32 lanes, which must be refused
echo "elaborating ccd_dec with LANES = 32"
if verilator --lint-only -GLANES=32 --top-module ccd_dec -Wno-fatal -Wno-lint -Wno-style \
    "${sources[@]:0:13}" > "$out/lanes32.log" 2>&1 && ! grep -q "LANES = 32 is not built" "$out/lanes32.log"; then
  fail "LANES = 32 is rejected at elaboration"
else
  pass "LANES = 32 is rejected at elaboration"
fi

# Count the model cases that are present
codewords=0
offset3=0
if [ -f "$cases/cw_llr_a.hex" ]; then
  codewords=$(grep -c '^[0-9a-fA-F]' "$cases/cw_ok.hex")
fi
if [ -f "$cases/cw_out_off3_ab.hex" ]; then
  offset3=$(grep -c '^[0-9a-fA-F]' "$cases/cw_ok_off3.hex")
fi
channels=0
if [ -f "$cases/dec_cases.hex" ]; then
  channels=$(grep -c '^[0-9a-fA-F]' "$cases/dec_cases.hex")
fi
echo "model cases in $cases: $codewords codewords, $offset3 at offset 3, $channels channel cases"

common=(+verilator+rand+reset+2 +verilator+seed+${DEC_SEED:-1} +schedule="$out/out_writes.hex" +done_cycle="$done_cycle" +cases="$cases")

# Run the decodes
echo "running decodes"
"$out/obj/dec_tb" "${common[@]}" +codewords="$codewords" +offset3="$offset3" +channels="$channels" > "$out/run.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|decode:|expecting)|^  ' "$out/run.log"
tb_passed=$(sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$/\1/p' "$out/run.log")
tb_failed=$(sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$/\2/p' "$out/run.log")
if [ "$status" -ne 0 ] || [ -z "$tb_passed" ]; then
  tail -5 "$out/run.log"
  fail "decode run finished"
else
  passed=$((passed + tb_passed))
  failed=$((failed + tb_failed))
fi

# A corrupted expected word must be caught
echo "running with one expected word corrupted"
"$out/obj/dec_tb" "${common[@]}" +codewords=0 +corrupt=1 > "$out/corrupt.log" 2>&1
if grep -q '^FAIL all-zero slot 0 decisions' "$out/corrupt.log"; then
  pass "corrupted expected word is caught"
else
  fail "corrupted expected word is caught"
fi

# A start in the middle of a decode must trip the sequencer's assertion
echo "running with a start in the middle of a decode"
if "$out/obj/dec_tb" "${common[@]}" +codewords=0 +early_start=1 > "$out/early.log" 2>&1; then
  fail "start during a decode trips the assertion"
elif grep -q "start while a decode runs" "$out/early.log"; then
  pass "start during a decode trips the assertion"
else
  fail "start during a decode trips the assertion"
fi

# A combiner write in the active part of an iteration must trip the sequencer's assertion
echo "running with a combiner write in iteration 0"
if "$out/obj/dec_tb" "${common[@]}" +codewords=0 +early_write=1 > "$out/write.log" 2>&1; then
  fail "combiner write during the active part trips the assertion"
elif grep -q "combiner write during the active part" "$out/write.log"; then
  pass "combiner write during the active part trips the assertion"
else
  fail "combiner write during the active part trips the assertion"
fi

finish
