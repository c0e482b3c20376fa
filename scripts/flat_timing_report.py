#!/usr/bin/env python3
# Flat timing summary

import argparse
import csv
import os
import sys

CORNERS = {"slow": "SS", "fast": "FF"}


def session_label(session):
    corner, mode = session.split("_", 1)
    return "%s %s" % (CORNERS.get(corner, corner), mode)


def read_results(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def read_placements(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    labels = {}
    for row in rows:
        die = float(row["die_width_um"])
        center = float(row["x_um"]) + float(row["width_um"]) / 2
        row["side"] = "west" if center < die / 2 else "east"
        row["distance"] = abs(center - die / 2)
    for side in ("west", "east"):
        placed = sorted((row for row in rows if row["side"] == side), key=lambda row: row["distance"])
        for rank, row in enumerate(placed):
            reach = "near" if rank == 0 else "far"
            labels[row["instance"]] = "%s %s %s" % (side, reach, row["orient"])
    return labels


def table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def ps(value):
    return "n/a" if value is None else "%+.1f" % value


def number(text):
    return None if text in ("", None) else float(text)


def main():
    parser = argparse.ArgumentParser(description="Summarize the flat timing sessions and give the verdict.")
    parser.add_argument("--dir", required=True, help="folder of the sessions")
    parser.add_argument("--output", required=True, help="summary file to write")
    parser.add_argument("--margin", type=float, default=0.0,
                        help="margin in ps that every port must keep under its budget")
    parser.add_argument("--spread", type=float, default=30.0,
                        help="largest spread in ps of the mean clock arrivals of the top and the partitions")
    parser.add_argument("--far-gap", type=float, default=None,
                        help="largest gap in ps between each far partition's mean clock arrival and the top's")
    parser.add_argument("--far", nargs="+", default=["u_chan0", "u_chan3"], help="the far placements")
    parser.add_argument("--ports", help="file to write every port check's worst margin to")
    parser.add_argument("--pending", help="pending list whose rows flat-PORT-CHECK name open port checks")
    parser.add_argument("sessions", nargs="+", help="sessions such as slow_func")
    args = parser.parse_args()

    # Read every session
    # A session without results did not finish, which fails the check.
    faults = []
    rows = []
    for session in args.sessions:
        path = os.path.join(args.dir, session, "results.tsv")
        if not os.path.isfile(path):
            faults.append("%s has no results (%s)" % (session, path))
            continue
        rows += read_results(path)
        print("flat report: read %s" % path)
    placements = os.path.join(args.dir, "placements.tsv")
    if not os.path.isfile(placements):
        print("flat report: no %s, so the extraction of the top did not finish" % placements)
        print("flat timing: FAIL")
        return 1
    labels = read_placements(placements)
    instances = sorted(labels)
    if len(instances) != 4:
        faults.append("expected four placements, found %d" % len(instances))
    sessions = [session for session in args.sessions if any(row["session"] == session for row in rows)]

    def pick(kind, session, instance, name, check):
        for row in rows:
            if (row["kind"], row["session"], row["instance"], row["name"], row["check"]) == \
                    (kind, session, instance, name, check):
                return row
        return None

    def value(kind, session, instance, name, check):
        row = pick(kind, session, instance, name, check)
        return None if row is None else number(row["value"])

    out = []

    # Design slack
    body = []
    for session in sessions:
        body.append([session_label(session)] + [ps(value(kind, session, level, "all", check))
                    for level in ("flat", "alone")
                    for kind, check in (("design", "setup"), ("design_tns", "setup"),
                                        ("design", "hold"), ("design_tns", "hold"))])
    out.append(table(["Session", "Setup WNS", "Setup TNS", "Hold WNS", "Hold TNS",
                      "Alone setup", "Alone TNS", "Alone hold", "Alone TNS"], body))

    # Boundary and inside slack by placement
    body = []
    for instance in instances:
        for session in sessions:
            cells = [ps(value("boundary", session, instance, side, check))
                     for side in ("into", "out_of") for check in ("setup", "hold")]
            cells += [ps(value("internal", session, instance, "all", check)) for check in ("setup", "hold")]
            cells += [ps(value("internal", session, "alone", "all", check)) for check in ("setup", "hold")]
            body.append(["%s (%s)" % (instance, labels[instance]), session_label(session)] + cells)
    out.append(table(["Placement", "Session", "In setup", "In hold", "Out setup", "Out hold",
                      "Inside setup", "Inside hold", "Alone setup", "Alone hold"], body))

    # Worst boundary paths
    body = []
    for session in sessions:
        for check in ("setup", "hold"):
            found = [row for row in rows if row["kind"] == "boundary" and row["session"] == session
                     and row["check"] == check and row["value"] != ""]
            if found:
                worst = min(found, key=lambda row: float(row["value"]))
                body.append([session_label(session), check, worst["instance"], ps(float(worst["value"])),
                             worst["detail"]])
    out.append(table(["Session", "Check", "Placement", "Slack", "Path"], body))

    # Mean clock arrival
    body = []
    wide = []
    far_wide = []
    for session in sessions:
        means = [value("clock", session, owner, "mean_arrival", "all") for owner in ["top"] + instances]
        known = [mean for mean in means if mean is not None]
        spread = max(known) - min(known) if known else None
        if spread is None or len(known) != len(means):
            faults.append("%s lacks a mean clock arrival" % session)
        elif spread > args.spread:
            wide.append("%s spreads %.1f ps" % (session, spread))
        body.append([session_label(session)] + ["n/a" if mean is None else "%.1f" % mean for mean in means]
                    + ["n/a" if spread is None else "%.1f" % spread])
        if args.far_gap is not None and means[0] is not None:
            for name in args.far:
                far_mean = value("clock", session, name, "mean_arrival", "all")
                if far_mean is None:
                    faults.append("%s lacks the mean clock arrival of %s" % (session, name))
                elif abs(far_mean - means[0]) > args.far_gap:
                    far_wide.append("%s %s %.1f ps from the top's" % (session, name, far_mean - means[0]))
    out.append(table(["Session", "Top"] + instances + ["Spread"], body))

    # Port budgets
    # Each port's worst margin over sessions and placements, with the count of
    # placements in which it is over budget.
    budgets = {}
    for row in rows:
        if row["kind"] != "budget":
            continue
        key = (row["name"], row["check"])
        margin = float(row["value"])
        entry = budgets.setdefault(key, {"worst": None, "over": set()})
        if margin < args.margin:
            entry["over"].add((row["session"], row["instance"]))
        if entry["worst"] is None or margin < float(entry["worst"]["value"]):
            entry["worst"] = row
    over = sorted((key for key in budgets if budgets[key]["over"]),
                  key=lambda key: float(budgets[key]["worst"]["value"]))

    # Keep listed misses open, and fail a listed check that keeps its margin
    pending = {}
    if args.pending:
        for line in open(args.pending):
            words = line.split(None, 1)
            if words and words[0].startswith("flat-") and ":" not in words[0]:
                pending[words[0]] = words[1].strip() if len(words) > 1 else ""
    open_checks = [key for key in over if "flat-%s-%s" % key in pending]
    over = [key for key in over if key not in open_checks]
    for name in pending:
        if not any(name == "flat-%s-%s" % key for key in open_checks):
            faults.append("pending row %s names no port check under its margin" % name)
    body = []
    for key in over + open_checks:
        worst = budgets[key]["worst"]
        pin, direction, _, flat, _, alone = worst["detail"].split()
        body.append([key[0], direction, key[1], ps(float(worst["value"])), worst["instance"],
                     session_label(worst["session"]), pin, flat, alone, len(budgets[key]["over"])])
    kept = [float(budgets[key]["worst"]["value"]) for key in budgets if not budgets[key]["over"]]
    budget_text = "Every port check keeps at least %.0f ps under its budget in every placement." % args.margin
    if body:
        budget_text = "Port checks with less than %.0f ps under their budget:\n\n" % args.margin + \
            table(["Port", "Dir", "Check", "Margin", "Placement", "Session", "Worst bit",
                   "Flat", "Alone", "Short in"], body)
    if kept:
        budget_text += "\n\n%d other port checks keep at least %.1f ps." % (len(kept), min(kept))
    out.append(budget_text)

    # Write every port check's worst margin
    if args.ports:
        with open(args.ports, "w") as handle:
            handle.write("port\tcheck\tmargin\tplacement\tsession\tbit\n")
            for key in sorted(budgets):
                worst = budgets[key]["worst"]
                handle.write("%s\t%s\t%s\t%s\t%s\t%s\n" % (key[0], key[1], worst["value"], worst["instance"],
                                                           worst["session"], worst["detail"].split()[0]))

    # Judge the slacks and the budgets
    negative = []
    for row in rows:
        if row["kind"] in ("design", "boundary", "internal"):
            if row["value"] == "":
                faults.append("%s %s %s %s has no path" % (row["session"], row["instance"], row["name"],
                                                           row["check"]))
            elif float(row["value"]) < 0:
                negative.append("%s %s %s %s %s" % (row["kind"], row["session"], row["instance"], row["name"],
                                                    row["check"]))
    slack_verdict = "PASS" if not negative and not faults else "FAIL"
    budget_verdict = "PASS" if not over and not faults else "FAIL"
    clock_verdict = "PASS" if not wide and not far_wide and not faults else "FAIL"
    verdict = "PASS" if slack_verdict == budget_verdict == clock_verdict == "PASS" else "FAIL"
    lines = ["slack: %s, %d negative" % (slack_verdict, len(negative)),
             "budgets: %s, %d port checks with less than %.0f ps in some placement" %
             (budget_verdict, len(over), args.margin) + (", %d open" % len(open_checks) if open_checks else ""),
             "clock means: %s, %d sessions spread over %.0f ps" % (clock_verdict, len(wide), args.spread)]
    if args.far_gap is not None:
        lines.append("far partitions: %d means more than %.0f ps from the top's" % (len(far_wide), args.far_gap))
    lines += ["fault: %s" % fault for fault in faults]
    lines += ["negative: %s" % item for item in negative]
    lines += ["spread: %s" % item for item in wide]
    lines += ["far: %s" % item for item in far_wide]
    lines.append("flat timing: %s" % verdict)
    out.append("\n".join(lines))

    text = "\n\n".join(out) + "\n"
    with open(args.output, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
