#!/usr/bin/env bash
set -uo pipefail

# INSTALL
# The packages of the CI machine, and rumur for the protocol models.
export DEBIAN_FRONTEND=noninteractive
apt-get update -qq > /dev/null || echo "apt-get update failed"
apt-get install -y -qq make g++ python3 git ccache util-linux rumur > /dev/null || echo "apt-get install failed"

# CHECK
# Every tool of every release step, the shell's own included, so that a
# missing one stops the release before a run starts and not hours into it.
missing=0
for tool in yosys yosys-config nextpnr-ecp5 ecppack verilator verilator_coverage iverilog vvp rumur gcc g++ \
            python3 make git taskset timeout nice sha256sum; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL missing tool: $tool"
    missing=1
  fi
done
if [ ! -f /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json ]; then
  echo "FAIL missing Trellis database"
  missing=1
fi

# The crossing check reads its list with tomllib, which came with Python 3.11.
if command -v python3 > /dev/null && ! python3 -c "import tomllib" 2> /dev/null; then
  echo "FAIL python3 has no tomllib (3.11 or later is needed)"
  missing=1
fi
exit $missing
