#!/usr/bin/env python3
"""Whole-die DRC summary"""

import argparse
import collections
import pathlib
import sys
import xml.etree.ElementTree as ElementTree


def read_report(path):
    """Rules and markers of a report. A rule with a blank name is known by its description."""
    root = ElementTree.parse(path).getroot()
    rules = {}
    for category in root.find("categories").findall("category"):
        name = category.findtext("name")
        rules[name] = name.strip() or category.findtext("description").split(" : ")[0].strip()
    markers = collections.Counter()
    for item in root.find("items").findall("item"):
        markers[rules.get(item.findtext("category").strip("'"), "unlisted")] += 1
    return sorted(set(rules.values())), markers


def read_sample(path):
    markers = collections.Counter()
    for line in pathlib.Path(path).read_text().splitlines():
        if line.strip():
            markers[line.split()[0]] += 1
    return markers


def main():
    parser = argparse.ArgumentParser(description="Compare the deck's markers on a whole GDS with the sign-off sample")
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True, help="the deck's report database of the whole GDS")
    parser.add_argument("--sample", required=True, help="violations.txt of the sign-off command's drc run")
    parser.add_argument("--sample-summary", required=True, help="the sign-off run's printed summary")
    args = parser.parse_args()

    # The sample must come from a drc run that passed.
    summary = pathlib.Path(args.sample_summary).read_text()
    drc_lines = [line for line in summary.splitlines() if line.split()[1:2] == ["drc"]]
    if not drc_lines or not drc_lines[0].startswith("PASS"):
        print(f"FAIL  {args.level}: no passed drc run in {args.sample_summary}")
        return 1

    rules, markers = read_report(args.report)
    sample = read_sample(args.sample)
    if not rules:
        print(f"FAIL  {args.level}: the report holds no rule")
        return 1
    print(f"drc-die: {args.level}: the deck ran {len(rules)} rules on the whole GDS, "
          f"{sum(markers.values())} markers in {len(markers)} rules")

    # Each rule marked on the whole die must be one that the sample found and sign-off did not judge.
    failed = 0
    for rule in sorted(set(markers) | set(sample)):
        whole = markers.get(rule, 0)
        sampled = sample.get(rule, 0)
        if rule not in rules:
            state = "FAIL" if rule in markers else "NOT RUN"
        elif whole < sampled or (whole > 0 and sampled == 0):
            state = "FAIL"
        else:
            state = "PASS"
        failed += state == "FAIL"
        print(f"{state:<7} {args.level} {rule:<22} whole die {whole:>7}   sample {sampled:>6}")
    not_run = sorted(set(sample) - set(rules))
    print(f"drc-die: {args.level}: {failed} rules failed; {len(not_run)} rules marked in the sample "
          f"are outside the whole-die deck: {' '.join(not_run) or 'none'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
