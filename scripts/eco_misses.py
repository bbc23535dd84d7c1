"""Count what sign-off's slack and electrical checks report against a layout, for the next ECO round."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a run with --only parasitics,slack,electrical")
    args = parser.parse_args()

    try:
        checks = json.load(open(args.report))["checks"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"FAIL  {args.report} cannot be read: {error}")

    misses = 0
    for name in ("parasitics", "slack", "electrical"):
        check = checks.get(name)
        if check is None or check.get("status") not in ("pass", "fail") or not check.get("items"):
            sys.exit(f"FAIL  {args.report} has no finished {name} check")
        for item in check["items"]:
            if item.get("status") != "pass":
                misses += 1
                print(f"miss  {name} {item.get('name')}: {item.get('text', '')}", file=sys.stderr)
    if checks["parasitics"]["status"] != "pass":
        sys.exit("FAIL  sign-off could not extract the layout")
    print(misses)


if __name__ == "__main__":
    main()
