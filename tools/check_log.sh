#!/bin/sh
# ===========================================================================
# check_log.sh  Stop on constraints that matched nothing
# ===========================================================================
# check_log.sh LOG..

status=0
for log in "$@"; do
  if [ ! -r "$log" ]; then
    echo "check_log: $log is missing" >&2
    status=1
    continue
  fi
  if grep -E '\[WARNING STA-[0-9]+\].*(not found|matched nothing|does nothing)|SDC-002' "$log" >&2; then
    echo "check_log: $log has constraints that matched nothing" >&2
    status=1
  fi
done
exit $status
