#!/bin/sh
# Equivalence of the stand-in top's layout netlist with its RTL
# Usage: tools/equiv_top.sh NETLIST SYNTH_DIR BLOCK_LIB WORK_DIR
set -eu
if [ $# -ne 4 ]; then
  echo "equiv_top: usage: tools/equiv_top.sh NETLIST SYNTH_DIR BLOCK_LIB WORK_DIR"
  exit 1
fi
threads=${EQUIV_THREADS:-4}
sources=$(ls top/rtl/*.sv 2> /dev/null | sort)

# Check the inputs
for file in "$1" "$2/ccd_top.v" "$2/stages/hints.lec" "$3" $sources; do
  if [ ! -f "$file" ]; then
    echo "equiv_top: missing $file"
    exit 1
  fi
done
if [ -z "$sources" ]; then
  echo "equiv_top: no sources in top/rtl"
  exit 1
fi
netlist=$(readlink -f "$1")
synth_dir=$(readlink -f "$2")
block_lib=$(readlink -f "$3")
mkdir -p "$4"
work=$(readlink -f "$4")

# Libraries at SS, RVT first, the block last, as in synthesis
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=""
for vt in RVT LVT SLVT; do
  libraries="$libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
  libraries="$libraries $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
  libraries="$libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done
libraries="$libraries $block_lib"

# Clear the last run
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so they go one folder below a real one.
rm -rf "$work/in"
rm -f "$work"/*.yaml "$work"/*.json "$work"/*.log
mkdir -p "$work/in"

# Write the reference, with the block as its Liberty cell
echo "equiv_top: reference of $(echo $sources | wc -w) sources, block $block_lib"
lib_options=""
for library in $libraries; do
  lib_options="$lib_options --lib $library"
done
gatesyn ref --top ccd_top $lib_options --findings "$work/in/findings.txt" -o "$work/in/ref.v" $sources \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; echo "equiv_top: exit 1"; exit 1; }
if ! grep -q '^ *ccd u_ccd ' "$work/in/ref.v"; then
  echo "equiv_top: the reference holds no block u_ccd of cell ccd"
  exit 1
fi

# Copy both netlists and the synthesis stages
cp "$synth_dir/ccd_top.v" "$work/in/synth.v"
cp "$netlist" "$work/in/net.v"
cp -r "$synth_dir/stages" "$work/in/stages"
echo "equiv_top: netlists $synth_dir/ccd_top.v and $netlist"

# Write the jobs
# scan_en is left free, unlike the block's job: at the top it reaches only the block's pin, which is compared.
list=$(printf "'%s', " $libraries)
for job in equiv_top equiv_top_layout; do
  sed -e "s|LIBRARIES|[${list%, }]|" -e "s|THREADS|$threads|" tools/$job.yaml > "$work/$job.yaml"
done

# Prove the RTL against the synthesized netlist, then that netlist against the layout's, register by register
# The outer time-out only catches a hang past the jobs' own wall budget of 600 s.
cd "$work"
status=0
for job in equiv_top equiv_top_layout; do
  echo "equiv_top: eqcheck $job.yaml in $work, $threads threads"
  timeout 900 eqcheck --config $job.yaml > $job.run.log 2>&1 || status=$?
  grep -h "Verdict" $job.run.log || tail -3 $job.run.log
  if [ "$status" -ne 0 ]; then
    grep -hE "difference for|diagnosis:" $job.run.log | head -12 || true
    break
  fi
  report=$(sed -n 's/^report_json: //p' $job.yaml)
  python3 - "$report" <<'PY' || status=1
import json, sys
report = json.load(open(sys.argv[1]))
if report["verdict"] != "EQUIVALENT" or report["exit_code"] != 0:
    sys.exit(f"equiv_top: {sys.argv[1]} says {report['verdict']}")
counted = report["counted"]
if counted["box_pins_compared"] == 0:
    sys.exit(f"equiv_top: {sys.argv[1]} compares none of the block's pins")
print(f"equiv_top: {report['comparison']['compare_points_compared']} points compared: "
      f"{counted['outputs_compared']} outputs, {counted['box_pins_compared']} block pins, "
      f"registers {counted['stores'][0]} and {counted['stores'][1]}, {report['resources']['wall_s']:.1f} s")
PY
  if [ "$status" -ne 0 ]; then
    break
  fi
done
echo "equiv_top: exit $status"
exit $status
