#!/usr/bin/env bash
# usage: clip_netlist.sh [NETLIST]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${CLIP_SIM_WORK:-$root/build/netsim/clip}
time_limit=600

finish() {
  [ -n "${2:-}" ] && echo "clip: $2"
  if [ "$1" = pass ]; then
    echo "clip: 1 passed, 0 failed"
    exit 0
  fi
  echo "clip: 0 passed, 1 failed"
  exit 1
}

netlist=${1:-}
if [ -z "$netlist" ]; then
  netlist=$root/build/flow/final.v
  [ -f "$root/build/flow/eco/final.v" ] && netlist=$root/build/flow/eco/final.v
fi
[ -f "$netlist" ] || finish fail "netlist $netlist not found"
[ -n "${NETLIST_SIM:-}" ] || finish fail "NETLIST_SIM is not set (the simulator command)"
[ -n "${PDK_ROOT:-}" ] || finish fail "PDK_ROOT is not set"
# the core clock's period in ns, the grade's where the Makefile sets it
period=${CLK_PERIOD:-8.33}
[[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]] || finish fail "CLK_PERIOD '$period' is not a period in ns"
netlist_path=$(realpath "$netlist")

mkdir -p "$work"
cat > "$work/files.f" <<LIST
-f $root/tests/netlist/cells.f
$netlist_path
$root/tests/netlist/clip_tb.sv
LIST

# started and read through the register ring and the sequencer port only
cd "$work"
start=$(date +%s)
timeout --kill-after=10 $time_limit $NETLIST_SIM -f files.f +period_ns=$period > sim.log 2>&1
status=$?
grep -E '^(clk period|reset released|the ring|[0-9]+ words|word |CORE_STATUS|FAIL|NETLIST)' sim.log
echo "netlist $netlist"
echo "simulation: $(( $(date +%s) - start )) s"
[ $status -eq 124 ] && finish fail "simulation ran past $time_limit s, log $work/sim.log"
if [ $status -ne 0 ] || ! grep -q '^NETLIST clip PASS' sim.log; then
  finish fail "simulation exit $status, log $work/sim.log"
fi
grep -q "^clk period $(printf '%.2f' "$period") ns" sim.log || finish fail "the bench did not run at $period ns, log $work/sim.log"
finish pass
