#!/bin/sh
# usage: tools/equiv.sh NETLIST STAGES WORK RTL_FILES...
# Proves a netlist of the flow against the RTL in functional mode (scan_en held low, scan_out left out).
set -e
netlist=$1
stages=$2
work=$(realpath -m "$3")
shift 3
lib_dir=/opt/orfs/flow/platforms/asap7/lib/NLDM

libs=""
for vt in L R SL; do
    for group in SEQ INVBUF SIMPLE AO OA; do
        libs="$libs $(ls $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib* | head -1)"
    done
done
libs="$libs $lib_dir/fakeram_256x128.lib"

# the checker refuses links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
lib_args=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)
gatesyn ref --top dnr $lib_args --remove-port scan_out -o "$work/in/ref.v" "$@"
python3 - "$netlist" "$work/in/net.v" <<'END'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out,\s*", "", head)
body = re.sub(r"\boutput\s+\[31:0\]\s+scan_out;", "wire [31:0] scan_out;", body)
open(sys.argv[2], "w").write(head + ");" + body)
END
cp -r "$stages" "$work/in/stages"
liberty=$(printf "'%s', " $libs)
sed -e "s|^liberty_files: LIBERTY|liberty_files: [${liberty%, }]|" -e "s|^threads: THREADS|threads: ${EQUIV_THREADS:-8}|" \
    tools/equiv.yaml > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
