import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--last-rule", required=True)
parser.add_argument("runs", nargs="+", help="REPORT.lyrdb:LOG pairs")
arguments = parser.parse_args()

failed = False
for run in arguments.runs:
    report, log = (Path(part) for part in run.split(":"))

    # a run that stopped early leaves no last rule in its log
    if not log.is_file() or f"Executing rule {arguments.last_rule}" not in log.read_text(errors="replace"):
        print(f"FAIL {report.stem}: {log} does not show rule {arguments.last_rule}, so the deck did not finish")
        failed = True
        continue
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL {report.stem}: {report} is unreadable ({error})")
        failed = True
        continue
    if root.findtext("top-cell") != arguments.top or root.find("items") is None:
        print(f"FAIL {report.stem}: {report} is no report on {arguments.top}")
        failed = True
        continue

    rules = [category.findtext("name") for category in root.iterfind("categories/category")]
    markers = Counter(item.findtext("category", "").strip("'\"") for item in root.iterfind("items/item"))
    print(f"{report.stem}: {len(rules)} rules, {sum(markers.values())} markers")
    for rule, count in sorted(markers.items()):
        print(f"  {rule}: {count}")
        failed = True

print("DECK MARKERS FAIL" if failed else "DECK MARKERS PASS")
sys.exit(1 if failed else 0)
