"""Copy a flat netlist from stdin to stdout with the nets of two pins swapped on one cell.

Usage: swap_pins.py CELL PREFIX PIN1 PIN2

The cell is the first instance of master CELL whose name starts with PREFIX. It makes the
bad input of the partition's equivalence job, which must then be found different. Fails
when no such instance, or not both pins, are found.
"""
import re
import sys

cell, prefix, pin1, pin2 = sys.argv[1:5]
text = sys.stdin.read()

instance = re.compile(r"^\s*" + re.escape(cell) + r"\s+\\?(\S+)\s*\((.*?)\);", re.M | re.S)
for match in instance.finditer(text):
    if match.group(1).startswith(prefix):
        break
else:
    sys.exit(f"swap_pins: no instance of {cell} named {prefix}*")

body = match.group(2)
nets = {}
for pin in (pin1, pin2):
    found = re.findall(r"\." + re.escape(pin) + r"\((.*?)\)\s*(?:,|$)", body, re.S)
    if len(found) != 1:
        sys.exit(f"swap_pins: {match.group(1)} has {len(found)} connections of pin {pin}")
    nets[pin] = found[0]
if nets[pin1].strip() == nets[pin2].strip():
    sys.exit(f"swap_pins: {match.group(1)} has one net on {pin1} and {pin2}")

swapped = re.sub(
    r"\.(" + re.escape(pin1) + "|" + re.escape(pin2) + r")\((.*?)\)(\s*(?:,|$))",
    lambda m: "." + m.group(1) + "(" + nets[pin2 if m.group(1) == pin1 else pin1] + ")" + m.group(3),
    body,
    flags=re.S,
)
sys.stderr.write(f"swap_pins: {match.group(1)} ({cell}): {pin1} and {pin2} swapped\n")
sys.stdout.write(text[: match.start(2)] + swapped + text[match.end(2) :])
