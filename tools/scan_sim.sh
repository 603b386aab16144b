#!/usr/bin/env bash
# Scan shift bench run by the simulator in four states, without timing.
# Usage: tools/scan_sim.sh TOP CYCLES SEED FILE...
set -u
top=${1:?top}
cycles=${2:?cycles}
seed=${3:?seed}
shift 3
exec timeout 1800 poppy sim "$@" -nospecify --top "$top" -G CYCLES="$cycles" -G SEED="$seed" --seed "$seed" --threads 4
