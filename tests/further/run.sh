#!/bin/sh
# builds the further testbench at the block's ports and with the design's nets watched, and runs each
# case at both core_clk periods
set -e
cd "$(dirname "$0")/../.."
out=${FURTHER_BUILD:-build/tests/further}
mkdir -p "$out"

build() {
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/$1" --cc --main --exe \
      --prefix Vbench --top-module further_tb -o bench --x-initial unique --x-assign unique \
      --output-groups 4 --output-split-cfuncs 1000 $2 -Imodel -Itb -Irtl -I. -f tests/further/files.f \
      > "$out/$1.build.log" 2>&1
  make -s -C "$out/$1" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$out/$1.compile.log" 2>&1
}

build ports ""
build probe -DFURTHER_PROBE

status=0
for run in ports:gap_info ports:second_copy ports:tcp_stream ports:short_datagram ports:reset_pulse probe:reset_phase probe:core_release; do
  obj=${run%%:*}
  test=${run#*:}
  for period in 0.853333 0.9697; do
    log="$out/$test.$period.log"
    start=$(date +%s)
    "$out/$obj/bench" +verilator+seed+1 +test=$test +period_ns=$period > "$log" 2>&1 || true
    result=$(grep '^BENCH' "$log" | tail -n 1)
    echo "$test at $period ns: $result ($(( $(date +%s) - start )) s)"
    [ "$result" = "BENCH PASS" ] || status=1
  done
done
exit $status
