#!/usr/bin/env python3
"""Summarize a density report of the kit's DRC deck, one line a rule."""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree


def values(item):
    texts = {}
    for value in item.iter('value'):
        match = re.match(r"text: '([a-z_0-9]+)\s*:\s*(.*)'$", (value.text or '').strip())
        if match:
            texts[match.group(1)] = match.group(2).strip()
    return texts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('report')
    parser.add_argument('--log', required=True, help="the deck's log, which names every rule it ran")
    parser.add_argument('--level', required=True)
    args = parser.parse_args()

    # the report holds only rules with markers, so the rules run come from the log
    rules = []
    for line in open(args.log):
        match = re.search(r'Executing rules? (.*)$', line)
        if match:
            rules += [name for name in re.split(r',\s*|\s+and\s+', match.group(1).strip()) if name]
    if not rules:
        print(f'FAIL {args.level}: no density rule ran, see {args.log}')
        return 1

    root = ElementTree.parse(args.report).getroot()
    reported = [category.findtext('name') for category in root.iter('category')]
    rules += [name for name in reported if name and name not in rules]

    found = {}
    for item in root.iter('item'):
        name = (item.findtext('category') or '').strip("'")
        found.setdefault(name, []).append(values(item))

    failed = False
    for name in rules:
        items = found.get(name, [])
        if not items:
            print(f'PASS {args.level} {name}')
            continue
        failed = True
        ratios = []
        for texts in items:
            try:
                ratios.append((float(texts['ratio_percent']), texts))
            except (KeyError, ValueError):
                print(f'FAIL {args.level} {name}: a marker without a readable ratio')
                ratios = None
                break
        if ratios is None:
            continue
        worst, texts = min(ratios, key=lambda pair: pair[0])
        scope = 'global' if 'chip_bbox_um' in texts else f'{len(items)} windows, worst {texts.get("window_bbox_um", "?")}'
        print(f'FAIL {args.level} {name}: {worst:.2f}% against {texts.get("limit_percent", "?")} ({scope})')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
