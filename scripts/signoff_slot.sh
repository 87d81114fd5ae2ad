#!/usr/bin/env bash
# Runs a command once one of SLOTS lock files in FOLDER is free, and holds that
# lock until the command ends: at most SLOTS whole sign-off runs go at once.
set -u
folder=$1
slots=$2
shift 2
mkdir -p "$folder"
while :; do
  for slot in $(seq 1 "$slots"); do
    exec {lock}>"$folder/signoff.$slot.lock"
    if flock -n "$lock"; then
      "$@"
      exit $?
    fi
    exec {lock}>&-
  done
  sleep 15
done
