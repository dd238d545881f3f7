#!/usr/bin/env bash
# PE array unit test
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${PE_TEST_DIR:-$root/build/pe/unit}

# The clock gate instantiates a library cell, which needs its simulation model next to it.
clock_gate=${CLOCK_GATE_SOURCES:-$root/rtl/dit_clock_gate.sv $root/tb/models/asap7_cells.sv}

# check tools and sources
for tool in python3 verilator timeout; do
  command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
for source in $clock_gate; do
  [ -f "$source" ] || { echo "FAIL: $source not found"; exit 1; }
done

# write the vectors
mkdir -p "$work"
echo "writing vectors to $work/vectors"
python3 "$here/gen_vectors.py" "$work/vectors"

# build the testbench
echo "building the testbench"
timeout 300 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_dit_pe_array -Mdir "$work/obj" -o tb_dit_pe_array \
  $clock_gate \
  "$root/rtl/dit_bf16_mul.sv" "$root/rtl/dit_fp32_add.sv" "$root/rtl/dit_bf16_round.sv" \
  "$root/rtl/dit_pe.sv" "$root/rtl/dit_pe_array.sv" \
  "$here/tb_dit_pe_array.sv" > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; echo "FAIL: build"; exit 1; }

# run the testbench
echo "running the testbench"
timeout 120 "$work/obj/tb_dit_pe_array" +vectors="$work/vectors" | tee "$work/run.log"
grep -q "^4 passed, 0 failed$" "$work/run.log" || { echo "FAIL: PE array unit test"; exit 1; }
