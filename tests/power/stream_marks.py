#!/usr/bin/env python3
"""Streaming window of a workload run"""

import re
import sys
from pathlib import Path

# Print START:STOP in ns, from the first tap into a tile to the last TLAST on the output stream
log = Path(sys.argv[1]).read_text()
taps = re.findall(r"^power-window first-tap ([0-9.]+) ns", log, re.M)
ends = re.findall(r"^power-window tlast ([0-9.]+) ns", log, re.M)
if len(taps) != 1 or not ends:
    print(f"stream-marks: {sys.argv[1]} has {len(taps)} first-tap and {len(ends)} TLAST marks", file=sys.stderr)
    sys.exit(1)
print(f"stream-marks: first tap at {taps[0]} ns, last TLAST at {ends[-1]} ns of {len(ends)}", file=sys.stderr)
print(f"{taps[0]}:{ends[-1]}")
