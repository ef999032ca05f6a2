#!/bin/sh
# usage: isolated.sh SCRATCH FILE... -- COMMAND [ARGUMENT...]
# Runs COMMAND in SCRATCH, which holds copies of the FILEs and nothing else, in mount and process
# namespaces of its own. There /opt/signoff and each folder in HANDOFF_HIDDEN are empty, /tmp is
# private, and the environment holds only PATH, HOME and the HANDOFF_ variables.
set -e
scratch=$1
shift
rm -rf "$scratch"
mkdir -p "$scratch"
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  cp -L "$1" "$scratch/"
  shift
done
if [ $# -lt 2 ]; then
  echo "isolated.sh: no command after --" >&2
  exit 2
fi
shift
env | grep '^HANDOFF_' > "$scratch/session.env" || true

# A user other than root maps itself to root in a user namespace of its own to mount.
user=""
if [ "$(id -u)" -ne 0 ]; then
  user="--user --map-root-user"
fi

# The scratch folder is mounted under the private /tmp before the hidden folders, which may hold
# it, are covered. Deeper folders are covered first, since a covered folder shows no subfolder.
hidden=$(printf '%s\n' /opt/signoff $HANDOFF_HIDDEN | awk '{ print length($0), $0 }' | sort -rn | cut -d' ' -f2-)
unshare $user --mount --pid --fork --mount-proc --propagation private sh -e -c '
  scratch=$1
  hidden=$2
  shift 2
  mount -t tmpfs -o size=64k tmpfs /tmp
  mkdir /tmp/handoff
  mount --bind "$scratch" /tmp/handoff
  for folder in $hidden; do
    mount -t tmpfs -o ro,size=4k tmpfs "$folder"
  done
  cd /tmp/handoff
  exec env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=/tmp/handoff sh -c "
    while IFS= read -r setting; do export \"\$setting\"; done < session.env
    exec \"\$@\"" session "$@"
' isolated "$scratch" "$hidden" "$@"
