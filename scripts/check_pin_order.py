# ----------------------------------------------------------------------------
# check_pin_order.py  Pin order against the specification's pin table
# ----------------------------------------------------------------------------

import re
import sys

from spec_table import SpecError, number, read_table

order_path, spec_path = sys.argv[1], sys.argv[2]
failures = []


def verdict(ok, text):
    print(("PASS  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


try:
    # ========================================================================
    # Pin order
    # ========================================================================

    core = None
    pins = []
    with open(order_path) as source:
        for line in source:
            fields = line.split()
            if line.startswith("# core"):
                core = [float(value) for value in fields[2:6]]
            elif line.startswith("#") or not fields:
                continue
            elif len(fields) == 5 and fields[0] in ("west", "north", "east", "south", "area"):
                edge, name, layer, x, y = fields
                pins.append((edge, name, layer, float(x), float(y)))
            else:
                raise SpecError(f"{order_path}: unreadable line '{line.strip()}'")
    if core is None:
        raise SpecError(f"{order_path}: no core line")

    # ========================================================================
    # Pin table
    # ========================================================================

    # Spans are in um from the core's south-west corner (block
    # specification, section 5.2), pitches between neighbours on one layer.
    header, rows = read_table(spec_path, "Pins by edge")
    if [text.split()[0] for text in header] != ["Edge", "Ports", "Pins", "Layers", "Span", "Pitch"]:
        raise SpecError(f"pin table columns are {header}")

    total = None
    listed_edges = set()
    for row_edge, ports, count, layers, span, pitch in rows:
        if row_edge == "Total":
            total = int(number(count))
            continue
        edge = row_edge.lower()
        listed_edges.add(edge)
        on_edge = [pin for pin in pins if pin[0] == edge]

        # Ports and their pin counts
        items = re.findall(r"``(\w+)``(?:\s*\(([0-9,]+)\))?", ports)
        if not items:
            raise SpecError(f"{row_edge}: no ports in '{ports}'")
        unmatched = {pin[1] for pin in on_edge}
        for name, width in items:
            if name.endswith("_"):
                matched = {pin[1] for pin in on_edge if pin[1].startswith(name)}
            else:
                matched = {pin[1] for pin in on_edge if re.fullmatch(re.escape(name) + r"(\[[0-9]+\])?", pin[1])}
            expected = int(number(width)) if width else 1
            verdict(len(matched) == expected, f"{edge:5}  {name:12} {len(matched):4} pins, table {expected}")
            unmatched -= matched
        verdict(not unmatched, f"{edge:5}  every pin is a port of the table"
                + (f", except {', '.join(sorted(unmatched)[:4])}" if unmatched else ""))
        verdict(len(on_edge) == int(number(count)), f"{edge:5}  {len(on_edge)} pins, table {count}")

        # Layers
        used = sorted({pin[2] for pin in on_edge})
        listed = sorted(re.findall(r"M[0-9]+", layers))
        verdict(used == listed, f"{edge:5}  layers {', '.join(used)}, table {', '.join(listed)}")

        # Span and pitch of the buses; clocks and resets are placed beside them
        match = re.fullmatch(r"([xy]) (\S+) to (\S+)", span)
        if not match:
            raise SpecError(f"{row_edge}: unreadable span '{span}'")
        axis, low, high = match.groups()
        index = 3 if axis == "x" else 4
        origin = core[0] if axis == "x" else core[1]
        spread = [pin for pin in on_edge if not re.search(r"_clk$|_rst_n$", pin[1])]
        positions = [pin[index] - origin for pin in spread]
        first, last = min(positions), max(positions)
        verdict(abs(first - number(low)) <= 1.0 and abs(last - number(high)) <= 1.0,
                f"{edge:5}  {axis} {first:.1f} to {last:.1f} um, table {low} to {high} (1 um)")
        for layer in used:
            along = sorted(pin[index] for pin in spread if pin[2] == layer)
            mean = (along[-1] - along[0]) / (len(along) - 1) if len(along) > 1 else 0.0
            verdict(abs(mean - number(pitch)) <= 0.01,
                    f"{edge:5}  {layer} pitch {mean:.3f} um, table {pitch} (0.01 um)")

    verdict(listed_edges == {"west", "north", "east", "south"},
            f"edges in the table: {', '.join(sorted(listed_edges))}")
    signal = [pin for pin in pins if pin[0] != "area"]
    verdict(total is not None and len(signal) == total, f"total  {len(signal)} signal pins, table {total}")

except (OSError, SpecError, ValueError, IndexError) as error:
    print(f"FAIL check_pin_order: {error}")
    sys.exit(1)

# ============================================================================
# Verdict
# ============================================================================

if failures:
    print(f"FAIL check_pin_order: {len(failures)} disagreements with the pin table")
    sys.exit(1)
print("PASS check_pin_order")
