#!/bin/sh
# Simulator hook for the project's own checks

# Run: simulate.sh [--netlist] [--threads N] FILE_LIST TOP
# A netlist run leaves out the cells' specify blocks. The exit status is the simulator's.
options=""
threads=4
while [ $# -gt 2 ]; do
    case "$1" in
        --netlist) options="$options -nospecify"; shift ;;
        --threads) threads="$2"; shift 2 ;;
        *) echo "simulate.sh: unknown option $1" >&2; exit 2 ;;
    esac
done
if [ $# -ne 2 ]; then
    echo "simulate.sh: usage: simulate.sh [--netlist] [--threads N] FILE_LIST TOP" >&2
    exit 2
fi
exec poppy sim $options --threads "$threads" --seed 1 -f "$1" --top "$2"
