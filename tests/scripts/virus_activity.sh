#!/bin/sh
# virus_activity.py must fail on a virus run whose bank reads leave address or capture bits unchanged.
set -u
cd "$(dirname "$0")/../.."
work=build/checks_figures/test_virus_activity
rm -rf "$work"

# bad_case NAME FROM TO: the bench with one line of run_virus changed
bad_case() {
  mkdir -p "$work/$1"
  cp -r rtl tb design.json "$work/$1/"
  sed -i "s/$2/$3/" "$work/$1/tb/celaeno_lpm_tb.sv"
  if cmp -s tb/celaeno_lpm_tb.sv "$work/$1/tb/celaeno_lpm_tb.sv"; then
    echo "FAIL: the bench edit for $1 did not apply"
    exit 1
  fi
  python3 scripts/virus_activity.py --root "$work/$1" --out "$work/$1/run"
  status=$?
  if [ "$status" -ne 1 ]; then
    echo "FAIL: virus_activity.py exited $status on $1"
    exit 1
  fi
  echo "$1: rejected"
}

# Rows r and r ^ 0x0F, so a read toggles four address bits
bad_case address "row_inverse = ~row;" "row_inverse = row ^ 8'h0F;"

# The same word in rows r and ~r of banks 0 to 3, so their captures do not toggle
bad_case capture "(pointer_of(k, row_inverse), ~word_a)" "(pointer_of(k, row_inverse), word_a)"

echo "PASS: virus_activity.py rejected both bad runs"
