#!/bin/bash
# Stands in for klayout in check-drc-kit-demo: one named table's first calls die with SIGSEGV at exit

# A real klayout that is this script again would exec itself for ever
if [ ! -x "$KLAYOUT_REAL" ] || [ "$(readlink -f "$KLAYOUT_REAL")" = "$(readlink -f "$0")" ]; then
  echo "drc_kit_crash.sh: KLAYOUT_REAL must name the real klayout, not '$KLAYOUT_REAL'" >&2
  exit 2
fi

table=
for arg in "$@"; do
  case $arg in
    tables=*) table=${arg#tables=} ;;
  esac
done

if [ -z "$table" ] || [ "$table" != "$KLAYOUT_CRASH_TABLE" ]; then
  exec "$KLAYOUT_REAL" "$@"
fi

calls=$(( $(cat "$KLAYOUT_CRASH_COUNT" 2>/dev/null || echo 0) + 1 ))
echo $calls > "$KLAYOUT_CRASH_COUNT"
if [ $calls -gt "$KLAYOUT_CRASH_CALLS" ]; then
  exec "$KLAYOUT_REAL" "$@"
fi

# The table runs to its end and the process then dies, as the kit's maximal table did, so the
# log is complete and the report written. No core file is wanted in the run folder.
"$KLAYOUT_REAL" "$@"
echo "drc_kit_crash.sh: call $calls of table $table ends with SIGSEGV" >&2
ulimit -c 0
kill -SEGV $$
