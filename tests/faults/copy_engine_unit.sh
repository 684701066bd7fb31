#!/bin/bash
# ==============================================================================
# copy_engine_unit.sh
# Copy engine unit bench, built and run in Verilator
# ==============================================================================

set -euo pipefail

work=build/faults/copy_engine_unit
mkdir -p "$work"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module dce_copy_engine_tb -Mdir "$work" -o copy_engine_tb \
  -f tb/unit/dce_copy_engine.f > "$work/build.log" 2>&1

"$work/copy_engine_tb"
