#!/bin/sh
# four-state simulation of a file list with cell timing off, run in the current folder:
# tools/simulate.sh TOP FILELIST [PLUSARG...]
top=$1
list=$2
shift 2
exec poppy sim -nospecify --timescale 1ns/1ps --threads 2 --build-threads 2 --cache poppy.cache \
  --top "$top" --seed 1 -f "$list" "$@"
