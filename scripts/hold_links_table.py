#!/usr/bin/env python3
# ============================================================================
# hold_links_table.py : hold of padded links as each stage read it
# ============================================================================
import argparse
import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from rst_table import table  # noqa: E402

PERCENTILES = (0.0, 0.1, 0.5, 0.9, 1.0)


def read_links(path):
    links = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                slack = float(row["slack"])
            except ValueError:
                continue
            if abs(slack) > 1e5:
                continue
            links[(row["end"], row["pin"])] = (slack, float(row["pad_delay"]), int(row["pads"]), row)
    if not links:
        sys.exit(f"hold_links_table: {path} holds no timed link")
    return links


def spread(values):
    ordered = sorted(values)
    return [f"{ordered[int(share * (len(ordered) - 1))]:.1f}" for share in PERCENTILES]


def main():
    parser = argparse.ArgumentParser(description="Tabulate hold slack without pads of the padded links, view by view.")
    parser.add_argument("views", nargs="+", metavar="NAME=TSV",
                        help="link tables of hold_links.tcl; the last one picks the padded links")
    parser.add_argument("--margin", type=float, default=10.0, help="hold margin of the routed block in ps")
    args = parser.parse_args()

    views = []
    for entry in args.views:
        name, _, path = entry.partition("=")
        views.append((name, read_links(path)))
    final = views[-1][1]

    for pin, title in (("SI", "scan inputs"), ("D", "data inputs")):
        keys = [key for key, link in final.items()
                if link[2] > 0 and key[1] == pin and all(key in links for _, links in views)]
        print(f"Padded links that end on {title}: {len(keys):,}. Hold slack in ps without the pads, "
              f"as each view reads it (minimum, 10th, 50th and 90th percentile, maximum):")
        print()
        rows = []
        for name, links in views:
            without = [links[key][0] - links[key][1] for key in keys]
            rows.append([name] + spread(without)
                        + [f"{sum(value < 0 for value in without):,}",
                           f"{sum(value < args.margin for value in without):,}"])
        print(table(["View", "Min", "10%", "50%", "90%", "Max", "Under 0", f"Under {args.margin:g}"], rows))
        print()

        bare = [key for key, link in final.items()
                if link[2] == 0 and key[1] == pin and link[3]["launch_master"].startswith("SDFH")]
        if bare:
            print(f"Links from a flop that end on {title} without a pad: {len(bare):,}, "
                  f"slack {' / '.join(spread(final[key][0] for key in bare))} ps.")
            print()

    print("Difference of each view from the last on the padded scan links, in ps:")
    print()
    keys = [key for key, link in final.items()
            if link[2] > 0 and key[1] == "SI" and all(key in links for _, links in views)]
    rows = []
    for name, links in views[:-1]:
        rows.append([name] + spread((links[key][0] - links[key][1]) - (final[key][0] - final[key][1]) for key in keys))
    print(table(["View", "Min", "10%", "50%", "90%", "Max"], rows))


if __name__ == "__main__":
    main()
