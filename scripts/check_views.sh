#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

fault_case=""
if [ "${1:-}" = "--case" ]; then
  fault_case=$2
  shift 2
fi
views=${1:-build/views}
out=build/checks/views
[ -z "$fault_case" ] || out=${out}_$(basename "$fault_case" .tcl)
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

fail() {
  echo "FAIL views: $*"
  exit 1
}

for tool in sta tclsh; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in mud.v mud_ss.lib mud_ff.lib; do
  [ -s "$views/$file" ] || fail "no $views/$file"
done
[ -z "$fault_case" ] || [ -f "$fault_case" ] || fail "no fault case $fault_case"
rm -rf "$out"
mkdir -p "$out"

# FAULT CASE
# A case writes edited copies of the views, and the check reads those instead.
if [ -n "$fault_case" ]; then
  tclsh "$fault_case" "$views" "$out/views" > "$out/case.log" 2>&1 || fail "fault case did not apply, see $out/case.log"
  cat "$out/case.log"
  views=$out/views
fi

# CELL LIBRARIES
# The netlist is linked at the slow corner, with the same libraries as the flow.
cell_libs=$(ls "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_SS_nldm_*.lib* \
  "$kit"/{fakeram_256x128,fakeram_256x64,fakeregfile_64x64}.lib 2> /dev/null)
[ "$(wc -w <<< "$cell_libs")" -eq 18 ] || fail "expected 18 cell libraries in $kit"

# CHECK
MUD_NETLIST=$views/mud.v MUD_SLOW_LIB=$views/mud_ss.lib MUD_FAST_LIB=$views/mud_ff.lib MUD_CELL_LIBS="$cell_libs" \
  MUD_OUT=$out timeout 900 sta -no_splash -exit scripts/check_views.tcl > "$out/check.log" 2>&1
status=$?
grep -E "^(Read|Netlist|Clock-to-output|PASS|FAIL)" "$out/check.log"
[ $status -eq 0 ] && [ "$(tail -n 1 "$out/check.log")" = "PASS views" ] || fail "see $out/check.log"
