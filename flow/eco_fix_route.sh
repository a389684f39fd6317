#!/bin/sh
# Second timing ECO, its route with retries: the detailed router can stop with DRT-1231 (a pin
# without an access point) on a net that keeps its wires; that net is then routed with the changed
# ones, and the route starts again from the repaired database, up to four tries.
set -e
out=$OUT_DIR
openroad="openroad -no_init -threads $THREADS -exit"
[ -n "$KEEP_PINS" ] || rm -f "$out/eco_fix_open_pins.txt"
for try in 1 2 3 4; do
  $openroad flow/eco_fix_def.tcl
  if $openroad flow/eco_fix_route.tcl > "$out/logs/eco_fix_route_try$try.log" 2>&1; then
    cat "$out/logs/eco_fix_route_try$try.log"
    exit 0
  fi
  tail -5 "$out/logs/eco_fix_route_try$try.log"
  pins=$(sed -n 's/.*DRT-1231\] Pin \(.*\)\/\([^/ ]*\) does not have access point.*/\1 \2/p' "$out/logs/eco_fix_route_try$try.log")
  if [ -z "$pins" ]; then
    echo "the route stopped without DRT-1231"
    exit 1
  fi
  echo "try $try: pins without an access point:"
  echo "$pins"
  echo "$pins" >> "$out/eco_fix_open_pins.txt"
done
echo "the route did not end within four tries"
exit 1
