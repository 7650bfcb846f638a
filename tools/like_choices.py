#!/usr/bin/env python3
"""Carry a release's operator choices over to operators whose keys moved.

gatesyn's report_choices writes a line for each operator: two keys, then the
times, prices, loads and forms that shaped it, and last a 'cover' line.
synthesize -like builds an operator as that file tells only where both keys
are found.  After a small change of the RTL a few operators that the change
does not reach can still get new keys (their timing context moved), and are
then built anew; a checker that compares the new netlist with the release's
layout must then pair two different builds of, say, a multiplier.

This script reads the release's file (OLD) and the file of a first synthesis
of the changed RTL with -like OLD (NEW).  It writes NEW again, with each
operator whose keys OLD lacks given the body of the operator of OLD whose
keys NEW lacks, paired in the order in which they stand.  A second synthesis
with -like on the result builds those operators as the release did too.  The
choices cannot change what an operator computes (the synthesis proves each of
its steps, and the project's equivalence proof follows it); only its form.

It fails, writing nothing, where the pairing is not plain: a line that is not
of the form above, unequal numbers of unpaired operators on the two sides, a
pair whose shape differs (the count field or the number of entries in any
section), or a 'cover' line that differs.
"""

import argparse
import sys


def expand(section):
    """Entries of a section, with 'value*n' (n in hex) counted n times."""
    count = 0
    for word in section.split():
        if "*" in word:
            value, times = word.split("*", 1)
            if not value or not times:
                raise ValueError(f"entry {word!r}")
            count += int(times, 16)
        else:
            int(word, 16)
            count += 1
    return count


def parse(path):
    operators = []
    cover = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            words = text.split()
            where = f"{path}:{number}"
            if not words:
                raise SystemExit(f"like_choices: {where}: empty line")
            if words[0] == "cover":
                if cover is not None:
                    raise SystemExit(f"like_choices: {where}: a second cover line")
                cover = text
                continue
            if cover is not None:
                raise SystemExit(f"like_choices: {where}: an operator after the cover line")
            if len(words) < 4 or words[3] != "/" or not text.endswith("/"):
                raise SystemExit(f"like_choices: {where}: not an operator line: {text[:60]!r}")
            try:
                int(words[0], 16), int(words[1], 16), int(words[2], 16)
                key = f"{words[0]} {words[1]}"
                body = text.split(" ", 2)[2]
                sections = body.split("/")[1:-1]
                shape = (words[2], tuple(expand(section) for section in sections))
            except ValueError as fault:
                raise SystemExit(f"like_choices: {where}: not an operator line ({fault})")
            operators.append((key, body, shape))
    if cover is None:
        raise SystemExit(f"like_choices: {path}: no cover line")
    if not operators:
        raise SystemExit(f"like_choices: {path}: no operator")
    keys = [key for key, _, _ in operators]
    if len(set(keys)) != len(keys):
        raise SystemExit(f"like_choices: {path}: two operators with the same keys")
    return operators, cover


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old", help="report_choices of the release")
    parser.add_argument("new", help="report_choices of the changed RTL, built with -like OLD")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--report", help="a line for each operator carried over")
    args = parser.parse_args()

    old, old_cover = parse(args.old)
    new, new_cover = parse(args.new)
    if old_cover != new_cover:
        raise SystemExit("like_choices: the cover lines differ")
    old_keys = {key for key, _, _ in old}
    new_keys = {key for key, _, _ in new}
    gone = [(key, body, shape) for key, body, shape in old if key not in new_keys]
    moved = [index for index, (key, _, _) in enumerate(new) if key not in old_keys]
    if len(gone) != len(moved):
        raise SystemExit(f"like_choices: {len(moved)} operators with new keys against {len(gone)} "
                         f"of the release without a partner; no plain pairing")

    lines = [f"{key} {body}" for key, body, _ in new]
    report = []
    for index, (old_key, old_body, old_shape) in zip(moved, gone):
        key, _, shape = new[index]
        if shape != old_shape:
            raise SystemExit(f"like_choices: operator {index + 1} ({key}) has shape {shape}, "
                             f"its partner {old_key} {old_shape}")
        lines[index] = f"{key} {old_body}"
        report.append(f"operator {index + 1}: {key} built as {old_key}")
    lines.append(new_cover)

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    summary = f"like_choices: {len(new) - len(moved)} of {len(new)} operators kept their keys, {len(moved)} carried over"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(report + [summary]) + "\n")
    print(summary)


if __name__ == "__main__":
    main()
