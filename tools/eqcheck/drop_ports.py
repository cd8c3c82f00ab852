"""Copy a flat netlist from stdin to stdout with the named output ports turned into plain wires."""
import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()

header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = ", ".join(port for port in ports if port not in names)
text = text[: header.start(1)] + kept + text[header.end(1) :]

for name in names:
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + name + ";", text, count=1)
    if count != 1:
        sys.exit(f"drop_ports: no output port {name}")

sys.stdout.write(text)
