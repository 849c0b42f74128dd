#!/bin/sh
# OpenROAD check session

set -eu
script=$1
shift
name=$(basename "$script" .tcl)
session=$(mktemp "${TMPDIR:-/tmp}/$name.XXXXXX.tcl")
trap 'rm -f "$session"' EXIT

# Pass the arguments through a session file, since OpenROAD takes none after its script
{
  printf 'set argv [list'
  for word in "$@"; do
    printf ' {%s}' "$word"
  done
  printf ']\nset argc %d\nset argv0 {%s}\n' "$#" "$script"
  printf 'set check_name {%s}\n' "$name"
  printf 'if {[catch {source {%s}} message]} {\n' "$script"
  printf '  puts "$check_name: $message"\n  puts "CHECK $check_name FAIL - -"\n  exit 1\n}\nexit 0\n'
} > "$session"

openroad -no_init -no_splash -exit -threads "${CHECK_THREADS:-2}" "$session"
