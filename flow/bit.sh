#!/usr/bin/env bash
# Bitstream of one routed seed
set -euo pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ] || ! [[ $1 =~ ^[0-9]+$ ]]; then
  echo "usage: flow/bit.sh SEED [OUT_ROOT]" >&2
  exit 2
fi

seed=$1
out=${2:-build/pnr}/seed$seed
config=$out/screen.config
[ -s "$config" ] || { echo "bit: no routed configuration $config (run flow/pnr.sh $seed)" >&2; exit 1; }

# Pack the bitstream
echo "bit: packing $config"
ecppack --input "$config" --bit "$out/screen.bit"
[ -s "$out/screen.bit" ] || { echo "bit: ecppack wrote no bitstream" >&2; exit 1; }
echo "bit: wrote $out/screen.bit ($(stat -c %s "$out/screen.bit") bytes)"
