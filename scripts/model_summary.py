#!/usr/bin/env python3
# ==============================================================================
# model_summary.py
# The worst arcs of each interface in the timing models, for the integration
# notes (section 6.2 and the clock insertion of section 3)
# ==============================================================================
# Usage: scripts/model_summary.py SS.lib FF.lib
#
# An analysis report, not a check: it prints, for each interface, the largest
# setup and hold over its bits and both data edges, the range of clock to
# output over its bits and both edges at a load of 5 fF (interpolated in the
# load table), the setup arc of each reset, and the
# insertion of each clock, for both models. It stops on a model whose groups
# it cannot read or that lacks an interface.

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_views import liberty_groups, children  # noqa: E402

LOAD_FF = 5.0

# Interface of a port, by name, in the order of the notes' table
INTERFACES = [
    ("vertex write inputs", "input", lambda n: n.startswith("vtx_") and n != "vtx_ready"),
    ("vtx_ready", "output", lambda n: n == "vtx_ready"),
    ("index stream inputs", "input", lambda n: n.startswith("idx_") and n not in ("idx_ready", "idx_release")),
    ("idx_ready, idx_release", "output", lambda n: n in ("idx_ready", "idx_release")),
    ("rast_credit", "input", lambda n: n == "rast_credit"),
    ("rast_valid, rast_data", "output", lambda n: n == "rast_valid" or n.startswith("rast_data")),
    ("ring inputs", "input", lambda n: n.startswith("ring_in_")),
    ("ring outputs", "output", lambda n: n.startswith("ring_out_")),
    ("scan_out", "output", lambda n: n.startswith("scan_out")),
]
RESETS = ("core_rst_n", "ring_rst_n")
CLOCKS = ("core_clk", "ring_clk")


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def table(node):
    """(index_1, values) of a timing table; a scalar gives ([], [v])."""
    index = node[2].get("index_1")
    values = [child for child in node[3] if child[0] == "values"]
    if not values:
        raise SystemExit(f"model_summary: table {node[0]} has no values")
    flat = numbers(" ".join(values[0][1]))
    if index is None:
        indices = [child for child in node[3] if child[0] == "index_1"]
        index = " ".join(indices[0][1]) if indices else ""
    return (numbers(index) if index else []), flat


def at_load(node, load):
    index, values = table(node)
    if not index:
        return max(values)
    if len(values) != len(index):
        raise SystemExit(f"model_summary: a {node[0]} table is not one-dimensional in load")
    for low, high, vlow, vhigh in zip(index, index[1:], values, values[1:]):
        if low <= load <= high:
            return vlow + (vhigh - vlow) * (load - low) / (high - low)
    raise SystemExit(f"model_summary: {load} fF lies outside the load table")


def pins(library):
    """Every pin group of the cell, with its name (a bus's pins by their own name)."""
    cells = children(library, "cell")
    if len(cells) != 1:
        raise SystemExit("model_summary: expected one cell")
    cell = cells[0]
    found = []
    for child in cell[3]:
        if child[0] == "pin":
            found.append((child[1][0], child))
        elif child[0] == "bus":
            for pin in children(child, "pin"):
                found.append((child[1][0], pin))
            if not children(child, "pin"):
                found.append((child[1][0], child))
    return found


def summary(path):
    library = liberty_groups(Path(path).read_text())
    rows = {}
    resets = {}
    clocks = {}
    for name, pin in pins(library):
        for timing in children(pin, "timing"):
            kind = timing[2].get("timing_type", "combinational")
            tables = {child[0]: child for child in timing[3]}
            if kind in ("setup_rising", "hold_rising"):
                worst = max(max(table(tables[edge])[1]) for edge in ("rise_constraint", "fall_constraint")
                            if edge in tables)
                if name in RESETS:
                    if kind == "setup_rising":
                        resets[name] = max(resets.get(name, -1e9), worst)
                    continue
                for label, direction, member in INTERFACES:
                    if direction == "input" and member(name):
                        key = "setup" if kind == "setup_rising" else "hold"
                        entry = rows.setdefault(label, {})
                        entry[key] = max(entry.get(key, -1e9), worst)
            elif kind == "rising_edge":
                delays = [at_load(tables[edge], LOAD_FF) for edge in ("cell_rise", "cell_fall") if edge in tables]
                for label, direction, member in INTERFACES:
                    if direction == "output" and member(name):
                        entry = rows.setdefault(label, {})
                        entry["c2q_min"] = min(entry.get("c2q_min", 1e9), min(delays))
                        entry["c2q_max"] = max(entry.get("c2q_max", -1e9), max(delays))
            elif kind in ("min_clock_tree_path", "max_clock_tree_path") and name in CLOCKS:
                value = max(max(table(tables[edge])[1]) for edge in ("cell_rise", "cell_fall") if edge in tables)
                clocks.setdefault(name, {})[kind] = value
    for label, _, _ in INTERFACES:
        if label not in rows:
            raise SystemExit(f"model_summary: {path} has no arc for {label}")
    for name in RESETS:
        if name not in resets:
            raise SystemExit(f"model_summary: {path} has no setup arc for {name}")
    return rows, resets, clocks


def main(arguments):
    if len(arguments) != 2:
        raise SystemExit(__doc__ or "usage: model_summary.py SS.lib FF.lib")
    ss, ff = (summary(path) for path in arguments)
    print(f"# scripts/model_summary.py {arguments[0]} {arguments[1]}; clock to output at {LOAD_FF} fF")
    print(f"{'ports':28} {'setupSS':>8} {'holdSS':>8} {'setupFF':>8} {'holdFF':>8} {'c2q SS':>18} {'c2q FF':>18}")
    for label, direction, _ in INTERFACES:
        a, b = ss[0][label], ff[0][label]
        if direction == "input":
            print(f"{label:28} {a['setup']:8.1f} {a['hold']:8.1f} {b['setup']:8.1f} {b['hold']:8.1f}")
        else:
            print(f"{label:28} {'':8} {'':8} {'':8} {'':8} "
                  f"{a['c2q_min']:7.1f} to {a['c2q_max']:7.1f} {b['c2q_min']:7.1f} to {b['c2q_max']:7.1f}")
    for name in RESETS:
        print(f"{name} setup: {ss[1][name]:.1f} ps at SS, {ff[1][name]:.1f} ps at FF")
    for name in CLOCKS:
        for corner, data in (("SS", ss), ("FF", ff)):
            entry = data[2].get(name, {})
            print(f"{name} insertion {corner}: min {entry.get('min_clock_tree_path', float('nan')):.1f}, "
                  f"max {entry.get('max_clock_tree_path', float('nan')):.1f} ps")


if __name__ == "__main__":
    main(sys.argv[1:])
