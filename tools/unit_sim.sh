#!/usr/bin/env bash
# Four-state simulator hook for the unit testbenches: TOP then files and plusargs
top=$1
shift
exec poppy sim --top "$top" --timescale 1ns/1ps --seed 1 "$@"
