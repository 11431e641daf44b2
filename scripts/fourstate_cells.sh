#!/bin/sh
# fourstate_cells.sh DIR
# Writes run-time copies of the kit's cell and SRAM models into DIR, one file for each
# threshold voltage, since the kit ships the RVT models only.
set -eu
dir=$1
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
mkdir -p "$dir"

for file in "$models/fakeram_256x64.v" "$models/stdcell/empty.v"; do
  test -f "$file" || { echo "cells: missing $file" >&2; exit 1; }
done

# Icarus can't parse the SRAM's timing checks, so the copy drops its specify block. The model's
# OR-ing writes and its unknown read data while disabled are kept.
sed -e '/^\s*specify/,/^\s*endspecify/d' "$models/fakeram_256x64.v" > "$dir/fakeram_256x64.v"

# Every register output gets 10 ps, because with zero-delay models a register behind a clock
# gate can sample the new value of a register on the ungated clock in the same edge.
for tag in R L SL; do
  out="$dir/asap7_$tag.v"
  : > "$out"
  for group in AO INVBUF OA SEQ SIMPLE; do
    file=$(ls "$models"/stdcell/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | head -n 1)
    test -n "$file" || { echo "cells: no $group model in $models/stdcell" >&2; exit 1; }
    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$tag/g" \
      -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.01) (\2, \3);/' "$file" >> "$out"
  done
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$tag/g" "$models/stdcell/empty.v" >> "$out"
done
