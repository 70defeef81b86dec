#!/usr/bin/env bash
# One closure round (flow/close.tcl, with CLOSE_DB, CLOSE_SPEF and CLOSE_OUT in the environment),
# then antenna repair in sessions of its own for what the round left over the rules.
#
# repair_antennas can stop the round's session (signal 11 in RepairAntennas::setDiodeLoc). close.tcl
# keeps the file antenna_repair_started in the round's folder while it runs; if the session ends in
# failure with that file standing, the round runs once more from its input database with
# CLOSE_ANTENNA_REPAIR=0, which leaves the nets over the rules to flow/antenna.tcl. Any other
# failure stops the round.
set -euo pipefail
cd "$(dirname "$0")/.."
marker=$CLOSE_OUT/antenna_repair_started
rm -f "$marker"
if ! openroad -no_init -no_splash -exit flow/close.tcl; then
    if [ ! -f "$marker" ]; then
        exit 1
    fi
    rm -f "$marker"
    echo "closure: repair_antennas stopped the session; the round runs again with CLOSE_ANTENNA_REPAIR=0"
    CLOSE_ANTENNA_REPAIR=0 openroad -no_init -no_splash -exit flow/close.tcl
    if [ -f "$marker" ]; then
        echo "closure: antenna_repair_started stands after a round without repair_antennas"
        exit 1
    fi
fi
flow/antenna.sh "$CLOSE_OUT"
