#!/bin/sh
# deliberate test bug: the packet processor's slice takes two pkt_clk stages, so every first word leaves late
# Usage: sh tests/faults/top_late_stage.sh [RTL_DIR], in a copy of the project
set -eu
file=${1:-top/rtl}/ccd_top_pp.sv

# Rename the slice, then put two of them in series under its name
if [ "$(grep -c '^module ccd_top_pp #($' "$file" || true)" != 1 ] || grep -q 'ccd_top_pp_stage' "$file"; then
  echo "top_late_stage: the single slice module was not found in $file"
  exit 1
fi
sed -i 's/^module ccd_top_pp #($/module ccd_top_pp_stage #(/' "$file"
cat >> "$file" <<'EOF'

module ccd_top_pp #(
  parameter int WIDTH = 53
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] s_data,
  input  logic             s_valid,
  output logic             s_ready,
  output logic [WIDTH-1:0] m_data,
  output logic             m_valid,
  input  logic             m_ready
);

  logic [WIDTH-1:0] late_data;
  logic late_valid;
  logic late_ready;

  ccd_top_pp_stage #(.WIDTH(WIDTH)) u_first (
    .clk(clk), .rst_n(rst_n), .s_data(s_data), .s_valid(s_valid), .s_ready(s_ready),
    .m_data(late_data), .m_valid(late_valid), .m_ready(late_ready)
  );

  ccd_top_pp_stage #(.WIDTH(WIDTH)) u_second (
    .clk(clk), .rst_n(rst_n), .s_data(late_data), .s_valid(late_valid), .s_ready(late_ready),
    .m_data(m_data), .m_valid(m_valid), .m_ready(m_ready)
  );

endmodule
EOF

# Check that exactly the two modules stand in the file
if [ "$(grep -c '^module ccd_top_pp_stage #($' "$file")" != 1 ] || \
   [ "$(grep -c '^module ccd_top_pp #($' "$file")" != 1 ]; then
  echo "top_late_stage: $file does not hold the slice and its two-stage wrapper"
  exit 1
fi
echo "top_late_stage: the packet processor passes each word through two slices in $file"
