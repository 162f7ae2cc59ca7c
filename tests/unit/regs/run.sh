#!/bin/sh
set -u
cd "$(dirname "$0")/../../.."
out=${BUILD:-build/regs/bench}
mkdir -p "$out"

verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module sqrd_regs_tb -Mdir "$out/obj" -Itests/unit/regs \
  rtl/sqrd_sync.sv rtl/sqrd_reset_sync.sv rtl/sqrd_clock_gate.sv \
  rtl/sqrd_apb_regs.sv rtl/sqrd_core_cfg.sv rtl/sqrd_mbist.sv rtl/sqrd_tap.sv \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  tests/unit/regs/bist_memory_model.sv tests/unit/regs/sqrd_regs_tb.sv \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

tests=${*:-"registers pull status reset_apb reset_core reset_sweep tap tap_reset mbist_apb mbist_stuck mbist_late mbist_tap mbist_held"}
failed=0
for test in $tests; do
  for seed in 1 2; do
    log="$out/$test.$seed.log"
    "$out/obj/Vsqrd_regs_tb" +test="$test" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1
    verdict=$(grep "BENCH" "$log" | tail -n 1)
    printf '%-12s seed %s  %s\n' "$test" "$seed" "$verdict"
    [ "$verdict" = "BENCH PASS" ] || failed=1
  done
done

iverilog -g2012 -o "$out/icarus" -s sqrd_regs_tb -Itests/unit/regs \
  rtl/sqrd_sync.sv rtl/sqrd_reset_sync.sv rtl/sqrd_clock_gate.sv \
  rtl/sqrd_apb_regs.sv rtl/sqrd_core_cfg.sv rtl/sqrd_mbist.sv rtl/sqrd_tap.sv \
  tests/unit/regs/icg_cell_model.sv tests/unit/regs/bist_memory_model.sv tests/unit/regs/sqrd_regs_tb.sv \
  > "$out/icarus_build.log" 2>&1 || { cat "$out/icarus_build.log"; exit 1; }
vvp -n "$out/icarus" +test=xcheck > "$out/xcheck.log" 2>&1
verdict=$(grep "BENCH" "$out/xcheck.log" | tail -n 1)
printf '%-12s icarus  %s\n' xcheck "$verdict"
[ "$verdict" = "BENCH PASS" ] || failed=1

exit $failed
