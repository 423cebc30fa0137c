#!/usr/bin/env python3
import argparse
import re
import sys

# DEF NETS
# A net's entry runs from its "- name" line to the line that ends with ";".
# The router writes one wire statement per line: a segment, a via at a point,
# or a patch (RECT) relative to a point, each with an optional TAPER.


def sections(path):
    """The DEF's text before NETS, the NETS entries, and the text after."""
    head, entries, tail = [], [], []
    part = head
    current = None
    with open(path) as text:
        for line in text:
            if part is head and line.startswith("NETS "):
                part = entries
                head.append(None)
                continue
            if part is entries:
                if line.startswith("END NETS"):
                    part = tail
                    tail.append(line)
                    continue
                if current is None:
                    current = []
                current.append(line)
                if line.rstrip().endswith(";"):
                    entries.append(current)
                    current = None
                continue
            part.append(line)
    if part is not tail:
        raise SystemExit(f"spare hold: no complete NETS section in {path}")
    return head, entries, tail


def net_name(entry):
    match = re.match(r"\s*-\s+(\S+)", entry[0])
    if not match:
        raise SystemExit(f"spare hold: unread net entry: {entry[0][:80]}")
    return match.group(1).replace("\\", "")


def layer_rules(tech_lef):
    """Default wire width and least spacing of each layer, in database units."""
    widths, spacings = {}, {}
    layer = None
    for line in open(tech_lef):
        fields = line.split("#")[0].split()
        if len(fields) >= 2 and fields[0] == "LAYER":
            layer = fields[1]
        elif len(fields) >= 2 and fields[0] == "WIDTH" and layer is not None and layer not in widths:
            widths[layer] = round(float(fields[1]) * 1000)
        elif len(fields) >= 3 and fields[:2] == ["WIDTH", "0"] and layer is not None and layer not in spacings:
            spacings[layer] = round(float(fields[2].rstrip(";")) * 1000)
        elif len(fields) >= 2 and fields[0] == "SPACING" and layer is not None and layer not in spacings:
            spacings[layer] = round(float(fields[1]) * 1000)
        elif len(fields) >= 2 and fields[0] == "END" and fields[1] == layer:
            layer = None
    return widths, spacings


def rule_layers(head):
    """Wire width and spacing of each non-default rule in the DEF, by layer."""
    rules = {}
    rule = None
    inside = False
    for line in head:
        if line is None:
            continue
        if line.startswith("NONDEFAULTRULES"):
            inside = True
        elif line.startswith("END NONDEFAULTRULES"):
            inside = False
        if not inside:
            continue
        match = re.match(r"\s*-\s+(\S+)\s*$", line)
        if match:
            rule = rules.setdefault(match.group(1), {})
        match = re.match(r"\s*\+\s+LAYER\s+(\S+)\s+WIDTH\s+(\d+)(?:\s+SPACING\s+(\d+))?", line)
        if match and rule is not None:
            rule[match.group(1)] = (int(match.group(2)), int(match.group(3) or 0))
    return rules


POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"
STATEMENT = re.compile(r"^\s*(?:\+\s+ROUTED|NEW)\s+(\w+)(\s+TAPER)?\s+" + POINT +
                       r"\s*(?:" + POINT + r"|RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(\w+))?\s*;?\s*$")


def special_shapes(entry, widths, spacings, rules):
    """The entry's wires as special-net shapes: one RECT per segment or patch, and its vias.
    A net with a non-default rule has its wires grown by the rule's spacing beyond the
    layer's own, so that a new wire keeps the rule's distance from them."""
    header = []
    shapes = []
    rule = None
    wiring = False
    for line in entry:
        stripped = line.strip()
        if not wiring and not (stripped.startswith("+ ROUTED") or stripped.startswith("NEW")):
            match = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", line)
            if match:
                rule = rules[match.group(1)]
                line = line[:match.start()] + line[match.end():]
            header.append(line.rstrip().rstrip(";").rstrip())
            continue
        wiring = True
        match = STATEMENT.match(line)
        if not match:
            raise SystemExit(f"spare hold: unread wire statement: {stripped[:100]}")
        layer, taper, x1, y1, x2, y2, dx1, dy1, dx2, dy2, via = match.groups()
        x1, y1 = int(x1), int(y1)
        if x2 is not None:
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            width, spacing = (widths[layer], 0) if taper or rule is None else rule.get(layer, (widths[layer], 0))
            half = width // 2 + max(0, spacing - spacings[layer])
            shapes.append(f"+ RECT {layer} ( {min(x1, x2) - half} {min(y1, y2) - half} ) "
                          f"( {max(x1, x2) + half} {max(y1, y2) + half} )")
        elif dx1 is not None:
            left, bottom, right, top = x1 + int(dx1), y1 + int(dy1), x1 + int(dx2), y1 + int(dy2)
            if (right - left) % 2 and (top - bottom) % 2:
                # A special RECT needs one even side, so an odd patch goes in as two that overlap.
                shapes.append(f"+ RECT {layer} ( {left} {bottom} ) ( {right - 1} {top} )")
                left = right - 2
            shapes.append(f"+ RECT {layer} ( {left} {bottom} ) ( {right} {top} )")
        elif via is not None:
            shapes.append(f"+ ROUTED {layer} 0 ( {x1} {y1} ) {via}")
    text = "\n".join(header) + "\n"
    text += "".join(f"      {shape}\n" for shape in shapes)
    return text.rstrip("\n") + " ;\n", len(shapes)


def changed_nets(path):
    """Names of the changed nets, as net_name spells them (the database escapes brackets)."""
    return {line.strip().replace("\\", "") for line in open(path) if line.strip()}


def hold(args):
    changed = changed_nets(args.changed)
    head, entries, tail = sections(args.patched)
    widths, spacings = layer_rules(args.tech_lef)
    rules = rule_layers(head)
    kept, held = [], []
    shape_count = 0
    for entry in entries:
        name = net_name(entry)
        if name in changed:
            kept.append("".join(entry))
            changed.discard(name)
        else:
            text, count = special_shapes(entry, widths, spacings, rules)
            held.append(text)
            shape_count += count
    if changed:
        raise SystemExit(f"spare hold: changed nets not in the DEF: {sorted(changed)[:5]}")
    out = []
    special_end = None
    for line in head:
        if line is None:
            break
        match = re.match(r"SPECIALNETS\s+(\d+)\s*;", line)
        if match:
            line = f"SPECIALNETS {int(match.group(1)) + len(held)} ;\n"
        if line.startswith("END SPECIALNETS"):
            special_end = len(out)
        out.append(line)
    if special_end is None:
        raise SystemExit("spare hold: no SPECIALNETS section ahead of NETS")
    out[special_end:special_end] = held
    out.append(f"NETS {len(kept)} ;\n")
    out.extend(kept)
    out.extend(tail)
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"spare hold: {len(kept)} nets to route, {len(held)} held with {shape_count} shapes")


def vias(head):
    """The DEF's VIAS section."""
    text = [line for line in head if line is not None]
    start = next((i for i, line in enumerate(text) if line.startswith("VIAS ")), None)
    if start is None:
        return []
    end = next(i for i in range(start, len(text)) if text[i].startswith("END VIAS"))
    return text[start:end + 1]


def splice(args):
    head, entries, tail = sections(args.patched)
    changed = changed_nets(args.changed)
    routed_head, routed_entries, _ = sections(args.routed)
    # The router may define vias of its own, which the patched DEF would lack.
    if vias(routed_head) != vias(head):
        raise SystemExit("spare splice: the routed DEF defines vias that the patched DEF lacks")
    routed = {net_name(entry): entry for entry in routed_entries}
    missing = sorted(changed - set(routed))
    if missing:
        raise SystemExit(f"spare splice: changed nets without a routed entry: {missing[:5]}")
    unrouted = [name for name in changed if not any("ROUTED" in line for line in routed[name])]
    if unrouted:
        raise SystemExit(f"spare splice: changed nets left without wires: {sorted(unrouted)[:5]}")
    taken = 0
    with open(args.out, "w") as out:
        for line in head:
            out.write(f"NETS {len(entries)} ;\n" if line is None else line)
        for entry in entries:
            name = net_name(entry)
            if name in changed:
                out.writelines(routed[name])
                taken += 1
            else:
                out.writelines(entry)
        out.writelines(tail)
    print(f"spare splice: wiring of {taken} nets taken from {args.routed}")


def main():
    parser = argparse.ArgumentParser(description="Holds every unchanged net of a DEF as special wiring, "
                                                 "or splices the changed nets' wiring back.")
    parser.add_argument("mode", choices=["hold", "splice"])
    parser.add_argument("--patched", required=True, help="the patched DEF, changed nets without wires")
    parser.add_argument("--changed", required=True, help="names of the changed nets, one a line")
    parser.add_argument("--tech-lef")
    parser.add_argument("--routed", help="the scratch session's routed DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.mode == "hold":
        if not args.tech_lef:
            sys.exit("spare hold: --tech-lef is needed")
        hold(args)
    else:
        if not args.routed:
            sys.exit("spare splice: --routed is needed")
        splice(args)


if __name__ == "__main__":
    main()
