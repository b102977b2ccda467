#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
folder="$root/build/unit-arith"
cd "$root"
failed=0

python3 tests/unit/arith_cases.py "$folder" --sweep || exit 1

for unit in lane recip; do
  if ! verilator --binary --timing --build-jobs 4 --top-module "${unit}_tb" -Mdir "$folder/obj_$unit" \
      -o "${unit}_tb" "rtl/mud_$unit.sv" "tests/unit/${unit}_tb.sv" > "$folder/build_$unit.log" 2>&1; then
    echo "build of ${unit}_tb failed, see $folder/build_$unit.log"
    exit 1
  fi
done

run() {
  local name=$1
  shift
  "$@" > "$folder/$name.log" 2>&1
  local status=$?
  grep -E "PASS|FAIL|ERROR|expected" "$folder/$name.log" | head -20
  if [ $status -ne 0 ] || ! grep -q "PASS" "$folder/$name.log"; then
    echo "$name failed (exit $status)"
    failed=1
  fi
}

run lane "$folder/obj_lane/lane_tb" "+cases=$folder"
run recip "$folder/obj_recip/recip_tb" "+cases=$folder"
run recip_sweep "$folder/obj_recip/recip_tb" "+cases=$folder" +sweep

exit $failed
