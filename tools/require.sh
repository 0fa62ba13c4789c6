#!/usr/bin/env bash
# usage: tools/require.sh
# The commands that CI runs and that come with the machine rather than from a package. Fails on the first
# one that is not on the path.
set -u

for tool in signoff gatesyn laypnr eqcheck verilator openroad yosys; do
  command -v "$tool" > /dev/null || { echo "ci: $tool is not on the path"; exit 1; }
done
