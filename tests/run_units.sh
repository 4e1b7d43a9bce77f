#!/bin/bash
set -u
cd "$(dirname "$0")/.."

if [ -z "${FLOW_HOME:-}" ]; then
  echo "FLOW_HOME is not set, the clock gate cell model cannot be found"
  exit 1
fi
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cell_models" ]; then
  echo "missing $cell_models"
  exit 1
fi

out=build/tb/units
mkdir -p $out
rtl=$(ls rtl/*.sv | grep -v '^rtl/uge_pkg.sv$')

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --Mdir $out/obj \
  --top-module givens_decomp_tb rtl/uge_pkg.sv tb/uge_ref_pkg.sv $rtl "$cell_models" tb/givens_decomp_tb.sv \
  > $out/build.log 2>&1
if [ $? -ne 0 ]; then
  grep '%Error' $out/build.log | head -20
  echo "givens_decomp_tb: build failed, see $out/build.log"
  exit 1
fi

$out/obj/Vgivens_decomp_tb > $out/givens_decomp_tb.log 2>&1
status=$?
grep -E '^(CHECK|BENCH)' $out/givens_decomp_tb.log
last=$(grep -v '^- ' $out/givens_decomp_tb.log | grep -v '^$' | tail -1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $out/givens_decomp_tb.log; then
  echo "givens_decomp_tb: FAIL"
  exit 1
fi
echo "givens_decomp_tb: PASS"
