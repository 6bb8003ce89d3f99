#!/bin/sh
# deliberate test bug: one counter of revision 1.1 wraps again
# Usage: sh tests/faults/eco_wrap.sh COUNTER [RTL], in a copy of the project whose patched sources are built; RTL is
# the folder of the patched sources, revision 1.1's by default
set -eu
source=${2:-build/eco11/source/rtl}

case $1 in
  gap)        file=ccd_regs_dec.sv; from='gap_q <= gap_sum\[15:0\] | {16{gap_sum\[16\]}};'; to='gap_q <= gap_sum[15:0];' ;;
  duplicate)  file=ccd_regs_dec.sv; from='duplicate_q <= duplicate_sum\[15:0\] | {16{duplicate_sum\[16\]}};'; to='duplicate_q <= duplicate_sum[15:0];' ;;
  released)   file=ccd_regs_dec.sv; from='release_pulse \&\& released_q != 16.hFFFF'; to='release_pulse' ;;
  short)      file=ccd_fe.sv; from='short_event \&\& short_count_q != 16.hFFFF'; to='short_event' ;;
  frames)     file=ccd_fe.sv; from='last_beat \&\& frames_count_q != 16.hFFFF'; to='last_beat' ;;
  *)          echo "eco_wrap: unknown counter $1"; exit 1 ;;
esac

# Turn the counter's saturation back into wrapping
before=$(cksum < "$source/$file")
sed -i "s/$from/$to/" "$source/$file"
if [ "$(cksum < "$source/$file")" = "$before" ]; then
  echo "eco_wrap: $1 not found in $source/$file"
  exit 1
fi
echo "eco_wrap: $1 wraps in $source/$file"
