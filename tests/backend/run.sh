#!/bin/sh
# -----------------------------------------------------------------------------
# run.sh : builds and runs the backend unit benches
# -----------------------------------------------------------------------------
# usage: tests/backend/run.sh converter|apb|pixel [extra generator arguments]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/backend/$1
bench=$1
shift
mkdir -p "$build"
rtl=$root/rtl
models="$root/tb/models/ICGx1_ASAP7_75t_R.sv $root/tb/models/fakeram_256x128.sv"
flags="--binary --timing --x-assign unique --x-initial unique --timescale 1ps/1ps -j 4 -Wno-fatal -Wno-WIDTH -Wno-lint -Wno-style -Wno-SPECIFYIGN --assert"

case $bench in
  converter)
    python3 "$root/tests/backend/converter_vectors.py" "$build/vectors" "$@"
    files="$rtl/yatton_idct_pkg.sv $rtl/clock_gate.sv $rtl/reset_copy.sv $rtl/xyb_converter.sv $root/tests/backend/converter_bench.sv"
    top=converter_bench
    args=+vectors=$build/vectors
    ;;
  apb)
    files="$rtl/yatton_idct_pkg.sv $rtl/clock_gate.sv $rtl/reset_copy.sv $rtl/synchronizer.sv $rtl/apb_registers.sv $root/tests/backend/apb_bench.sv"
    top=apb_bench
    args="$*"
    ;;
  pixel)
    files="$rtl/clock_gate.sv $rtl/reset_copy.sv $rtl/sram_256x128.sv $rtl/pixel_store.sv $root/tests/backend/pixel_bench.sv"
    top=pixel_bench
    args="$*"
    ;;
  *)
    echo "unknown bench $bench" >&2
    exit 2
    ;;
esac

verilator $flags --top-module $top --Mdir "$build/obj" $models $files > "$build/build.log" 2>&1 ||
  { tail -30 "$build/build.log"; exit 1; }
"$build/obj/V$top" $args
