#!/usr/bin/env python3
"""Layers of the routed block, read from its DEF: signal wires on M2 to M7,
supply wires on M1, M2, M6 and M7. Vias are left out on both, since the
stacks down to the rails and to the SRAM pins pass every layer between,
and so are the grid generator's DRCFILL patches, which are the landing
pads of those stacks on M3 to M5."""

import re
import sys

SIGNAL_LAYERS = {"M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_LAYERS = {"M1", "M2", "M6", "M7"}
POINT = r"\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)"


def statements(section):
    """Split a NETS or SPECIALNETS section into (net, routing statement) pairs."""
    for entry in re.split(r"^\s*-\s+", section, flags=re.M)[1:]:
        net = entry.split(None, 1)[0]
        body = entry.rsplit(";", 1)[0]
        for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\b|\bNEW\b", body)[1:]:
            yield net, part.strip()


def wire_layer(statement, special):
    """The layer of a wire or patch, or None for a via on its own."""
    tokens = statement.split()
    if not tokens:
        return None
    layer = tokens[0]
    rest = statement[len(layer):]
    if special:
        if re.search(r"\+\s*SHAPE\s+DRCFILL\b", rest):
            return None
        rest = re.sub(r"^\s*\d+", "", rest)
        rest = re.sub(r"\+\s*SHAPE\s+\S+", "", rest)
    if "RECT" in rest:
        return layer
    return layer if len(re.findall(POINT, rest)) >= 2 else None


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_layers.py ROUTED.def")
    text = open(sys.argv[1]).read()
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not nets or not special:
        print("check_layers: FAIL, the DEF has no NETS or no SPECIALNETS section")
        sys.exit(1)

    failures = 0
    for name, section, allowed, is_special in (
            ("signal", nets.group(1), SIGNAL_LAYERS, False),
            ("supply", special.group(1), SUPPLY_LAYERS, True)):
        counts = {}
        outside = {}
        for net, statement in statements(section):
            layer = wire_layer(statement, is_special)
            if layer is None:
                continue
            counts[layer] = counts.get(layer, 0) + 1
            if layer not in allowed:
                outside.setdefault(layer, net)
        summary = ", ".join(f"{layer} {counts[layer]}" for layer in sorted(counts))
        if not counts:
            print(f"check_layers: FAIL, no {name} wire found")
            failures += 1
        elif outside:
            for layer, net in sorted(outside.items()):
                print(f"check_layers: FAIL, {name} wire on {layer} (net {net} and "
                      f"{counts[layer] - 1} more); allowed {' '.join(sorted(allowed))}")
            failures += 1
        else:
            print(f"check_layers: {name} wires by layer: {summary}; PASS")
    if failures:
        sys.exit(1)
    print("check_layers: PASS")


if __name__ == "__main__":
    main()
