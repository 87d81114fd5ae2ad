#!/usr/bin/env bash
# Runs a command once one of SLOTS lock files in FOLDER is free, and holds that
# lock until the command ends: at most SLOTS whole sign-off runs go at once.
# Waiting runs take the slots in the order in which they asked, since a chain
# that frees a slot and asks again at once would otherwise win every time.
set -u
folder=$1
slots=$2
shift 2
queue=$folder/signoff-queue
mkdir -p "$queue"

# TICKET
# A ticket holds its waiter's process id, so that one left by a killed run is
# dropped instead of blocking the queue.
ticket=$(flock "$queue/.lock" bash -c \
  'n=$(cat "$1/.next" 2>/dev/null || echo 0); echo $((n + 1)) > "$1/.next"; printf "%09d" "$n"' _ "$queue")
echo $$ > "$queue/$ticket"
trap 'rm -f "$queue/$ticket"' EXIT

while :; do
  first=""
  for waiting in $(ls "$queue" | sort); do
    if kill -0 "$(cat "$queue/$waiting" 2>/dev/null || echo 0)" 2>/dev/null; then
      first=$waiting
      break
    fi
    rm -f "$queue/$waiting"
  done
  if [ "$first" = "$ticket" ]; then
    for slot in $(seq 1 "$slots"); do
      exec {lock}>"$folder/signoff.$slot.lock"
      if flock -n "$lock"; then
        rm -f "$queue/$ticket"
        "$@"
        exit $?
      fi
      exec {lock}>&-
    done
  fi
  sleep 5
done
