#!/bin/sh
# deliberate test bug: dec's own reset clears the register read acknowledge again, so the old take comes back
# Usage: sh tests/faults/e8_old_take.sh [RTL_DIR], in a copy of the project whose sources are built (revision 1.2's
# by default)
set -eu
file=${1:-build/r12/source/rtl}/ccd_regs_dec.sv
line='    if (!cfg_reset_n) begin'

if [ ! -f "$file" ]; then
  echo "e8_old_take: $file not found"
  exit 1
fi

# Find the acknowledge's one reset
count=$(grep -c -x -F "$line" "$file" || true)
if [ "$count" != 1 ]; then
  echo "e8_old_take: expected one line '$line' in $file, found $count"
  exit 1
fi

# Clear the acknowledge with dec's reset as well
before=$(cksum < "$file")
sed -i 's/^    if (!cfg_reset_n) begin$/    if (!cfg_reset_n || !reset_n) begin/' "$file"
if [ "$(cksum < "$file")" = "$before" ]; then
  echo "e8_old_take: the acknowledge's reset was not changed in $file"
  exit 1
fi
echo "e8_old_take: dec's reset clears the acknowledge in $file"
