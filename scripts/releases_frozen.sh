#!/usr/bin/env bash
# Release 1.0's and 1.1's files against their manifest of commit e1985ab
# FROZEN_ROOT checks another tree (default: this checkout), FROZEN_MANIFEST another manifest.
set -uo pipefail
export LC_ALL=C
commit=e1985ab
generator=$(cd "$(dirname "$0")" && pwd)/releases_frozen_manifest.sh
root=$(cd "${FROZEN_ROOT:-$(dirname "$0")/..}" && pwd -P) || {
  echo "releases-frozen: FAIL, no tree at ${FROZEN_ROOT:-}"
  exit 1
}
manifest=${FROZEN_MANIFEST:-$root/scripts/releases_frozen.sha256}
status=0

fail() {
  echo "releases-frozen: $*"
  status=1
}

if [ ! -f "$manifest" ] || [ ! -r "$manifest" ]; then
  echo "releases-frozen: FAIL, manifest $manifest is missing or unreadable"
  exit 1
fi

# Manifest against the commit
# Only the tree's own repository counts, not one that merely holds the folder.
top=$(git -C "$root" rev-parse --show-toplevel 2> /dev/null)
if [ "$top" = "$root" ] && git -C "$root" cat-file -e "$commit^{commit}" 2> /dev/null; then
  expected=$(mktemp)
  trap 'rm -f "$expected"' EXIT
  if ! FROZEN_ROOT=$root "$generator" "$commit" > "$expected"; then
    fail "manifest could not be regenerated from $commit"
  elif ! cmp -s "$expected" "$manifest"; then
    fail "manifest differs from the one regenerated from $commit:"
    diff "$manifest" "$expected" | head -20
  else
    echo "releases-frozen: manifest matches commit $commit"
  fi
else
  echo "releases-frozen: commit $commit is not in this tree's git history (shallow clone or no repository), so only the files are checked against the manifest"
fi

# Files against the manifest
listed=0
differ=0
while IFS= read -r line || [ -n "$line" ]; do
  case $line in
    '' | '#'*) continue ;;
  esac
  if [[ ! $line =~ ^([0-9a-f]{64})\ \ (.+)$ ]]; then
    fail "unparsed manifest line: $line"
    continue
  fi
  sum=${BASH_REMATCH[1]}
  path=${BASH_REMATCH[2]}
  file=$root/$path
  listed=$((listed + 1))
  if [ ! -e "$file" ] && [ ! -L "$file" ]; then
    fail "missing $path"
    differ=$((differ + 1))
  elif [ ! -f "$file" ] || ! actual=$(sha256sum < "$file" 2> /dev/null); then
    fail "unreadable $path"
    differ=$((differ + 1))
  elif [ "${actual%% *}" != "$sum" ]; then
    fail "changed $path"
    differ=$((differ + 1))
  fi
done < "$manifest"

if [ "$listed" -eq 0 ]; then
  fail "no file listed in $manifest"
fi

if [ "$status" -eq 0 ]; then
  echo "releases-frozen: PASS, $listed files as at commit $commit"
elif [ "$differ" -gt 0 ]; then
  echo "releases-frozen: FAIL, $differ of $listed files changed, missing or unreadable"
else
  echo "releases-frozen: FAIL, the manifest itself is wrong"
fi
exit "$status"
