#!/usr/bin/env bash
# Record of the ECO start
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 RTL_DIR DEF > eco/start.sha256" >&2
  exit 2
fi
rtl=$1
def=$2
release=fadacef
export LC_ALL=C

# refuse a source folder of another commit or with local changes
if git -C "$rtl" rev-parse --git-dir > /dev/null 2>&1; then
  head=$(git -C "$rtl" rev-parse HEAD)
  case $head in
    $release*) ;;
    *) echo "start record: $rtl is at ${head:0:7}, not $release" >&2; exit 1 ;;
  esac
  if [ -n "$(git -C "$rtl" status --porcelain -- .)" ]; then
    echo "start record: $rtl has local changes" >&2
    exit 1
  fi
  echo "start record: $rtl is at commit ${head:0:7}" >&2
else
  echo "start record: $rtl is not in a git checkout, its commit is not checked" >&2
fi

sources=("$rtl"/*.sv)
if [ ! -f "${sources[0]}" ]; then
  echo "start record: no .sv files in $rtl" >&2
  exit 1
fi
if [ ! -s "$def" ]; then
  echo "start record: no DEF $def" >&2
  exit 1
fi

cat << EOF
# Release 1.1 (commit $release), start of the release 1.2 ECO
# Written by scripts/start_record.sh from release 1.1's rtl/*.sv and the
# final DEF that make built from them with THREADS=8 in a clean checkout:
#   scripts/start_record.sh CHECKOUT/rtl CHECKOUT/build/flow/final/argentite_chip.def
# make start-rtl and make start compare against these lines.
EOF

# hash every source, then the final DEF
for file in "${sources[@]}"; do
  echo "$(sha256sum < "$file" | cut -d' ' -f1)  rtl/${file##*/}"
done
echo "$(sha256sum < "$def" | cut -d' ' -f1)  final/${def##*/}"
echo "start record: ${#sources[@]} sources and ${def##*/}" >&2
