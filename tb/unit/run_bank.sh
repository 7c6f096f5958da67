#!/bin/sh
# Runs the register bank benches: the bus reset and saturated counters on the block, the status snapshot across
# core resets on the bank and status unit.
# Usage: tb/unit/run_bank.sh [build directory]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/bank}
sim=${BENCH_SIM:-$root/tools/bench_sim.sh}
mkdir -p "$work"

cd "$root"
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$work/block.f"
printf '%s\n' tests/unit/ICGx1_ASAP7_75t_R.v tb/fakeram_256x128.v tb/unit/bank_tb.sv >> "$work/block.f"
printf '%s\n' rtl/dnr_regs.v rtl/dnr_status.v rtl/sync_level.v rtl/reset_sync.v rtl/dnr_rev_tie.v \
  tb/unit/snapshot_tb.sv > "$work/snapshot.f"

status=0
run() {
  name=$1
  top=$2
  files=$3
  shift 3
  if "$sim" "$top" "$work/$files.f" "$@" > "$work/$name.log" 2>&1 && grep -q "^PASS $name" "$work/$name.log"; then
    echo "PASS $name"
  else
    echo "FAIL $name"
    grep -m 10 '^\[.*FAIL\|^FAIL' "$work/$name.log" || tail -5 "$work/$name.log"
    status=1
  fi
}

run hready_reset bank_tb block +test=hready_reset
run saturated_irq bank_tb block +test=saturated_irq
run core_reset_take snapshot_tb snapshot +test=core_reset_take
run saturated_events snapshot_tb snapshot +test=saturated_events
exit $status
