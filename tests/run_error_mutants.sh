#!/usr/bin/env bash
# Usage: tests/run_error_mutants.sh [-j JOBS] [MUTANT...]
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=4
if [ "${1:-}" = "-j" ]; then
  jobs=${2:?give the number of jobs}
  shift 2
fi
for tool in verilator make python3 timeout; do
  command -v $tool > /dev/null || { echo "ERROR MUTANTS FAIL $tool not found"; exit 1; }
done
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_models=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sram_model=$flow_home/platforms/asap7/verilog/fakeram_256x128.v
for file in "$cell_models" "$sram_model" rtl/ahb_regs.sv design.json; do
  [ -f "$file" ] || { echo "ERROR MUTANTS FAIL missing $file"; exit 1; }
done

out=build/error_mutants
rm -rf "$out"
mkdir -p "$out"

# MODELS
# The kit's SRAM model ORs each write into the old word, so the run uses a copy that writes.
sed -e "s/<= *(wd_in) *| *(mem\[addr_in\]);/<= wd_in;/" -e "/specify/,/endspecify/d" "$sram_model" > "$out/fakeram_256x128.v"
grep -q '<= wd_in;' "$out/fakeram_256x128.v" || { echo "ERROR MUTANTS FAIL SRAM model not corrected"; exit 1; }

# MUTANTS
# Each mutant changes one place of the ERROR logic in a copy of rtl/. The text to replace must
# occur exactly once, so a change to the RTL stops the script instead of testing nothing.
python3 - "$out" "$@" << 'EOF' || { echo "ERROR MUTANTS FAIL mutants not made"; exit 1; }
import os
import shutil
import sys

out = sys.argv[1]
chosen = sys.argv[2:]
decode_high = "assign error_address = haddr[7]\n"
read_only = "(hwrite & (haddr[6] | haddr[5]))"
low_gap = "(!haddr[6] & haddr[5] & haddr[4] & (haddr[3] | haddr[2]))"
middle_gap = "(haddr[6] & !haddr[5] & haddr[4])"
hold = "hresp_q <= error_taken | (hresp_q & !hreadyout_q);"
first_cycle = """      if (error_taken) begin
        hreadyout_q <= 1'b0;
      end else if (taken && hwrite) begin"""
hresp_reset = """    if (!hresetn) begin
      hresp_q <= 1'b0;
    end else begin
      hresp_q <= error_taken | (hresp_q & !hreadyout_q);
    end"""

MUTANTS = {
    "none": [],
    "decode_no_high_words": [(decode_high, "assign error_address = 1'b0\n")],
    "decode_high_words_inverted": [(decode_high, "assign error_address = !haddr[7]\n")],
    "decode_no_read_only": [("| " + read_only, "| 1'b0")],
    "decode_read_only_on_reads": [(read_only, read_only.replace("(hwrite", "(!hwrite"))],
    "decode_no_0x34_gap": [("| " + low_gap, "| 1'b0")],
    "decode_0x34_gap_inverted": [(low_gap, low_gap.replace("| haddr[2]", "| !haddr[2]"))],
    "decode_no_0x50_gap": [("| " + middle_gap, "| 1'b0")],
    "decode_0x50_gap_inverted": [(middle_gap, middle_gap.replace("!haddr[5]", "haddr[5]"))],
    "error_without_hready": [("assign error_taken = taken & error_address;",
                              "assign error_taken = hsel & htrans[1] & error_address;")],
    "hresp_stuck_low": [(hold, "hresp_q <= 1'b0;")],
    "hresp_stuck_high": [(hold, "hresp_q <= 1'b1;")],
    "hresp_without_reset": [(hresp_reset, "    " + hold)],
    "first_cycle_ready_kept_high": [(first_cycle, "      if (taken && hwrite) begin")],
    "second_cycle_dropped": [(hold, "hresp_q <= error_taken;")],
}

unknown = [name for name in chosen if name not in MUTANTS]
if unknown:
    sys.exit(f"unknown mutants: {' '.join(unknown)}")
names = ["none"] + [name for name in MUTANTS if name != "none" and (not chosen or name in chosen)]
with open("rtl/ahb_regs.sv") as handle:
    original = handle.read()
for name in names:
    text = original
    for old, new in MUTANTS[name]:
        if text.count(old) != 1:
            sys.exit(f"{name}: the text to replace occurs {text.count(old)} times in rtl/ahb_regs.sv")
        text = text.replace(old, new)
    folder = os.path.join(out, name)
    shutil.copytree("rtl", os.path.join(folder, "rtl"))
    with open(os.path.join(folder, "rtl", "ahb_regs.sv"), "w") as handle:
        handle.write(text)
with open(os.path.join(out, "names"), "w") as handle:
    handle.write("\n".join(names) + "\n")
EOF

# BENCH
# The settings run holds the ERROR tests. The bench is built as for sign-off, but its root
# function is so long that optimising it takes minutes, so it is compiled without optimisation.
read -r design_files bench_files bench_top plusargs period < <(python3 - << 'EOF'
import json
design = json.load(open("design.json"))
runs = [run for run in design["bench"]["plusargs"] if run.split()[0] == "+test=settings"]
if len(runs) != 1:
    raise SystemExit("no single settings run in design.json")
print(",".join(design["files"]), ",".join(design["bench"]["files"]), design["bench"]["top"],
      runs[0].replace(" ", ","), design["clocks"][0]["period_ns"])
EOF
)
if [ -z "${period:-}" ]; then
  echo "ERROR MUTANTS FAIL design.json has no settings run"
  exit 1
fi

mutant_job() {
  local name=$1
  local folder=$out/$name
  local rtl_files
  rtl_files=$(echo "$design_files" | tr ',' '\n' | sed "s#^rtl/#$folder/rtl/#")
  verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --Mdir "$folder/obj" --prefix Vbench --top-module "$bench_top" -o bench \
    "$out/fakeram_256x128.v" "$cell_models" $rtl_files $(echo "$bench_files" | tr ',' ' ') \
    > "$folder/build.log" 2>&1 \
    && make -s -C "$folder/obj" -f Vbench.mk OPT_FAST=-O0 OPT_GLOBAL=-O1 >> "$folder/build.log" 2>&1
  if [ $? -ne 0 ]; then
    echo "$name: build failed" > "$folder/verdict"
    return
  fi

  timeout 600 "$folder/obj/bench" +verilator+seed+1 $(echo "$plusargs" | tr ',' ' ') +period_ns=$period \
    > "$folder/run.log" 2>&1
  local status=$?
  local last
  last=$(grep -v '^- ' "$folder/run.log" | grep -v '^$' | tail -1)
  local failures
  failures=$(grep -c 'BENCH FAIL\|%Error' "$folder/run.log")
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ "$failures" -eq 0 ]; then
    echo "$name: passes" > "$folder/verdict"
  elif [ $status -eq 124 ]; then
    echo "$name: hangs" > "$folder/verdict"
  else
    echo "$name: fails ($failures failure lines, first: $(grep -m1 'BENCH FAIL\|%Error' "$folder/run.log" | cut -c1-120))" \
      > "$folder/verdict"
  fi
}

# RUN
running=0
while read -r name; do
  mutant_job "$name" &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done < "$out/names"
wait

# VERDICT
caught=0
total=0
result=0
while read -r name; do
  verdict=$(cat "$out/$name/verdict" 2>/dev/null || echo "$name: no verdict")
  if [ "$name" = "none" ]; then
    case "$verdict" in
      *": passes") echo "unmutated RTL passes" ;;
      *) echo "UNMUTATED RTL DOES NOT PASS, $verdict"; result=1 ;;
    esac
    continue
  fi
  total=$((total + 1))
  case "$verdict" in
    *": fails"* | *": hangs") echo "caught    $verdict"; caught=$((caught + 1)) ;;
    *": passes") echo "SURVIVED  $verdict"; result=1 ;;
    *) echo "NOT RUN   $verdict"; result=1 ;;
  esac
done < "$out/names"

if [ $result -eq 0 ] && [ $total -gt 0 ]; then
  echo "ERROR MUTANTS PASS: $caught of $total caught, logs in $out"
  exit 0
fi
echo "ERROR MUTANTS FAIL: $caught of $total caught, logs in $out"
exit 1
