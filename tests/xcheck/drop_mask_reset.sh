#!/bin/sh
# ECO's detail-loss unit without the reset of its masking coefficients

set -e
source=$1
output=$2
mkdir -p "$output"

# Delete the coefficients' reset value, and stop if the line is not found exactly once
sed "/^ *mask_written <= {LEVELS{MASK_RESET}};$/d" "$source" > "$output/vqm_dlm.sv"
removed=$(( $(wc -l < "$source") - $(wc -l < "$output/vqm_dlm.sv") ))
if [ "$removed" -ne 1 ]; then
  echo "drop_mask_reset: removed $removed lines from $source, expected 1"
  exit 1
fi
echo "drop_mask_reset: wrote $output/vqm_dlm.sv without the reset of the masking coefficients"
