#!/bin/sh
# Runs the bench at ENGINES = 8, 12 and 16. The bench overrides no parameter, so each
# count gets a copy of the top with its default changed, under build/engines/.
# Usage: scripts/engines.sh [build directory]
set -e
root=$(pwd)
base=${1:-$root/build/engines}
sim=${BENCH_SIM:-$root/tools/bench_sim.sh}
runs="smoke backtoback gaps width10 random"
files=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f != "rtl/dnr.v"))')
status=0
for engines in 8 12 16; do
    work=$base/e$engines
    mkdir -p $work
    sed "s/parameter ENGINES = 8/parameter ENGINES = $engines/" rtl/dnr.v > $work/dnr.v
    grep -q "parameter ENGINES = $engines" $work/dnr.v
    for f in $files; do echo $root/$f; done > $work/files.f
    printf '%s\n' $work/dnr.v $root/tb/fakeram_256x128.v $root/tests/unit/ICGx1_ASAP7_75t_R.v $root/tb/dnr_tb.sv \
        >> $work/files.f
    for run in $runs; do
        if "$sim" dnr_tb $work/files.f +test=$run +period_ns=0.943 > $work/$run.log 2>&1 && grep -q "^BENCH PASS" $work/$run.log && ! grep -q "BENCH FAIL" $work/$run.log; then
            echo "ENGINES=$engines $run: pass"
        else
            echo "ENGINES=$engines $run: FAIL, see $work/$run.log"
            status=1
        fi
    done
done
exit $status
