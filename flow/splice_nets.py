"""Splice the nets that a routing session changed into the start DEF: the spare cells with their tie nets,
or the nets of a list."""

import argparse
import re
import sys


def sections(path):
    """The DEF as a list of (name, lines), where name is a section keyword or None between sections."""
    result = []
    current = None
    lines = []
    with open(path) as stream:
        for line in stream:
            word = line.split(None, 1)[0] if line.strip() else ""
            if current is None and word in ("VIAS", "COMPONENTS", "NETS", "SPECIALNETS", "GROUPS", "REGIONS",
                                            "PINS", "BLOCKAGES", "NONDEFAULTRULES", "FILLS"):
                if lines:
                    result.append((None, lines))
                current = word
                lines = [line]
            elif current is not None and line.startswith("END " + current):
                lines.append(line)
                result.append((current, lines))
                current = None
                lines = []
            else:
                lines.append(line)
    if current is not None:
        raise SystemExit(f"splice: {path} ends inside {current}")
    if lines:
        result.append((None, lines))
    return result


def entries(lines):
    """Entries of a section, each from its '-' line to the line ending in ';', keyed by name."""
    found = {}
    order = []
    current = []
    for line in lines[1:-1]:
        if not current and not line.strip().startswith("-"):
            continue
        current.append(line)
        if line.rstrip().endswith(";"):
            name = current[0].split()[1]
            found[name] = "".join(current)
            order.append(name)
            current = []
    if current:
        raise SystemExit("splice: an entry does not end")
    return found, order


def section(parts, name):
    for key, lines in parts:
        if key == name:
            return lines
    return None


def read_net_list(path):
    with open(path) as stream:
        lines = stream.read().rstrip("\n").split("\n")
    if len(lines) < 3 or not lines[0].startswith("#") or lines[1].split("\t") != ["net", "change", "added", "removed"]:
        raise SystemExit(f"splice: {path} is not a list of nets")
    changes = {}
    for line in lines[2:]:
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in ("new", "rewired", "tie") or fields[0] in changes:
            raise SystemExit(f"splice: row of {path} not understood: {line}")
        changes[fields[0]] = fields[1]
    return changes


def splice_listed(start, routed, list_path, output_path):
    changes = read_net_list(list_path)

    # no cell, fill included, may differ
    if section(start, "COMPONENTS") != section(routed, "COMPONENTS"):
        raise SystemExit("splice: the routing session's cells differ from the start DEF's")

    routed_nets, routed_order = entries(section(routed, "NETS"))
    start_nets, start_order = entries(section(start, "NETS"))
    others = [name for name in routed_order if name not in changes and "ROUTED" in routed_nets[name]]
    if others:
        raise SystemExit(f"splice: the routing session routed {len(others)} unlisted nets, such as {others[0]}")
    for name, change in changes.items():
        if name not in routed_nets:
            raise SystemExit(f"splice: listed net {name} is not in the routing session's DEF")
        if (change == "new") == (name in start_nets):
            raise SystemExit(f"splice: listed net {name} is {change}, but is {'' if name in start_nets else 'not '}in the start DEF")
        pins = routed_nets[name].count("( ")
        if "ROUTED" not in routed_nets[name] and pins > 1:
            raise SystemExit(f"splice: listed net {name} has {pins} pins and no wires")

    start_vias = entries(section(start, "VIAS"))[0] if section(start, "VIAS") else {}
    routed_vias = entries(section(routed, "VIAS"))[0] if section(routed, "VIAS") else {}
    new_vias = {name: text for name, text in routed_vias.items() if name not in start_vias}
    if new_vias and section(start, "VIAS") is None:
        raise SystemExit("splice: the listed nets use vias and the start DEF has no VIAS section")

    added = [name for name in routed_order if changes.get(name) == "new"]
    output = []
    for key, lines in start:
        if key == "NETS":
            body = [routed_nets[name] if name in changes else start_nets[name] for name in start_order]
            body += [routed_nets[name] for name in added]
            output.append([f"NETS {len(body)} ;\n"] + body + [lines[-1]])
        elif key == "VIAS" and new_vias:
            body = [start_vias[name] for name in entries(lines)[1]] + list(new_vias.values())
            output.append([f"VIAS {len(body)} ;\n"] + body + [lines[-1]])
        else:
            output.append(lines)
    with open(output_path, "w") as stream:
        for lines in output:
            stream.writelines(lines)
    print(f"splice: {len(changes) - len(added)} start nets replaced, {len(added)} nets added, {len(new_vias)} vias added, "
          f"{len(start_order) - len(changes) + len(added)} start nets kept as drawn")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("routed")
    parser.add_argument("output")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--nets", help="list of the nets to take, as the ECO stage writes it; no cell may change")
    args = parser.parse_args()

    start = sections(args.start)
    routed = sections(args.routed)
    if args.nets:
        return splice_listed(start, routed, args.nets, args.output)

    # start cells keep their places
    start_cells, _ = entries(section(start, "COMPONENTS"))
    routed_cells, routed_order = entries(section(routed, "COMPONENTS"))
    fill = re.compile(r"^\s*-\s+\S+\s+(FILLER|DECAP)")
    moved = [name for name, text in start_cells.items()
             if not fill.match(text) and routed_cells.get(name) != text]
    if moved:
        raise SystemExit(f"splice: {len(moved)} start cells differ in the routing session, such as {moved[0]}")
    added = [name for name in routed_order if name not in start_cells]
    wrong = [name for name in added if not name.startswith(args.prefix) and not fill.match(routed_cells[name])]
    if wrong:
        raise SystemExit(f"splice: cells added that are neither spares nor fill, such as {wrong[0]}")

    # the routing session's wires are those of the tie nets alone, since every other net was held
    # as a special net and is listed here without wiring
    routed_nets, routed_net_order = entries(section(routed, "NETS"))
    others = [name for name in routed_net_order if not name.startswith(args.prefix) and "ROUTED" in routed_nets[name]]
    if others:
        raise SystemExit(f"splice: the routing session routed {len(others)} other nets, such as {others[0]}")
    tie_order = [name for name in routed_net_order if name.startswith(args.prefix)]
    tie_nets = {name: routed_nets[name] for name in tie_order}
    unrouted = [name for name in tie_order if "ROUTED" not in tie_nets[name]]
    if unrouted:
        raise SystemExit(f"splice: {len(unrouted)} tie nets without wires, such as {unrouted[0]}")
    start_nets, start_order = entries(section(start, "NETS"))
    clash = [name for name in tie_order if name in start_nets]
    if clash:
        raise SystemExit(f"splice: tie net {clash[0]} is already in the start DEF")

    # vias that the tie nets use and the start lacks
    start_vias = entries(section(start, "VIAS"))[0] if section(start, "VIAS") else {}
    routed_vias = entries(section(routed, "VIAS"))[0] if section(routed, "VIAS") else {}
    new_vias = {name: text for name, text in routed_vias.items() if name not in start_vias}

    output = []
    for key, lines in start:
        if key == "COMPONENTS":
            output.append(section(routed, "COMPONENTS"))
        elif key == "GROUPS":
            output.append(section(routed, "GROUPS"))
        elif key == "NETS":
            body = [start_nets[name] for name in start_order] + [tie_nets[name] for name in tie_order]
            output.append([f"NETS {len(body)} ;\n"] + body + [lines[-1]])
        elif key == "VIAS" and new_vias:
            body = [start_vias[name] for name in entries(lines)[1]] + list(new_vias.values())
            output.append([f"VIAS {len(body)} ;\n"] + body + [lines[-1]])
        else:
            output.append(lines)
    if new_vias and section(start, "VIAS") is None:
        raise SystemExit("splice: the tie nets use vias and the start DEF has no VIAS section")
    with open(args.output, "w") as stream:
        for lines in output:
            stream.writelines(lines)
    print(f"splice: {len(added)} cells added ({sum(1 for n in added if n.startswith(args.prefix))} spares), "
          f"{len(tie_order)} tie nets spliced, {len(new_vias)} vias added, "
          f"{len(start_order)} start nets kept as drawn")


if __name__ == "__main__":
    sys.exit(main())
