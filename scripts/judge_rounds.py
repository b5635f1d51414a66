#!/usr/bin/env python3
"""Round table of an ECO level from signoff's reports, and the gate on the per-round sign-offs.

    scripts/judge_rounds.py [--table FILE] [--last ROUND=DIR] ROUND=DIR ...

Each ROUND=DIR is a round's sign-off run (signoff run ... --out DIR), with DIR.status written by
scripts/signoff_rounds.sh; --last names the level's own run of its last round, which has no status file. The figures
are signoff's: its verdict, the items that failed, setup WNS at the slow corner in functional mode, TNS and failing
endpoints summed over its per-endpoint slacks of that corner (timing/func/slow_1p08V_125C/sta.tsv, every endpoint's
worst path), functional hold at the fast corner, eco_touched_cells_pct and the cells added, resized, moved and
removed against the [frozen] start. Setup may fail: the table records it. The exit code is 1 when a round's run did
not complete (no status or report, an exit other than 0 or 1, a time-out, a check not run, an item that could not be
judged) or when a round is not proved equivalent to the synthesized netlist.
"""
import argparse
import json
import os
import re
import sys

SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
EQUIV_ITEMS = {"ports", "outputs", "registers", "clocks", "resets", "macros"}


def judge(round_name, run_dir, need_status):
    problems = []
    row = {"round": round_name, "dir": run_dir}
    status_path = run_dir.rstrip("/") + ".status"
    if need_status:
        if not os.path.isfile(status_path):
            problems.append(f"no status file {status_path}: the run did not end")
        else:
            fields = dict(f.split("=", 1) for f in open(status_path).read().split())
            rc = int(fields.get("rc", "-1"))
            row["seconds"] = int(fields.get("seconds", "0"))
            row["threads"] = fields.get("threads", "?")
            if rc == 124:
                problems.append(f"timed out after {row['seconds']} s")
            elif rc not in (0, 1):
                problems.append(f"signoff exited {rc} (0 is a pass, 1 a fail; anything else a crash or an error)")
    report_path = os.path.join(run_dir, "report.json")
    if not os.path.isfile(report_path):
        problems.append(f"no report {report_path}")
        return row, problems
    try:
        report = json.load(open(report_path))
    except (OSError, ValueError) as error:
        problems.append(f"report {report_path} unreadable: {error}")
        return row, problems
    row["name"] = report.get("name")
    row["verdict"] = report.get("verdict")
    if row["verdict"] not in ("PASS", "FAIL", "OPEN"):
        problems.append(f"verdict {row['verdict']}: not a whole sign-off")
    if report.get("not_run"):
        problems.append("checks not run: " + ", ".join(report["not_run"]))
    checks = report.get("checks", {})
    failed = []
    for check_name, check in checks.items():
        if check.get("status") == "error":
            problems.append(f"{check_name}: could not be judged")
        for item in check.get("items", []):
            if item.get("status") == "error":
                problems.append(f"{check_name}:{item.get('name')} could not be judged: {item.get('text', '')[:200]}")
            elif item.get("status") == "fail":
                failed.append(f"{check_name}:{item.get('name')}")
    row["failed"] = failed
    row["failed_text"] = {f"{c}:{i['name']}": i.get("text", "") for c, ch in checks.items()
                          for i in ch.get("items", []) if i.get("status") == "fail"}
    equiv = checks.get("equiv")
    if equiv is None:
        problems.append("no equivalence check in the report")
    else:
        items = {item["name"]: item for item in equiv.get("items", [])}
        missing = EQUIV_ITEMS - set(items)
        if missing:
            problems.append("equivalence items missing: " + ", ".join(sorted(missing)))
        bad = [f"{n} ({i['status']}: {i.get('text', '')[:120]})" for n, i in items.items() if i["status"] != "pass"]
        if equiv.get("status") != "pass" or bad:
            problems.append("not proved equivalent: " + "; ".join(bad or [f"check {equiv.get('status')}"]))
        row["equiv"] = items.get("registers", {}).get("text", "")
    figures = report.get("figures", {})
    for key, figure in (("wns", f"setup_slack_func_{SLOW}_ns"), ("hold_fast", f"hold_slack_func_{FAST}_ns"),
                        ("touched_pct", "eco_touched_cells_pct"), ("added", "cells_added"),
                        ("resized", "cells_resized"), ("moved", "cells_moved"), ("removed", "cells_removed"),
                        ("power_mw", "power_mw"), ("hold_worst", "hold_slack_ns")):
        if figure not in figures:
            problems.append(f"figure {figure} missing from the report")
        row[key] = figures.get(figure)
    # TNS and failing endpoints from signoff's per-endpoint slacks
    tsv = os.path.join(run_dir, "timing", "func", SLOW, "sta.tsv")
    if not os.path.isfile(tsv):
        problems.append(f"no {tsv}")
    else:
        tns = 0.0
        failing = 0
        ends = 0
        for line in open(tsv):
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 5 and fields[0] == "slack" and fields[1] == "max":
                try:
                    slack = float(fields[4])
                except ValueError:
                    problems.append(f"unparsed slack line in {tsv}: {line.strip()[:120]}")
                    continue
                ends += 1
                if slack < 0:
                    tns += slack
                    failing += 1
        if ends == 0:
            problems.append(f"no endpoint slack in {tsv}")
        row["tns"] = tns
        row["failing"] = failing
        # signoff's setup item states the misses itself when there are any; the sums must agree with it
        setup = next((item for item in checks.get("slack", {}).get("items", [])
                      if item.get("name") == f"setup/func/{SLOW}"), None)
        if setup is None:
            problems.append(f"no item slack:setup/func/{SLOW} in the report")
        else:
            match = re.search(r"(\d+) of (\d+) endpoints miss, by ([0-9.]+) ns in all", setup.get("text", ""))
            if match:
                if int(match.group(1)) != failing or abs(float(match.group(3)) + tns) > 0.002:
                    problems.append(f"the endpoint slacks give {failing} failing, TNS {tns:.3f} ns, but signoff's "
                                    f"setup item says: {match.group(0)}")
            elif failing:
                problems.append(f"{failing} failing endpoints in {tsv}, but signoff's setup item names no miss")
    return row, problems


def number(value, digits=3):
    return "-" if value is None else f"{value:+.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--table", help="write the round table (reStructuredText list-table rows) here")
    parser.add_argument("--last", action="append", default=[], help="ROUND=DIR of the level's own run")
    parser.add_argument("runs", nargs="*", help="ROUND=DIR of a round's run")
    args = parser.parse_args()
    if not args.runs and not args.last:
        print("judge_rounds: no run named")
        return 1
    rows = []
    bad = 0
    entries = [(spec, True) for spec in args.runs] + [(spec, False) for spec in args.last]
    for spec, need_status in entries:
        if "=" not in spec:
            print(f"judge_rounds: '{spec}' is not ROUND=DIR")
            return 1
        round_name, run_dir = spec.split("=", 1)
        row, problems = judge(round_name, run_dir, need_status)
        rows.append(row)
        for problem in problems:
            print(f"judge_rounds: {round_name} ({run_dir}): {problem}")
        bad += bool(problems)
        print(f"judge_rounds: {round_name}: {row.get('verdict', '-')}, setup {number(row.get('wns'))} ns, "
              f"TNS {number(row.get('tns'))} ns, {row.get('failing', '-')} failing, hold fast {number(row.get('hold_fast'))} ns, "
              f"touched {row.get('touched_pct') or 0:.2f}% ({row.get('added')}, {row.get('resized')}, {row.get('moved')}, "
              f"{row.get('removed')}), failed: {', '.join(row.get('failed', [])) or 'none'}, "
              f"{row.get('seconds', '-')} s; {'complete and equivalent' if not problems else 'INCOMPLETE OR NOT EQUIVALENT'}")
    if args.table:
        with open(args.table, "w") as out:
            out.write("# Generated by scripts/judge_rounds.py from signoff's reports; do not edit\n")
            out.write("round\tverdict\tfailed\tsetup_wns_ns\ttns_ns\tfailing\thold_fast_ns\ttouched_pct\tadded\t"
                      "resized\tmoved\tremoved\tpower_mw\tseconds\n")
            for row in rows:
                out.write("\t".join(str(x) for x in (
                    row["round"], row.get("verdict"), ",".join(row.get("failed", [])) or "-",
                    row.get("wns"), round(row.get("tns", 0.0), 4), row.get("failing"), row.get("hold_fast"),
                    row.get("touched_pct"), row.get("added"), row.get("resized"), row.get("moved"),
                    row.get("removed"), row.get("power_mw"), row.get("seconds", "-"))) + "\n")
    print(f"judge_rounds: {len(rows) - bad} of {len(rows)} runs complete and proved equivalent")
    if bad:
        print("judge_rounds: FAIL")
        return 1
    print("judge_rounds: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
