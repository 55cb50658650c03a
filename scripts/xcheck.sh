#!/bin/bash
# usage: scripts/xcheck.sh [--expect-fail tests/cases/NAME.patch]
# With a case, the patched copy of the RTL must fail the check.
set -euo pipefail
cd "$(dirname "$0")/.."

patch_file=""
if [ "${1:-}" = "--expect-fail" ]; then
  patch_file=${2:?patch file missing}
  [ -f "$patch_file" ] || { echo "xcheck: no such case $patch_file" >&2; exit 2; }
fi

: "${FLOW_HOME:=/opt/orfs/flow}"
# RTL can replace the source list
rtl_files=${RTL:-$(ls rtl/*.sv)}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
cell_lib=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
# XCHECK_OUT can name the output folder
out=${XCHECK_OUT:-build/xcheck}
if [ -n "$patch_file" ]; then
  out=$out/$(basename "$patch_file" .patch)
fi

for tool in yosys iverilog vvp; do
  command -v $tool >/dev/null || { echo "xcheck: $tool not found" >&2; exit 2; }
done
for file in "$cells" "$cell_lib"; do
  [ -f "$file" ] || { echo "xcheck: $file not found" >&2; exit 2; }
done

# copy of the RTL, with the case applied
rm -rf "$out"
mkdir -p "$out/rtl"
cp $rtl_files "$out/rtl/"
if [ -n "$patch_file" ]; then
  patch -s -d "$out" -p1 < "$patch_file"
fi

# Icarus reads only part of SystemVerilog, so the RTL is elaborated by yosys
# first. Macro models and the clock-gate cell stay black boxes there and are
# simulated from their own models. Yosys gets only the models' port lists,
# since it cannot read the bench's fault plusargs in them.
for model in tb/models/*.sv; do
  awk '/^module/,/\);/' "$model"
  echo endmodule
done > "$out/model_ports.sv"
yosys -q -l "$out/yosys.log" -p "
  read_verilog -sv -lib $out/model_ports.sv
  read_liberty -lib $cell_lib
  read_slang $out/rtl/*.sv --top cfc
  hierarchy -check -top cfc
  proc
  opt_clean
  # write_verilog has no plain form for these multiplexer cells
  bmuxmap
  bwmuxmap
  demuxmap
  write_verilog -noattr $out/cfc.v
"

iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb \
  tests/xcheck/xcheck_tb.v "$out/cfc.v" tb/models/*.sv "$cells" \
  2> >(grep -v "sorry: ifnone" >&2)

timeout 600 vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log" | grep "^xcheck\|^XCHECK"

if [ -n "$patch_file" ]; then
  if grep -q "^XCHECK FAIL" "$out/xcheck.log"; then
    echo "xcheck: $patch_file fails as expected"
    exit 0
  fi
  echo "xcheck: $patch_file was not detected" >&2
  exit 1
fi
grep -q "^XCHECK PASS" "$out/xcheck.log"
