#!/usr/bin/env bash
# The top's reset unit bench (tb/unit/top/tb_reset.sv) on the slave before
# ahb_hreadyout took the port's reset: lpm_ahb.sv and lpm_top.sv of commit
# 4968955 with the rest of the current RTL, the bench's stub synchronisers
# and partitions, built in Icarus as tb/unit/top/Makefile builds it, seed 1.
# Run from the project's root; writes tb_reset_before.txt beside this script
# (the failures and the runs' summary lines).
set -u
root=$(pwd)
here=$(cd "$(dirname "$0")" && pwd)
work=${WORK:-/tmp/unit_before}
rm -rf "$work"
mkdir -p "$work"
git -C "$root" show 4968955:rtl/lpm_ahb.sv > "$work/lpm_ahb.sv"
git -C "$root" show 4968955:rtl/lpm_top.sv > "$work/lpm_top.sv"
cd "$root/tb/unit/top"
r=$root/rtl
iverilog -g2012 -I. -o "$work/tb_reset.vvp" -s tb_reset $r/lpm_pkg.sv $r/lpm_cdc_fifo.sv "$work/lpm_ahb.sv" \
  $r/lpm_result.sv "$work/lpm_top.sv" stub/lpm_sync.sv stub/lpm_reset_sync.sv stub/lpm_fe.sv stub/lpm_stage.sv \
  ahb_master.sv tb_reset.sv 2> "$work/iverilog.log" || { echo "build failed"; exit 1; }
vvp -n "$work/tb_reset.vvp" +seed=1 > "$work/tb_reset.log"
grep -E '^FAIL|errors$|^PASS|^FAILED' "$work/tb_reset.log" > "$here/tb_reset_before.txt"
tail -n 1 "$here/tb_reset_before.txt"
