#!/usr/bin/env python3
import re
import sys


def main():
    text = open(sys.argv[1]).read()
    local = {}
    for name, body in re.findall(r"^=== (\S+) ===\n(.*?)(?=^=== |\Z)", text, re.S | re.M):
        found = re.search(r"^\s*(\d+)\s+(\S+)\s+cells$", body, re.M)
        if found and name != "design":
            local[name] = (int(found.group(1)), float(found.group(2)))

    hierarchy = text.split("=== design hierarchy ===", 1)
    total = {}
    if len(hierarchy) == 2:
        for line in hierarchy[1].splitlines()[5:]:
            found = re.match(r"^\s*(\d+)\s+(\S+)\s+(\S+)$", line)
            if not found:
                break
            total[found.group(3)] = (int(found.group(1)), float(found.group(2)))
    if not total:
        total = dict(local)

    rows = []
    for name, (cells, area) in total.items():
        module, _, path = name.partition("$")
        rows.append((path or module, module, local.get(name, (cells, area))[0], cells, area))
    rows.sort()

    print(f"{'instance':48} {'module':24} {'local':>8} {'cells':>8} {'area_um2':>10}")
    for path, module, own, cells, area in rows:
        print(f"{path:48} {module:24} {own:8d} {cells:8d} {area:10.1f}")

    by_module = {}
    for path, module, own, cells, area in rows:
        count, size = by_module.get(module, (0, 0.0))
        by_module[module] = (count + own, size)
    print()
    print(f"{'module':48} {'local cells':>12}")
    for module, (count, _) in sorted(by_module.items(), key=lambda item: -item[1][0]):
        print(f"{module:48} {count:12d}")


if __name__ == "__main__":
    main()
