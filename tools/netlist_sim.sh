#!/bin/sh
# usage: tools/netlist_sim.sh TOP FILE_LIST [+PLUSARG...]
set -e
top=$1
files=$2
shift 2
threads=${NETLIST_SIM_THREADS:-4}
exec poppy sim -f "$files" --top "$top" -nospecify --threads "$threads" --build-threads "$threads" "$@"
