"""Count the markers of a KLayout report database by rule.

  rdb_counts.py REPORT.lyrdb

Prints one line per rule that has markers, then the total. Exits non-zero
when the report is missing or does not parse.
"""
import collections
import sys
import xml.etree.ElementTree


def main(argv):
    if len(argv) != 2:
        print(__doc__)
        return 2
    try:
        root = xml.etree.ElementTree.parse(argv[1]).getroot()
    except (OSError, xml.etree.ElementTree.ParseError) as error:
        print("FAIL rdb-counts: %s" % error)
        return 1
    counts = collections.Counter((item.findtext("category") or "").strip("'") for item in root.iter("item"))
    for name in sorted(counts):
        print("  %-12s %d markers" % (name, counts[name]))
    print("  %d markers in %d rules" % (sum(counts.values()), len(counts)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
