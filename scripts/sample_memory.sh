#!/bin/bash
# Memory samples of the flow's tools

# One line a process every SAMPLE_SECONDS: time, process id, resident KB
# and command line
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
