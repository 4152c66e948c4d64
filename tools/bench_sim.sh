#!/bin/bash
# The testbench's runs in Poppy, four-state, beside the sign-off command's Verilator runs.
# usage: tools/bench_sim.sh OUTDIR [JOBS]
# Reads the design's files, the bench's files and its runs from designs/zorilla_rsp.json; BENCH_RUNS, where set,
# gives the runs instead, one set of plusargs to a line.
# Each run passes when its log ends in BENCH PASS; the script fails if any run does not.
set -u
out=$1
jobs=${2:-4}
mkdir -p "$out"
python3 - "$out" <<'PY' || exit 1
import json, sys
d = json.load(open('designs/zorilla_rsp.json'))
files = ['--timescale 1ns/1ps', 'models/fakeram7_64x256.sv', 'models/ICGx1_ASAP7_75t_R.sv',
         'models/INVx1_ASAP7_75t_R.sv', 'models/AO22x1_ASAP7_75t_R.sv'] + d['files'] + d['bench']['files']
open(sys.argv[1] + '/files.f', 'w').write('\n'.join(files) + '\n')
import os
runs = os.environ.get('BENCH_RUNS', '').strip().splitlines() or d['bench']['plusargs']
open(sys.argv[1] + '/runs.txt', 'w').write('\n'.join(runs) + '\n')
PY
xargs -P "$jobs" -I{} bash -c '
    args="{}"
    name=$(echo "$args" | tr -d "+" | tr " =" "_-")
    start=$(date +%s)
    poppy sim -f '"$out"'/files.f --top zorilla_rsp_tb --seed 1 --cache '"$out"'/cache $args +period_ns=1.25 \
        > '"$out"'/$name.log 2>&1
    echo "rc=$? wall=$(( $(date +%s) - start )) s" >> '"$out"'/$name.log' < "$out/runs.txt"
status=0
while read -r args; do
    name=$(echo "$args" | tr -d "+" | tr " =" "_-")
    log=$out/$name.log
    if grep -q '^BENCH PASS' "$log" 2>/dev/null; then
        echo "PASS  $name  $(tail -n 1 "$log")"
    else
        echo "FAIL  $name  $(grep -m1 'BENCH FAIL' "$log" 2>/dev/null || tail -n 1 "$log" 2>/dev/null || echo 'no log')"
        status=1
    fi
done < "$out/runs.txt"
exit $status
