#!/bin/sh
# deliberate test bugs of revision 1.3: each turns one mend back into revision 1.2's behaviour
# Usage: sh tests/faults/r13_fault.sh NAME [RTL_DIR], in a copy of the project whose revision 1.3 sources are built
set -eu
name=${1:?fault name}
rtl=${2:-build/r13/source/rtl}

# Replace exactly one line of a file, or fail
replace() {
  file=$rtl/$1
  if [ ! -f "$file" ]; then
    echo "$name: $file not found"
    exit 1
  fi
  count=$(grep -c -x -F "$2" "$file" || true)
  if [ "$count" != 1 ]; then
    echo "$name: expected one line '$2' in $file, found $count"
    exit 1
  fi
  OLD=$2 NEW=$3 python3 -c '
import os, sys
path = sys.argv[1]
lines = open(path).read().split("\n")
lines = [os.environ["NEW"] if line == os.environ["OLD"] else line for line in lines]
open(path, "w").write("\n".join(lines))
' "$file"
  if grep -q -x -F "$2" "$file"; then
    echo "$name: the line was not replaced in $file"
    exit 1
  fi
}

case $name in
  # Every release restarts every copy's age, as the one head timer restarted
  age_from_release)
    replace ccd_align.sv "      if (update_q[e / 4] && event_slot_q[e / 4] == 2'(e % 4)) begin" \
      "      if (fire || update_q[e / 4] && event_slot_q[e / 4] == 2'(e % 4)) begin"
    echo "$name: each release restarts the age of every copy" ;;
  # The first copy after a dec reset sets the last released frame to its own frame minus 1
  first_minus_one)
    replace ccd_align.sv "      last_released_q <= classify_q[0] ? event_frame_q[0] - 16'd9 : event_frame_q[1] - 16'd9;" \
      "      last_released_q <= classify_q[0] ? event_frame_q[0] - 16'd1 : event_frame_q[1] - 16'd1;"
    echo "$name: the first copy sets L to its frame minus 1" ;;
  # Every entry, a duplicate's too, voids the standing head
  void_on_every_entry)
    replace ccd_align.sv "  assign invalidate = removal | |entry_ahead_of_head | (|entry_restart & !release_ready);" \
      "  assign invalidate = removal | |update_q;"
    echo "$name: every entry voids the head and waits for a new search" ;;
  # A link or dec reset clears the front end's acknowledge again, and the request is taken in the reset
  link_ack_cleared)
    replace ccd_fe.sv "    if (!cfg_reset_n) begin" "    if (!cfg_reset_n || !link_reset_n) begin"
    replace ccd_fe.sv "  assign take = request_sync & !acknowledge_q & link_reset_n;" \
      "  assign take = request_sync & !acknowledge_q;"
    echo "$name: the link's own reset clears the counter acknowledge" ;;
  *)
    echo "$name: no such fault"
    exit 1 ;;
esac
