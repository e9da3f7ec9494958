#!/bin/sh
# builds the replay wait testbench and runs each case at both core_clk periods
set -e
cd "$(dirname "$0")/../.."
out=${REPLAY_WAIT_BUILD:-build/tests/replay_wait}
mkdir -p "$out"

verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe \
    --prefix Vbench --top-module replay_wait_tb -o bench --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 -DREPLAY_WAIT_PROBE -Imodel -Itb -Irtl -I. -f tests/replay_wait/files.f \
    > "$out/build.log" 2>&1
make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$out/compile.log" 2>&1

status=0
for test in far_tail bound reset_tail; do
  for period in 0.853333 0.9697; do
    log="$out/$test.$period.log"
    "$out/obj/bench" +verilator+seed+1 +test=$test +period_ns=$period > "$log" 2>&1 || true
    result=$(grep '^BENCH' "$log" | tail -n 1)
    echo "$test at $period ns: $result"
    [ "$result" = "BENCH PASS" ] || status=1
  done
done
exit $status
