#!/usr/bin/env python3
"""Run the kit's extra-rules deck on a GDS with KLayout in deep mode and judge its report."""
import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree


def count_markers(report):
    tree = ElementTree.parse(report)
    counts = {}
    for item in tree.getroot().iter("item"):
        category = (item.findtext("category") or "").strip("'")
        counts[category] = counts.get(category, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    deck = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc")
    if not os.path.isfile(deck):
        sys.exit(f"FAIL drc_extra: no deck at {deck}")
    if not os.path.isfile(arguments.gds):
        sys.exit(f"FAIL drc_extra: no GDS at {arguments.gds}")
    os.makedirs(arguments.out, exist_ok=True)
    report = os.path.join(arguments.out, "extra.lyrdb")
    log = os.path.join(arguments.out, "extra.log")
    for stale in (report, log):
        if os.path.exists(stale):
            os.remove(stale)

    # the deck's own switches, as the kit's runner sets them, with deep mode
    # in place of the flat mode that a single-core run takes
    command = ["klayout", "-b", "-r", deck,
               "-rd", f"input={os.path.abspath(arguments.gds)}", "-rd", f"topcell={arguments.top}",
               "-rd", f"report={os.path.abspath(report)}", "-rd", f"log={os.path.abspath(log)}",
               "-rd", f"threads={arguments.threads}", "-rd", "run_mode=deep", "-rd", "no_recommended=false"]
    start = time.time()
    with open(os.path.join(arguments.out, "klayout.out"), "w") as output:
        status = subprocess.call(command, stdout=output, stderr=subprocess.STDOUT, cwd=arguments.out)
    seconds = time.time() - start

    if status != 0:
        sys.exit(f"FAIL drc_extra: klayout exited with status {status} after {seconds:.0f} s")
    if not os.path.isfile(report):
        sys.exit(f"FAIL drc_extra: no report after {seconds:.0f} s")
    text = open(log).read() if os.path.isfile(log) else ""
    if not re.search(r"completed in", text):
        sys.exit(f"FAIL drc_extra: the log does not say that the deck completed ({log})")
    counts = count_markers(report)
    markers = sum(counts.values())
    with open(os.path.join(arguments.out, "summary.txt"), "w") as summary:
        summary.write(f"gds {arguments.gds}\ndeck {deck}\nthreads {arguments.threads}\n")
        summary.write(f"seconds {seconds:.0f}\nmarkers {markers}\n")
        for category, count in sorted(counts.items()):
            summary.write(f"  {category} {count}\n")
    if markers:
        rules = ", ".join(f"{category} ({count})" for category, count in sorted(counts.items()))
        sys.exit(f"FAIL drc_extra: {markers} markers: {rules}")
    print(f"PASS drc_extra: no marker, {seconds:.0f} s on {arguments.threads} threads")


if __name__ == "__main__":
    main()
