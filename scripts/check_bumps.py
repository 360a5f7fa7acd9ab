# ============================================================================
# check_bumps.py : sign-off power sources against the engine grid's bumps
# ============================================================================
import sys
import tomllib


def sources(path):
    with open(path, "rb") as stream:
        table = tomllib.load(stream)
    found = table.get("power", {}).get("sources")
    if not isinstance(found, dict) or not found:
        raise ValueError(f"{path}: no [power.sources] table")
    return found


def main():
    if len(sys.argv) != 3:
        print("usage: check_bumps.py CONFIG.toml BUMPS.toml")
        return 2
    config, bumps = sys.argv[1:]
    try:
        listed = sources(config)
        written = sources(bumps)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"BUMPS FAIL: {error}")
        return 1

    failures = []
    for net in sorted(set(listed) | set(written)):
        left = listed.get(net, [])
        right = written.get(net, [])
        if len(left) != len(right):
            failures.append(f"{net}: {len(left)} points in {config}, {len(right)} in {bumps}")
            continue
        for index, (a, b) in enumerate(zip(left, right)):
            if a[0] != b[0] or abs(a[1] - b[1]) > 0.0005 or abs(a[2] - b[2]) > 0.0005:
                failures.append(f"{net} point {index}: {a} in {config}, {b} in {bumps}")
                break

    for failure in failures:
        print(failure)
    if failures:
        print(f"BUMPS FAIL: the power sources in {config} are not the grid's bumps")
        return 1
    counts = ", ".join(f"{net} {len(points)}" for net, points in sorted(listed.items()))
    print(f"BUMPS PASS: {counts} feed points agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
