#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fault_case=""
if [ "${1:-}" = "--case" ]; then
  fault_case=$2
  shift 2
fi
odb=${1:-build/flow/results/asap7/mud/base/6_final.odb}
label=$(basename "$(dirname "$odb")")_$(basename "$odb" .odb)
[ -z "$fault_case" ] || label=${label}_$(basename "$fault_case" .tcl)
out=build/checks/scan/$label
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "FAIL scan shift: $*"
  exit 1
}

for tool in openroad iverilog vvp tclsh; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f "$odb" ] || fail "no database $odb"
[ -z "$fault_case" ] || [ -f "$fault_case" ] || fail "no fault case $fault_case"
rm -rf "$out"
mkdir -p "$out/models"
start=$SECONDS

# NETLIST AND CHAIN TRACE
MUD_ODB=$odb MUD_OUT=$out MUD_CHECK_CASE=$fault_case \
  timeout 600 openroad -no_init -exit scripts/scan_netlist.tcl > "$out/netlist.log" 2>&1 \
  || fail "netlist step stopped, see $out/netlist.log"
grep -q "^Netlist written" "$out/netlist.log" || fail "no netlist written, see $out/netlist.log"
grep -E "^(Flow report|Trace|Applying|Netlist)" "$out/netlist.log"
traced=$(sed -n 's/^Trace: \([0-9]*\) scan flops, \([0-9]*\) on the chains$/\1 \2/p' "$out/netlist.log")
[ -n "$traced" ] || fail "no count of scan flops in $out/netlist.log"
read -r scan_flops on_chains <<< "$traced"

# CELL MODELS
# The kit ships RVT models only, so the LVT and SLVT cells get renamed copies. Flops and latches get 50 ps on
# their outputs: the zero-delay clock tree and clock gates otherwise let a flop see its neighbor's new value
# on the same edge.
for file in "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_RVT_*.v; do
  [ -f "$file" ] || fail "missing cell model $file"
  for flavour in R L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.05 (\2, \3);/' \
        "$file" > "$out/models/$flavour.$(basename "$file")"
  done
done
delayed=$(cat "$out"/models/R.asap7sc7p5t_SEQ_*.v | grep -c "buf #0.05 (Q")
[ "$delayed" -eq 23 ] || fail "expected 23 flop and latch outputs in the kit's models, found $delayed"

# SIMULATION
# The longest chain is shifted full, then 512 more bits are compared on every chain.
longest=$(awk '{ if ($3 > longest) longest = $3 } END { print longest + 0 }' "$out/chains.txt")
[ "$longest" -gt 0 ] || fail "no chain traced, see $out/netlist.log"
iverilog -g2012 -o "$out/shift.vvp" -s scan_shift_tb scripts/scan_shift_tb.sv "$out/mud.v" \
  tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeregfile_64x64.v "$out"/models/*.v \
  > "$out/compile.log" 2>&1 || fail "Icarus could not build the netlist, see $out/compile.log"
timeout 1800 vvp -n "$out/shift.vvp" +shifts=$((longest + 512)) +record="$out/record.txt" > "$out/shift.log" 2>&1 \
  || fail "simulation stopped, see $out/shift.log"
grep -q "^$((longest + 512)) shifts recorded$" "$out/shift.log" || fail "simulation did not finish, see $out/shift.log"

# VERDICT
tclsh scripts/scan_verdict.tcl "$out/chains.txt" "$out/record.txt" | tee "$out/verdict.txt" || true
summary=$(grep -E "^[0-9]+ chains passed, [0-9]+ failed$" "$out/verdict.txt") || fail "no verdict, see $out/verdict.txt"
echo "scan flops $scan_flops, on the chains $on_chains; $((SECONDS - start)) s"
[ "$scan_flops" -gt 0 ] && [ "$scan_flops" -eq "$on_chains" ] || fail "$((scan_flops - on_chains)) scan flops on no chain"
[ "$summary" = "16 chains passed, 0 failed" ] || fail "$summary"
echo "PASS scan shift"
