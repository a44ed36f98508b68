#!/bin/sh
# Runs every test of both variants side by side and prints the tally. The reset tests
# run one after another beside them, since each takes well under a second.
passed=0
failed=0
logs="$BUILD/logs"
mkdir -p "$logs"
resets="${RESET_BINARY:-$BUILD/resets/Vtb_rx_resets}"
(
  seed=1
  for drift in $RESET_DRIFTS; do
    for test in $RESET_TESTS; do
      "$resets" +TEST="$test" +DRIFT="$drift" +SEED="$seed" > "$logs/resets_${test}_$drift.log" 2>&1
      seed=$((seed + 1))
    done
  done
  for drift in ${RESET_DRIFTS_B:-}; do
    for test in $RESET_TESTS; do
      "$BUILD/resets_b/Vtb_rx_resets" +TEST="$test" +DRIFT="$drift" +SEED="$seed" \
        > "$logs/resets_b_${test}_$drift.log" 2>&1
      seed=$((seed + 1))
    done
  done
) &
for test in $TESTS_A; do
  "$BUILD/a/Vtb_rx" +TEST="$test" +verilator+seed+1 > "$logs/a_$test.log" 2>&1 &
done
for test in $TESTS_B; do
  "$BUILD/b/Vtb_rx" +TEST="$test" +verilator+seed+1 > "$logs/b_$test.log" 2>&1 &
done
wait
for variant in a b; do
  eval tests=\$TESTS_$(echo $variant | tr ab AB)
  for test in $tests; do
    if grep -q "^PASS" "$logs/${variant}_$test.log"; then
      passed=$((passed + 1))
      echo "PASS $variant $test"
    else
      failed=$((failed + 1))
      echo "FAIL $variant $test"
      grep -m 5 "ERROR\|FAIL\|%Error" "$logs/${variant}_$test.log" | sed 's/^/    /'
    fi
  done
done
for run in $(for drift in $RESET_DRIFTS; do for test in $RESET_TESTS; do echo "a:$test:$drift"; done; done) \
           $(for drift in ${RESET_DRIFTS_B:-}; do for test in $RESET_TESTS; do echo "b:$test:$drift"; done; done); do
  variant=${run%%:*}
  test=${run#*:}
  drift=${test#*:}
  test=${test%:*}
  log="$logs/resets_${test}_$drift.log"
  [ "$variant" = b ] && log="$logs/resets_b_${test}_$drift.log"
  if grep -q "^PASS" "$log"; then
    passed=$((passed + 1))
    echo "PASS resets $variant $test $drift ppm"
  else
    failed=$((failed + 1))
    echo "FAIL resets $variant $test $drift ppm"
    grep -m 5 "ERROR\|FAIL\|%Error" "$log" | sed 's/^/    /'
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
