#!/bin/sh
# proves one netlist of a level equal to another, register by register, for a change that must leave the logic alone
# usage: tools/netlist_equivalence.sh LEVEL GOLDEN CANDIDATE RESULT SOURCES...
# SOURCES give only the ports of the black boxes named in BLACKBOX
set -e
level=$1
golden=$2
candidate=$3
result=$4
shift 4
root=$(pwd)
work=$(realpath "$(dirname "$result")")/netlist_equivalence
rm -rf "$work"
mkdir -p "$work/in"

: "${LIB_DIR:=$FLOW_HOME/platforms/asap7/lib/NLDM}"
: "${CORES:=0-7}"
: "${THREADS:=8}"
: "${WALL:=1200}"
: "${CONTROL_RULE:=on}"

libs=""
for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        libs="$libs $(ls $LIB_DIR/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)"
    done
done
libs="$libs $LIB_DIR/fakeram7_64x256.lib"
lib_flags=$(for lib in $libs; do printf ' --lib %s' "$lib"; done)
boxes=$(for box in $BLACKBOX; do printf ' --blackbox %s' "$box"; done)

# ports of the black boxes, from the reference build
taskset -c "$CORES" gatesyn ref --top "$level" $lib_flags $boxes -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"
clocks=$(echo $CLOCKS | sed 's/ /, /g')
lib_list=$(echo $libs | sed 's/ /, /g')

# no port is held, so test and scan inputs are compared too
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/golden.v', 'in/ref.v.boxes']
  - ['in/candidate.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$lib_list]
registers: paired
clock: [$clocks]
control_rule: $CONTROL_RULE
budget_wall_s: $WALL
threads: $THREADS
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
status=0
taskset -c "$CORES" eqcheck --config job.yaml > run.log 2>&1 || status=$?
cd "$root"
tail -1 "$work/run.log"
if [ $status -ne 0 ]; then
    echo "netlist equivalence of $level: eqcheck exit $status"
    exit 1
fi
echo "netlist equivalence of $level: proved" > "$result"
