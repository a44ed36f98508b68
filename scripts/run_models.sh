#!/usr/bin/env bash
set -uo pipefail

out=${1:-build/model}
mkdir -p "$out"
failures=0

# A fault counts as caught only when the verifier itself reports an error. A
# model that does not compile, crashes or runs past five minutes fails either
# way, because none of these shows that the property was checked.
threads=${MODEL_THREADS:-10}

# TOOLS
# A missing verifier or compiler fails every model, and says which is missing.
missing=""
for tool in rumur gcc; do
  command -v "$tool" > /dev/null || missing="$missing $tool"
done

check() {
  local name=$1 source=$2 expect=$3
  local result states
  rm -f "$out/$name" "$out/$name.c" "$out/$name.log"
  if [ -n "$missing" ]; then
    result="not run, missing:$missing (Debian package rumur)"
  elif ! rumur --threads "$threads" "$source" --output "$out/$name.c" > "$out/$name.rumur.log" 2>&1; then
    result="rumur error"
  elif ! gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.gcc.log" 2>&1; then
    result="compile error"
  else
    timeout 300 "$out/$name" > "$out/$name.log" 2>&1
    local status=$?
    if [ $status -eq 0 ] && grep -Eq "^[[:space:]]*No error found" "$out/$name.log"; then
      result=pass
    elif [ $status -eq 124 ]; then
      result="time-out"
    elif [ $status -ne 0 ] && grep -Eq "^[[:space:]]*[0-9]+ error\(s\) found" "$out/$name.log"; then
      result=fail
    else
      result="crash (exit $status)"
    fi
  fi
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" 2>/dev/null | tail -1 || true)
  local error
  error=$(grep -Eo -m 1 '(invariant .* failed|Assertion failed.*|deadlock.*)$' "$out/$name.log" 2>/dev/null || true)
  if [ "$result" = "$expect" ]; then
    echo "ok    $name: $result as expected ($states)${error:+: $error}"
  else
    echo "FAIL  $name: $result, expected $expect ($states)${error:+: $error}"
    failures=$((failures + 1))
  fi
}

# PLANTED FAULTS
sed 's/& ack.cal = tx_target & ack.number = tx_number then/\& ack.cal = tx_target then/' \
  model/switch_handshake.m > "$out/no_switch_number.m"
python3 - model/switch_handshake.m "$out/no_announce.m" <<'PY'
import sys
text = open(sys.argv[1]).read()
arm = """      if overhead.pending & overhead.pending_cal != rx_cal then
        rx_armed := true;
        rx_armed_cal := overhead.pending_cal;
      endif;
      if !rx_armed"""
assert arm in text
text = text.replace(arm, "      if !rx_armed").replace("        if rx_mismatch then\n          rx_cal := overhead.cal;", "        if true then\n          rx_cal := overhead.cal;")
open(sys.argv[2], "w").write(text)
PY
sed 's/MIN_RETURN: 2;/MIN_RETURN: 1;/' model/client_state.m > "$out/return_one_cycle.m"

check switch_handshake model/switch_handshake.m pass
check client_state model/client_state.m pass
check no_switch_number "$out/no_switch_number.m" fail
check no_announce "$out/no_announce.m" fail
check return_one_cycle "$out/return_one_cycle.m" fail

echo "$((5 - failures)) passed, $failures failed"
[ "$failures" -eq 0 ]
