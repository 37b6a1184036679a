import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--expect", choices=["equivalent", "different"], required=True)
parser.add_argument("--exit", type=int, required=True, dest="status")
parser.add_argument("--opened-gates", action="store_true",
                    help="under clock_gates: as_enables with paired registers, the clock gates that the checker read "
                         "as enables stay one-sided; these alone may be one-sided")
args = parser.parse_args()

# READ
try:
    with open(args.report) as handle:
        report = json.load(handle)
    verdict = report["verdict"]
    comparison = report["comparison"]
    counted = report["counted"]
    resources = report["resources"]
    golden = report["designs"][0]["compare_points"]
    candidate = report["designs"][1]["compare_points"]
    comparable = comparison["compare_points_comparable"]
    compared = comparison["compare_points_compared"]
    differences = comparison["differences_found"]
    undecided = sum(points["open"] + points["broken"] + points["one_sided"] + sum(points["skipped"].values())
                    for points in (golden, candidate))
    opened = report.get("opened") or [[], []]
    opened_gates = sum(len(names) for names in opened)
    one_sided = sum(points["one_sided"] for points in (golden, candidate))
    outputs = counted["outputs_compared"]
    box_pins = counted["box_pins_compared"]
    wall = resources["wall_s"]
    cpu = resources["cpu_s"]
except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
    print(f"FAIL  equivalence report {args.report} unreadable: {error!r}")
    sys.exit(1)

# OPENED CLOCK GATES
# With paired registers, a clock gate that the checker reads as the enable of its registers has no partner and counts
# as a one-sided point. Those are let off only if asked, only as many as the report lists as opened, and only where
# no other point is undecided.
if args.opened_gates and opened_gates and one_sided == opened_gates and undecided == one_sided:
    print(f"clock gates read as enables: {opened_gates} ({', '.join(name for names in opened for name in names)[:300]})"
          f", one-sided as such")
    undecided -= one_sided

# SUMMARY
if comparable:
    print(f"compare points: {compared} of {comparable} compared ({outputs} outputs, {box_pins} box pins, "
          f"{comparable - outputs - box_pins} other), {undecided} undecided, {differences} differences")
else:
    print("compare points: none compared, so none is decided")
hints = str(report.get("hints", ""))[:160]
print(f"verdict {verdict}, exit {args.status}, {wall:.1f} s wall, {cpu:.1f} s cpu, hints: {hints}")
if report.get("why"):
    print(f"why: {report['why']}")

# JUDGEMENT
# A pass needs the checker's exit 0 and a report in which every point was compared and none stays open, so a
# report that contradicts the exit code fails as well.
if args.expect == "equivalent":
    passed = (args.status == 0 and verdict == "EQUIVALENT" and comparable > 0 and compared == comparable
              and undecided == 0 and differences == 0)
else:
    passed = args.status == 1 and verdict == "NOT-EQUIVALENT" and differences > 0
print(("PASS" if passed else "FAIL") + f"  expected {args.expect}")
sys.exit(0 if passed else 1)
