#!/bin/sh
# fourstate.sh DIR rtl FILE... | fourstate.sh DIR netlist FILE
# Compiles tests/fourstate_tb.sv with the design and the kit's models in Icarus, runs it and
# passes only on the bench's own PASS line.
set -u
dir=$1
kind=$2
shift 2
seconds=${FOURSTATE_SECONDS:-1800}

fail() {
  echo "fourstate: FAIL, $*"
  exit 1
}

for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
test "$#" -gt 0 || fail "no sources given"
for file in tests/fourstate_tb.sv "$@"; do
  test -f "$file" || fail "missing $file"
done

mkdir -p "$dir/src"
scripts/fourstate_cells.sh "$dir/cells" || fail "the cell models could not be copied"

case "$kind" in
  rtl)
    # Icarus can't compile the RTL's arrays of structures, so yosys elaborates it into plain
    # Verilog first, with processes only turned into registers and multiplexers. An unknown
    # select then gives an unknown result wherever the choices differ, which is no more
    # optimistic than the RTL's own if and case.
    command -v yosys > /dev/null || fail "yosys is not on PATH"
    printf '%s\n' \
      'module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in, input clk, input ce_in); endmodule' \
      'module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK); endmodule' > "$dir/src/blackboxes.v"
    TMPDIR=/tmp yosys -q -l "$dir/elaborate.log" -p "read_verilog -lib $dir/src/blackboxes.v; read_slang --top ptm --ignore-assertions $*; hierarchy -check -top ptm; proc; bwmuxmap; opt_clean; write_verilog -noattr $dir/src/ptm_elaborated.v" \
      > /dev/null 2>&1 || { tail -n 20 "$dir/elaborate.log"; fail "yosys could not elaborate the RTL, see $dir/elaborate.log"; }
    design="$dir/src/ptm_elaborated.v"
    ;;
  netlist)
    test "$#" -eq 1 || fail "one netlist expected, got $#"
    design=$1
    ;;
  *)
    fail "unknown kind $kind, rtl or netlist expected"
    ;;
esac

# the kit's models raise "sorry" for their edge-sensitive ifnone paths, which are only timing
iverilog -g2012 -s fourstate_tb -o "$dir/fourstate.vvp" tests/fourstate_tb.sv "$design" \
  "$dir"/cells/*.v > "$dir/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$dir/compile.log" | tail -n 20; fail "compilation failed, see $dir/compile.log"; }

start=$(date +%s)
timeout "$seconds" vvp -n "$dir/fourstate.vvp" > "$dir/run.log" 2>&1
status=$?
grep "^fourstate:" "$dir/run.log"
test "$status" -ne 124 || fail "vvp timed out after $seconds s"
test "$status" -eq 0 || fail "vvp ended with status $status"

# an SRAM enabled with an unknown write or address loses its whole contents
corrupted=$(grep -c "^warning: ce_in=1" "$dir/run.log")
test "$corrupted" -eq 0 || fail "$corrupted SRAM accesses with an unknown write enable or address"
grep -q "^fourstate: FAIL" "$dir/run.log" && exit 1
grep -q "^fourstate: PASS" "$dir/run.log" || fail "no result line in $dir/run.log"
echo "fourstate: run took $(( $(date +%s) - start )) s"
