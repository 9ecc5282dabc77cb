import re
import sys

# The reference has no scan outputs, so the netlist copy keeps them as inner wires
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
header_end = text.index(");")
header = re.sub(r",\s*scan_out\s*$", "", text[:header_end])
if header == text[:header_end]:
    sys.exit(f"{source}: no scan_out port in the module header")
body = text[header_end:]
declaration = " output [15:0] scan_out;"
if declaration not in body:
    sys.exit(f"{source}: no scan_out declaration")
open(target, "w").write(header + body.replace(declaration, " wire [15:0] scan_out;", 1))
