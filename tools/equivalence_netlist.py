import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("removed", nargs="*")
parser.add_argument("--fault", metavar="PREFIX")
arguments = parser.parse_args()
removed = set(arguments.removed)
text = open(arguments.source).read()

# FAULT
# One AND2 that feeds, through buffers alone, the data pin of a register under the prefix
# becomes an OR2 of the same size and threshold. The registers are taken in name order, so
# the same netlist always gets the same fault.
if arguments.fault:
    cells = list(re.finditer(r"^\s+(\w+) (\\?\S+)\s+\((.*?)\);", text, re.S | re.M))
    drivers = {}
    for cell in cells:
        for pin, net in re.findall(r"\.(\w+)\(([^)]*)\)", cell.group(3)):
            if pin in ("Y", "Q", "QN"):
                drivers[net.strip()] = cell
    registers = [cell for cell in cells if cell.group(2).lstrip("\\").startswith(arguments.fault)
                 and re.match(r"S?DF", cell.group(1))]
    chosen = None
    for register in sorted(registers, key=lambda cell: cell.group(2)):
        data = re.search(r"\.D\(([^)]*)\)", register.group(3))
        gate = drivers.get(data.group(1).strip()) if data else None
        while gate is not None and re.match(r"(BUF|HB)", gate.group(1)):
            gate = drivers.get(re.search(r"\.A\(([^)]*)\)", gate.group(3)).group(1).strip())
        if gate is None or not gate.group(1).startswith("AND2x2_"):
            continue
        inputs = dict(re.findall(r"\.(A|B)\(([^)]*)\)", gate.group(3)))
        if inputs.get("A") != inputs.get("B"):
            chosen = (register, gate)
            break
    if chosen is None:
        raise SystemExit(f"no AND2 feeds a register under {arguments.fault}")
    register, gate = chosen
    swapped = gate.group(1).replace("AND2", "OR2", 1)
    text = text[:gate.start(1)] + swapped + text[gate.end(1):]
    print(f"fault: {gate.group(2)} {gate.group(1)} made {swapped}, before {register.group(2)}")

# PORTS AND PHYSICAL CELLS
# The scan outputs leave the port list and stay as wires, and cells without
# pins (fill and taps) are dropped, since the reference has neither.
header_end = text.index(";") + 1
header = text[:header_end]
names = [name for name in re.findall(r"[\w\\\[\]$.]+", header[header.index("(") + 1:]) if name not in removed]
module = header[:header.index("(")].strip()
lines = [f"{module} ({', '.join(names)});"]
for line in text[header_end:].split("\n"):
    declaration = re.match(r"\s*output\s+(\[[^]]*\]\s+)?(\S+);", line)
    if declaration and declaration.group(2) in removed:
        line = f" wire {declaration.group(1) or ''}{declaration.group(2)};"
    elif re.match(r"\s*(FILLER|TAPCELL)\w* \S+ \(\);", line):
        continue
    lines.append(line)
open(arguments.target, "w").write("\n".join(lines))
