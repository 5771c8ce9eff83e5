#!/usr/bin/env python3
# ============================================================================
# strip_ports.py  Drop output ports from a netlist for eqcheck
# ============================================================================
import re
import sys


# The scan outputs exist only once the chains are stitched, so they leave
# both the reference and the netlist before the check
def strip(text, names):
    for name in names:
        # The port leaves the port list and its declaration becomes a wire
        text = re.sub(r",\s*%s\s*(?=\))" % re.escape(name), "", text, count=1)
        text = re.sub(r"(?<=[(,])\s*%s\s*," % re.escape(name), " ", text, count=1)
        text = re.sub(r"^\s*output\s+(\[[^\]]*\]\s*)?%s\s*;" % re.escape(name),
                      lambda m: "  wire %s%s;" % (m.group(1) or "", name), text,
                      count=1, flags=re.M)
    return text


if __name__ == "__main__":
    sys.stdout.write(strip(sys.stdin.read(), sys.argv[1:]))
