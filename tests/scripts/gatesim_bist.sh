#!/bin/bash
# scripts/gatesim_bist.py with one L1 macro and one bank that each return one bit flipped
set -u

cd "$(dirname "$0")/../.."
netlist=${1:-build/lpm_pipe/6_final.v}
work=build/checks_sim/tests/gatesim_bist
rm -rf "$work"
mkdir -p "$work"

# Faulty models
# A bit reads back flipped while its word holds all ones, in macro 5 of partition 2 and in
# bank 6 only. Only the March elements write all ones, so lookups see the true tables and
# the BIST alone can fail: engines 2 and 4 in BIST_FAIL.
python3 - "$work" <<'EOF' || { echo "TEST FAIL: the faulty models could not be written"; exit 1; }
import sys
from pathlib import Path

faults = {
    "fakeram_256x64": ("celaeno_lpm_tb.dut.u_pipe2.u_l1_table.g_macro[5].u_sram.u_macro", "8'h5A", 17),
    "fakeram7_256x256": ("celaeno_lpm_tb.dut.u_spine.g_bank[6].u_bank.u_sram.u_macro", "8'h33", 200),
}
for macro, (instance, address, bit) in faults.items():
    text = Path(f"tb/models/{macro}.sv").read_text()
    width = 64 if macro == "fakeram_256x64" else 256
    read = "rd_out <= memory[addr_in];"
    flipped = (f"rd_out <= memory[addr_in] ^ ({width}'(faulty && addr_in == {address} && memory[addr_in] == '1) << {bit});")
    declaration = f"logic [{width - 1}:0] memory [256];"
    if text.count(read) != 1 or text.count(declaration) != 1:
        sys.exit(f"tb/models/{macro}.sv has changed")
    text = text.replace(read, flipped)
    text = text.replace(declaration, f'{declaration}\n  logic faulty;\n  initial faulty = $sformatf("%m") == "{instance}";')
    Path(sys.argv[1], f"{macro}.sv").write_text(text)
EOF

if python3 scripts/gatesim_bist.py --rtl-top --partition "$netlist" --out "$work/run" \
    --model "$work/fakeram_256x64.sv" --model "$work/fakeram7_256x256.sv" > "$work/run.log" 2>&1; then
  echo "TEST FAIL: the BIST run passed with two faulty macros"
  exit 1
fi
grep "BENCH FAIL" "$work/run.log" | grep -v "^ERROR"
if ! grep -q "BENCH FAIL BIST_FAIL (register 03) reads 0014" "$work/run.log"; then
  echo "TEST FAIL: the run failed, but BIST_FAIL does not name engines 2 and 4"
  tail -5 "$work/run.log"
  exit 1
fi
echo "TEST PASS"
