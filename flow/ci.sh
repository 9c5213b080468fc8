#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# ci.sh
# Continuous-integration steps and their tally
# ------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
carrier_results=build/flow/eq_carrier/results/ihp-sg13g2/eq_carrier/base
top_results=build/flow/otemanu_eq/results/ihp-sg13g2/otemanu_eq/base
mkdir -p "$out"

source flow/steps.sh

# The floorplan check must reject a configuration that routes above the
# partition's top layer.
floorplan_rejects_bad_input() {
  local config=$out/bad_layer.mk
  sed 's/^export MAX_ROUTING_LAYER .*/export MAX_ROUTING_LAYER   = TopMetal2/' flow/eq_carrier/config.mk > "$config"
  grep -q "MAX_ROUTING_LAYER   = TopMetal2" "$config" || { echo "could not write $config"; return 1; }
  if python3 scripts/check_floorplan.py --level eq_carrier --floorplan $carrier_results/2_floorplan.odb \
       --odb $carrier_results/3_place.odb --config "$config"; then
    echo "check_floorplan passed a configuration with the wrong routing layer"
    return 1
  fi
  echo "check_floorplan failed as expected on $config"
}

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

# The partition is tested where it stands by the chip bench, so its own run
# stops at the lock and the design description. The top's function run goes
# beside the partition flow, which leaves it a core or two.
rm -f $out/top_function.tally
( step top_function signoff run signoff/otemanu_eq.toml --only lock,design,bench,coverage,mutants \
    --out $out/top_function; echo "$passed $failed" > $out/top_function.tally ) &
function_job=$!

step carrier_function signoff run signoff/eq_carrier.toml --only lock,design --out $out/carrier_function

# ------------------------------------------------------------------------------
# Partition through placement
# ------------------------------------------------------------------------------

step carrier_flow make --no-print-directory ci-flow CARRIER_CORES=${NUM_CORES:-6}
step floorplan_check_fails floorplan_rejects_bad_input
step carrier_early signoff run signoff/eq_carrier.toml --early $carrier_results/3_place.odb --out $out/carrier_early

# ------------------------------------------------------------------------------
# Top synthesis
# ------------------------------------------------------------------------------

step top_synthesis make --no-print-directory synth-top TOP_VIEWS=3_place CARRIER_CORES=${NUM_CORES:-6} TOP_CORES=${NUM_CORES:-6}
step top_early signoff run signoff/otemanu_eq.toml --early $top_results/1_2_yosys.v --out $out/top_early

# ------------------------------------------------------------------------------
# Tally
# ------------------------------------------------------------------------------

wait $function_job
function_passed=0
function_failed=1
[ -f $out/top_function.tally ] && read function_passed function_failed < $out/top_function.tally
passed=$((passed + function_passed))
failed=$((failed + function_failed))
[ "$function_failed" -eq 0 ] || failures+=(top_function)

[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
