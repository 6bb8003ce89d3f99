#!/bin/sh
# deliberate test bug: align sees the front ends' full levels one dec_clk cycle late
# Usage: sh tests/faults/late_full_level.sh, in a copy of the project whose patched sources are built
set -eu
file=${1:-build/eco11/source/rtl}/ccd_align.sv

# Add a third stage behind the full-level synchronizer
sed -i -e 's/\.data_out (full_sync)/.data_out (full_sync_early)/' \
  -e 's/^  logic \[7:0\]  full_sync;$/  logic [7:0]  full_sync_early;\n  logic [7:0]  full_sync;\n  always_ff @(posedge clk) full_sync <= full_sync_early;/' "$file"
if [ "$(grep -c 'full_sync_early' "$file")" != 3 ]; then
  echo "late_full_level: the full-level synchronizer was not found in $file"
  exit 1
fi
echo "late_full_level: align reads the full levels one cycle late in $file"
