#!/usr/bin/env bash
# one simulation for the project's own checks: simulate.sh FOLDER TOP SOURCE...
# plusargs, a zero start and an activity window come from the CHECK_SIM_* variables
set -euo pipefail
folder=$1
top=$2
shift 2

options=(--top "$top" --seed 1 --threads 2 -timescale 1ns/1ps)
if [ -n "${CHECK_SIM_ZERO_START:-}" ]; then
    options+=(--x-initial 0)
fi
if [ -n "${CHECK_SIM_ACTIVITY:-}" ]; then
    options+=(--activity "$CHECK_SIM_ACTIVITY" --activity-scope "$CHECK_SIM_ACTIVITY_SCOPE"
              --activity-from "$CHECK_SIM_ACTIVITY_FROM_PS")
fi
read -r -a plusargs <<< "${CHECK_SIM_PLUSARGS:-}"

cd "$folder"
exec poppy sim "${options[@]}" "$@" "${plusargs[@]}"
