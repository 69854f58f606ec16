#!/bin/sh
# ============================================================================
# handoff_faults.sh : hand-off folder with a fault in each kind of file
# ============================================================================
# Usage: handoff_faults.sh GOOD_FOLDER OUT_FOLDER, then
#   scripts/handoff_check.py --router CMD --platform DIR OUT_FOLDER
# The copy links the good files; every file that is changed is written anew,
# so the good folder stays as it is. Expected failures:
#   femc_bank.lef      PIN clk removed: the slice's three views miss a pin,
#                      and the top's netlist no longer links cleanly
#   femc_port_TT.lib   cut in half: the session that reads it fails
#   femc_port_FF.spef  first net of the name map renamed: unmatched net
#   femc_port.gds      the slice's layout: wrong top cell and extent, and the
#                      top's port unit no longer matches it
#   femc_func.sdc      one port renamed: object not found
#   femc.gds           an M2 wire 0.2 um below the outline: extent (a label
#                      further out, added with it, has no extent)
#   manifest.rst       the SHA-256 of each changed file differs
set -e
good=$1
out=$2
[ -d "$good" ] && [ -n "$out" ] || { echo "usage: $0 GOOD_FOLDER OUT_FOLDER"; exit 2; }

rm -rf "$out"
cp -al "$good" "$out"

# Abstract without the clock pin
rm "$out/femc_bank/femc_bank.lef"
awk '/^  PIN clk$/ {skip = 1} !skip {print} /^  END clk$/ {skip = 0}' \
    "$good/femc_bank/femc_bank.lef" > "$out/femc_bank/femc_bank.lef"

# Liberty cut in half
rm "$out/femc_port/femc_port_TT.lib"
lines=$(wc -l < "$good/femc_port/femc_port_TT.lib")
head -n $((lines / 2)) "$good/femc_port/femc_port_TT.lib" > "$out/femc_port/femc_port_TT.lib"

# Parasitics of a net the netlist lacks
rm "$out/femc_port/femc_port_FF.spef"
sed '0,/^\*1 /s/^\*1 .*/*1 missing_net_0/' "$good/femc_port/femc_port_FF.spef" > "$out/femc_port/femc_port_FF.spef"

# Layout of another level
rm "$out/femc_port/femc_port.gds"
cp "$good/femc_bank/femc_bank.gds" "$out/femc_port/femc_port.gds"

# Constraint on a port that does not exist
rm "$out/femc/femc_func.sdc"
sed '0,/{ahb_hsel}/s/{ahb_hsel}/{ahb_hsel_missing}/' "$good/femc/femc_func.sdc" > "$out/femc/femc_func.sdc"

# Wire and label below the top's outline
rm "$out/femc/femc.gds"
"${KLAYOUT_PYTHON:-python3}" - "$good/femc/femc.gds" "$out/femc/femc.gds" <<'EOF'
import sys
import klayout.db

layout = klayout.db.Layout()
layout.read(sys.argv[1])
top = layout.cell("femc")
top.shapes(layout.layer(20, 0)).insert(klayout.db.DBox(10.0, -0.3, 12.0, -0.2))
top.shapes(layout.layer(20, 2)).insert(klayout.db.DText("outside", 11.0, -1.0))
layout.write(sys.argv[2])
EOF
