#!/bin/sh
# ----------------------------------------------------------------------------
# netlist_sim.sh : Icarus runs of the final netlist
# ----------------------------------------------------------------------------
# Usage: netlist_sim.sh scan|xcheck NETLIST BUILD_DIR [SED_CASE]
set -e
test_name=$1
netlist=$2
build=$3
case_file=$4
lib_dir=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lib/NLDM
work=$build/sim/$test_name
mkdir -p "$work"

for file in "$netlist" "$lib_dir"; do
  test -e "$file" || { echo "FAIL $test_name: $file is missing"; exit 1; }
done

# Cell models come from the kit's Liberty at TT, one file for every cell
# group and threshold that the netlist may use.
models=$build/sim/cells.v
if [ ! -s "$models" ]; then
  libs=""
  for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
      libs="$libs $(ls $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* | head -1)"
    done
  done
  commands=""
  for lib in $libs; do
    commands="$commands read_liberty -ignore_miss_func -overwrite $lib;"
  done
  yosys -q -p "$commands write_verilog -noattr $models.tmp"
  mv "$models.tmp" "$models"
fi

design=$netlist
if [ -n "$case_file" ]; then
  design=$work/case.v
  sed -f "$case_file" "$netlist" > "$design"
fi

case $test_name in
  scan)   bench=tb/scan_flush_tb.sv; top=scan_flush_tb; args=+lengths=$build/reports/scan_lengths.txt ;;
  xcheck) bench=tb/xcheck_tb.sv;     top=xcheck_tb;     args= ;;
  *)      echo "FAIL $test_name: unknown test"; exit 1 ;;
esac

iverilog -g2012 -o "$work/sim.vvp" -s "$top" "$models" tb/models/asap7_icg.v \
  tb/models/fakeram_256x64.sv tb/models/fakeregfile_64x64.sv "$design" "$bench" > "$work/compile.log" 2>&1 || {
  tail -20 "$work/compile.log"; echo "FAIL $test_name: compile error"; exit 1; }
vvp -n "$work/sim.vvp" $args > "$work/run.log" 2>&1 || true
grep -E '^(PASS|FAIL)' "$work/run.log" | tail -1 | grep -q '^PASS' || {
  tail -20 "$work/run.log"; grep -q '^FAIL' "$work/run.log" || echo "FAIL $test_name: no verdict"; exit 1; }
grep '^PASS' "$work/run.log"
