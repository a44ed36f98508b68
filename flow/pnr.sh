#!/usr/bin/env bash
set -uo pipefail
out=$1; json=$2; seed=$3; shift 3
mkdir -p "$out"
rm -f "$out"/{placed.json,route_input.json,report.json,routed.json,lane.sdf,lane.config,lane.bit,hold.json,hold.txt,netdump.json,clocks.log}

# PLACE
# The static placer places the full lane in about 25 minutes with less wire
# than the analytic placer, which took 75 minutes. PLACER overrides it; the
# analytic placer (heap) is given no cell placement timeout, because its
# default gives up on a design of this size. TIMING_ALLOW_FAIL=1 lets a trial
# run that misses timing write its results; the report marks such a run, and
# a release run never sets it. PNR_TIMEOUT (seconds, 0 for none) stops either
# stage of a run that does not converge, and a stopped run reports no timing.
# PLACED names a placement to route instead of placing again, and PLACE_ONLY=1
# stops after placement.
allow=()
[ "${TIMING_ALLOW_FAIL:-0}" = 1 ] && allow=(--timing-allow-fail)
placer=(--placer "${PLACER:-static}")
[ "${PLACER:-static}" = heap ] && placer+=(--placer-heap-cell-placement-timeout 0)
router=${ROUTER:-router1}
route_timing=${ROUTE_TIMING:-0}
route_set_default=
[ "$router" = router2 ] && route_set_default="router2/bbMargin/x=8 router2/bbMargin/y=8"
route_set=${ROUTE_SET-$route_set_default}
echo "$json seed $seed placer ${placer[*]} router $router timing-driven $route_timing" \
  "placed ${PLACED:-here} route-set '$route_set' timeout ${PNR_TIMEOUT:-0} ${allow[*]} $*" > "$out/command.txt"
if [ -n "${PLACED:-}" ]; then
  cp "$PLACED" "$out/placed.json" && cp "$(dirname "$PLACED")/place.log" "$out/place.log"
  status=$?
else
  timeout "${PNR_TIMEOUT:-0}" nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
    --json "$json" --lpf constr/lane.lpf "${placer[@]}" --threads 2 --seed "$seed" "${allow[@]}" \
    --no-route --write "$out/placed.json" --log "$out/place.log" --quiet "$@"
  status=$?
  [ $status -eq 124 ] && echo "stopped after PNR_TIMEOUT=${PNR_TIMEOUT}s" >> "$out/place.log"
fi
[ "${PLACE_ONLY:-0}" = 1 ] && exit $status

# ROUTE
# The placed design is routed in a run of its own, so a router setting can be
# tried on a placement without placing again. The route uses router1. On the
# locked placement of variant B seed 1 of 39c1368, router1 routed in 24
# minutes with every clock met, where router2 had stood at 310 overused wires
# or more after four and a half hours (runs/router1.md). ROUTER=router2
# brings back router2, with its alternate weights and a search box widened
# from 3 to 8 tiles beyond each arc's bounding box (runs/router_bbox.md);
# ROUTE_SET holds further router2 settings as space-separated KEY=VALUE
# pairs. Routing runs without timing weights (ROUTE_TIMING=1 restores them):
# with them router2 scaled an arc's congestion cost down by up to twenty
# times near the critical path and stalled (runs/router_weights.md). The
# net dump before routing keeps the placed wire estimates for
# scripts/placed_paths.py, because nextpnr prints its critical paths only
# after routing.
if [ $status -eq 0 ] && [ -f "$out/placed.json" ]; then
  python3 flow/route_settings.py "$out/placed.json" "$out/route_input.json" --router "$router" \
    --timing-driven "$route_timing" --alt-weights "$([ "$router" = router2 ] && echo 1 || echo 0)" \
    $(for item in $route_set; do printf -- '--set %s ' "$item"; done) || status=1
fi

# ROUTE IN A FIXED PROCESS
# nextpnr-ecp5 0.11.1 reads heap memory that it never wrote while routing, and
# router1 follows what earlier allocations left there, which changes with the
# environment, the file names given and the pre-route hooks. nextpnr therefore
# runs in the run folder with a fixed environment, relative names and its own
# copies of the hooks, so that a route depends only on its inputs
# (runs/route_determinism.md).
if [ $status -eq 0 ]; then
  grep -E "constraining clock net|Derived frequency constraint" "$out/place.log" > "$out/clocks.log"
  cp flow/route_clocks.py flow/net_dump.py "$out/"
  nextpnr=$(command -v nextpnr-ecp5)
  (cd "$out" && timeout "${PNR_TIMEOUT:-0}" env -i PATH="$(dirname "$nextpnr")" HOME=/nonexistent \
    PYTHONHASHSEED=0 PYTHONNOUSERSITE=1 PLACE_LOG=clocks.log NET_DUMP=netdump.json nextpnr-ecp5 \
    --85k --package CABGA554 --speed 8 --json route_input.json --no-pack --no-place \
    --threads 2 --seed "$seed" "${allow[@]}" \
    --pre-route route_clocks.py --pre-route net_dump.py \
    --report report.json --write routed.json --sdf lane.sdf \
    --textcfg lane.config --log nextpnr.log --quiet)
  status=$?
  [ $status -eq 124 ] && echo "stopped after PNR_TIMEOUT=${PNR_TIMEOUT}s" >> "$out/nextpnr.log"
fi

# The route input is made again from placed.json by every route, so it is
# kept only when the route failed.
[ $status -eq 0 ] && rm -f "$out/route_input.json"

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
