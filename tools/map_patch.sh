#!/usr/bin/env bash
# ============================================================================
# map_patch.sh  ECO patch logic mapped onto the spare cells
# ============================================================================
# Run as: tools/map_patch.sh PATCH LIBERTY MAPPED LOG
set -euo pipefail
patch=$1
liberty=$2
mapped=$3
log=$4

yosys -q -l "$log" -p "
  read_verilog $patch
  hierarchy -top eco_patch
  proc
  opt -purge
  techmap
  opt -purge
  abc -liberty $liberty
  opt_clean -purge
  stat -liberty $liberty
  write_verilog -noattr -noexpr $mapped
"
