"""Reads a marker database of the kit's KLayout deck, prints the markers by rule and fails on
any marker, or when the database is missing, unreadable or holds no rule at all."""

import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("report")
parser.add_argument("--expect", help="a rule that must be among the markers (for a bad input)")
args = parser.parse_args()

try:
    root = ElementTree.parse(args.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    sys.exit(f"FAIL deck markers: cannot read {args.report}: {error}")
# Rules are the categories of the database's own list; markers name theirs again.
listed = root.find("categories")
rules = [] if listed is None else [category.findtext("name") for category in listed.iter("category")]
if not rules:
    sys.exit(f"FAIL deck markers: {args.report} lists no rule, so the deck did not run")
counts = collections.Counter()
for item in root.iter("item"):
    rule = item.findtext("category")
    if rule is None:
        sys.exit(f"FAIL deck markers: a marker in {args.report} names no rule")
    counts[rule.strip("'")] += 1
for rule, count in sorted(counts.items()):
    print(f"marker {rule} {count}")
print(f"deck markers: {sum(counts.values())} markers of {len(counts)} rules, {len(rules)} rules run")
if args.expect and args.expect not in counts:
    print(f"FAIL deck markers: no {args.expect} marker")
    sys.exit(1)
if counts:
    print("FAIL deck markers")
    sys.exit(1)
print("PASS deck markers")
