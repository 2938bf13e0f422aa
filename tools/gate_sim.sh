#!/bin/bash
set -u
top=power_harness
snapshot=build/checks/snapshot
cells=${CHECK_CELLS:-build/checks/sim/cells.v}
log=/dev/stdout
seed=1
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --snapshot) snapshot=$2; shift 2 ;;
    --cells) cells=$2; shift 2 ;;
    --log) log=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --) shift; break ;;
    *) break ;;
  esac
done

# SOURCES
# The testbench and models come from the sources the netlist was built from.
src=$snapshot/src
sources="$src/rtl/ipc_pkg.sv $src/tb/ipc_sram_fault_pkg.sv"
if [ "$top" = power_harness ]; then
  sources="$sources $src/tb/ipc_tb_pkg.sv $src/tb/ipc_tb.sv"
fi
for model in fakeram_256x64 fakeram7_256x32 fakeram7_128x64 ICGx2_ASAP7_75t_R; do
  sources="$sources $src/tb/models/$model.sv"
done

# The block starts from random two-state values, as sign-off's gate-level runs
# do. From a four-state start the testbench fails on the netlist: the memory
# port's epoch flop has no reset and stays unknown there, which the RTL's if
# form settles. One thread keeps a run repeatable, which the two passes of a
# power run need.
poppy sim --top "$top" --timescale 1ns/1ps -nospecify --threads 1 --repeat --seed "$seed" \
  --two-state=random:"$seed" --two-state-module ipc \
  $sources "$cells" "$snapshot/7_final.v" "checks/$top.sv" "$@" > "$log" 2>&1
