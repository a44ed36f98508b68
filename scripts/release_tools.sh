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

# SPACE
# A release from an empty build folder needs 14,000 MB, the sum of its four
# lanes' peaks (runs/release_disk.md). The build folder's file system must
# have that and a quarter more free, whatever the folder holds already.
# RELEASE_DISK_NEED_MB can raise the need, never lower it. The top-level
# benches write build/tb whatever BUILD is, so build/ is checked as well.
build=${1:-build}
need=14000
override=${RELEASE_DISK_NEED_MB:-0}
if ! [[ $override =~ ^[0-9]+$ ]]; then
  echo "FAIL RELEASE_DISK_NEED_MB is not a whole number of MB: $override"
  missing=1
elif [ "$override" -gt "$need" ]; then
  need=$override
fi
required=$((need + need / 4))
for folder in $(printf '%s\n' "$build" build | sort -u); do
  mkdir -p "$folder"
  free=$(df -Pk "$folder/" | awk 'NR == 2 {print int($4 / 1024)}')
  if [ -z "$free" ]; then
    echo "FAIL cannot read the free space of $folder"
    missing=1
  elif [ "$free" -lt "$required" ]; then
    echo "FAIL $free MB free on the file system of $folder, a release needs $need MB and a quarter more ($required MB)"
    missing=1
  else
    echo "space: $free MB free on the file system of $folder, $required MB needed"
  fi
done
exit $missing
