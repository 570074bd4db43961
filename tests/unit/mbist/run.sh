#!/bin/sh
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${BUILD_DIR:-$ROOT/build/unit/mbist}
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$OUT/stuck"

python3 "$ROOT/tests/unit/mbist/mbist_march.py" "$OUT"

# a copy of the kit's behavioural core whose read data can hold one bit stuck
python3 - "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$OUT/stuck/RM_IHPSG13_1P_core_behavioral_bm_bist.v" <<'PATCH'
import sys
text = open(sys.argv[1]).read()
original = "assign A_DOUT=  dr_r;"
assert original in text
hook = """reg stuck_enable = 1'b0;
reg [P_ADDR_WIDTH-1:0] stuck_address = {P_ADDR_WIDTH{1'b0}};
integer stuck_bit = 0;
reg stuck_value = 1'b0;
reg [P_ADDR_WIDTH-1:0] read_address;
always @(posedge CLK_MUX) if (MEN_MUX && REN_MUX) read_address <= ADDR_MUX;
wire [P_DATA_WIDTH-1:0] stuck_mask = {{(P_DATA_WIDTH-1){1'b0}}, 1'b1} << stuck_bit;
assign A_DOUT = (stuck_enable && read_address == stuck_address) ? (stuck_value ? dr_r | stuck_mask : dr_r & ~stuck_mask) : dr_r;"""
open(sys.argv[2], "w").write(text.replace(original, hook))
PATCH

build() {
  name=$1
  core=$2
  shift 2
  verilator --binary --timing -j 2 --build-jobs 2 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN +define+FUNCTIONAL "$@" \
    --top-module tb_mbist -Mdir "$OUT/$name" -I"$OUT" -o tb_mbist \
    "$core" "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" \
    "$SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$SRAM/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
    "$ROOT/rtl/sram_64x64.sv" "$ROOT/rtl/sram_512x32.sv" "$ROOT/rtl/sram_256x48.sv" "$ROOT/rtl/sram_512x16.sv" \
    "$ROOT/rtl/crt_clock_gate.sv" "$ROOT/rtl/mbist_top.sv" "$ROOT/tests/unit/mbist/tb_mbist.sv" > "$OUT/$name.log" 2>&1 || { cat "$OUT/$name.log"; exit 1; }
}

build clean "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
build stuck "$OUT/stuck/RM_IHPSG13_1P_core_behavioral_bm_bist.v" +define+STUCK_AT

cd "$OUT"
./clean/tb_mbist +verilator+rand+reset+2 +verilator+seed+"${SEED:-1}"
./stuck/tb_mbist +verilator+rand+reset+2 +verilator+seed+"${SEED:-1}"
