#!/bin/sh
# Fusion unit without the reset of m_score_valid

set -e
output=$1
mkdir -p "$output"

# Delete the clear of m_score_valid in the reset branch, and stop if the line is not found exactly once
sed "/if (reset) begin/{n;/^ *m_score_valid <= 1'b0;$/d;}" rtl/vqm_fusion.sv > "$output/vqm_fusion.sv"
removed=$(( $(wc -l < rtl/vqm_fusion.sv) - $(wc -l < "$output/vqm_fusion.sv") ))
if [ "$removed" -ne 1 ]; then
  echo "drop_score_reset: removed $removed lines from rtl/vqm_fusion.sv, expected 1"
  exit 1
fi
echo "drop_score_reset: wrote $output/vqm_fusion.sv without the reset of m_score_valid"
