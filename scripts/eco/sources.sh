#!/usr/bin/env bash
# ============================================================================
# sources.sh  Patched copy of the sources for one functional ECO
# ============================================================================
#
#   scripts/eco/sources.sh ECO
#
# Copies rtl/, tb/, tests/ and model/ to build/ECO/src and applies every
# patch of eco/ECO there, in name order. The committed sources stay those of
# the release. A patch that does not apply cleanly fails the script.
set -euo pipefail
cd "$(dirname "$0")/../.."
eco=${1:?usage: scripts/eco/sources.sh ECO}
patches=(eco/$eco/*.patch)
test -e "${patches[0]}" || { echo "sources.sh: no patch in eco/$eco" >&2; exit 1; }
out=build/$eco/src
rm -rf "$out.new"
mkdir -p "$out.new"
cp -r rtl tb tests model "$out.new/"
for p in "${patches[@]}"; do
  patch --quiet --batch --forward --no-backup-if-mismatch -p1 -d "$out.new" < "$p" \
    || { echo "sources.sh: $p does not apply" >&2; exit 1; }
  if find "$out.new" -name '*.rej' -o -name '*.orig' | grep -q .; then
    echo "sources.sh: $p left rejects" >&2; exit 1
  fi
  echo "sources.sh: applied $p"
done
rm -rf "$out"
mv "$out.new" "$out"
