#!/usr/bin/env bash
set -euo pipefail

# The kit models cover the RVT cells only. The LVT and SLVT cells behave the
# same, so their models are renamed copies, written outside the repository.
cell_dir=$1
output=$2
sources=$(ls "$cell_dir"/asap7sc7p5t_*.v "$cell_dir"/empty.v)

mkdir -p "$(dirname "$output")"
{
  cat $sources
  for vt in L SL; do
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" $sources
  done
} > "$output.tmp"
mv "$output.tmp" "$output"
