#!/usr/bin/env python3
import argparse
import re
import sys


class InsertionError(Exception):
    pass


def read_lines(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        raise InsertionError("%s: %s" % (path, error.strerror))


def released_insertion(path, corner):
    figures = {}
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"\s*(\w+)\s+(\d+\.\d+)\s*", line)
        if not match:
            raise InsertionError("%s line %d: cannot parse %r" % (path, number, line))
        if match.group(1) in figures:
            raise InsertionError("%s line %d: corner %s is given twice" % (path, number, match.group(1)))
        figures[match.group(1)] = float(match.group(2))
    if corner not in figures:
        raise InsertionError("%s: no figure for the %s corner" % (path, corner))
    return figures[corner]


# The report must be of the same corner, and hold exactly one INSERTION line.
def reported_insertion(path, corner):
    lines = read_lines(path)
    corners = [line.split()[1] for line in lines if re.match(r"corner \S+$", line)]
    if corners != [corner]:
        raise InsertionError("%s: corner %s, expected %s" % (path, " ".join(corners) or "missing", corner))
    figures = [line for line in lines if line.startswith("INSERTION")]
    if len(figures) != 1:
        raise InsertionError("%s: %d INSERTION lines, expected one" % (path, len(figures)))
    match = re.match(r"INSERTION (\d+\.\d+) ns ", figures[0])
    if not match:
        raise InsertionError("%s: cannot parse %r" % (path, figures[0]))
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description="Compare the core clock insertion delay of a clock-tree report "
                                                 "with the released figure of its corner.")
    parser.add_argument("released", help="the released figures, one corner a line")
    parser.add_argument("corner")
    parser.add_argument("report", help="the clock-tree report of that corner")
    parser.add_argument("--tolerance", type=float, default=0.020, help="largest difference in ns (0.020)")
    parser.add_argument("--pending", help="open items: a miss listed as 'KEY insertion CORNER: reason' passes as "
                                          "pending, and a listed corner that passes fails")
    parser.add_argument("--key", default="check-boundary", help="the key of the open items (check-boundary)")
    options = parser.parse_args()

    try:
        released = released_insertion(options.released, options.corner)
        reported = reported_insertion(options.report, options.corner)
    except InsertionError as error:
        print("insertion FAIL: %s" % error)
        return 1
    listed = None
    if options.pending:
        for line in read_lines(options.pending):
            match = re.match(r"(\S+)\s+insertion\s+(\S+):\s*(.+)$", line.strip())
            if match and match.group(1) == options.key and match.group(2) == options.corner:
                listed = match.group(3)
    difference = abs(reported - released)
    verdict = "FAIL" if round(difference, 6) > options.tolerance else "PASS"
    if verdict == "FAIL" and listed:
        verdict = "PENDING"
    print("insertion %s: %.3f ns, released %.3f ns, difference %.3f ns, tolerance %.3f ns%s"
          % (verdict, reported, released, difference, options.tolerance, " (%s)" % listed if listed else ""))
    if verdict == "PASS" and listed:
        print("insertion FAIL: the %s corner is listed as open but passes" % options.corner)
        return 1
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
