#!/usr/bin/env python3
"""Writes the partition with mutant 2 of the sign-off draw into a build folder, for the miter proof only."""
import pathlib
import sys

here = pathlib.Path(__file__).resolve().parent
rtl = here.parent / "rtl"
out = pathlib.Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)


def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"mutant2.py: expected one '{old.strip()}' in the RTL, found {text.count(old)}")
    return text.replace(old, new)


# The draw's mutant inverts bit 3 of pair 13's newest slot on the hold path of the restart branch,
# so every restart cycle toggles that bit.
track = (rtl / "eca_slot_track.sv").read_text()
track = replace_once(track, "module eca_slot_track (", "module eca_slot_track_m2 (")
track = replace_once(track,
                     "      end else if (restart) begin\n        depth[pair] <= '0;\n",
                     "      end else if (restart) begin\n        depth[pair] <= '0;\n"
                     "        if (pair == 13) newest_slot[pair][3] <= ~newest_slot[pair][3];\n")
(out / "eca_slot_track_m2.sv").write_text(track)

port = (rtl / "eca_port.sv").read_text()
port = replace_once(port, "module eca_port #(", "module eca_port_m2 #(")
port = replace_once(port, "  eca_slot_track u_slot_track (", "  eca_slot_track_m2 u_slot_track (")
(out / "eca_port_m2.sv").write_text(port)
