#!/usr/bin/env bash
# Four-state simulator hook of the reset and scan checks: TOP then files and plusargs, run in the current folder
top=$1
shift
exec poppy sim --top "$top" --timescale 1ns/1ps -nospecify --seed 1 --threads 4 --build-threads 4 "$@"
