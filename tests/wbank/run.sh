#!/usr/bin/env bash
# Bank controller test: accumulates every cycle, back to back on one word, and folds.
set -euo pipefail
cd "$(dirname "$0")/../.."
OUT=build/tests/wbank
rm -rf "$OUT"
mkdir -p "$OUT"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_wbank -Mdir "$OUT" \
    tests/wbank/tb_wbank.sv rtl/rxeq_wbank.sv rtl/rxeq_sram_wt.sv rtl/rxeq_icg.sv \
    tb/cells/ICGx1_ASAP7_75t_R.sv tb/macros/fakeregfile_64x64.sv > "$OUT/build.log" 2>&1 \
    || { tail -30 "$OUT/build.log"; exit 1; }
"$OUT/Vtb_wbank" | tee "$OUT/run.log"
grep -qx "PASS" "$OUT/run.log"
