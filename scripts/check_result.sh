#!/bin/sh
# Turns a check's log into its result lines (PASS, FAIL or NOTE, key, figures), writes them to the
# result file and exits 1 unless the check passed. A missing verdict, a tool that ended badly or an
# empty log is a failure.
key=$1 status=$2 log=$3 result=$4 verdict=$5 source=$6
mkdir -p "$(dirname "$result")"

if [ ! -s "$log" ]; then
  echo "FAIL  $key  no log $log (exit $status)" > "$result"
elif [ -n "$verdict" ]; then
  # A bench ends on one line, '$verdict PASS: figures' or '$verdict FAIL: figures'.
  line=$(grep -E "^$verdict (PASS|FAIL): " "$log" | tail -1)
  figures="${line#*: }${source:+ ($source)}"
  if [ -z "$line" ]; then
    echo "FAIL  $key  no verdict in $log (exit $status): $(tail -1 "$log")" > "$result"
  elif [ "$status" -eq 0 ] && echo "$line" | grep -q "^$verdict PASS: "; then
    echo "PASS  $key  $figures" > "$result"
  else
    echo "FAIL  $key  $figures (exit $status)" > "$result"
  fi
else
  grep -E "^(PASS|FAIL|NOTE)  " "$log" > "$result"
  if [ ! -s "$result" ]; then
    echo "FAIL  $key  no result in $log (exit $status): $(tail -1 "$log")" > "$result"
  elif [ "$status" -ne 0 ] && ! grep -q "^FAIL" "$result"; then
    echo "FAIL  $key  the tool ended with exit $status, see $log" >> "$result"
  fi
fi

cat "$result"
! grep -q "^FAIL" "$result"
