#!/bin/sh
# usage: tools/bench_sim.sh TOP FILE_LIST [NAME=VALUE...] [+PLUSARG...]
set -e
top=$1
files=$2
shift 2
threads=${BENCH_SIM_THREADS:-4}

# parameters of the top become overrides, plusargs go to the bench
for arg in "$@"; do
    shift
    case $arg in
        +*) set -- "$@" "$arg" ;;
        *=*) set -- "$@" "-G$arg" ;;
        *) echo "bench_sim.sh: $arg is neither NAME=VALUE nor +PLUSARG" >&2; exit 2 ;;
    esac
done

# modules that a file list leaves out are taken from rtl/ (the revision cells' module) and from the kit's cells of
# the RVT SIMPLE group (their tie cells)
root=$(cd "$(dirname "$0")/.." && pwd)
cells=${CELL_MODELS:-/opt/orfs/flow/platforms/asap7/verilog/stdcell}/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
exec poppy sim -f "$files" -y "$root/rtl" +libext+.v -v "$cells" --top "$top" --threads "$threads" \
    --build-threads "$threads" "$@"
