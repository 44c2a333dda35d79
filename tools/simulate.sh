#!/bin/sh
set -e

cells=""
seed=1
while [ $# -gt 0 ]; do
  case $1 in
    --cells) cells=-nospecify; shift ;;
    --seed) seed=$2; shift 2 ;;
    *) break ;;
  esac
done
if [ $# -lt 2 ]; then
  echo "usage: $0 [--cells] [--seed N] FILES.f TOP [+PLUSARG...]" >&2
  exit 2
fi
files=$1
top=$2
shift 2

# the kit's cell models run without their timing, and start from X
exec poppy sim -f "$files" --top "$top" --seed "$seed" --threads 2 --build-threads 2 $cells "$@"
