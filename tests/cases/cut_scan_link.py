#!/usr/bin/env python3
import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()

# The scan input of the hundredth stitched flop is left open.
links = [match for match in re.finditer(r"\.SCD\((\S+?)\s*\)", text) if not match.group(1).startswith("scan_")]
if len(links) < 100:
    sys.exit(f"{source}: only {len(links)} stitched scan inputs")
cut = links[99]
print(f"cut scan input {cut.group(1)} at offset {cut.start()}")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text[:cut.start()] + ".SCD()" + text[cut.end():])
