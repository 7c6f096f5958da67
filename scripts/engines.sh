#!/bin/sh
# Runs the bench at ENGINES = 8, 12 and 16. The bench overrides no parameter, so each
# count gets a copy of the top with its default changed, under build/engines/.
set -e
root=$(pwd)
runs="smoke backtoback gaps width10 random"
files=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f != "rtl/dnr.v"))')
status=0
for engines in 8 12 16; do
    work=$root/build/engines/e$engines
    mkdir -p $work
    sed "s/parameter ENGINES = 8/parameter ENGINES = $engines/" rtl/dnr.v > $work/dnr.v
    grep -q "parameter ENGINES = $engines" $work/dnr.v
    (cd $work && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module dnr_tb \
        $(for f in $files; do echo $root/$f; done) $work/dnr.v $root/tb/fakeram_256x128.v \
        $root/tests/unit/ICGx1_ASAP7_75t_R.v $root/tb/dnr_tb.sv -o bench > build.log 2>&1) \
        || { echo "ENGINES=$engines: build failed, see $work/build.log"; status=1; continue; }
    for run in $runs; do
        if $work/obj_dir/bench +test=$run +period_ns=0.943 > $work/$run.log 2>&1 && grep -q "^BENCH PASS" $work/$run.log && ! grep -q "BENCH FAIL" $work/$run.log; then
            echo "ENGINES=$engines $run: pass"
        else
            echo "ENGINES=$engines $run: FAIL, see $work/$run.log"
            status=1
        fi
    done
done
exit $status
