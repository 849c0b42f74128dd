#!/bin/sh
# OpenSTA check session

set -eu
script=$1
shift
name=$(basename "$script" .tcl)
session=$(mktemp "${TMPDIR:-/tmp}/$name.XXXXXX.tcl")
trap 'rm -f "$session"' EXIT

# Pass the arguments through a session file, since sta takes none after its script
{
  printf 'set argv [list'
  for word in "$@"; do
    printf ' {%s}' "$word"
  done
  printf ']\nset argc %d\nset argv0 {%s}\n' "$#" "$script"
  printf 'if {[catch {source {%s}} message]} {\n' "$script"
  printf '  puts "%s: $message"\n  puts "CHECK %s FAIL - -"\n  exit 1\n}\nexit 0\n' "$name" "$name"
} > "$session"

sta -no_init -no_splash -exit -threads "${CHECK_THREADS:-2}" "$session"
