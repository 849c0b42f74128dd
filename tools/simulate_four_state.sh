#!/bin/sh
# Four-state run in poppy

# Compile and run the bench at once, in four states, on two threads
top=$1
shift
exec poppy sim --top "$top" --seed 1 --threads 2 --build-threads 2 "$@"
