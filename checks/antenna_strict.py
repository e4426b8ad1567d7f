"""Summary of the strict antenna deck's report; exits 1 on any marker."""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.{rule}_{metal}" for rule in "be" for metal in METALS]
         + [f"Ant.{rule}_{via}" for rule in "df" for via in VIAS])
LISTED = "Strict.near"


def fail(topcell, text):
    print(f"ANTENNA_STRICT FAIL {topcell}: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("topcell")
    parser.add_argument("--limit", type=float, default=200.0)
    args = parser.parse_args()
    topcell = args.topcell

    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(topcell, f"unreadable report {args.report}: {error}")
    if root.tag != "report-database" or root.find("items") is None or root.find("categories") is None:
        fail(topcell, "the report has no items or categories")
    if root.findtext("top-cell") != topcell:
        fail(topcell, f"the report is of cell {root.findtext('top-cell')}")
    categories = {category.findtext("name") for category in root.find("categories")}
    absent = [rule for rule in RULES + [LISTED] if rule not in categories]
    if absent:
        fail(topcell, f"rules missing from the report: {' '.join(absent)}")

    # ITEMS
    # A shape inside a repeated cell is reported once, in that cell, and
    # stands for every instance of it.
    markers = {}
    gates = {}
    worst = (0.0, None, None)
    for item in root.find("items"):
        category = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        if category not in RULES and category != LISTED:
            fail(topcell, f"item of unknown rule {category!r}")
        shape = None
        ratios = {}
        for value in item.find("values") if item.find("values") is not None else []:
            text = value.text or ""
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                ratios[match.group(1)] = float(match.group(2))
            elif re.match(r"(polygon|box|edge-pair|edge): ", text):
                shape = text.split(": ", 1)[1]
            else:
                fail(topcell, f"unparsed value {text!r} in {category}")
        if shape is None:
            fail(topcell, f"item without a shape in {category}")
        ratio = max([value for name, value in ratios.items() if name.startswith("sum_m1_")], default=0.0)
        if ratio > worst[0]:
            worst = (ratio, cell, shape)
        if category != LISTED:
            markers[category] = markers.get(category, 0) + 1
            gates.setdefault((cell, shape), ratio)

    # SUMMARY
    listed = sum(1 for item in root.find("items") if item.findtext("category", "").strip("'") == LISTED)
    by_cell = {}
    for cell, _ in gates:
        by_cell[cell] = by_cell.get(cell, 0) + 1
    cells = ", ".join(f"{count} in cell {cell}" for cell, count in sorted(by_cell.items())) or "none"
    print(f"{topcell}: {sum(markers.values())} markers on {len(gates)} shapes ({cells}), limit {args.limit:g}")
    for rule in RULES:
        if rule in markers:
            print(f"  {rule:18s} {markers[rule]}")
    if worst[1] is None:
        print(f"{topcell}: no gate over 150")
    else:
        print(f"{topcell}: worst cumulative metal ratio {worst[0]:.1f} in cell {worst[1]} at {worst[2]}, "
              f"{listed} gates over 150")
    if markers:
        print(f"ANTENNA_STRICT FAIL {topcell}")
        sys.exit(1)
    print(f"ANTENNA_STRICT PASS {topcell}")


if __name__ == "__main__":
    main()
