#!/usr/bin/env bash
# The second bench of the top (tb/extra/lpm_top_reset_tb.sv) on the RTL and
# on three copies, built as sign-off builds a bench (Verilator --binary
# --timing): the RTL of commit 4968955 (before ahb_hreadyout took the port's
# reset), release_wait's 'address_taken && hresetn_port' stuck at 0, and
# hresetn_port stuck at 1. Run from the project's root; writes
# extra_bench_copies.txt beside this script. Work folder: $WORK (default
# /tmp/extra_bench_copies).
set -u
root=$(pwd)
here=$(cd "$(dirname "$0")" && pwd)
work=${WORK:-/tmp/extra_bench_copies}
rm -rf "$work"
mkdir -p "$work"
for copy in rtl before stuck0 stuck1; do
  mkdir -p "$work/$copy"
  cp -r "$root/rtl" "$work/$copy/"
done
git -C "$root" show 4968955:rtl/lpm_ahb.sv > "$work/before/rtl/lpm_ahb.sv"
git -C "$root" show 4968955:rtl/lpm_top.sv > "$work/before/rtl/lpm_top.sv"
line='assign release_wait = address_taken \&\& hresetn_port \&\& !hresetn;'
sed -i "s/$line/assign release_wait = 1'b0 \&\& !hresetn;/" "$work/stuck0/rtl/lpm_ahb.sv"
sed -i "s/$line/assign release_wait = address_taken \&\& 1'b1 \&\& !hresetn;/" "$work/stuck1/rtl/lpm_ahb.sv"
grep -q "1'b0 && !hresetn" "$work/stuck0/rtl/lpm_ahb.sv" || { echo "stuck0 copy not made"; exit 1; }
grep -q "1'b1 && !hresetn" "$work/stuck1/rtl/lpm_ahb.sv" || { echo "stuck1 copy not made"; exit 1; }
files=$(python3 -c "import json; print(' '.join(json.load(open('$root/designs/lpm_top.json'))['files']))")
{
  for copy in rtl before stuck0 stuck1; do
    sources=""
    for file in $files rtl/macro/fakeram_256x64.sv rtl/macro/fakeregfile_64x64.sv; do
      sources="$sources $work/$copy/$file"
    done
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module lpm_top_reset_tb \
      --Mdir "$work/$copy/obj" $sources "$root/tb/lpm_ahb_master.sv" "$root/tb/extra/lpm_top_reset_tb.sv" \
      > "$work/$copy/build.log" 2>&1 || { echo "== $copy: build failed"; continue; }
    for test in late_release reset_in_wait; do
      echo "== $copy +test=$test +period_ns=0.8889"
      "$work/$copy/obj/Vlpm_top_reset_tb" +test=$test +period_ns=0.8889 | grep -v '^- '
    done
  done
} > "$here/extra_bench_copies.txt"
cat "$here/extra_bench_copies.txt"
