#!/bin/sh
# proves a level's netlist equal to its RTL
# usage: tools/equivalence.sh LEVEL NETLIST STAGES RESULT SOURCES...
# scan is held off and the chain outputs are left out, since the RTL ties them low
set -e
level=$1
netlist=$2
stages=$3
result=$4
shift 4
root=$(pwd)
work=$(realpath "$(dirname "$result")")/equivalence
rm -rf "$work"
mkdir -p "$work/in"

libs=""
for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        libs="$libs $(ls $LIB_DIR/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)"
    done
done
libs="$libs $LIB_DIR/fakeram7_64x256.lib"
lib_flags=$(for lib in $libs; do printf ' --lib %s' "$lib"; done)
boxes=$(for box in $BLACKBOX; do printf ' --blackbox %s' "$box"; done)

# reference and candidate, one folder below the work folder
gatesyn ref --top "$level" $lib_flags $boxes --remove-port scan_out --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"
clocks=$(echo $CLOCKS | sed 's/ /, /g')
lib_list=$(echo $libs | sed 's/ /, /g')
constants=$(for port in $CONSTANTS; do printf '%s: 0, ' "$port"; done | sed 's/, $//')

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
control_rule: $CONTROL_RULE
constants: {$constants}
hints: ['in/stages']
budget_wall_s: $WALL
threads: $THREADS
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
status=0
taskset -c "${CORES:-0-7}" eqcheck --config job.yaml > run.log 2>&1 || status=$?
cd "$root"
tail -3 "$work/run.log"
if [ $status -ne 0 ]; then
    echo "equivalence of $level: eqcheck exit $status"
    exit 1
fi
echo "equivalence of $level: proved" > "$result"
