#!/bin/bash
# layout_figures.py must fail on a database with a wide channel, too much SLVT or the wrong utilization.
set -u
cd "$(dirname "$0")/../.."
work=build/checks_figures/test_layout_figures
rm -rf "$work"
mkdir -p "$work"
openroad="openroad -no_init -no_splash -exit -threads 4 -python"

# Bad copies of the routed partition and the placed top
cat > "$work/make_bad.py" <<'PY'
import sys

import odb
from openroad import Design, Tech

source, case, target = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()
if case == "macro_shift":
    # L1 macro 0 moved 3 um west, a 13 um channel
    inst = block.findInst("u_l1_table.g_macro\\[0\\].u_sram.u_macro")
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x - 3 * dbu, y)
elif case == "slvt":
    # half of the RVT cells swapped to SLVT
    cells = [inst for inst in block.getInsts() if inst.getMaster().getName().endswith("_ASAP7_75t_R")
             and inst.getMaster().getType() == "CORE"]
    for inst in cells[: len(cells) // 2]:
        inst.swapMaster(db.findMaster(inst.getMaster().getName()[:-2] + "_SL"))
elif case == "utilization":
    # 400 more buffers, about 130 um2
    master = db.findMaster("BUFx16f_ASAP7_75t_R")
    for index in range(400):
        inst = odb.dbInst_create(block, master, f"extra_{index}")
        inst.setLocation(40 * dbu, 70 * dbu)
        inst.setPlacementStatus("PLACED")
elif case == "partition_shift":
    # u_pipe0 moved 2 um west, a 12.8 um channel to the bank column
    inst = block.findInst("u_pipe0")
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x - 2 * dbu, y)
odb.write_db(db, target)
PY

status=0
for case in macro_shift:build/lpm_pipe/6_final.odb slvt:build/lpm_pipe/6_final.odb \
            utilization:build/lpm_pipe/6_final.odb partition_shift:build/celaeno_lpm/4_place.odb; do
  name=${case%%:*}
  $openroad "$work/make_bad.py" "${case#*:}" "$name" "$work/$name.odb" > "$work/$name.make.log" 2>&1
  if [ ! -s "$work/$name.odb" ]; then
    echo "FAIL: could not write the $name database"
    tail -5 "$work/$name.make.log"
    exit 1
  fi
  $openroad scripts/layout_figures.py "$work/$name.odb" 2>&1 | grep -E "^(FAIL|cannot run)|failed$"
  result=${PIPESTATUS[0]}
  if [ "$result" -ne 1 ]; then
    echo "FAIL: layout_figures.py exited $result on $name"
    status=1
  else
    echo "$name: rejected"
  fi
done
[ "$status" -eq 0 ] && echo "PASS: layout_figures.py rejected every bad database"
exit $status
