#!/usr/bin/env python3
"""Hold and splice the nets of a metal-only change in DEF text.

hold:   every routed net that the change does not touch becomes a special net with the same
        shapes, so that the router takes it as fixed metal and routes only the changed nets.
splice: the routing of the changed nets is copied from the router's DEF into the patched DEF.
layers: the shapes of the changed nets on each layer, before and after the change.
"""
import argparse
import re
import sys

# Default widths of the routing layers in DEF units (1000 a micron), from the technology LEF.
# The clock nets' rule doubles only the spacing, so its widths are these too.
WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}


def sections(lines, name):
    """Index of the section's first and END lines"""
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    return start, end


def entries(lines, start, end):
    """Each net as its list of lines, between the section's header and END lines"""
    nets = []
    current = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- ") and current is None:
            current = [line]
        else:
            if current is None:
                raise SystemExit(f"unparsed line in the section: {line.strip()}")
            current.append(line)
        if line.rstrip().endswith(";"):
            nets.append(current)
            current = None
    if current is not None:
        raise SystemExit("the section ends inside a net")
    return nets


def net_name(entry):
    return entry[0].split()[1]


def split_entry(entry):
    """Connections text and the routing elements of one net"""
    text = " ".join(line.strip() for line in entry)
    text = text[:-1].strip() if text.endswith(";") else text
    if "+ ROUTED" not in text:
        return text, []
    head, routing = text.split("+ ROUTED", 1)
    elements = [element.strip() for element in routing.split(" NEW ")]
    return head.strip(), elements


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def special_shapes(element):
    """One regular routing element as special wiring items"""
    tokens = element.replace("(", " ( ").replace(")", " ) ").split()
    layer = tokens[0]
    if layer not in WIDTH:
        raise SystemExit(f"unknown layer in routing: {element}")
    width = WIDTH[layer]
    items = []
    points = []
    index = 1
    x = y = None
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            if tokens[index + 3] != ")":
                raise SystemExit(f"a point with an extension or a mask: {element}")
            px, py = tokens[index + 1], tokens[index + 2]
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append((x, y))
            index += 4
        elif token == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise SystemExit(f"unparsed patch: {element}")
            items.append(("patch", layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
            index += 7
        elif token == "TAPER":
            # the default rule's width, which the clock rule shares on every layer
            index += 1
        elif token in ("MASK", "VIRTUAL", "TAPERRULE", "STYLE"):
            raise SystemExit(f"routing keyword {token} is not handled: {element}")
        else:
            items.append(("via", layer, (x, y, token)))
            index += 1
    # A regular wire runs half its width past each end point.
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        half = width // 2
        if y0 == y1:
            low, high = sorted((x0, x1))
            items.append(("rect", layer, (low - half, y0 - half, high + half, y0 + half)))
        elif x0 == x1:
            low, high = sorted((y0, y1))
            items.append(("rect", layer, (x0 - half, low - half, x0 + half, high + half)))
        else:
            raise SystemExit(f"a diagonal segment: {element}")
    return items


def special_text(head, elements):
    """A special net with the shapes of a routed regular net"""
    head = re.sub(r"\+ NONDEFAULTRULE \S+", "", head).strip()
    wires = []
    patches = []
    for element in elements:
        for kind, layer, shape in special_shapes(element):
            if kind == "via":
                x, y, via = shape
                wires.append(f"{layer} 0 ( {x} {y} ) {via}")
            elif kind == "patch":
                x0, y0, x1, y1 = shape
                patches.append(f"      + RECT {layer} ( {x0} {y0} ) ( {x1} {y1} )")
            else:
                # A wire along the longer side of its rectangle, whose width is the layer's
                x0, y0, x1, y1 = shape
                if x1 - x0 >= y1 - y0:
                    centre = (y0 + y1) // 2
                    wires.append(f"{layer} {y1 - y0} ( {x0} {centre} ) ( {x1} {centre} )")
                else:
                    centre = (x0 + x1) // 2
                    wires.append(f"{layer} {x1 - x0} ( {centre} {y0} ) ( {centre} {y1} )")
    lines = [f"    {head}"]
    for index, wire in enumerate(wires):
        lines.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {wire}")
    lines += patches
    lines[-1] += " ;"
    return lines


def hold(args):
    lines = open(args.def_file).read().split("\n")
    changed = set(open(args.changed).read().split())
    net_start, net_end = sections(lines, "NETS")
    special_start, special_end = sections(lines, "SPECIALNETS")
    nets = entries(lines, net_start, net_end)
    names = {net_name(entry) for entry in nets}
    missing = changed - names
    if missing:
        raise SystemExit(f"changed nets not in the DEF: {sorted(missing)[:5]}")

    kept = []
    held = []
    for entry in nets:
        head, elements = split_entry(entry)
        if net_name(entry) in changed:
            if elements:
                raise SystemExit(f"changed net {net_name(entry)} still has wires")
            kept.append(entry)
        elif elements:
            held.append(special_text(head, elements))
        else:
            kept.append(entry)

    special_count = int(lines[special_start].split()[1]) + len(held)
    out = lines[:special_start] + [f"SPECIALNETS {special_count} ;"] + lines[special_start + 1:special_end]
    for entry in held:
        out.extend(entry)
    out += lines[special_end:net_start] + [f"NETS {len(kept)} ;"]
    for entry in kept:
        out.extend(entry)
    out += lines[net_end:]
    open(args.out, "w").write("\n".join(out))
    print(f"held {len(held)} routed nets as special nets, {len(kept)} nets left to the router "
          f"({len(changed)} changed)")


def splice(args):
    changed = set(open(args.changed).read().split())
    routed_lines = open(args.routed).read().split("\n")
    start, end = sections(routed_lines, "NETS")
    routed = {}
    for entry in entries(routed_lines, start, end):
        if net_name(entry) in changed:
            routed[net_name(entry)] = entry
    missing = changed - set(routed)
    if missing:
        raise SystemExit(f"the router's DEF lacks changed nets: {sorted(missing)[:5]}")
    unrouted = [name for name, entry in routed.items() if "+ ROUTED" not in " ".join(entry)]
    if unrouted:
        raise SystemExit(f"changed nets left unrouted: {unrouted[:5]}")

    lines = open(args.def_file).read().split("\n")
    start, end = sections(lines, "NETS")
    out = lines[:start + 1]
    replaced = 0
    for entry in entries(lines, start, end):
        name = net_name(entry)
        if name in changed:
            if split_entry(entry)[0] != split_entry(routed[name])[0]:
                raise SystemExit(f"net {name} has other connections in the router's DEF")
            out.extend(routed[name])
            replaced += 1
        else:
            out.extend(entry)
    out += lines[end:]
    if replaced != len(changed):
        raise SystemExit(f"spliced {replaced} of {len(changed)} changed nets")
    open(args.out, "w").write("\n".join(out))
    print(f"spliced the routing of {replaced} changed nets")


def layer_shapes(entry):
    """Shapes of a net by layer, vias under their own names"""
    shapes = {}
    for element in split_entry(entry)[1]:
        for kind, layer, shape in special_shapes(element):
            key = shape[2] if kind == "via" else layer
            shapes.setdefault(key, set()).add(shape)
    return shapes


def layers(args):
    changed = set(open(args.changed).read().split())
    def of(path):
        lines = open(path).read().split("\n")
        start, end = sections(lines, "NETS")
        return {net_name(entry): layer_shapes(entry) for entry in entries(lines, start, end)
                if net_name(entry) in changed}
    before = of(args.def_file)
    after = of(args.routed)
    counts = {}
    for name in changed:
        old = before.get(name, {})
        new = after.get(name, {})
        for key in set(old) | set(new):
            if old.get(key, set()) != new.get(key, set()):
                counts.setdefault(key, [0, 0, 0])
                counts[key][0] += 1
            counts.setdefault(key, [0, 0, 0])
            counts[key][1] += len(old.get(key, ()))
            counts[key][2] += len(new.get(key, ()))
    with open(args.out, "w") as file:
        file.write(f"{'layer or via':14} {'nets changed':>12} {'shapes before':>14} {'shapes after':>13}\n")
        for key in sorted(counts):
            nets, old, new = counts[key]
            file.write(f"{key:14} {nets:12d} {old:14d} {new:13d}\n")
    print(open(args.out).read())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["hold", "splice", "layers"])
    parser.add_argument("--def", dest="def_file", required=True, help="patched DEF, changed nets unrouted")
    parser.add_argument("--changed", required=True, help="names of the changed nets, one a line")
    parser.add_argument("--routed", help="the router's DEF (splice), or the changed DEF (layers)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    {"hold": hold, "splice": splice, "layers": layers}[args.step](args)


if __name__ == "__main__":
    sys.exit(main())
