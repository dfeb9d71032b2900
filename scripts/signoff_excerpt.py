#!/usr/bin/env python3
"""Print a short excerpt of signoff runs for the run records.

For each report.json named on the command line: every check's status and the
count of its passed items, each item that did not pass with its text, each
note, and the verdict. It reads what signoff wrote and judges nothing.

    scripts/signoff_excerpt.py build/signoff/onawa_pic/report.json ...
"""
import json
import sys

if len(sys.argv) < 2:
    sys.exit("usage: signoff_excerpt.py REPORT_JSON ...")
for path in sys.argv[1:]:
    r = json.load(open(path))
    print(f"== {r['name']}  ({path.split('build/')[-1]})")
    for name, c in r['checks'].items():
        items = c.get('items', [])
        n = sum(1 for i in items if i['status'] == 'pass')
        print(f"{c['status'].upper():5} {name:12} {n} of {len(items)} items passed")
        for i in items:
            if i['status'] not in ('pass',):
                print(f"        {i['status']}: {i['name']}: {i['text'][:400]}")
        for note in c.get('notes', []):
            print(f"        note: {note[:300]}")
    print(f"verdict: {r['verdict']}, release: {r['release']}, not run: {r['not_run']}")
    print()
