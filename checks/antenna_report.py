"""Count the strict antenna deck's violations by rule from its report database."""
import sys
import xml.etree.ElementTree as ET

RULES = ["Ant.a", "Ant.c"] + [f"Ant.{kind}_{layer}" for kind in "be"
                              for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")]

try:
    root = ET.parse(sys.argv[1]).getroot()
except (OSError, ET.ParseError) as error:
    print(f"ANTENNA STRICT FAIL no report: {error}")
    sys.exit(1)

categories = {category.findtext("name") for category in root.iter("category")}
missing = [rule for rule in RULES if rule not in categories]
if missing:
    print(f"ANTENNA STRICT FAIL rules missing from the report: {', '.join(missing)}")
    sys.exit(1)

counts = {}
items = root.find("items")
for item in items if items is not None else []:
    rule = (item.findtext("category") or "").strip("'")
    counts[rule] = counts.get(rule, 0) + 1

if counts:
    detail = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items()))
    print(f"ANTENNA STRICT FAIL {sum(counts.values())} violations: {detail}")
    sys.exit(1)
print(f"ANTENNA STRICT PASS 0 violations over {len(categories)} rules")
