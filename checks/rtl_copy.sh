#!/usr/bin/env bash
set -euo pipefail

# usage: checks/rtl_copy.sh SED_SCRIPT FOLDER FILE...
# writes each FILE through SED_SCRIPT into FOLDER, prints the copies' paths and the changed lines (on stderr),
# and fails when the script changes no file
script=$1
folder=$2
shift 2
mkdir -p "$folder"
copies=()
changed=0
for file in "$@"; do
  copy=$folder/$(basename "$file")
  sed -f "$script" "$file" > "$copy"
  if ! cmp -s "$file" "$copy"; then
    changed=1
    echo "break: $script changes $file" >&2
    diff "$file" "$copy" | sed -n 's/^[<>]/  &/p' | head -n 8 >&2 || true
  fi
  copies+=("$copy")
done
[ $changed -eq 1 ] || { echo "break: $script changed no RTL file" >&2; exit 1; }
echo "${copies[*]}"
