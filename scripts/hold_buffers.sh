#!/bin/bash
set -eu
odb=$1
out=$2
nldm=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lib/NLDM

slow=""
for vt in LVT RVT SLVT; do
  slow="$slow $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
  slow="$slow $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
  slow="$slow $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
done
fast=$(echo $slow | sed 's/_SS_/_FF_/g')

status=0
for mode in func shift; do
  for corner in slow fast; do
    folder=$out/$mode/$corner
    mkdir -p $folder
    libs=$slow
    [ $corner = fast ] && libs=$fast
    ODB=$odb OUT=$folder LIBS="$libs $nldm/fakeram_256x128.lib" SDC=constraints/kvsu_bank/$mode.sdc \
      PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7} $ROUTER scripts/hold_buffers.tcl > $folder/log 2>&1 &
  done
done
for job in $(jobs -p); do wait $job || status=1; done
[ $status = 0 ] || { echo "hold buffer timing failed, see $out/*/*/log"; exit 1; }
grep -h "^hold buffers\|^served" $out/func/fast/log
