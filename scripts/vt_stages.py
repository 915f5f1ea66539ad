#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re

STAGES = ["synth", "floorplan", "place", "cts", "groute", "route", "eco", "eco2", "eco3", "final"]
KINDS = ["clock", "hold", "buffer", "logic", "resized", "other"]
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")

# Instance prefixes that the repairs give their new cells
BUFFER_NAMES = re.compile(r"^(rebuffer|split|load_slew|wire|max_cap|max_length|input|output|port_buffer|gain)[0-9_]")
LOGIC_NAMES = re.compile(r"^(remap|clone)[0-9_]")


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "outputs": set()}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                if words[1] in ("OUTPUT", "INOUT"):
                    masters[name]["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


# Cells as the layout targets count them: core cells without taps and fillers
def counted(masters, master):
    entry = masters.get(master)
    if entry is None:
        return VT_SUFFIX.search(master) is not None
    return entry["class"].startswith("CORE") and entry["class"] not in ("CORE WELLTAP", "CORE SPACER")


def vt(master):
    found = VT_SUFFIX.search(master)
    return found.group(1) if found else None


# DEF escapes the brackets in names and the netlist does not
def plain(name):
    return name.replace("\\", "")


def read_def(path):
    components = {}
    nets = {}
    section = None
    net = None
    connecting = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue

            if section == "components":
                words = line.split()
                if len(words) > 2 and words[0] == "-":
                    components[plain(words[1])] = words[2]

            # Connections come before the first "+" of a net, and its routes
            # after it hold coordinates in the same brackets.
            elif section == "nets":
                text = line.strip()
                if text.startswith("- "):
                    words = text.split(None, 2)
                    net = plain(words[1])
                    nets[net] = []
                    connecting = True
                    text = words[2] if len(words) > 2 else ""
                if not connecting:
                    continue
                head, plus, tail = text.partition("+")
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    nets[net].append((plain(instance), pin))
                if plus or head.rstrip().endswith(";"):
                    connecting = False
    return components, nets


def read_verilog(path, masters):
    components = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in open(path):
        found = pattern.match(line)
        if found and (found.group(1) in masters or VT_SUFFIX.search(found.group(1))):
            components[plain(found.group(2))] = found.group(1)
    return components


# Cells from the clock ports to the clock pins of registers and macros,
# through buffers, muxes and clock gates
def clock_cells(components, nets, masters, clock_ports):
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            master = masters.get(components.get(instance, ""), {"outputs": set()})
            if pin in master["outputs"]:
                outputs[instance].append(net)
            else:
                loads[net].append((instance, pin))

    work = [net for net, pins in nets.items() if any(instance == "PIN" and clock_ports.fullmatch(pin) for instance, pin in pins)]
    seen = set(work)
    cells = set()
    while work:
        net = work.pop()
        for instance, pin in loads[net]:
            master = components.get(instance, "")
            entry = masters.get(master)
            if entry is None or not entry["class"].startswith("CORE") or instance in cells:
                continue
            if SEQUENTIAL.match(master) and not (master.startswith("ICG") and pin == "CLK"):
                continue
            cells.add(instance)
            for following in outputs[instance]:
                if following not in seen:
                    seen.add(following)
                    work.append(following)
    return cells


def kind_of(name, before, clocks):
    if name in clocks:
        return "clock"
    if before is not None:
        return "resized"
    if name.startswith("hold"):
        return "hold"
    if BUFFER_NAMES.match(name):
        return "buffer"
    if LOGIC_NAMES.match(name):
        return "logic"
    return "other"


def main():
    parser = argparse.ArgumentParser(description="Threshold-voltage mix of a level's cells at each stage, "
                                     "and the SLVT cells that each stage adds, by kind.")
    parser.add_argument("level_dir", type=pathlib.Path, help="build folder of one level")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the cells, macros and blocks, repeated")
    parser.add_argument("--clock-ports", default=r"clk|hclk|test_clk[0-9]+")
    parser.add_argument("--additions", type=pathlib.Path,
                        help="file for every SLVT addition: stage, kind, instance, master before, master after")
    parser.add_argument("--kept", type=pathlib.Path,
                        help="file for the SLVT cells of the last stage that a stage after synthesis added")
    arguments = parser.parse_args()

    masters = read_lefs(arguments.lef)
    clock_ports = re.compile(arguments.clock_ports)

    # STAGES
    rows = []
    additions = []
    previous = None
    for stage in STAGES:
        if stage == "synth":
            path = arguments.level_dir / "synth.v"
            if not path.exists():
                continue
            components = read_verilog(path, masters)
            nets = {}
        else:
            path = arguments.level_dir / f"{stage}.def"
            if not path.exists():
                continue
            components, nets = read_def(path)
        cells = {name: master for name, master in components.items() if counted(masters, master)}
        counts = collections.Counter(vt(master) for master in cells.values())

        # SLVT gained and lost against the stage before
        added = collections.Counter()
        removed = collections.Counter()
        if previous is not None:
            clocks = clock_cells(components, nets, masters, clock_ports) if nets else set()
            for name, master in cells.items():
                before = previous.get(name)
                if vt(master) != "SL" or (before is not None and vt(before) == "SL"):
                    continue
                kind = kind_of(name, before, clocks)
                added[kind] += 1
                additions.append((stage, kind, name, before or "-", master))
            for name, master in previous.items():
                if vt(master) == "SL" and vt(cells.get(name, "")) != "SL":
                    removed["resized" if name in cells else "deleted"] += 1
        rows.append((stage, sum(counts.values()), counts, added, removed))
        previous = cells

    # TABLE
    header = ["stage", "cells", "RVT", "LVT", "SLVT", "SLVT %"] + [f"+{kind}" for kind in KINDS] + ["-deleted", "-resized"]
    print(" ".join(f"{word:>9}" for word in header))
    for stage, total, counts, added, removed in rows:
        share = 100.0 * counts["SL"] / total if total else 0.0
        words = [stage, total, counts["R"], counts["L"], counts["SL"], f"{share:.1f}"]
        words += [added[kind] for kind in KINDS] + [removed["deleted"], removed["resized"]]
        print(" ".join(f"{word:>9}" for word in words))

    # LISTS
    if arguments.additions:
        with open(arguments.additions, "w") as out:
            for row in additions:
                out.write("\t".join(row) + "\n")
    if arguments.kept and previous is not None:
        latest = {row[2]: row for row in additions}
        with open(arguments.kept, "w") as out:
            for name, row in sorted(latest.items()):
                if vt(previous.get(name, "")) == "SL":
                    out.write("\t".join(row[:4] + (previous[name],)) + "\n")


if __name__ == "__main__":
    main()
