#!/usr/bin/env python3
import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()

# The ingress valid register is cleared by the link port reset again.
flop = re.search(r"\n\s*\w+\s+(\S*u_link_ingress\.rx_valid\S*)\s*\((.*?)\);", text, re.S)
if not flop:
    sys.exit(f"{source}: no u_link_ingress.rx_valid register")
pins = flop.group(2)
clear = re.search(r"\.RESET_B\(([^)]*)\)", pins)
if not clear:
    sys.exit(f"{source}: {flop.group(1)} has no RESET_B pin")
if "lclk_domain_rst_n" not in text:
    sys.exit(f"{source}: no net lclk_domain_rst_n")
edited = pins[:clear.start()] + ".RESET_B(lclk_domain_rst_n)" + pins[clear.end():]
print(f"{flop.group(1)}: RESET_B {clear.group(1).strip()} -> lclk_domain_rst_n")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text[:flop.start(2)] + edited + text[flop.end(2):])
