"""Summary of a KLayout antenna report (.lyrdb): markers by rule, and a verdict.

Written for the stricter antenna run of flow/back_end.mk (make antenna-strict). The report must exist, parse,
name its rules and list its items; anything else fails, as does any marker.
"""
import argparse
import sys
import xml.etree.ElementTree as ET


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lyrdb")
    parser.add_argument("--report", required=True, help="text summary to write")
    args = parser.parse_args()

    try:
        root = ET.parse(args.lyrdb).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"antenna-strict: cannot read {args.lyrdb}: {error}")
        return 1
    categories = root.find("categories")
    items = root.find("items")
    if root.tag != "report-database" or categories is None or items is None:
        print(f"antenna-strict: {args.lyrdb} is not a marker database with categories and items")
        return 1

    rules = [c.findtext("name") for c in categories.iter("category")]
    if not rules:
        print(f"antenna-strict: {args.lyrdb} names no rule, so the deck did not run")
        return 1
    counts = {rule: 0 for rule in rules}
    for item in items.iter("item"):
        category = (item.findtext("category") or "").strip("'\"")
        if category not in counts:
            print(f"antenna-strict: a marker of an unknown rule: {category!r}")
            return 1
        counts[category] += 1

    total = sum(counts.values())
    lines = [f"{rule:20s} {counts[rule]}" for rule in rules]
    lines.append(f"{'markers':20s} {total}")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if total:
        print(f"antenna-strict: FAIL, {total} markers in {args.lyrdb}")
        return 1
    print(f"antenna-strict: pass, {len(rules)} rules without a marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
