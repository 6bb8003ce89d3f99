#!/bin/sh
# Bench of the stand-in modem top
# Usage: sh top/bench.sh OUT_DIR
set -eu

if [ $# -ne 1 ]; then
  echo "usage: sh top/bench.sh OUT_DIR" >&2
  exit 2
fi
case $1 in
  /*) out=$1 ;;
  *) out=$PWD/$1 ;;
esac
cd "$(dirname "$0")/.."
source=build/r13/source/tb/ccd_tb.sv
patch_file=top/bench.patch

# Check the inputs
if [ ! -f "$source" ]; then
  echo "top bench: $source is missing; run make r13-source first" >&2
  exit 1
fi
if [ ! -f "$patch_file" ]; then
  echo "top bench: $patch_file is missing" >&2
  exit 1
fi

# Copy revision 1.3's bench
mkdir -p "$out/tb"
rm -f "$out/tb/ccd_tb.sv" "$out/tb/ccd_tb.sv.rej" "$out/tb/ccd_tb.sv.orig"
cp "$source" "$out/tb/ccd_tb.sv"
echo "top bench: copied $source to $1/tb/ccd_tb.sv"

# Apply the top's changes, exactly where the patch says
if ! patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -r - -d "$out" < "$patch_file"; then
  rm -f "$out/tb/ccd_tb.sv"
  echo "top bench: $patch_file does not apply to $source" >&2
  exit 1
fi
if ! grep -q '^  ccd_top dut ($' "$out/tb/ccd_tb.sv"; then
  rm -f "$out/tb/ccd_tb.sv"
  echo "top bench: the patched bench does not instantiate ccd_top as dut" >&2
  exit 1
fi
echo "top bench: $patch_file applied, $1/tb/ccd_tb.sv has ccd_top as dut"
