#!/bin/sh
# usage: tests/cases/worst_paths_damage.sh BUILD DAMAGED
set -e
build=$1
damaged=$2
port=signoff/swf_port/timing/func
top=signoff/swf_top/timing/func
mkdir -p $damaged/$port/slow_1p08V_125C $damaged/$port/fast_1p32V_m40C \
	$damaged/$top/slow_1p08V_125C $damaged/flat_timing

# partition setup cut off inside its first path
sed '/data required time/q' $build/$port/slow_1p08V_125C/setup.rpt > $damaged/$port/slow_1p08V_125C/setup.rpt
cp $build/$port/fast_1p32V_m40C/hold.rpt $damaged/$port/fast_1p32V_m40C/

# top hold report missing
cp $build/$top/slow_1p08V_125C/setup.rpt $damaged/$top/slow_1p08V_125C/

# flat setup with one delay that is no number
sed '0,/(sg13g2_buf_16)/{/(sg13g2_buf_16)/s/[0-9]\.[0-9][0-9][0-9] /?.??? /}' $build/flat_timing/slow.paths.rpt > $damaged/flat_timing/slow.paths.rpt

# flat hold without its min paths
awk 'BEGIN { RS = "Startpoint: "; ORS = "" } NR > 1 && $0 !~ /Path Type: min/ { print "Startpoint: " $0 }' \
	$build/flat_timing/fast.paths.rpt > $damaged/flat_timing/fast.paths.rpt

cmp -s $build/flat_timing/slow.paths.rpt $damaged/flat_timing/slow.paths.rpt && { echo "worst paths damage: no delay was changed"; exit 1; }
grep -q 'Path Type: max' $damaged/flat_timing/fast.paths.rpt || { echo "worst paths damage: the max paths went too"; exit 1; }
exit 0
