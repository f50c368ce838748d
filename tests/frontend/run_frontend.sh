#!/bin/bash
# -----------------------------------------------------------------------------
# run_frontend.sh : builds and runs the front-end unit bench
# -----------------------------------------------------------------------------
# usage: tests/frontend/run_frontend.sh [seed ...]   (from the repository root)

set -e
out=build/frontend/bench
mkdir -p $out
rtl="rtl/yatton_idct_pkg.sv rtl/weight_map_pkg.sv rtl/clock_gate.sv rtl/reset_copy.sv rtl/sram_256x128.sv
     rtl/sram_2048x39.sv rtl/carry_save_multiplier.sv rtl/coef_input.sv rtl/dequantizer.sv
     rtl/chroma_from_luma.sv"
models="tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_2048x39.sv"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --Mdir $out/obj --top-module frontend_tb -o frontend_tb \
  $models $rtl tests/frontend/frontend_tb.sv > $out/build.log 2>&1 \
  || { tail -20 $out/build.log; exit 1; }

status=0
for seed in ${@:-1 2 3}; do
  case=$out/seed$seed
  python3 tests/frontend/gen_frontend_cases.py $case --seed $seed
  for pace in "valid_percent=80 +pop_percent=70" "valid_percent=100 +pop_percent=100" \
              "valid_percent=60 +pop_percent=30"; do
    log=$case/run.$(echo $pace | tr -d '+ =' ).log
    $out/obj/frontend_tb +dir=$case +$pace +verilator+seed+$seed > $log 2>&1 || true
    result=$(grep -E 'FRONTEND (PASS|FAIL)' $log | tail -1)
    echo "seed $seed +$pace: ${result:-FRONTEND FAIL (no verdict)}"
    grep -q 'FRONTEND PASS' $log || { status=1; grep -E 'FAIL|Assertion' $log | head -5; }
  done
done
exit $status
