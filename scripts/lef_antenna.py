#!/usr/bin/env python3
"""Put each pin's antenna values from a table into a block's abstract LEF."""

import argparse
import os
import sys

COLUMNS = ["pin", "direction", "use", "gate_area", "diff_area", "metal_area"]


def fail(message):
    sys.exit(f"lef_antenna: FAIL {message}")


def number(text, pin, column):
    if text == "-":
        fail(f"pin {pin}: {column} is missing")
    try:
        value = float(text)
    except ValueError:
        fail(f"pin {pin}: {column} is '{text}', not a number")
    if value < 0:
        fail(f"pin {pin}: {column} is negative")
    return value


def read_table(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path}: header is {header}, not {COLUMNS}")
        for line_number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or "" in fields:
                fail(f"{path} line {line_number}: a value is missing")
            row = dict(zip(COLUMNS, fields))
            pin = row["pin"]
            if pin in rows:
                fail(f"{path} line {line_number}: pin {pin} has a second row")
            if row["use"] in ("POWER", "GROUND"):
                if any(row[column] != "-" for column in COLUMNS[3:]):
                    fail(f"pin {pin}: a supply pin takes no antenna values")
                row["values"] = None
            else:
                metal = []
                for item in row["metal_area"].split(","):
                    layer, _, area = item.partition(":")
                    if not layer or not area:
                        fail(f"pin {pin}: metal area '{item}' is not LAYER:AREA")
                    metal.append((layer, number(area, pin, "metal_area")))
                row["values"] = (number(row["gate_area"], pin, "gate_area"),
                                 number(row["diff_area"], pin, "diff_area"), metal)
            rows[pin] = row
    return rows


def antenna_lines(row, indent):
    gate_area, diff_area, metal = row["values"]
    lines = [f"{indent}ANTENNAPARTIALMETALAREA {area:.6f} LAYER {layer} ;\n" for layer, area in metal]
    if diff_area > 0:
        lines.append(f"{indent}ANTENNADIFFAREA {diff_area:.6f} ;\n")
    if row["direction"] != "OUTPUT" and gate_area > 0:
        lines.append(f"{indent}ANTENNAMODEL OXIDE1 ;\n")
        lines.append(f"{indent}ANTENNAGATEAREA {gate_area:.6f} ;\n")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = read_table(args.table)
    with open(args.lef) as lef:
        lines = lef.readlines()

    # The writer's own antenna statements are dropped, since they may count the
    # metal differently from the table and would contradict it
    output = []
    pin = None
    indent = ""
    placed = False
    seen = set()
    for line in lines:
        words = line.split()
        if not words:
            output.append(line)
            continue
        if pin is None and words[0] == "PIN" and len(words) == 2:
            pin = words[1]
            if pin not in rows:
                fail(f"LEF pin {pin} has no row in {args.table}")
            if pin in seen:
                fail(f"LEF pin {pin} appears twice")
            seen.add(pin)
            indent = line[:len(line) - len(line.lstrip())] + "  "
            placed = False
            output.append(line)
            continue
        if pin is None:
            output.append(line)
            continue
        row = rows[pin]
        if words[0] == "DIRECTION" and words[1] != row["direction"]:
            fail(f"pin {pin} is {words[1]} in the LEF and {row['direction']} in the table")
        if words[0] == "USE" and (words[1] in ("POWER", "GROUND")) != (row["values"] is None):
            fail(f"pin {pin} is {words[1]} in the LEF and {row['use']} in the table")
        if words[0].startswith("ANTENNA"):
            continue
        if words[0] in ("PORT", "END") and not placed:
            if row["values"] is not None:
                output.extend(antenna_lines(row, indent))
            placed = True
        if words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        output.append(line)

    missing = sorted(set(rows) - seen)
    if missing:
        fail(f"{len(missing)} table rows name no LEF pin, first {missing[0]}")

    temporary = args.out + ".part"
    with open(temporary, "w") as out:
        out.writelines(output)
    os.replace(temporary, args.out)
    signals = sum(1 for row in rows.values() if row["values"] is not None)
    print(f"lef_antenna: antenna values of {signals} signal pins written to {args.out}, "
          f"{len(rows) - signals} supply pins left without")


if __name__ == "__main__":
    main()
