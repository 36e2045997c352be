"""Turn an output port of a netlist's top module into an inner wire."""
import re
import sys

netlist, port, top = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(netlist).read()
header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"drop_port: no module {top}")
ports = [name.strip() for name in header.group(1).split(",") if name.strip()]
if port not in ports:
    sys.exit(f"drop_port: {top} has no port {port}")
ports.remove(port)
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput(\s*\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", text, count=1)
if count != 1:
    sys.exit(f"drop_port: no output declaration of {port}")
sys.stdout.write(text)
