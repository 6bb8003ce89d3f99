#!/usr/bin/env bash
# Unit benches of the units around the decoder and of the decoder sequencer
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work="$root/build/units"
mkdir -p "$work"
cd "$root"

passed=0
failed=0

ram128="rtl/models/fakeregfile_128x64.v rtl/ccd_ram_128x64.sv"
ram64="rtl/models/fakeregfile_64x64.v rtl/ccd_ram_64x64.sv"

declare -A sources
sources[tb_fe]="$ram128 rtl/ccd_clock_gate.sv rtl/ccd_sync.sv rtl/ccd_fe.sv"
sources[tb_align]="rtl/ccd_sync.sv rtl/ccd_align.sv"
sources[tb_out]="$ram64 rtl/ccd_out.sv"
sources[tb_regs]="$ram128 rtl/ccd_clock_gate.sv rtl/ccd_sync.sv rtl/ccd_resets.sv rtl/ccd_fe.sv rtl/ccd_regs.sv rtl/ccd_regs_dec.sv"

# Run the sequencer on the committed ROM and on the model's stalling order, each against its own trace
declare -A top options plusargs
sources[tb_seq]="rtl/ccd_code_rom.sv rtl/ccd_dec_seq.sv"
options[tb_seq]="--assert"
plusargs[tb_seq]="+trace=tests/cases/seq_trace.hex"
sources[tb_seq_stall]="tests/cases/seq_stall_rom.sv rtl/ccd_dec_seq.sv"
top[tb_seq_stall]=tb_seq
options[tb_seq_stall]="--assert"
plusargs[tb_seq_stall]="+trace=tests/cases/seq_stall_trace.hex +store_chain"

# Run each bench
for bench in tb_fe tb_align tb_out tb_regs tb_seq tb_seq_stall; do
  module=${top[$bench]:-$bench}
  echo "== $bench: build"
  log="$work/$bench.log"
  if ! verilator --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style ${options[$bench]:-} \
      --Mdir "$work/$bench" --top-module "$module" ${sources[$bench]} "tests/units/$module.sv" > "$log" 2>&1; then
    echo "== $bench: build failed, see $log"
    failed=$((failed + 1))
    continue
  fi
  echo "== $bench: run"
  timeout 300 "$work/$bench/V$module" +verilator+seed+1 ${plusargs[$bench]:-} > "$log.run" 2>&1
  status=$?
  grep -E "^(step|       |FAIL|PASS|%Error)" "$log.run"
  if [ $status -eq 0 ] && grep -q "^PASS $module" "$log.run" && ! grep -q "^FAIL" "$log.run"; then
    passed=$((passed + 1))
  else
    echo "== $bench: failed (exit $status)"
    failed=$((failed + 1))
  fi
done

# Lint the whole top with every warning on
echo "== lint of ccd: -Wall"
if verilator --lint-only -Wall tests/units/lint.vlt rtl/models/*.v rtl/*.sv --top-module ccd > "$work/lint.log" 2>&1; then
  echo "PASS lint"
  passed=$((passed + 1))
else
  grep -E "^%" "$work/lint.log"
  echo "FAIL lint"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
