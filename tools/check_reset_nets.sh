#!/usr/bin/env bash
# Fails where the routed repair flags a set or reset net, or where its log is missing or unfinished.
log=$1
if [ ! -r "$log" ]; then
  echo "FAIL: no route log $log"
  exit 1
fi
if ! grep -q 'RCX-0911\] Round [0-9]* kept' "$log"; then
  echo "FAIL: $log holds no kept round of the routed repair"
  exit 1
fi
if grep 'RSZ-9971' "$log"; then
  echo "FAIL: set or reset nets flagged in $log"
  exit 1
fi
echo "PASS: no set or reset net flagged in $log"
