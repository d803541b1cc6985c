#!/bin/sh
# Simulator call for the project's own checks: $(CHECK_SIM) [--netlist] FILE-LIST-ARGUMENTS
# Threads are pinned. --netlist turns the cells' specify blocks off, so a netlist runs from X
# on the kit's behavioural models without timing.
SIM_EXE=${SIM_EXE:-/usr/local/bin/poppy}
SIM_THREADS=${SIM_THREADS:-4}
extra=""
if [ "$1" = "--netlist" ]; then
  extra="-nospecify"
  shift
fi
exec "$SIM_EXE" sim --threads "$SIM_THREADS" --build-threads "$SIM_THREADS" $extra "$@"
