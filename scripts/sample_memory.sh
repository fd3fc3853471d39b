#!/bin/bash
# Memory samples of the flow's tools
#
# Prints, every 20 s until ended, one line per running process of the flow's
# tools and per log writer: the time in seconds, the process id, its
# resident memory in KB and its command line. scripts/stage_times.py reads
# the lines with --samples, for the steps whose logs have no closing line.
interval=${SAMPLE_SECONDS:-20}
while true; do
  now=$(date +%s)
  ps -eo pid=,rss=,args= | awk -v now="$now" '
    $3 ~ /(openroad\.bin|yosys\.bin|klayout|verilator|vvp|netgen|magic)$/ || $3 == "tee" {
      printf "%s %s %s", now, $1, $2
      for (i = 3; i <= NF && i < 14; i++) printf " %s", $i
      printf "\n"
    }'
  sleep "$interval"
done
