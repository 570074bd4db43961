#!/bin/sh
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${BUILD_DIR:-$ROOT/build/unit/rf}
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$OUT"

python3 "$ROOT/tests/unit/rf/register_map.py" "$OUT/rf_expected.svh" --seed "${SEED:-1}"

verilator --binary --timing -j 2 --build-jobs 2 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module tb_rf -Mdir "$OUT/obj" -I"$OUT" -o tb_rf \
  "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" \
  "$ROOT/rtl/crt_sync.sv" "$ROOT/rtl/crt_reset_sync.sv" "$ROOT/rtl/crt_clock_gate.sv" \
  "$ROOT/rtl/spi_frame_guard.sv" "$ROOT/rtl/spi_slave.sv" "$ROOT/rtl/rf_top.sv" \
  "$ROOT/tests/unit/rf/tb_rf.sv" > "$OUT/build.log" 2>&1 || { cat "$OUT/build.log"; exit 1; }

"$OUT/obj/tb_rf" +verilator+rand+reset+2 +verilator+seed+"${SEED:-1}"
