import re
import sys

source, target = sys.argv[1], sys.argv[2]
removed = set(sys.argv[3:])

# The scan outputs leave the port list and stay as wires, and cells without
# pins (fill and taps) are dropped, since the reference has neither.
text = open(source).read()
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
open(target, "w").write("\n".join(lines))
