#!/usr/bin/env bash
# Planted faults of test=core_reset_settings, outside CI.
#
# For each case below, copies rtl/ tb/ model/ sim/ of this checkout into WORK/NAME, applies
# tests/cases/NAME.patch (the fault), builds the bench of the level in Verilator as make does,
# runs +test=core_reset_settings at seed 1, and passes the case only when the run fails with
# the message expected of the check aimed at the fault. Both benches carry the run, which
# eco/tests/core_reset_settings.patch once added. Each top build takes some minutes.
#
#   bash eco/tests/core_reset_settings_cases.sh [WORK] [NAME ...]

set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
work=${1:-build/core_reset_settings_cases}
shift || true
mkdir -p "$work"
work=$(cd "$work" && pwd)

# name:level:text of the failing check's message (an extended regular expression)
cases=(
  "core_reset_keeps_pending:group:^MISS cycle [0-9]+: registers: port 0 register 0 reads"
  "core_reset_keeps_active:group:^MISS cycle [0-9]+: reset: port [0-3]: held 0, base share"
  "core_reset_keeps_grant:group:^MISS cycle [0-9]+: registers: port [0-3] register 4 reads"
  "core_reset_keeps_pending_flag:group:^MISS cycle [0-9]+: registers: port [02] register 6 reads 00020000"
  "group_settings_reset_late:group:^MISS cycle [0-9]+: registers: port 1 register 0 reads 00030840, expected 000702bc"
  "core_reset_keeps_pending:top:register 0x100 reads 0x000802bc, expected 0x00030840"
  "core_reset_keeps_active:top:register 0x010 reads 0x0000004c, expected 0x00000000"
  "core_reset_keeps_grant:top:R_RDY with at least [0-9]+ held cells, over base share 64 plus grant 0"
  "core_reset_keeps_pending_flag:top:register 0x106 reads 0x00020000, expected 0x00000000"
  "core_reset_keeps_grant_cfg:top:register 0x102 reads 0x000001f4, expected 0x00000840"
  "core_reset_keeps_auto_copy:top:register 0x13c reads 0x[0-9a-f]{8}, expected 0x00000000"
  "core_reset_keeps_base_local1:top:far end holds [0-9]+ credits when quiet"
  "core_reset_first_access_lost:top:register 0x130 reads 0x00030840, expected 0x000203e8"
  "core_reset_core_never_ready:top:PORT_CFG write in the first register cycle after the core reset did not complete"
)

group_files="sim/*.v rtl/bcp_pkg.sv rtl/bcp_store_ram.sv rtl/bcp_link_ram.sv rtl/bcp_clock_gate.sv rtl/bcp_sync.sv
  rtl/bcp_packer.sv rtl/bcp_ingress.sv rtl/bcp_desc.sv rtl/bcp_store.sv rtl/bcp_linker.sv rtl/bcp_credit.sv
  rtl/bcp_egress.sv rtl/bcp_gcfg.sv rtl/bcp_group.sv model/bcp_ref_pkg.sv tb/bcp_group_tb.sv"

failed=0
count=0
for entry in "${cases[@]}"; do
  name=${entry%%:*}; rest=${entry#*:}; level=${rest%%:*}; expect=${rest#*:}
  if [ "$#" -gt 0 ] && [[ " $* " != *" $name "* ]]; then continue; fi
  count=$((count + 1))
  dir=$work/$name.$level
  rm -rf "$dir"; mkdir -p "$dir"
  cp -r "$root"/{rtl,tb,model,sim} "$dir"/
  if ! patch -s -p1 -d "$dir" < "$root/tests/cases/$name.patch"; then
    echo "core_reset_settings_cases: $name does not apply"; failed=$((failed + 1)); continue
  fi
  if [ "$level" = group ]; then
    build=(verilator --binary --timing -Wno-fatal --top-module bcp_group_tb --timescale 1ns/1ps -j 4
           -Mdir obj -o bench $group_files)
  else
    build=(verilator --binary --timing -Wno-fatal --top-module bcp_top_tb -j 8
           -Mdir obj -o bench -f tb/bcp_top_tb.f)
  fi
  if ! ( cd "$dir" && eval "${build[@]}" > build.log 2>&1 ); then
    echo "core_reset_settings_cases: $name does not build at the $level"; failed=$((failed + 1)); continue
  fi
  ( cd "$dir" && obj/bench +test=core_reset_settings +seed=1 +period_ns=1.176 > run.log 2>&1 )
  if grep -q '^BENCH PASS' "$dir/run.log"; then
    echo "core_reset_settings_cases: $name passed test=core_reset_settings at the $level"; failed=$((failed + 1))
  elif grep -Eq "$expect" "$dir/run.log"; then
    echo "core_reset_settings_cases: $name fails at the $level: $(grep -Em1 "$expect" "$dir/run.log" | cut -c1-160)"
  else
    echo "core_reset_settings_cases: $name fails at the $level without the expected message"
    grep -m3 '^ERROR\|^MISS\|%Error' "$dir/run.log"; failed=$((failed + 1))
  fi
done
echo "core_reset_settings_cases: $failed of $count cases not caught as expected"
test "$failed" -eq 0
