#!/usr/bin/env bash
set -uo pipefail
out=$1; json=$2; seed=$3; shift 3
mkdir -p "$out"
rm -f "$out"/{report.json,routed.json,lane.sdf,lane.config,lane.bit,hold.json,hold.txt,netdump.json}

# PLACE AND ROUTE
# The static placer places the full lane in about 25 minutes with less wire
# than the analytic placer, which took 75 minutes. router2 came within 500
# overused wires of a route where router1 stalled. TIMING_ALLOW_FAIL=1 lets a
# trial run that misses timing write its results; the report marks such a run,
# and a release run never sets it. The net dump before routing keeps the
# placed wire estimates for scripts/placed_paths.py, because nextpnr prints
# its critical paths only after routing. PNR_TIMEOUT (seconds, 0 for none)
# stops a run that does not converge, and a stopped run reports no timing.
# PLACER overrides the placer; the analytic placer (heap) is given no cell
# placement timeout, because its default gives up on a design of this size.
# router2 runs with its alternate weights, which on the same placement of
# variant B held the overused wires between 2,934 and 5,500 for 290
# iterations where the default weights turned back up after 5,490.
allow=()
[ "${TIMING_ALLOW_FAIL:-0}" = 1 ] && allow=(--timing-allow-fail)
placer=(--placer "${PLACER:-static}")
[ "${PLACER:-static}" = heap ] && placer+=(--placer-heap-cell-placement-timeout 0)
router=(--router "${ROUTER:-router2}")
[ "${ROUTER:-router2}" = router2 ] && router+=(--router2-alt-weights)
echo "$json seed $seed placer ${placer[*]} router ${router[*]} timeout ${PNR_TIMEOUT:-0} ${allow[*]} $*" > "$out/command.txt"
NET_DUMP=$out/netdump.json timeout "${PNR_TIMEOUT:-0}" nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$json" --lpf constr/lane.lpf \
  "${placer[@]}" "${router[@]}" --threads 2 --seed "$seed" "${allow[@]}" \
  --report "$out/report.json" --write "$out/routed.json" --sdf "$out/lane.sdf" \
  --textcfg "$out/lane.config" --pre-route flow/net_dump.py --log "$out/nextpnr.log" --quiet "$@"
status=$?
[ $status -eq 124 ] && echo "stopped after PNR_TIMEOUT=${PNR_TIMEOUT}s" >> "$out/nextpnr.log"

# BITSTREAM
if [ -f "$out/lane.config" ]; then
  ecppack --compress "$out/lane.config" "$out/lane.bit" || status=1
fi

# HOLD
if [ -f "$out/routed.json" ] && [ -f "$out/lane.sdf" ]; then
  python3 scripts/hold_check.py "$out/routed.json" "$out/lane.sdf" --report "$out/report.json" \
    --summary "$out/hold.json" > "$out/hold.txt" || status=1
fi
exit $status
