#!/usr/bin/env python3
# =============================================================================
# cell_account.py
# Standard-cell area of a routed layout by class, the stage that inserted
# each cell, and the path class of every setup-repair buffer
# =============================================================================
"""Account of a layout's standard cells.

Reads the LEFs (cell sizes, pin directions), the final DEF (cells and nets)
and the DEFs that the flow writes after each stage, in stage order. Each cell
falls in one class, by its instance name and its cell type:

  registers        flip-flops and latches of the design
  clock gates      integrated clock gates of the design
  logic            the rest of synthesis, tie cells included
  timing buffers   setup repair's buffers and clones (rebuffer*, clone*, split*)
  design repair    slew, capacitance, fanout and port buffers
  clock tree       the tree builder's cells, the SRAM roots, their repeaters
                   and the delay chains in front of the trees
  hold cells       hold repair's cells, the flow's and the ECO's
  spares           spare_*
  fill             fill, decap, antenna and tap cells (not counted in area)

A cell's stage is the first stage DEF that holds its name. For each timing
buffer the chain of buffers it stands in is followed back to the first cell
that is no buffer and forward to every such load, and the buffer gets the
path class of those ends: scan (a load is a scan data input), SRAM read (the
driver is an SRAM output), SRAM inputs, partition ports, then the top-level
unit of the ends. With --slack FILE (lines 'INSTANCE SLACK', the worst setup
slack through the buffer's output) buffers are also counted by slack.
"""

import argparse
import collections
import re
import sys


def fail(message):
    print("cell_account: " + message, file=sys.stderr)
    sys.exit(1)


def read_lefs(paths):
    """Cell size and pin directions of every macro in the LEFs."""
    sizes, directions = {}, {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail("cannot read LEF %s: %s" % (path, error))
        macro = pin = None
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                directions[macro] = {}
            elif macro and words[0] == "SIZE" and pin is None:
                sizes[macro] = float(words[1]) * float(words[3])
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif macro and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return sizes, directions


def read_def(path, nets=False):
    """Components (name -> master) and, if asked, nets (name -> [(inst, pin)])."""
    try:
        handle = open(path)
    except OSError as error:
        fail("cannot read DEF %s: %s" % (path, error))
    components, connections = {}, {}
    section = None
    statement = ""
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("COMPONENTS "):
            section = "components"
            continue
        if stripped.startswith("END COMPONENTS"):
            section = None
            continue
        if stripped.startswith("NETS ") and nets:
            section = "nets"
            continue
        if stripped.startswith("END NETS"):
            section = None
            continue
        if section is None:
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        words = statement.split()
        statement = ""
        if not words or words[0] != "-":
            continue
        if section == "components":
            components[words[1].replace("\\", "")] = words[2]
        else:
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words))
            connections[words[1]] = [(inst.replace("\\", ""), pin) for inst, pin in pins if inst != "PIN"]
    if not components:
        fail("no components in DEF %s" % path)
    return components, connections


REGISTER = re.compile(r"^sg13g2_(s?df|dl[hl])")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
FILL = re.compile(r"^sg13g2_(fill|decap|antenna)")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
TIMING = re.compile(r"^(rebuffer|clone|split|gate_clone)")
REPAIR = re.compile(r"^(wire|max_cap|max_length|fanout|load_slew|slew|input|output|place|repair)\d")
CLOCK = re.compile(r"^(clkbuf|clkload|clkinv|delaybuf|sram_clock_root|eco_clock_repeat|cts_)")
HOLD = re.compile(r"^(hold|eco_hold|sram_hold|hold_)")


def classify(name, master, macros):
    if master in macros:
        return "macro"
    if master == "sg13g2_antennanp":
        return "antenna diodes"
    if FILL.match(master) or name.startswith(("FILLER", "DECAP", "TAP", "PHY_")):
        return "fill"
    if name.startswith("spare_"):
        return "spares"
    if CLOCK.match(name):
        return "clock tree"
    if HOLD.match(name):
        return "hold cells"
    if TIMING.match(name):
        return "timing buffers"
    if REPAIR.match(name):
        # Port buffers that hold repair has turned into delay cells
        return "hold cells" if master.startswith("sg13g2_dlygate") else "design repair"
    if REGISTER.match(master):
        return "registers"
    if CLOCK_GATE.match(master):
        return "clock gates"
    return "logic"


CLASS_ORDER = ["registers", "clock gates", "logic", "timing buffers", "design repair",
               "clock tree", "hold cells", "spares", "antenna diodes"]


def unit_of(name):
    name = name.replace("\\", "")
    return re.split(r"[./\[]", name, maxsplit=1)[0] if ("." in name or "/" in name) else "(top glue)"


def ends_class(start, end):
    """Path class from the unit names of a timing path's ends."""
    def unit(name):
        name = name.replace("\\", "")
        return re.split(r"[./\[]", name, maxsplit=1)[0]
    units = (unit(start), unit(end))
    if any(u in ("scan_en", "scan_in", "scan_out") for u in units):
        return "scan ports"
    if any(u.startswith("u_part") or u.startswith("u_port") for u in units):
        return "partition ports"
    if units[0] == "g_bank":
        return "SRAM read"
    if units[1] == "g_bank":
        return "SRAM write, BIST"
    if "u_mbist" in units:
        return "BIST"
    if "u_crossbar" in units:
        return "crossbar"
    if any(u in ("u_pixel_input", "u_line_write") for u in units):
        return "pixel input"
    if any(u in ("u_ring_node", "u_control_registers") for u in units):
        return "ring, registers"
    if "u_line_read" in units or "u_timing_generator" in units:
        return "line read, timing"
    if "u_scan_phase" in units or any(u.endswith("_rst_n") for u in units):
        return "resets, scan phase"
    return "%s to %s" % units


def report_paths(inserted, components, classes, sizes, stages, stage_of, path_class, slack_file):
    """Path classes of one inserted class, with slack bins when given."""
    buffers = sorted(n for n in components if classes[n] == inserted)
    paths = {name: path_class(name) for name in buffers}
    slacks = {}
    if slack_file and inserted == "timing buffers":
        # With the worst path through each buffer, its class is that of the
        # path's ends, and a buffer on no timed path is 'untimed'
        try:
            lines = [line.split() for line in open(slack_file) if line.strip()]
        except OSError as error:
            fail("cannot read slack file %s: %s" % (slack_file, error))
        for words in lines:
            if len(words) != 4:
                fail("slack file %s: unparsed line %s" % (slack_file, " ".join(words)))
            name = words[0].replace("\\", "")
            if name not in paths:
                continue
            if words[1] == "untimed":
                slacks[name] = None
                paths[name] = "untimed"
                continue
            try:
                slacks[name] = float(words[1])
            except ValueError:
                fail("slack file %s: unparsed slack %s" % (slack_file, words[1]))
            paths[name] = ends_class(words[2], words[3])
        if len(slacks) < len(buffers):
            fail("slack file gives %d of %d timing buffers" % (len(slacks), len(buffers)))

    print()
    print("%s by path class%s" % (inserted.capitalize(), " and worst setup slack through them (ns)" if slacks else ""))
    bins = [(-1e9, 0.2), (0.2, 0.5), (0.5, 1.0), (1.0, 2.0), (2.0, 1e9)]
    labels = ["<0.2", "0.2-0.5", "0.5-1", "1-2", ">2"]
    header = "%-22s %8s %10s" % ("path class", "buffers", "area")
    if slacks:
        header += "".join("%9s" % l for l in labels)
    if stages:
        header += "   by stage: " + " ".join(s for s, _ in stages) + " final"
    print(header)
    by_class = collections.defaultdict(list)
    for name, klass in paths.items():
        by_class[klass].append(name)
    for klass in sorted(by_class, key=lambda k: -len(by_class[k])):
        names = by_class[klass]
        line = "%-22s %8d %10.0f" % (klass, len(names), sum(sizes[components[n]] for n in names))
        if slacks:
            for low, high in bins:
                line += "%9d" % sum(1 for n in names if slacks[n] is not None and low <= slacks[n] < high)
        if stages:
            row = collections.Counter(stage_of(n) for n in names)
            line += "   " + " ".join("%d" % row[s] for s, _ in stages) + " %d" % row["final"]
        print(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="final", required=True, help="final DEF")
    parser.add_argument("--stage", nargs="*", default=[], help="NAME=DEF in stage order")
    parser.add_argument("--macros", nargs="*", default=["RM_IHPSG13_2P_512x32_c2_bm_bist", "link_partition"])
    parser.add_argument("--slack", help="file of 'INSTANCE SLACK' lines for the timing buffers")
    parser.add_argument("--power", help="sign-off power check's instances.tsv of the same layout")
    parser.add_argument("--title", default="layout")
    args = parser.parse_args()

    sizes, directions = read_lefs(args.lef)
    components, nets = read_def(args.final, nets=True)
    missing = sorted({m for m in components.values() if m not in sizes})
    if missing:
        fail("no LEF size for %s" % ", ".join(missing[:5]))

    classes = {name: classify(name, master, args.macros) for name, master in components.items()}

    stages = []
    for item in args.stage:
        if "=" not in item:
            fail("stage %s is not NAME=DEF" % item)
        stage, path = item.split("=", 1)
        stages.append((stage, set(read_def(path)[0])))

    def stage_of(name):
        for stage, names in stages:
            if name in names:
                return stage
        return "final"

    print("Cell account of %s" % args.title)
    print("final DEF: %s" % args.final)
    print()
    powers = collections.Counter()
    if args.power:
        try:
            rows = [line.rstrip("\n").split("\t") for line in open(args.power)]
        except OSError as error:
            fail("cannot read power file %s: %s" % (args.power, error))
        if not rows or rows[0][:2] != ["instance", "cell"] or rows[0][-1] != "total_w":
            fail("power file %s has no header 'instance cell ... total_w'" % args.power)
        read = 0
        for row in rows[1:]:
            if len(row) != len(rows[0]):
                fail("power file %s: unparsed line %s" % (args.power, "\t".join(row)[:80]))
            name = row[0]
            klass = classes.get(name)
            if klass is None:
                fail("power file %s names %s, which the DEF lacks" % (args.power, name))
            powers[klass] += float(row[-1]) * 1e3
            read += 1
        if read != len(components):
            fail("power file %s gives %d of %d instances" % (args.power, read, len(components)))

    print("%-16s %8s %12s%s" % ("class", "cells", "area (um2)", "   power (mW)" if args.power else ""))
    counts = collections.Counter()
    areas = collections.Counter()
    for name, master in components.items():
        counts[classes[name]] += 1
        areas[classes[name]] += sizes[master]
    total = 0.0

    def power_of(klass):
        return "%13.2f" % powers[klass] if args.power else ""

    for klass in CLASS_ORDER:
        print("%-16s %8d %12.1f%s" % (klass, counts[klass], areas[klass], power_of(klass)))
        total += areas[klass]
    print("%-16s %8d %12.1f%s" % ("standard cells", sum(counts[k] for k in CLASS_ORDER), total,
                                  "%13.2f" % sum(powers[k] for k in CLASS_ORDER) if args.power else ""))
    print("%-16s %8d %12.1f%s  (area not counted)" % ("fill", counts["fill"], areas["fill"], power_of("fill")))
    print("%-16s %8d %12s%s" % ("macros", counts["macro"], "", power_of("macro")))
    if args.power:
        print("%-16s %8s %12s%13.2f" % ("total", "", "", sum(powers.values())))
    other = total - areas["spares"] - areas["antenna diodes"]
    if other > 0:
        print("spares over the other standard-cell area (diodes left out): %.2f%%"
              % (100.0 * areas["spares"] / other))

    # Cell types within the inserted classes
    print()
    print("Cell types of the inserted classes")
    for klass in ["timing buffers", "design repair", "clock tree", "hold cells", "spares"]:
        types = collections.Counter(components[n] for n in components if classes[n] == klass)
        print("  %-15s %s" % (klass, ", ".join("%s %d" % (t.replace("sg13g2_", ""), c)
                                                for t, c in types.most_common(8))))

    if stages:
        print()
        print("Stage that inserted each cell (first stage DEF that holds its name)")
        header = "%-16s" % "class" + "".join("%10s" % s for s, _ in stages) + "%10s" % "final"
        print(header)
        for klass in CLASS_ORDER:
            row = collections.Counter(stage_of(n) for n in components if classes[n] == klass)
            print("%-16s" % klass + "".join("%10d" % row[s] for s, _ in stages) + "%10d" % row["final"])
        print("timing-buffer area by stage (um2):")
        row = collections.Counter()
        for name in components:
            if classes[name] == "timing buffers":
                row[stage_of(name)] += sizes[components[name]]
        print("%-16s" % "" + "".join("%10.0f" % row[s] for s, _ in stages) + "%10.0f" % row["final"])

    # Path class of every timing buffer: the ends of its buffer chain
    drivers, loads = {}, collections.defaultdict(list)
    inst_nets = collections.defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            master = components.get(inst)
            if master is None:
                continue
            direction = directions.get(master, {}).get(pin, "INPUT")
            inst_nets[inst].append((net, pin, direction))
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def is_chain(inst):
        master = components[inst]
        return BUFFER.match(master) and classes[inst] in ("timing buffers", "design repair")

    def ends(start):
        """Driver and loads of the chain of buffers through START."""
        seen = {start}
        stack = [start]
        sources, sinks = set(), set()
        while stack:
            inst = stack.pop()
            for net, pin, direction in inst_nets[inst]:
                if direction == "OUTPUT":
                    for load, load_pin in loads.get(net, []):
                        if load in seen:
                            continue
                        if is_chain(load):
                            seen.add(load)
                            stack.append(load)
                        else:
                            sinks.add((load, load_pin))
                else:
                    driver = drivers.get(net)
                    if driver is None or driver[0] in seen:
                        continue
                    if is_chain(driver[0]):
                        seen.add(driver[0])
                        stack.append(driver[0])
                    else:
                        sources.add(driver)
        return sources, sinks

    def path_class(inst):
        sources, sinks = ends(inst)
        masters = lambda items: [components[i] for i, _ in items]
        if any(pin == "SCD" for _, pin in sinks):
            return "scan"
        if any(m.startswith("RM_IHPSG13") for m in masters(sources)):
            return "SRAM read"
        if any(m.startswith("RM_IHPSG13") for m in masters(sinks)):
            return "SRAM inputs"
        if any(m == "link_partition" for m in masters(sources) + masters(sinks)):
            return "partition ports"
        units = collections.Counter(unit_of(i) for i, _ in list(sinks) + list(sources))
        return units.most_common(1)[0][0] if units else "(unconnected)"

    for inserted in ("timing buffers", "design repair"):
        report_paths(inserted, components, classes, sizes, stages, stage_of, path_class, args.slack)
    print("End of cell account")


if __name__ == "__main__":
    main()
