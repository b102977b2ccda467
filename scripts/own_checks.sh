#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
  shift
fi
case "${1:-}" in
  -*) echo "usage: scripts/own_checks.sh [--bad] [DATABASE.odb ...]"; exit 2 ;;
esac
databases=("$@")
[ ${#databases[@]} -gt 0 ] || databases=(build/flow/results/asap7/mud/base/6_final.odb)

out=build/checks/own
[ $bad -eq 0 ] || out=build/checks/own-bad
mkdir -p "$out"
results=()
failed=0

record() {
  local verdict=$1 name=$2 seconds=$3
  results+=("$(printf '%-8s %-40s %5d s' "$verdict" "$name" "$seconds")")
  [ "$verdict" = PASS ] || [ "$verdict" = REJECTED ] || failed=$((failed + 1))
}

# Each RTL bench runs in a copy of the sources, so that a planted fault never reaches the checkout.
source_copy() {
  local copy=$out/$1
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl tb tests model "$copy/"
  rm -rf "$copy/model/__pycache__" "$copy/tests/unit/__pycache__"
  if [ -n "${2:-}" ]; then
    patch -d "$copy" -p1 < "$2" > "$copy/patch.log" 2>&1 || return 1
  fi
}

# SCAN SHIFT
# The shift simulation takes longest and uses one thread, so it runs beside the other checks.
scan_jobs=()
for odb in "${databases[@]}"; do
  name=$(basename "$(dirname "$odb")")_$(basename "$odb" .odb)
  log=$out/scan_$name.log
  if [ $bad -eq 0 ]; then
    bash scripts/check_scan.sh "$odb" > "$log" 2>&1 &
  else
    bash scripts/check_scan.sh --case tests/cases/bad_scan_chains.tcl "$odb" > "$log" 2>&1 &
  fi
  scan_jobs+=("$! $name $log $SECONDS")
done

# VT MIX
for odb in "${databases[@]}"; do
  name=$(basename "$(dirname "$odb")")_$(basename "$odb" .odb)
  log=$out/vt_$name.log
  start=$SECONDS
  if [ $bad -eq 0 ]; then
    MUD_ODB=$odb timeout 600 openroad -no_init -exit scripts/check_vt.tcl > "$log" 2>&1
    status=$?
    grep -E "^(PASS|FAIL|    ) " "$log"
    [ $status -eq 0 ] && grep -q "^PASS Vt mix$" "$log" && verdict=PASS || verdict=FAIL
  else
    MUD_ODB=$odb MUD_CHECK_CASE=tests/cases/bad_vt_mix.tcl timeout 600 openroad -no_init -exit scripts/check_vt.tcl > "$log" 2>&1
    status=$?
    grep -E "^(PASS|FAIL|    ) " "$log"
    [ $status -ne 0 ] && grep -q "^FAIL SLVT" "$log" && grep -q "^FAIL RVT" "$log" && verdict=REJECTED || verdict=MISSED
  fi
  record $verdict "Vt mix $name" $((SECONDS - start))
done

# FLOORPLAN
# The floorplan check reads the flow's reports, so it takes a database of the flow's results by variant and stage.
# The leakage ECO's database is read with the reports of the base flow.
for odb in "${databases[@]}"; do
  name=$(basename "$(dirname "$odb")")_$(basename "$odb" .odb)
  start=$SECONDS
  if [[ "$odb" =~ build/flow/results/asap7/mud/([^/]+)/([^/]+)\.odb$ ]] && [ -f "$odb" ]; then
    variant=${BASH_REMATCH[1]}
    stage=${BASH_REMATCH[2]}
    # The leakage ECO's database keeps the outline, rows, macros, pins and scan chains of the final database that
    # it starts from, so it is checked against the floorplan and scan reports of that flow (base).
    if [ "$variant" = leakage ]; then
      variant=base
      stage=../leakage/$stage
    fi
    logs=build/flow/logs/asap7/mud/$variant
    if [ $bad -eq 0 ]; then
      MUD_STAGE=$stage timeout 1800 make --no-print-directory check-floorplan VARIANT="$variant" NUM_CORES=4 > "$out/floorplan_$name.log" 2>&1
      status=$?
      grep -E "^FAIL|^Floorplan check" "$logs/check_floorplan.log"
      [ $status -eq 0 ] && grep -q "^Floorplan check: all passed" "$logs/check_floorplan.log" && verdict=PASS || verdict=FAIL
    else
      MUD_STAGE=$stage timeout 1800 make --no-print-directory check-floorplan-bad VARIANT="$variant" NUM_CORES=4 \
        > "$out/floorplan_$name.log" 2>&1
      status=$?
      grep -E "^FAIL (starting utilization|die .* aspect|.* orientation R180|pins on their sides)" \
        "$logs/check_floorplan_bad.log"
      [ $status -eq 0 ] && grep -q "^bad case rejected as expected" "$out/floorplan_$name.log" \
        && grep -q "^FAIL starting utilization" "$logs/check_floorplan_bad.log" \
        && grep -q "^FAIL die .* aspect" "$logs/check_floorplan_bad.log" && verdict=REJECTED || verdict=MISSED
    fi
  else
    echo "no database of the flow's results at $odb"
    verdict=$([ $bad -eq 0 ] && echo FAIL || echo MISSED)
  fi
  record $verdict "floorplan $name" $((SECONDS - start))
done

# CONTROL OUTPUTS KNOWN AFTER RESET
start=$SECONDS
if [ $bad -eq 0 ]; then
  copy=$out/top_smoke
  source_copy top_smoke && (cd "$copy" && timeout 1800 bash tb/unit/run.sh top_smoke > run.log 2>&1)
  status=$?
  grep -E "^top_smoke|^ERROR" "$copy/build/unit/top_smoke.icarus.log" 2>/dev/null | head -5
  [ $status -eq 0 ] && grep -q "^top_smoke: PASS" "$copy/build/unit/top_smoke.icarus.log" && verdict=PASS || verdict=FAIL
else
  copy=$out/top_smoke_bad
  source_copy top_smoke_bad tests/cases/bad_unreset_fill_closed.patch && (cd "$copy" && timeout 1800 bash tb/unit/run.sh top_smoke > run.log 2>&1)
  status=$?
  grep -E "^top_smoke|^ERROR" "$copy/build/unit/top_smoke.icarus.log" 2>/dev/null | head -5
  [ $status -ne 0 ] && grep -q "a control output is unknown" "$copy/build/unit/top_smoke.icarus.log" \
    && grep -q "^top_smoke: FAIL" "$copy/build/unit/top_smoke.icarus.log" && verdict=REJECTED || verdict=MISSED
fi
record $verdict "known control outputs (Icarus)" $((SECONDS - start))

# UPDATE LOOP BOUND
start=$SECONDS
if [ $bad -eq 0 ]; then
  copy=$out/engine
  source_copy engine && (cd "$copy" && timeout 1800 bash tb/unit/engine_run.sh > run.log 2>&1)
  status=$?
  grep -E "PASS|FAIL|loop update" "$copy/run.log"
  [ $status -eq 0 ] && ! grep -q "FAIL" "$copy/run.log" && verdict=PASS || verdict=FAIL
else
  copy=$out/engine_bad
  source_copy engine_bad tests/cases/bad_loop_limit.patch && (cd "$copy" && timeout 1800 bash tb/unit/engine_run.sh case=small > run.log 2>&1)
  status=$?
  grep -h "task loop took" "$copy"/build/unit-engine/case-small.lanes2.log 2>/dev/null | head -1
  [ $status -ne 0 ] && grep -q "task loop took" "$copy"/build/unit-engine/case-small.lanes2.log && verdict=REJECTED \
    || verdict=MISSED
fi
record $verdict "update loop bound" $((SECONDS - start))

# SCAN SHIFT RESULTS
for job in "${scan_jobs[@]}"; do
  read -r pid name log begun <<< "$job"
  wait "$pid"
  status=$?
  grep -E "^(chain |FAIL|PASS|[0-9]+ chains)" "$log"
  if [ $bad -eq 0 ]; then
    [ $status -eq 0 ] && grep -q "^PASS scan shift" "$log" && verdict=PASS || verdict=FAIL
  else
    [ $status -ne 0 ] && grep -q "^chain  4: .*FAIL (broken" "$log" && grep -q "^chain 11: .*FAIL (too short" "$log" \
      && grep -qE "^chain 15: .*FAIL \((inverts|does not invert)" "$log" && grep -q "^13 chains passed, 3 failed" "$log" \
      && verdict=REJECTED || verdict=MISSED
  fi
  record $verdict "scan shift $name" $((SECONDS - begun))
done

# SUMMARY
echo
printf '%s\n' "${results[@]}"
if [ $bad -eq 0 ]; then
  echo "$((${#results[@]} - failed)) passed, $failed failed"
else
  echo "$((${#results[@]} - failed)) bad cases rejected, $failed not rejected"
fi
[ $failed -eq 0 ]
