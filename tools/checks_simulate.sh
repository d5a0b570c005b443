#!/bin/sh
# Simulator run of the project's own checks

# Gate netlists run from X with the cells' timing blocks off, so that the
# kit's models need no SDF.
set -e
kind=$1
list=$2
top=$3
seed=${4:-1}
threads=${CHECKS_THREADS:-3}

# pass the remaining arguments to the bench as plusargs
if [ $# -ge 4 ]; then
  shift 4
else
  shift $#
fi

case $kind in
  rtl) exec ${POPPY:-poppy} sim -f "$list" --top "$top" --seed "$seed" --threads "$threads" "$@" ;;
  gates) exec ${POPPY:-poppy} sim -f "$list" --top "$top" --seed "$seed" --threads "$threads" -nospecify "$@" ;;
  *) echo "checks_simulate.sh: unknown kind $kind, expected rtl or gates" >&2; exit 2 ;;
esac
