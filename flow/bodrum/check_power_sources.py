#!/usr/bin/env python3
# ============================================================================
# check_power_sources.py : sign-off feed points against the routed grid
# ============================================================================

import sys
import tomllib

TOLERANCE_UM = 0.005


def points(sources, name):
    return sorted((layer, round(x, 2), round(y, 2)) for layer, x, y in sources.get(name, []))


def main():
    config_path, routed_path = sys.argv[1:3]
    with open(config_path, "rb") as file:
        config = tomllib.load(file).get("power", {}).get("sources", {})
    with open(routed_path, "rb") as file:
        routed = tomllib.load(file).get("sources", {})

    failed = not routed
    if failed:
        print(f"power sources: {routed_path} holds no feed points")
    for name in sorted(set(config) | set(routed)):
        wanted = points(routed, name)
        given = points(config, name)
        if not wanted:
            print(f"power sources: {name} has no feed point on the routed grid")
            failed = True
            continue
        missing = [point for point in wanted if not any(
            point[0] == other[0] and abs(point[1] - other[1]) <= TOLERANCE_UM
            and abs(point[2] - other[2]) <= TOLERANCE_UM for other in given)]
        extra = len(given) - (len(wanted) - len(missing))
        if missing or extra:
            print(f"power sources: {name} differs from the routed grid, {len(missing)} of "
                  f"{len(wanted)} feed points missing and {extra} not on a strap end "
                  f"(first missing: {missing[0] if missing else 'none'})")
            failed = True
        else:
            print(f"power sources: {name} matches the routed grid, {len(wanted)} feed points")

    if failed:
        print(f"power sources: copy {routed_path} into [power] of {config_path}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
