#!/usr/bin/env bash
# ======================================================================
# eco_sessions.sh : ECO stage again after a pin-access stop
# ======================================================================
# Usage: scripts/eco_sessions.sh PINS_FILE COMMAND...
# The router cannot start again in the session that it stopped in, so a
# stop on a pin without an access point ends the session with the pin in
# PINS_FILE, and the stage runs again in a new one that frees the pins'
# cells first. A session that stops for any other reason, or without a
# new pin, ends the stage.
set -u
pins_file="$1"
shift
rm -f "$pins_file"
for session in 1 2 3 4; do
    if ECO_ACCESS_FILE="$pins_file" ECO_ACCESS_PINS="$(cat "$pins_file" 2>/dev/null)" "$@"; then
        exit 0
    fi
    written=$(cat "$pins_file" 2>/dev/null | wc -l)
    if [ "$written" -lt "$session" ]; then
        echo "eco_sessions: session $session failed without a new pin"
        exit 1
    fi
    echo "eco_sessions: session $session stopped at a pin without access ($written in all), starting a new one"
done
echo "eco_sessions: four sessions stopped at pins without access"
exit 1
