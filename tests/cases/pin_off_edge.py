#!/usr/bin/env python3
# ============================================================================
# pin_off_edge.py : placed DEF with one MAC pin off the spine edge
# ============================================================================
"""Usage: pin_off_edge.py GOOD_DEF BAD_DEF"""

import re
import sys

PIN = "mac_rx_valid"
SHIFT_UM = 20.0


def main(argv):
    if len(argv) != 3:
        print(__doc__)
        return 2
    text = open(argv[1]).read()
    scale = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    pattern = re.compile(r"(^\s*-\s+" + re.escape(PIN) + r"\s.*?\+\s+(?:FIXED|PLACED)\s+\(\s*-?\d+\s+)(-?\d+)", re.S | re.M)
    bad, count = pattern.subn(lambda match: match.group(1) + str(int(match.group(2)) + int(SHIFT_UM * scale)), text, count=1)
    if count != 1:
        print(f"pin_off_edge.py: no placed pin {PIN} in {argv[1]}")
        return 2
    open(argv[2], "w").write(bad)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
