#!/usr/bin/env python3
# A spare flop whose scan enable is joined to scan_en instead of its tie cell:
# it is then a scan flop off the chains that is no spare, and the scan shift
# check must fail.
import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
match = re.search(r"sg13g2_sdfrbpq_\d\s+spare_\d+_flop_\d+\s*\((.*?)\);", text, re.S)
if not match:
    sys.exit(f"{source}: no spare flop")
body = match.group(1)
enabled, count = re.subn(r"\.SCE\(\s*\S+?\s*\)", ".SCE(scan_en)", body)
if count != 1:
    sys.exit(f"{source}: the spare flop has {count} scan enable pins")
print(f"spare flop at offset {match.start()} takes scan_en")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text[:match.start(1)] + enabled + text[match.end(1):])
