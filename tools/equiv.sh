#!/bin/sh
# Equivalence of a layout's netlist with the RTL, through the synthesized netlist
# Usage: tools/equiv.sh NETLIST SYNTH_DIR WORK_DIR, with DESIGN_JSON naming the sources (design.json by default)
set -eu
netlist=$(readlink -f "$1")
synth_dir=$(readlink -f "$2")
mkdir -p "$3"
work=$(readlink -f "$3")
threads=${EQUIV_THREADS:-4}
for file in "$netlist" "$synth_dir/ccd.v" "$synth_dir/stages/hints.lec"; do
  if [ ! -f "$file" ]; then
    echo "equiv: missing $file"
    exit 1
  fi
done

# Libraries at SS, RVT first, macros last, as in synthesis
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=""
for vt in RVT LVT SLVT; do
  libraries="$libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
  libraries="$libraries $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
  libraries="$libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done
libraries="$libraries $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib"

# Write the reference from the RTL without the scan outputs, which the RTL ties low
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so they go one folder below a real one.
rm -rf "$work/in"
mkdir -p "$work/in"
sources=$(python3 -c "import json, sys; print(\" \".join(json.load(open(sys.argv[1]))[\"files\"]))" "${DESIGN_JSON:-design.json}")
echo "equiv: reference of $(echo $sources | wc -w) sources"
lib_options=""
for library in $libraries; do
  lib_options="$lib_options --lib $library"
done
gatesyn ref --top ccd $lib_options --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" $sources > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# Copy both netlists with the scan outputs turned into inner wires, and the synthesis stages
for pair in "$synth_dir/ccd.v:synth.v" "$netlist:net.v"; do
  python3 - "${pair%%:*}" "$work/in/${pair##*:}" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
rest = re.sub(r"\boutput (\[15:0\] )?scan_out;", r"wire \1scan_out;", rest, count=1)
open(sys.argv[2], "w").write(head + ");" + rest)
PY
done
cp -r "$synth_dir/stages" "$work/in/stages"
echo "equiv: netlists $synth_dir/ccd.v and $netlist, scan outputs removed"

# Prove the RTL against the synthesized netlist, then that netlist against the layout's, register by register
list=$(printf "'%s', " $libraries)
for job in equiv equiv_layout; do
  sed -e "s|LIBRARIES|[${list%, }]|" -e "s|THREADS|$threads|" tools/$job.yaml > "$work/$job.yaml"
done
cd "$work"
status=0
for job in equiv equiv_layout; do
  echo "equiv: eqcheck $job.yaml in $work"
  eqcheck --config $job.yaml > $job.run.log 2>&1 || status=$?
  grep -h "Verdict" $job.run.log || tail -3 $job.run.log
  if [ "$status" -ne 0 ]; then
    break
  fi
done
echo "equiv: exit $status"
exit $status
