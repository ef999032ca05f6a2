#!/bin/sh
# usage: same_files.sh REFERENCE_FOLDER FOLDER FILE...
# Prints SAME or DIFFERENT for each FILE of FOLDER against the file of that name in
# REFERENCE_FOLDER, by SHA-256, and fails when one differs or is missing.
set -e
reference=$1
folder=$2
shift 2
if [ $# -eq 0 ]; then
  echo "same_files.sh: no file to compare" >&2
  exit 2
fi
failed=0
for name in "$@"; do
  if [ ! -f "$reference/$name" ] || [ ! -f "$folder/$name" ]; then
    echo "MISSING $name"
    failed=1
    continue
  fi
  before=$(sha256sum < "$reference/$name" | cut -d' ' -f1)
  after=$(sha256sum < "$folder/$name" | cut -d' ' -f1)
  if [ "$before" = "$after" ]; then
    echo "SAME $name $after"
  else
    echo "DIFFERENT $name $before in $reference, $after in $folder"
    failed=1
  fi
done
exit $failed
