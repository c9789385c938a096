#!/usr/bin/env python3
# =============================================================================
# unit_cells.py : cells and area per unit from Yosys stat
# =============================================================================
"""Reads the JSON of 'stat -json -top' on the mapped, still hierarchical design
and prints the hierarchy with the cells of each unit, its sub-units included.
Buffers and ties are counted apart, as the sign-off size check leaves them out."""

import argparse
import json
import re
import sys

LEAF_EXTRA = re.compile(r"^(BUF|TIE|HB)")


def module_name(name):
    return name[1:] if name.startswith("\\") else name


def base_name(name):
    """The module's own name, without the instance path that elaboration appends."""
    name = module_name(name)
    match = re.match(r"\$paramod\$[0-9a-f]+\\(\w+)", name) or re.match(r"\$paramod\\(\w+)", name)
    return match.group(1) if match else name.split("$")[0]


def instance_name(name):
    """The last instance name of the path that a uniquified module carries, indices folded."""
    path = module_name(name).split("$", 1)
    if len(path) < 2:
        return module_name(name)
    last = re.split(r"\.(?![^\[]*\])", path[1])[-1]
    return re.sub(r"\[\d+\]", "[*]", last)


def totals(modules, name, memo):
    """Cells, buffers and ties, flops and area of one instance of a module, with its sub-modules.
    Yosys counts cells by module but gives each module's area with its sub-modules already in."""
    if name in memo:
        return memo[name]
    entry = modules[name]
    cells = extra = flops = 0
    area = float(entry.get("area", 0.0))
    for kind, count in entry.get("num_cells_by_type", {}).items():
        child = kind if kind in modules else "\\" + kind
        if child in modules:
            sub = totals(modules, child, memo)
            cells += count * sub[0]
            extra += count * sub[1]
            flops += count * sub[2]
        else:
            cells += count
            if LEAF_EXTRA.match(kind):
                extra += count
            if re.match(r"^(DFF|SDF|DHL|DLL)", kind):
                flops += count
    memo[name] = (cells, extra, flops, area)
    return memo[name]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stat_json")
    parser.add_argument("--depth", type=int, default=2)
    arguments = parser.parse_args()

    text = open(arguments.stat_json).read()
    stat = json.loads(text[text.index("{"):])
    modules = stat["modules"]
    top = next(name for name in modules
               if not any(module_name(name) in (module_name(kind) for kind in other.get("num_cells_by_type", {}))
                          for other in modules.values()))
    memo = {}

    print(f"{'unit':<40} {'module':<20} {'count':>5} {'cells':>8} {'logic':>8} {'flops':>7} {'area_um2':>10}")

    def walk(name, depth, label):
        cells, extra, flops, area = totals(modules, name, memo)
        yield depth, label, base_name(name), cells, cells - extra, flops, area
        if depth >= arguments.depth:
            return
        for kind in sorted(modules[name].get("num_cells_by_type", {})):
            child = kind if kind in modules else "\\" + kind
            if child in modules:
                for _ in range(modules[name]["num_cells_by_type"][kind]):
                    yield from walk(child, depth + 1, instance_name(child))

    # Instances of one module under one parent that differ only by index, or
    # only by name for clock gates, share a row.
    rows = {}
    parents = []
    for depth, label, module, cells, logic, flops, area in walk(top, 0, base_name(top)):
        del parents[depth:]
        parents.append(label)
        key = (tuple(parents[:-1]), module if module == "clock_gate" else label, module)
        row = rows.setdefault(key, [depth, label if module != "clock_gate" else "(clock gates)", module, 0, 0, 0, 0, 0.0])
        row[3] += 1
        for index, value in enumerate((cells, logic, flops, area)):
            row[4 + index] += value
    for depth, label, module, count, cells, logic, flops, area in rows.values():
        print(f"{'  ' * depth + label:<40} {module:<20} {count:>5} {cells:>8} {logic:>8} {flops:>7} {area:>10.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
