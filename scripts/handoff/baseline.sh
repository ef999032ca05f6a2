#!/bin/sh
# usage: baseline.sh COMMIT FOLDER LAYOUT_WORK CELLS_DIR SYNTH_DIR
# Builds the hand-off's netlist, LEF, parasitics and timing views with an earlier commit's own
# rules from this clone's layout. The commit's files are exported into FOLDER/src, whose build
# folder links to this clone's layout, cell list and synthesis. Exported files keep the commit's
# date, older than the layout, so that make remakes none of the layout.
set -e
commit=$1
folder=$2
layout=$3
cells=$4
synth=$5
rm -rf "$folder"
mkdir -p "$folder/src/build"
git archive "$commit" | tar -x -C "$folder/src"
ln -s "$layout" "$folder/src/build/flow"
ln -s "$cells" "$folder/src/build/cells"
ln -s "$synth" "$folder/src/build/synth"
folder=$(cd "$folder" && pwd)
out=$folder/handoff
make -C "$folder/src" --no-print-directory HANDOFF_DIR="$out" HANDOFF_WORK="$folder/work" \
  "$out/dcmp.v" "$out/dcmp.lef" "$out/dcmp_ss.spef" "$out/dcmp_tt.spef" "$out/dcmp_ff.spef" > "$folder/make.log" 2>&1 \
  || { tail -20 "$folder/make.log"; exit 1; }
if grep -q "^taskset\|do-yosys\|do-floorplan" "$folder/make.log"; then
  echo "baseline.sh: the layout was to be made again in $folder/src; see $folder/make.log" >&2
  exit 1
fi
echo "baseline.sh: $commit's hand-off files in $out"
