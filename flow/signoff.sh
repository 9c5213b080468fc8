#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# signoff.sh
# Sign-off runs of both levels and the project's own checks
# ------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

part=${1:?"usage: signoff.sh carrier|top|own CORES"}
cores=${2:?"usage: signoff.sh carrier|top|own CORES"}
out=build/signoff_steps
mkdir -p "$out"
source flow/steps.sh

# Each part leaves its tally in $out/PART.tally, and the last part adds them
# up, so that a failed sign-off run does not stop the runs after it.
# The whole runs record their main figures in runs/signoff.csv, which the
# record check of the next run compares with; the changed file is committed
# with the run's record.
case $part in
  carrier)
    step carrier_signoff signoff run signoff/eq_carrier.toml -j "$cores" --record
    ;;
  top)
    step top_signoff signoff run signoff/otemanu_eq.toml -j "$cores" --record
    ;;
  own)
    # The antenna deck reads only the merged top GDS and takes longest, so it
    # goes first, while the partition's sign-off may still be running.
    step antenna_deck python3 scripts/antenna_deck.py --threads "$cores" --timeout 21600
    # The deck's strict form on each level's final GDS, which counts a diode
    # only from the layer that joins it.
    step antenna_strict_carrier python3 scripts/antenna_deck.py --strict --threads "$cores" --timeout 21600 \
      --gds build/flow/eq_carrier/results/ihp-sg13g2/eq_carrier/eco/6_final.gds --topcell eq_carrier \
      --output build/closure/antenna_strict/eq_carrier
    step antenna_strict_top python3 scripts/antenna_deck.py --strict --threads "$cores" --timeout 21600 \
      --output build/closure/antenna_strict/otemanu_eq
    step scan_shift python3 scripts/scan_shift.py
    step four_state python3 scripts/four_state.py
    step mbist_netlist python3 scripts/mbist_netlist.py
    step solve_cycles_6 python3 scripts/solve_cycles_6.py
    step flat_timing python3 scripts/flat_timing.py
    step clock_metrics python3 scripts/clock_metrics.py
    step ir_em python3 scripts/ir_em.py
    ;;
  *)
    echo "signoff.sh: unknown part $part" >&2
    exit 2
    ;;
esac
echo "$passed $failed ${failures[*]}" > "$out/$part.tally"
[ "$part" = own ] || exit 0

# ------------------------------------------------------------------------------
# Tally of all parts
# ------------------------------------------------------------------------------

total_passed=0
total_failed=0
all_failures=()
for name in carrier top own; do
  if [ ! -f "$out/$name.tally" ]; then
    echo "no tally of the $name part"
    total_failed=$((total_failed + 1))
    all_failures+=("$name")
    continue
  fi
  read -r part_passed part_failed part_failures < "$out/$name.tally"
  total_passed=$((total_passed + part_passed))
  total_failed=$((total_failed + part_failed))
  all_failures+=(${part_failures:-})
done
[ ${#all_failures[@]} -eq 0 ] || echo "failed: ${all_failures[*]}"
echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
