#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# remove_port.py
# Copy of a netlist without one output port
# ---------------------------------------------------------------------------

import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: remove_port.py NETLIST MODULE PORT OUT")
path, module, port, out = sys.argv[1:]
text = open(path).read()

header = re.search(r"\bmodule\s+%s\s*\(" % re.escape(module), text)
if not header:
    sys.exit(f"{path}: no module {module}")
close = text.find(");", header.end())
end = text.find("endmodule", close)

# Port list
ports = text[header.end():close]
ports, found = re.subn(r",\s*%s\b(?!\[)|\b%s\s*,\s*" % (port, port), "", ports, count=1)
if found != 1:
    sys.exit(f"{path}: {port} is not in the port list of {module}")

# The declaration becomes a wire of another name, so that concatenations
# and assignments that drive the port stay legal
body = text[close:end]
body, found = re.subn(r"^(\s*)output\s+(?:wire\s+)?((?:\[\d+:\d+\]\s*)?)%s\s*;" % port,
                      r"\1wire \2%s_removed;" % port, body, count=1, flags=re.M)
if found != 1:
    sys.exit(f"{path}: no output declaration of {port}")
body = re.sub(r"(?<![.\w$])%s\b" % port, f"{port}_removed", body)

open(out, "w").write(text[:header.end()] + ports + body + text[end:])
