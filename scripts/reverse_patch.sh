#!/bin/bash
# Writes the reverse patch of a release: from the committed sources back to
# those of the commit named, for patch -p1.
set -euo pipefail
release=$1
before_commit=$2
out=eco/release_${release//./_}/reverse.patch
mkdir -p "$(dirname "$out")"
{
  echo "From the sources of release $release back to those of the release before it: applied"
  echo "with 'patch -p1' to a copy of rtl/, sim/, tb/, model/ and design.json as they"
  echo "stand in release $release, it gives the earlier release's. Written by"
  echo "scripts/reverse_patch.sh from commit $(git rev-parse --short "$before_commit")."
  echo
  git diff -R --src-prefix=a/ --dst-prefix=b/ "$before_commit" -- design.json model rtl sim tb
} > "$out"
echo "$out: $(grep -c '^diff --git' "$out") files"
