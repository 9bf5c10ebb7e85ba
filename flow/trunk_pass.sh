#!/bin/sh
# Clock trunk pass
set -e
pass=$1
input=$2
output=$3

# Route the stray nets
rm -f "$output.exclude"
TRUNK_PASS=$pass TRUNK_INPUT=$input TRUNK_OUTPUT=$output \
    $OPENROAD -exit -no_init -threads "$ROUTE_THREADS" flow/route_trunk.tcl

# Run the pass again without the nets that left a violation
# The router session keeps its view of the design, so the second run is a
# session of its own. The nets left out keep their wires of the pass before.
if [ -s "$output.exclude" ]; then
    echo "trunk_pass: pass $pass again without $(wc -l < "$output.exclude") nets"
    mv "$output.exclude" "$output.excluded"
    TRUNK_EXCLUDE=$output.excluded TRUNK_PASS=$pass TRUNK_INPUT=$input TRUNK_OUTPUT=$output \
        $OPENROAD -exit -no_init -threads "$ROUTE_THREADS" flow/route_trunk.tcl
fi
