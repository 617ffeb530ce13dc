#!/bin/bash
# gathers the hand-off views of both levels from their final databases into build/views
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/views
rm -rf "$out"
# each level's final database is its eco
for level in sched_channel bafoussam_sched; do
  results=build/$level/results/ihp-sg13g2/$level/eco
  mkdir -p "$out/$level"

  # layout, abstract, netlist and parasitics
  for file in 6_final.gds 6_final.v 6_final.spef $level.lef; do
    test -s "$results/$file" || { echo "views: $results/$file is missing" >&2; exit 1; }
  done
  cp "$results/6_final.gds" "$out/$level/$level.gds"
  cp "$results/6_final.v" "$out/$level/$level.v"
  cp "$results/6_final.spef" "$out/$level/$level.spef"
  cp "$results/$level.lef" "$out/$level/$level.lef"

  # timing models, one corner a session
  for corner in slow typ fast; do
    test -s "$results/${level}_$corner.lib" || { echo "views: $results/${level}_$corner.lib is missing" >&2; exit 1; }
    cp "$results/${level}_$corner.lib" "$out/$level/${level}_$corner.lib"
  done

  # constraints by mode, the mode's settings ahead of the level's common file
  for mode in fast slow shift; do
    cat "constraints/$level/$mode.sdc" "constraints/$level/flow.sdc" >"$out/$level/${level}_$mode.sdc"
  done
done
ls -l "$out"/*
