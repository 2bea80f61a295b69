#!/bin/bash
# The machine provides these; CI stops early if one is missing.
status=0
for tool in signoff gatesyn laypnr poppy eqcheck verilator openroad klayout; do
  command -v "$tool" > /dev/null || { echo "tools: $tool is not installed"; status=1; }
done
python3 -c 'import klayout.db' 2> /dev/null || { echo "tools: python3 has no klayout module"; status=1; }
exit $status
