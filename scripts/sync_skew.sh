#!/bin/sh
# sync_skew.sh DIR FILE...
# Builds the testbench inside tests/sync_skew_tb.sv with the given RTL in Verilator and runs
# test reset_core twice, once with the rise of config_want_sync and once with that of
# config_alive_sync one hclk edge late. Each run passes only on the bench's own PASS line.
set -u
dir=$1
shift
seconds=${SYNC_SKEW_SECONDS:-300}

fail() {
  echo "sync skew: FAIL, $*"
  exit 1
}

for tool in verilator make timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
test "$#" -gt 0 || fail "no sources given"
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
for file in tests/sync_skew_tb.sv tb/ptm_tb_pkg.sv tb/ptm_tb.sv "$models/fakeram_256x64.v" "$@"; do
  test -f "$file" || fail "missing $file"
done

rm -rf "$dir/obj"
mkdir -p "$dir/src"

# The kit's SRAM model ORs each write into the stored word, so the copy stores it as written.
sed -e 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' "$models/fakeram_256x64.v" > "$dir/src/fakeram_256x64.v"
grep -q "mem\[addr_in\] <= (wd_in);" "$dir/src/fakeram_256x64.v" || fail "the SRAM model's write could not be corrected"

# clock gate cell, from its Liberty function
cat > "$dir/src/icg.sv" <<'EOF'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enable_latched;
  always_latch
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module sync_skew_tb \
  --Mdir "$dir/obj" -o sync_skew -j 4 -Itb -Irtl \
  "$dir/src/fakeram_256x64.v" "$dir/src/icg.sv" "$@" tb/ptm_tb_pkg.sv tb/ptm_tb.sv tests/sync_skew_tb.sv \
  > "$dir/build.log" 2>&1 || { tail -n 20 "$dir/build.log"; fail "the build failed, see $dir/build.log"; }

status=0
for skew in want alive; do
  log="$dir/$skew.log"
  timeout "$seconds" "$dir/obj/sync_skew" +verilator+seed+1 +test=reset_core +skew=$skew > "$log" 2>&1
  code=$?
  grep "^BENCH FAIL\|^skew: [0-9]" "$log" | head -n 12
  if [ "$code" -eq 124 ]; then
    echo "sync skew: FAIL $skew, timed out after $seconds s"
    status=1
  elif [ "$code" -ne 0 ]; then
    echo "sync skew: FAIL $skew, the run ended with status $code"
    status=1
  elif grep -q "^BENCH FAIL" "$log"; then
    echo "sync skew: FAIL $skew, see $log"
    status=1
  elif ! grep -q "^BENCH PASS" "$log" || ! grep -q "^skew: [1-9][0-9]* rises of config_${skew}_sync delayed, 0 edges" "$log"; then
    echo "sync skew: FAIL $skew, no result line in $log"
    status=1
  else
    echo "sync skew: PASS $skew"
  fi
done
exit $status
