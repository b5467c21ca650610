#!/bin/sh
# Content stamp for make: STAMP is rewritten only when the hash of the named
# files and settings changes, so a stage reruns on new content, not new dates.
#   sh scripts/stamp.sh [-k PRODUCT] STAMP FILE... [-- SETTING...]
# With -k, a stamp written for the first time takes the date of PRODUCT if
# that already exists, so a product built before it had a stamp is kept.
set -eu
product=
if [ "$1" = "-k" ]; then
  product=$2
  shift 2
fi
stamp=$1
shift
# Under make -n an input that a rule would write is still missing: the
# stamp then changes, so that the dry run lists what depends on it.
dry_run=0
flags=${MAKEFLAGS:-}
case "${flags%% *}" in
  -*) ;;
  *n*) dry_run=1 ;;
esac
for path in "$@"; do
  [ "$path" = "--" ] && break
  if [ ! -f "$path" ]; then
    if [ $dry_run = 1 ]; then
      mkdir -p "$(dirname "$stamp")"
      if [ -e "$stamp" ] && [ ! -e "$stamp.built" ]; then
        cp -p "$stamp" "$stamp.built"
      fi
      echo "missing $path" > "$stamp"
      exit 0
    fi
    echo "stamp: $path is missing" >&2
    exit 1
  fi
done
sum=$(
  while [ $# -gt 0 ]; do
    if [ "$1" = "--" ]; then
      shift
      printf 'setting %s\n' "$@"
      break
    fi
    printf 'file %s %s\n' "$1" "$(sha256sum < "$1" | cut -c1-64)"
    shift
  done | sha256sum | cut -c1-64
)
# A dry run keeps the stamp that the product was built with in STAMP.built,
# which comes back, with its date, once the inputs are as they were.
if [ "$(cat "$stamp.built" 2>/dev/null || true)" = "$sum" ]; then
  mv "$stamp.built" "$stamp"
  exit 0
fi
if [ $dry_run = 1 ] && [ -e "$stamp" ] && [ ! -e "$stamp.built" ] && [ "$(cat "$stamp")" != "$sum" ]; then
  cp -p "$stamp" "$stamp.built"
fi
[ $dry_run = 1 ] || rm -f "$stamp.built"
if [ "$(cat "$stamp" 2>/dev/null || true)" != "$sum" ]; then
  new=1
  [ -e "$stamp" ] && new=0
  mkdir -p "$(dirname "$stamp")"
  echo "$sum" > "$stamp"
  if [ $new = 1 ] && [ -n "$product" ] && [ -e "$product" ]; then
    touch -r "$product" "$stamp"
  fi
fi
