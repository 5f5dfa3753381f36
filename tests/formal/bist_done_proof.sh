#!/bin/sh
# Proof that a stuck bist_active_q in partition 3's run_end changes no output of the BIST cluster
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BIST_DONE_WORK:-$root/build/formal/bist_done}
rm -rf "$work"
mkdir -p "$work"
cd "$work"

cp "$root/rtl/lpm_pkg.sv" "$root/rtl/lpm_bist.sv" "$root/rtl/ctl_fanout.sv" "$root/rtl/ctl_registers.sv" \
   "$root/rtl/ctl_sequencer.sv" "$root/rtl/lpm_control.sv" "$root/rtl/ring_assembler.sv" \
   "$root/tests/formal/bist_cluster.sv" "$root/tests/formal/bist_done_miter.sv" .

# Stuck engine
# The term is replaced in a renamed copy, which must differ from the RTL in these two lines only.
sed -e 's/^module lpm_bist #(/module lpm_bist_stuck #(/' \
    -e "s/^  assign run_end = bist_active_q \&\& !mem_ce_q \&\&/  assign run_end = 1'b1 \&\& !mem_ce_q \&\&/" \
    lpm_bist.sv > lpm_bist_stuck.sv
test "$(diff lpm_bist.sv lpm_bist_stuck.sv | grep -c '^>')" -eq 2

# Shared registers
# Every flip-flop of the cluster must match between the copies, except the ones that the
# stuck term reaches, whose relation the miter states.
cluster="lpm_pkg.sv lpm_bist.sv ctl_fanout.sv ctl_registers.sv ctl_sequencer.sv lpm_control.sv bist_cluster.sv"
yosys -q -p "read_slang --top bist_cluster --single-unit $cluster; proc; flatten; opt_clean; \
             select -write flops.txt t:\$dff %x:+[Q] t:\$dff %d w:* %i"
sed -e 's|^bist_cluster/||' flops.txt | sort \
  | grep -v -x -e 'g_pipe\[3\]\.g_intact\.u_bist\.\(done_q\|fail_q\|fail_macro_q\)' \
               -e 'u_control\.g_fanout\[3\]\.u_fanout\.\(bist_done\|bist_fail\|bist_macro\)' \
               -e 'u_control\.u_sequencer\.done_seen_q' \
               -e 'u_control\.u_registers\.\(bist_fail_q\|bist_macro_q\|read_data\)' > shared.txt
test "$(wc -l < shared.txt)" -eq "$(($(wc -l < flops.txt) - 10))"
sed -e 's|^\(.*\)$|assert (u_stuck.\1 == u_intact.\1);|' \
    -e 's|u_stuck\.g_pipe\[3\]\.g_intact|u_stuck.g_pipe[3].g_stuck|' shared.txt > same_registers.svh

sources="lpm_pkg.sv lpm_bist.sv lpm_bist_stuck.sv ctl_fanout.sv ctl_registers.sv ctl_sequencer.sv lpm_control.sv \
ring_assembler.sv bist_cluster.sv bist_done_miter.sv"
cat > bist_done.sby <<SBY
[tasks]
equivalence
done_flags
raw_response

[options]
equivalence: mode prove
equivalence: depth 8
equivalence: expect pass
done_flags: mode bmc
done_flags: depth 4
done_flags: expect fail
raw_response: mode prove
raw_response: expect fail

[engines]
equivalence: smtbmc yices
done_flags: smtbmc yices
raw_response: abc pdr

[script]
equivalence: read_slang --top bist_done_miter --single-unit $(echo $sources)
done_flags: read_slang --top bist_done_miter --single-unit -G COMPARE_DONE=1 $(echo $sources)
raw_response: read_slang --top bist_done_miter --single-unit -G QUALIFY_RESPONSE=0 $(echo $sources)
prep -top bist_done_miter
setundef -zero -init

[files]
$(for file in $sources same_registers.svh; do echo "$work/$file"; done)
SBY

# The raw_response task takes from minutes to the better part of an hour, so it runs only
# when named.
if [ $# -eq 0 ]; then
  set -- equivalence done_flags
fi
sby -f bist_done.sby "$@"
