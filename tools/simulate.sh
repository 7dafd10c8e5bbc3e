#!/usr/bin/env bash
# one simulation for the project's own checks: simulate.sh FOLDER TOP SOURCE...
set -euo pipefail
folder=$1
top=$2
shift 2
cd "$folder"
exec poppy sim --top "$top" --seed 1 --threads 2 -timescale 1ns/1ps "$@"
