#!/bin/sh
# grant_sweep.sh DIR FLOOR FILE...
# Builds the testbench inside tests/grant_sweep_tb.sv with the given RTL in Verilator and runs
# test grant_sweep once for each start stagger S from 0 to 7 (port N sends its first request
# N * S cycles after port 0) and each count H of beats that the source holds when the frame is
# offered, from 0 to 4 (GRANT_SWEEP_HELD lists other counts). Each run passes only on the bench's
# own PASS line with its grant and input figures, and on a fewest-grants figure of at least FLOOR
# in 8 cycles. GRANT_SWEEP_JOBS (4 unless set) is both the build's and the runs' parallelism.
set -u
dir=$1
floor=$2
shift 2
seconds=${GRANT_SWEEP_SECONDS:-600}
held_counts=${GRANT_SWEEP_HELD:-0 1 2 3 4}
jobs=${GRANT_SWEEP_JOBS:-4}

fail() {
  echo "grant sweep: FAIL, $*"
  exit 1
}

for tool in verilator make timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
case "$floor" in
  [1-8]) ;;
  *) fail "floor '$floor' is not a grant count from 1 to 8" ;;
esac
test "$#" -gt 0 || fail "no sources given"
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
for file in tests/grant_sweep_tb.sv tb/ptm_tb_pkg.sv tb/ptm_tb.sv "$models/fakeram_256x64.v" "$@"; do
  test -f "$file" || fail "missing $file"
done

rm -rf "$dir/obj" "$dir"/run_*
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
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module grant_sweep_tb \
  --Mdir "$dir/obj" -o grant_sweep -j "$jobs" -Itb -Irtl \
  "$dir/src/fakeram_256x64.v" "$dir/src/icg.sv" "$@" tb/ptm_tb_pkg.sv tb/ptm_tb.sv tests/grant_sweep_tb.sv \
  > "$dir/build.log" 2>&1 || { tail -n 20 "$dir/build.log"; fail "the build failed, see $dir/build.log"; }

# every run, at most $jobs at a time; each run's exit status is kept beside its log
runs=""
for held in $held_counts; do
  case "$held" in
    [0-9]) ;;
    *) fail "held count '$held' is not a digit" ;;
  esac
  for stagger in 0 1 2 3 4 5 6 7; do
    runs="$runs ${held}_$stagger"
  done
done
running=0
for run in $runs; do
  held=${run%_*}
  stagger=${run#*_}
  (
    timeout "$seconds" "$dir/obj/grant_sweep" +verilator+seed+1 +test=grant_sweep +stagger=$stagger +held=$held \
      +grant_floor=$floor > "$dir/run_$run.log" 2>&1
    echo $? > "$dir/run_$run.status"
  ) &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait
    running=0
  fi
done
wait

status=0
fewest=9
for run in $runs; do
  held=${run%_*}
  stagger=${run#*_}
  log="$dir/run_$run.log"
  code=$(cat "$dir/run_$run.status" 2> /dev/null || echo missing)
  figure=$(sed -n 's/^FIGURE grant_min_of_8 \([0-9]*\)$/\1/p' "$log" 2> /dev/null | tail -n 1)
  rate=$(sed -n 's/^FIGURE grant_rate_pct \([0-9.]*\)$/\1/p' "$log" 2> /dev/null | tail -n 1)
  input=$(sed -n 's/^FIGURE input_rate_pct \([0-9.]*\)$/\1/p' "$log" 2> /dev/null | tail -n 1)
  grep "^BENCH FAIL" "$log" 2> /dev/null | head -n 4
  if [ "$code" = "124" ]; then
    echo "grant sweep: FAIL held $held stagger $stagger, timed out after $seconds s"
    status=1
  elif [ "$code" != "0" ]; then
    echo "grant sweep: FAIL held $held stagger $stagger, the run ended with status $code"
    status=1
  elif [ -z "$figure" ] || [ -z "$rate" ] || [ -z "$input" ]; then
    echo "grant sweep: FAIL held $held stagger $stagger, no grant or input figure in $log"
    status=1
  else
    echo "grant sweep: held $held stagger $stagger, fewest grants in 8 cycles $figure, grant rate $rate%, input rate $input%"
    test "$figure" -lt "$fewest" && fewest=$figure
    if [ "$figure" -lt "$floor" ]; then
      echo "grant sweep: FAIL held $held stagger $stagger, $figure grants in 8 cycles, fewer than $floor"
      status=1
    elif grep -q "^BENCH FAIL" "$log" || ! grep -q "^BENCH PASS" "$log"; then
      echo "grant sweep: FAIL held $held stagger $stagger, see $log"
      status=1
    fi
  fi
done
if [ "$status" -eq 0 ]; then
  echo "grant sweep: PASS, fewest grants in 8 cycles $fewest over staggers 0 to 7 with $held_counts beats held, floor $floor"
else
  test "$fewest" -le 8 && echo "grant sweep: fewest grants in 8 cycles $fewest over the runs that reported it"
  echo "grant sweep: FAIL"
fi
exit $status
