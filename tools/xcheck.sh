#!/bin/bash
set -u
snapshot=build/checks/snapshot
work=build/checks/xprop
report=build/checks/xprop.txt
harness=checks/xcheck_harness.sv
while [ $# -gt 0 ]; do
  case $1 in
    --snapshot) snapshot=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --report) report=$2; shift 2 ;;
    --harness) harness=$2; shift 2 ;;
    *) echo "xcheck: unknown option $1"; exit 2 ;;
  esac
done
mkdir -p "$work"
netlist=$snapshot/7_final.v
src=$snapshot/src
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
families="AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020"
memories="$src/tb/ipc_sram_fault_pkg.sv $src/tb/models/fakeram_256x64.sv $src/tb/models/fakeram7_256x32.sv $src/tb/models/fakeram7_128x64.sv"
limit=300

# CELL MODELS
# The kit ships models of its RVT cells only. The LVT and SLVT cells have the
# same function, so run-time copies with the names changed stand in for them.
cells=""
for family in $families; do
  cells="$cells $kit/asap7sc7p5t_$family.v"
  for vt in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$kit/asap7sc7p5t_$family.v" > "$work/${family}_$vt.v"
    cells="$cells $work/${family}_$vt.v"
  done
done
grep -oE "^ *(DECAP|FILLER|TAPCELL)\w*" "$netlist" | sort -u | sed 's/^ *\(.*\)/module \1;\nendmodule/' > "$work/physical.v"
rtl_files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + path for path in json.load(open(sys.argv[1] + "/design.json"))["files"]))' "$src")

# RUNS
# Each design runs twice, with the memory port's epoch flop started at 0 and
# at 1. A run that hangs is stopped after $limit seconds and fails.
declare -A status
runs="rtl_epoch0 netlist_epoch0 rtl_epoch1 netlist_epoch1"
for run in $runs; do
  rm -f "$work/$run.log"
  case $run in
    rtl_*) design="$memories $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v $rtl_files" ;;
    netlist_*) design="-D GATE_LEVEL $src/rtl/ipc_pkg.sv $memories $cells $work/physical.v $netlist" ;;
  esac
  timeout $limit poppy sim --top xcheck_harness --timescale 1ns/1ps -nospecify +epoch=${run##*epoch} $design \
    "$harness" > "$work/$run.log" 2>&1
  status[$run]=$?
done

# VERDICT
# A run passes only with exit 0 and its own pass line.
verdict=PASS
summary=""
echo "Four-state start with the epoch flop at 0 or 1 and every other flop and SRAM word unknown, resets, then traffic on every port" > "$report"
for run in $runs; do
  { echo; echo "$run (exit ${status[$run]}, $work/$run.log)"; grep '^XCHECK' "$work/$run.log" | sed 's/^XCHECK /  /'; } >> "$report"
  if [ "${status[$run]}" -ne 0 ] || ! grep -q '^XCHECK PASS' "$work/$run.log"; then
    verdict=FAIL
    if grep -q '^XCHECK known\|^XCHECK unknown' "$work/$run.log"; then
      summary="$summary, $run $(grep -c '^XCHECK unknown' "$work/$run.log") control outputs unknown and $(grep -c '^XCHECK traffic fault' "$work/$run.log") traffic faults (exit ${status[$run]})"
    else
      summary="$summary, $run gave no verdict (exit ${status[$run]})"
    fi
  else
    summary="$summary, $run 11 control outputs known"
  fi
done
echo "CHECK xprop $verdict${summary#,}"
[ $verdict = PASS ]
