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

exec poppy sim -f "$files" --top "$top" --threads "$threads" --build-threads "$threads" "$@"
