#!/bin/bash
# Runs the ECO's route session (the command after the first five arguments)
# until the router leaves no violation. A pin that it reports shut in
# (DRT-0073 and DRT-0074, "No access point for INST/PIN") joins the list in
# the first argument. The nets and boxes of the violations in its report
# (the fourth argument, "srcs: net:NAME" and "bbox = (X, Y) - (X, Y)") join
# the lists in the second and third. The next round leaves the nets over
# those pins and boxes free. The fifth argument is the rounds' log.
set -u
blocked=$1
violation_nets=$2
violation_boxes=$3
report=$4
log=$5
shift 5
: > "$blocked"
: > "$violation_nets"
: > "$violation_boxes"
: > "$log"
rm -f "$report"
for round in 1 2 3 4 5 6; do
  echo "eco_route_rounds: round $round" | tee -a "$log"
  ECO_ROUND=$round "$@" > "$log.round" 2>&1
  status=$?
  cat "$log.round" >> "$log"
  if [ $status -eq 0 ]; then
    exit 0
  fi
  pins=$(grep -o "No access point for [^ ]*" "$log.round" | sed -e 's/^No access point for //' -e 's|/\([^/]*\)$| \1|' | sort -u)
  nets=""
  if [ -f "$report" ] && grep -q "FLOW-FAIL: .* router violations remain" "$log.round"; then
    nets=$(grep -o "net:[^ ]*" "$report" | sed 's/^net://' | sort -u)
    [ $round -ge 2 ] && sed -n 's/^.*bbox = (\([^,]*\), \([^)]*\)) - (\([^,]*\), \([^)]*\)).*$/\1 \2 \3 \4/p' "$report" >> "$violation_boxes"
  fi
  if [ -z "$pins" ] && [ -z "$nets" ]; then
    echo "eco_route_rounds: round $round failed for another reason" | tee -a "$log"
    exit 1
  fi
  [ -n "$pins" ] && echo "$pins" >> "$blocked"
  [ -n "$nets" ] && echo "$nets" >> "$violation_nets"
  echo "eco_route_rounds: $(echo -n "$pins" | grep -c .) pins shut in, $(echo -n "$nets" | grep -c .) nets in violations" | tee -a "$log"
  rm -f "$report"
done
exit 1
