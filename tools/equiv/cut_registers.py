#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cut_registers.py : netlist copy with named registers cut to inputs
# ----------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("cuts")
parser.add_argument("--side", choices=["golden", "candidate"], required=True)
arguments = parser.parse_args()

with open(arguments.source) as stream:
    text = stream.read()

# Cut list: port, width, golden register, candidate register ('-' for none)
cuts = []
with open(arguments.cuts) as stream:
    for line in stream:
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        port, width, golden, candidate = line.split()
        register = golden if arguments.side == "golden" else candidate
        if register != "-":
            cuts.append((port, int(width), register))

# Both forms end each cell at ');' and name the output pin .Q
cell = re.compile(r"\n[ \t]*(\\?\$?[\w$]+)\s*(#\s*\((?:[^;]*?)\)\s*)?(\\\S+|\w+)\s*\((.*?)\n[ \t]*\);", re.S)
q_pin = re.compile(r"\.Q\(\s*(.*?)\s*\)\s*(,|$)", re.S)

wanted = {}
for port, width, register in cuts:
    if arguments.side == "golden":
        wanted[register] = (port, width, None)
    else:
        for bit in range(width):
            name = register if width == 1 else f"{register}[{bit}]"
            wanted[name] = (port, width, bit)

assigns = []
found = set()


def candidate_register(instance):
    # Gate netlists name a flop after its register bit and a cell suffix
    return re.sub(r"\$_\w+_$", "", instance.lstrip("\\"))


def cut(match):
    kind, instance, pins = match.group(1), match.group(3), match.group(4)
    q = q_pin.search(pins)
    if not q:
        return match.group(0)
    net = q.group(1)
    if arguments.side == "golden":
        if kind not in ("\\$dff", "\\$adff"):
            return match.group(0)
        register = net.strip().lstrip("\\").strip()
    else:
        register = candidate_register(instance)
    if register not in wanted:
        return match.group(0)
    port, width, bit = wanted[register]
    found.add(register)
    source = port if bit is None or width == 1 else f"{port}[{bit}]"
    assigns.append(f"  assign {net} = {source};")
    return ""


text = cell.sub(cut, text)

missing = sorted(set(wanted) - found)
if missing:
    sys.exit(f"cut_registers: {len(missing)} register(s) not in {arguments.source}, such as {missing[0]}")

# The cut ports join the header, with their declarations and drivers
ports = {}
for port, width, register in cuts:
    ports[port] = width

header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"cut_registers: no module header in {arguments.source}")
names = ", ".join(ports)
text = text[:header.end(1)] + ", " + names + text[header.end(1):]

declarations = []
for port, width in ports.items():
    declarations.append(f"  input [{width - 1}:0] {port};" if width > 1 else f"  input {port};")
end = text.rindex("endmodule")
text = text[:end] + "\n".join(declarations + assigns) + "\n" + text[end:]

with open(arguments.target, "w") as stream:
    stream.write(text)

print(f"cut_registers: {len(found)} register(s) cut to {len(ports)} port(s) in {arguments.target}")
