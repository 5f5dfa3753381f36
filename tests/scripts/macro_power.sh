#!/bin/sh
# macro_power.py must fail when one macro carries other than its figure, at either level.
set -u
cd "$(dirname "$0")/../.."
work=build/checks_figures/test_macro_power
rm -rf "$work"
mkdir -p "$work"

# Copies of the partition's run and a made-up top run around it
python3 - "$work" <<'PY'
import json
import os
import shutil
import sys

work = sys.argv[1]
source = "build/signoff/lpm_pipe"


def write_run(folder, top, rows, loads):
    os.makedirs(f"{folder}/power")
    os.makedirs(f"{folder}/ir")
    json.dump({"top": top}, open(f"{folder}/report.json", "w"))
    with open(f"{folder}/power/instances.tsv", "w") as table:
        table.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for name, cell, switching in rows:
            table.write(f"{name}\t{cell}\t0.0\t{switching}\t0.0\t{switching}\n")
    for net in ("VDD", "VSS"):
        words = " ".join(f'"{name}" "{watts}"' for name, watts in loads.items())
        open(f"{folder}/ir/{net}.tcl", "w").write(f"set ::so::watts [list {words}]\n")


# Partition: the Liberty's own 0.9 mW left in macro 3 on VDD
bad = f"{work}/pipe_bad"
for part in ("report.json", "power/instances.tsv", "ir/VDD.tcl", "ir/VSS.tcl"):
    os.makedirs(os.path.dirname(f"{bad}/{part}"), exist_ok=True)
    shutil.copy(f"{source}/{part}", f"{bad}/{part}")
text = open(f"{bad}/ir/VDD.tcl").read()
entry = '"u_l1_table.g_macro\\[3\\].u_sram.u_macro" "0.0025"'
assert entry in text
open(f"{bad}/ir/VDD.tcl", "w").write(text.replace(entry, entry.replace("0.0025", "0.0034")))

# Top: eight banks and four partitions, with 1 uW of switching each
pipe_mw = json.load(open(f"{source}/report.json"))["figures"]["power_mw"]
rows = [(f"u_spine.g_bank[{bank}].u_bank.u_sram.u_macro", "fakeram7_256x256", 1e-6) for bank in range(8)]
rows += [(f"u_pipe{pipe}", "lpm_pipe", 1e-6) for pipe in range(4)]
loads = {name: (8.0 if cell == "fakeram7_256x256" else pipe_mw) * 1e-3 + switching for name, cell, switching in rows}
write_run(f"{work}/top_good", "celaeno_lpm", rows, loads)
loads["u_pipe2"] = 20e-3 + 1e-6
write_run(f"{work}/top_bad", "celaeno_lpm", rows, loads)
PY
[ $? -eq 0 ] || { echo "FAIL: could not make the test runs"; exit 1; }

# expect STATUS RUN
expect() {
  output=$(python3 scripts/macro_power.py "$2" build/signoff/lpm_pipe)
  status=$?
  echo "$output" | grep -E "^FAIL|failed$|figure$|^cannot"
  if [ "$status" -ne "$1" ]; then
    echo "FAIL: macro_power.py exited $status on $2, expected $1"
    exit 1
  fi
}

expect 0 "$work/top_good"
expect 1 "$work/top_bad"
expect 1 "$work/pipe_bad"
echo "PASS: macro_power.py rejected a partition macro and a partition copy off their figures"
