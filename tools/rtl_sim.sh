#!/bin/bash
set -u
tree=.
log=/dev/stdout
seed=1
limit=300
while [ $# -gt 0 ]; do
  case $1 in
    --source) tree=$2; shift 2 ;;
    --log) log=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --) shift; break ;;
    *) break ;;
  esac
done

# SOURCES
# The RTL in the order of the tree's design file, the project's own SRAM and
# clock gate models in place of the kit's, and the testbench.
models="$tree/tb/ipc_sram_fault_pkg.sv"
for model in fakeram_256x64 fakeram7_256x32 fakeram7_128x64 ICGx2_ASAP7_75t_R; do
  models="$models $tree/tb/models/$model.sv"
done
rtl_files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + path for path in json.load(open(sys.argv[1] + "/design.json"))["files"]))' "$tree") || exit 2
bench="$tree/tb/ipc_tb_pkg.sv $tree/tb/ipc_tb.sv"

# A run that hangs is stopped after $limit seconds and ends with code 124.
timeout $limit poppy sim --top ipc_tb --timescale 1ns/1ps --threads 1 --seed "$seed" \
  $models $rtl_files $bench "$@" > "$log" 2>&1
