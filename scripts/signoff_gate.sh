#!/usr/bin/env bash
# Holds back a heavy step of make signoff until the top's own sign-off run
# no longer needs the memory that the step would take.
#
# usage: signoff_gate.sh NAME PIDFILE LOG CHECK GB
#   NAME     what waits, for the messages
#   PIDFILE  written by the recipe of the top's run: the id of its shell
#   LOG      that run's log
#   CHECK    the check after whose verdict line the run only has DRC left
#   GB       memory that must be available (MemAvailable) before NAME starts
#
# The gate opens when at least GB are available and either LOG holds a
# verdict line for CHECK or the run is not going (no PIDFILE, or its process
# has ended). Memory is asked for even once the run has ended, since another
# step of the make may hold it then: in make-signoff-03 the leakage ECO's run
# started at the end of the top's run while a flat timing session of 14 GB
# was still going, and 1.0 GB was left. After MAX_WAIT_MIN minutes (default
# 180) without that much memory it opens all the same and says so. It never
# fails: it only decides when the step starts, and the step's own checks
# decide the rest. It prints what it waited for.
#
# Why: the top's sign-off run holds about 11 GB in the command's own process
# for its whole length and about 36 GB at the peak of its function and mutant
# checks; a second top run or the flat timing (about 15 GB a session) beside
# those checks runs the machine out of memory. Its DRC, the last hour, needs
# far less.
set -u
if [ $# -ne 5 ]; then
  echo "usage: $0 NAME PIDFILE LOG CHECK GB" >&2
  exit 2
fi
name=$1 pidfile=$2 log=$3 check=$4 need_gb=$5
start=$(date +%s)
# make may start this recipe a moment before the run's recipe writes PIDFILE
sleep 60

running() {
  [ -s "$pidfile" ] && kill -0 "$(cat "$pidfile")" 2>/dev/null
}
available_gb() {
  awk '/^MemAvailable:/ { printf "%d", $2 / 1048576 }' /proc/meminfo
}
past_check() {
  [ -f "$log" ] && grep -Eq "^[A-Z/]+ +$check " "$log"
}

max_wait_min=${MAX_WAIT_MIN:-180}
minutes() {
  echo $(( ($(date +%s) - start) / 60 ))
}
while true; do
  if [ "$(available_gb)" -ge "$need_gb" ]; then
    if ! running; then
      echo "gate $name: opened after $(minutes) min: the run of $log is not going and $(available_gb) GB are available (need $need_gb)"
      exit 0
    fi
    if past_check; then
      echo "gate $name: opened after $(minutes) min: $log is past '$check' and $(available_gb) GB are available (need $need_gb)"
      exit 0
    fi
  fi
  if [ "$(minutes)" -ge "$max_wait_min" ]; then
    echo "gate $name: opened after $(minutes) min without $need_gb GB available ($(available_gb) GB): waited the most that it may"
    exit 0
  fi
  sleep 30
done
