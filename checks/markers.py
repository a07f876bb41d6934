"""Counts the markers of a KLayout report database by rule, and fails on any marker or an unreadable report."""
import os
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter


def shown(path):
    """The report's path from the project's root where it lies below it, so that a record carries no machine path."""
    relative = os.path.relpath(os.path.abspath(path), os.getcwd())
    return path if relative.startswith("..") else relative


def main(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"markers: FAIL, cannot read {path}: {error}")
        return 1
    if root.tag != "report-database" or root.find("categories") is None:
        print(f"markers: FAIL, {path} is not a report database")
        return 1
    rules = [category.findtext("name") for category in root.iter("category")]
    counts = Counter(item.findtext("category").strip("'") for item in root.iter("item"))
    for rule, count in sorted(counts.items()):
        print(f"markers: {rule}: {count}")
    total = sum(counts.values())
    print(f"markers: {'PASS' if total == 0 else 'FAIL'}, {total} markers in {len(rules)} rules of {shown(path)}")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
